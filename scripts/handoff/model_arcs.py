# Timing model arcs from the level's port timing

import bisect
import os
import re
import sys
import tkinter

level = os.environ["HANDOFF_LEVEL"]
corner = os.environ["HANDOFF_CORNER"]
out = os.environ["HANDOFF_OUT"]
work = os.environ["HANDOFF_WORK"]
written_path = os.path.join(work, f"{level}_{corner}_written.lib")
model_path = os.path.join(out, f"{level}_{corner}.lib")
print(f"model_arcs: {level} at the {corner} corner from {written_path}")


def fail(message):
    print(f"model_arcs: {message}", flush=True)
    sys.exit(1)


def number(text):
    return float("inf") if text == "INF" else float(text)


# Read one record, with its columns named by its header line
def read_record(name, columns):
    path = os.path.join(work, name)
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rows = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0] == "#":
                continue
            if len(words) != len(columns):
                fail(f"unparsed line in {name}: {line.strip()}")
            rows.append(dict(zip(columns, words)))
    print(f"model_arcs: {len(rows)} lines in {name}")
    return rows


ports = {row["port"]: row for row in read_record(
    f"ports_{corner}.txt",
    ["port", "direction", "clock", "period", "max", "min", "setup", "hold", "load", "check_setup", "check_hold"])}
clocks = {row["clock"]: row for row in read_record(
    f"clocks_{corner}.txt", ["clock", "source", "source_period", "period", "setup_uncertainty", "hold_uncertainty"])}
tables = {}
for row in read_record(f"tables_{corner}.txt", ["port", "load", "late_rise", "late_fall", "early_rise", "early_fall",
                                                 "late_rise_slew", "late_fall_slew", "early_rise_slew", "early_fall_slew"]):
    tables.setdefault(row["port"], []).append(row)
for row in ports.values():
    if row["clock"] not in clocks:
        fail(f"clock {row['clock']} of port {row['port']} is not in clocks_{corner}.txt")

# Take the derates that apply_grade_derates gives a cell outside the SRAM list
# The model is a cell in the next level's timing, so its arcs take the cell delay derates of
# data paths. The grade's file is evaluated with set_timing_derate recording its calls. A call
# with an object list, even an empty one, derates no cell of the model, as OpenSTA reads it.
derates_path = os.path.join(out, "grade_derates.tcl")
interpreter = tkinter.Tcl()
interpreter.eval("set ::calls {}; proc set_timing_derate {args} { lappend ::calls $args }")
interpreter.eval(f"source {{{derates_path}}}; apply_grade_derates {corner} {{}}")
derate = {"early": 1.0, "late": 1.0}
for call in interpreter.splitlist(interpreter.eval("set ::calls")):
    words = list(interpreter.splitlist(call))
    flags = [word for word in words if word.startswith("-")]
    values = [word for word in words if not word.startswith("-")]
    if "-cell_delay" not in flags and any(flag in flags for flag in ("-net_delay", "-cell_check")):
        continue
    if "-clock" in flags or len(values) > 1:
        continue
    for side in ("early", "late"):
        if f"-{side}" in flags or not ({"-early", "-late"} & set(flags)):
            derate[side] = float(values[0])
print(f"model_arcs: derates of the model's arcs at {corner}: late {derate['late']:.4f}, early {derate['early']:.4f}")


# Find the end of the group whose opening brace is at start
def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces in the written model")


def values_of(group, table):
    match = re.search(table + r"\(\w+\) \{\s*(?:index_1\(\"([^\"]*)\"\);\s*)?values\(\"([^\"]*)\"\);", group)
    if not match:
        return None, None
    index = [float(value) for value in match.group(1).split(",")] if match.group(1) else None
    return index, [float(value) for value in match.group(2).split(",")]


def shift_values(group, tables_shifted, delta):
    def replace(match):
        values = ",".join(f"{float(value) + delta:.5f}" for value in match.group(2).split(","))
        return f'{match.group(1)}values("{values}");'
    pattern = r"((?:" + "|".join(tables_shifted) + r")\(\w+\) \{\s*(?:index_1\(\"[^\"]*\"\);\s*)?)values\(\"([^\"]*)\"\);"
    return re.sub(pattern, replace, group)


# Interpolate a load table, beyond its ends along its last segment
def at_load(index, values, load):
    if index is None:
        return values[0]
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (load - low) / (high - low)


def table_text(name, index, values, indent):
    index_text = ", ".join(f"{value:.5f}" for value in index)
    values_text = ",".join(f"{value:.5f}" for value in values)
    return (f'{indent}{name}(template_1) {{\n{indent}  index_1("{index_text}");\n'
            f'{indent}  values("{values_text}");\n{indent}}}\n')


def check_group(related, kind, value):
    return (f'      timing() {{\n        related_pin : "{related}";\n        timing_type : {kind};\n'
            f'        rise_constraint(scalar) {{\n          values("{value:.5f}");\n        }}\n'
            f'        fall_constraint(scalar) {{\n          values("{value:.5f}");\n        }}\n      }}\n')


# Mark a copy of a delay arc as the earliest
# OpenSTA keeps one of two arcs alike in pins and type and drops the other, so the copy takes an
# sdf_cond of its own. A timer takes the later of the two arcs for setup and the earlier for hold.
def earliest_copy(group):
    return re.sub(r"(\n        timing_type : \w+;\n)", r'\1        sdf_cond : "earliest";\n', group, count=1)


# Read the written model
with open(written_path) as stream:
    text = stream.read()
templates = re.search(r'lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]*)"\);', text)
if not templates:
    fail(f"{written_path} has no load template")
template_loads = [float(value) for value in templates.group(1).split(",")]

# Rewrite the arcs of every recorded pin
pin_pattern = re.compile(r'\n    pin\("([^"]+)"\) \{')
pieces = []
position = 0
counts = {"checks shifted": 0, "checks added": 0, "delay arcs shifted": 0, "delay arcs added": 0}
unrecorded = []
capped = []
seen = set()
for match in pin_pattern.finditer(text):
    name = match.group(1)
    start = match.start() + 1
    end = group_end(text, match.end() - 1)
    pin_text = text[start:end]
    groups = []
    for timing in re.finditer(r"\n      timing\(\) \{", pin_text):
        group_start = timing.start() + 1
        group_stop = group_end(pin_text, timing.end() - 1) + 1
        group = pin_text[group_start:group_stop]
        related = re.search(r'related_pin : "([^"]+)";', group)
        kind = re.search(r"timing_type : (\w+);", group).group(1)
        groups.append((group_start, group_stop, related.group(1) if related else None, kind))
    arcs = [entry for entry in groups if entry[3] not in ("min_clock_tree_path", "max_clock_tree_path")]
    record = ports.get(name)
    seen.add(name)
    if record is None:
        if arcs:
            unrecorded.append(name)
        continue
    clock = clocks[record["clock"]]
    source = clock["source"]
    period = float(clock["period"])
    new_groups = {}
    added = ""

    if record["direction"] == "input":
        targets = {
            "setup_rising": (period - float(clock["setup_uncertainty"]) - float(record["max"]) - number(record["check_setup"]), record["check_setup"]),
            "hold_rising": (number(record["min"]) - float(clock["hold_uncertainty"]) - number(record["check_hold"]), record["check_hold"]),
        }
        checks = {entry[3]: entry for entry in arcs if entry[3] in targets}
        if any(entry[3] not in targets and entry[3] != "combinational" for entry in arcs):
            fail(f"input {name} has an arc that the generator does not know: {[entry[3] for entry in arcs]}")
        for kind, (target, slack) in targets.items():
            if slack == "INF":
                if kind in checks:
                    fail(f"input {name} has a {kind} arc but the level times no check from it")
                continue
            if kind in checks:
                group_start, group_stop, related, _ = checks[kind]
                if related != source:
                    fail(f"{kind} arc of {name} is related to {related}, its clock {record['clock']} comes from {source}")
                group = pin_text[group_start:group_stop]
                rise = values_of(group, "rise_constraint")[1][0]
                fall = values_of(group, "fall_constraint")[1][0]
                new_groups[group_start] = (group_stop, shift_values(group, ["rise_constraint", "fall_constraint"], target - max(rise, fall)))
                counts["checks shifted"] += 1
            else:
                added += check_group(source, kind, target)
                counts["checks added"] += 1

    else:
        delays = [entry for entry in arcs if entry[3] in ("rising_edge", "combinational")]
        if len(delays) != len(arcs) or len(delays) > 1:
            fail(f"output {name} has arcs {[entry[3] for entry in arcs]}; the record gives one latest and one earliest arrival")
        # Count the pin's own capacitance into its load, as the timer does
        capacitance = re.search(r"\n      capacitance : ([0-9.]+);", pin_text)
        load = float(record["load"]) + (float(capacitance.group(1)) if capacitance else 0.0)
        latest = float(record["max"]) - float(record["setup"])
        earliest = None if record["hold"] == "INF" else number(record["min"]) + float(record["hold"])
        if delays:
            group_start, group_stop, related, kind = delays[0]
            if kind == "rising_edge":
                if related != source:
                    fail(f"arc of {name} is related to {related}, its clock {record['clock']} comes from {source}")
            else:
                start_record = ports.get(related)
                if start_record is None:
                    fail(f"output {name} is reached from {related}, which has no record")
                latest -= float(start_record["max"])
                earliest = None if earliest is None else earliest - number(start_record["min"])
            group = pin_text[group_start:group_stop]
            rise_index, rise = values_of(group, "cell_rise")
            fall_index, fall = values_of(group, "cell_fall")
            rise_now, fall_now = at_load(rise_index, rise, load), at_load(fall_index, fall, load)
            late_shift = latest / derate["late"] - max(rise_now, fall_now)
            replacement = shift_values(group, ["cell_rise", "cell_fall"], late_shift)
            if earliest is not None:
                early_shift = earliest / derate["early"] - min(rise_now, fall_now)
                if early_shift > late_shift:
                    capped.append(name)
                    early_shift = late_shift
                replacement += earliest_copy(shift_values(group, ["cell_rise", "cell_fall"], early_shift))
            new_groups[group_start] = (group_stop, replacement)
            counts["delay arcs shifted"] += 1
        else:
            rows = sorted(tables.get(name, []), key=lambda row: float(row["load"]))
            if [float(row["load"]) for row in rows] != template_loads:
                fail(f"output {name} has no arc in the written model and no table at the model's loads")
            index = [value + load - float(record["load"]) for value in template_loads]
            arrivals = {}
            for side in ("late", "early"):
                for edge in ("rise", "fall"):
                    arrivals[side, edge] = [float(row[f"{side}_{edge}"]) / derate[side] for row in rows]
            for edge in ("rise", "fall"):
                if any(early > late for early, late in zip(arrivals["early", edge], arrivals["late", edge])):
                    capped.append(name)
                arrivals["early", edge] = [min(early, late) for early, late in zip(arrivals["early", edge], arrivals["late", edge])]
            for side in ("late", "early"):
                if side == "early" and earliest is None:
                    continue
                group = (f'      timing() {{\n        related_pin : "{source}";\n        timing_type : rising_edge;\n'
                         + table_text("cell_rise", index, arrivals[side, "rise"], "        ")
                         + table_text("rise_transition", index, [float(row[f"{side}_rise_slew"]) for row in rows], "        ")
                         + table_text("cell_fall", index, arrivals[side, "fall"], "        ")
                         + table_text("fall_transition", index, [float(row[f"{side}_fall_slew"]) for row in rows], "        ")
                         + "      }\n")
                added += earliest_copy(group) if side == "early" else group
            counts["delay arcs added"] += 1

    rebuilt = ""
    cursor = 0
    for group_start in sorted(new_groups):
        group_stop, replacement = new_groups[group_start]
        rebuilt += pin_text[cursor:group_start] + replacement
        cursor = group_stop
    rebuilt += pin_text[cursor:]
    if added:
        closing = rebuilt.rstrip().rfind("\n") + 1
        rebuilt = rebuilt[:closing] + added + rebuilt[closing:]
    pieces.append(text[position:start])
    pieces.append(rebuilt)
    position = end
pieces.append(text[position:])
model = "".join(pieces)

missing = sorted(set(ports) - seen)
if missing:
    fail(f"{len(missing)} recorded port(s) are no pin of the written model, first {missing[0]}")
if unrecorded:
    print(f"model_arcs: {len(unrecorded)} pin(s) with arcs have no record and keep their written arcs, first {unrecorded[0]}")
if capped:
    print(f"model_arcs: {len(capped)} output(s) need an earliest arc later than the latest and get the latest, first {capped[0]}")

# State how the model was made
multicycles = []
for name, clock in sorted(clocks.items()):
    ratio = float(clock["period"]) / float(clock["source_period"])
    if abs(ratio - round(ratio)) > 1e-6:
        fail(f"clock {name} is no whole multiple of the clock of its port {clock['source']}")
    if round(ratio) > 1:
        multicycles.append((name, clock["source"], round(ratio)))
lines = [
    f"Generated by scripts/handoff/model_arcs.py from the model that write_timing_model wrote of {level}",
    f"at the {corner} corner and from the port timing of the level in the same session.",
    f"Read it with the grade's derates: every arc is divided by the derate that a cell outside the",
    f"SRAM list gets ({derate['late']:.4f} late, {derate['early']:.4f} early), and every setup and hold",
    "constraint is set so that the derated model gives the level's slack at each port.",
    "Outputs and feedthroughs carry a second arc, marked sdf_cond earliest, with the earliest",
    "delay. A timer takes the later arc for setup and the earlier for hold.",
]
for name, source, ratio in multicycles:
    lines.append(f"Arcs of the ports of {name} are related to {source} and span {ratio} of its cycles: time them")
    lines.append(f"with set_multicycle_path {ratio} -setup and {ratio - 1} -hold through those pins.")
header = "/*\n" + "".join(f" * {line}\n" for line in lines) + " */\n"
model = header + model.replace('  comment                        : "";',
                               '  comment                        : "Generated by scripts/handoff/model_arcs.py";', 1)

with open(model_path + ".new", "w") as stream:
    stream.write(model)
os.replace(model_path + ".new", model_path)
print("model_arcs: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))
print(f"model_arcs: wrote {model_path}")
