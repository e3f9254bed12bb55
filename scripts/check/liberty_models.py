# Four-state cell models from Liberty

import argparse
import gzip
import re
import sys

# Give every flop a clock-to-output delay and let it sample its next state as it was 1 ps
# before the edge. A clock made by a flop, such as the control clock of the divider, then
# rises together with the data launched at the same core edge, and the capture still takes
# the old data, as it does in hardware where hold is met. Every event falls on a multiple
# of 5 ps, so the 1 ps look-back sees the settled value of the previous time step.
CLOCK_TO_OUTPUT = "0.010"
SETTLE = "0.001"

# A clean edge takes the data. An edge from or to x keeps a state that equals the data and
# gives x otherwise, which is the default of a table row that is not listed.
HEADER = """`timescale 1ns/1ps

primitive rising_flop (q, clock, data);
  output q;
  reg q;
  input clock, data;
  table
    (01) 0 : ? : 0;
    (01) 1 : ? : 1;
    (0x) 0 : 0 : 0;
    (0x) 1 : 1 : 1;
    (x1) 0 : 0 : 0;
    (x1) 1 : 1 : 1;
    (?0) ? : ? : -;
    (1x) ? : ? : -;
    ? * : ? : -;
  endtable
endprimitive

primitive falling_flop (q, clock, data);
  output q;
  reg q;
  input clock, data;
  table
    (10) 0 : ? : 0;
    (10) 1 : ? : 1;
    (1x) 0 : 0 : 0;
    (1x) 1 : 1 : 1;
    (x0) 0 : 0 : 0;
    (x0) 1 : 1 : 1;
    (?1) ? : ? : -;
    (0x) ? : ? : -;
    ? * : ? : -;
  endtable
endprimitive

"""


class LibertyError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Read the cell groups as nested dicts of attributes and subgroups
def parse_groups(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.finditer(
        r'\s*(?:(?P<group>[A-Za-z_][\w]*)\s*\((?P<args>[^)]*)\)\s*\{'
        r'|(?P<attr>[A-Za-z_][\w]*)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)[ \t]*(?:;|\n)'
        r'|(?P<complex>[A-Za-z_][\w]*)\s*\((?P<cargs>[^)]*)\)\s*;'
        r'|(?P<close>\})'
        r'|(?P<other>\S))',
        text,
    )
    root = {"kind": "root", "name": "", "attrs": {}, "groups": []}
    stack = [root]
    for match in tokens:
        if match.group("group"):
            args = match.group("args").strip().strip('"')
            group = {"kind": match.group("group"), "name": args, "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group("attr"):
            stack[-1]["attrs"][match.group("attr")] = match.group("value").strip().strip('"')
        elif match.group("close"):
            if len(stack) == 1:
                raise LibertyError("unbalanced closing brace")
            stack.pop()
        elif match.group("other"):
            raise LibertyError("unparsed text near %r" % text[match.start():match.start() + 40])
    if len(stack) != 1:
        raise LibertyError("unclosed group %s" % stack[-1]["name"])
    cells = {}
    for library in root["groups"]:
        for cell in library["groups"]:
            if cell["kind"] == "cell":
                cells[cell["name"]] = cell
    return cells


# Translate a Liberty function into Verilog
def expression(function):
    text = function.strip()
    if text in ("0", "1"):
        return "1'b" + text
    if not re.fullmatch(r"[\w\s()!*+^&|']+", text):
        raise LibertyError("unsupported function %r" % function)
    text = re.sub(r"(\w+)'", r"!\1", text)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"(?<=[\w)])\s+(?=[\w(~])", " & ", text)
    return text


# Read a clock gate statetable as a latch open while the clock is low
def statetable_latch(group):
    inputs = group["name"].split(",")[0].strip().strip('"').split()
    table = group["attrs"].get("table", "")
    ones = []
    for row in table.split(","):
        fields = row.replace(":", " : ").split()
        if not fields:
            continue
        values = fields[:len(inputs)]
        output = fields[-1]
        if values[0] == "H":
            if output != "N" or any(value != "-" for value in values[1:]):
                raise LibertyError("statetable row %r is not a hold while the clock is high" % row)
            continue
        if values[0] != "L" or any(value not in "LH" for value in values[1:]):
            raise LibertyError("statetable row %r is not a full row at a low clock" % row)
        if output == "H":
            ones.append("".join("1" if value == "H" else "0" for value in values[1:]))
        elif output != "L":
            raise LibertyError("statetable row %r has output %s" % (row, output))
    return inputs[0], sum_of_primes(inputs[1:], ones)


# Write the data function as the sum of all its prime implicants, which gives a known value
# wherever the function does not depend on the unknown inputs.
def sum_of_primes(names, ones):
    terms = set(ones)
    primes = set()
    while terms:
        merged = set()
        used = set()
        for first in terms:
            for second in terms:
                differ = [index for index in range(len(first)) if first[index] != second[index]]
                if len(differ) == 1 and "-" not in (first[differ[0]], second[differ[0]]):
                    merged.add(first[:differ[0]] + "-" + first[differ[0] + 1:])
                    used.update((first, second))
        primes.update(terms - used)
        terms = merged
    if not primes:
        return "1'b0"
    products = []
    for prime in sorted(primes):
        literals = [(name if bit == "1" else "~" + name)
                    for name, bit in zip(names, prime) if bit != "-"]
        products.append("(" + " & ".join(literals) + ")" if literals else "1'b1")
    return " | ".join(products)


def pins(cell):
    found = {}
    for group in cell["groups"]:
        if group["kind"] == "pin":
            for name in group["name"].split(","):
                found[name.strip()] = group
    return found


# Give the output functions of a cell without state
def combinational(cell):
    if any(group["kind"] in ("ff", "latch", "statetable") for group in cell["groups"]):
        return None
    functions = {}
    for pin, group in pins(cell).items():
        if group["attrs"].get("direction") == "output":
            if "function" not in group["attrs"]:
                return None
            functions[pin] = expression(group["attrs"]["function"])
    return functions


INSTANCE = re.compile(
    r"^((?:  \(\*.*\*\)\n)*)  (\w+) (\\\S+ |[\w$]+) \(\n((?:    \.\w+\(.*\),?\n)*)  \);\n", re.M)
CONNECTION = re.compile(r"^    \.(\w+)\((.*)\),?$", re.M)


# Copy a netlist with its combinational cells as assignments
def inline_netlist(source, target, cells):
    with open(source) as handle:
        text = handle.read()
    functions = {name: combinational(cell) for name, cell in cells.items()}
    inlined = 0

    def replace(match):
        nonlocal inlined
        master = match.group(2)
        function = functions.get(master)
        if not function:
            return match.group(0)
        connections = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(4))}
        lines = []
        for output, expression_text in function.items():
            net = connections.get(output, "")
            if not net:
                continue
            body = re.sub(r"\b(\w+)\b",
                          lambda pin: "(%s )" % connections.get(pin.group(1), "1'bz")
                          if pin.group(1) in connections or re.fullmatch(r"[A-Z]\w*", pin.group(1))
                          else pin.group(1),
                          expression_text)
            lines.append("  assign %s  = %s;\n" % (net, body))
        inlined += 1
        return "".join(lines)

    text = INSTANCE.sub(replace, text)
    with open(target, "w") as handle:
        handle.write(text)
    return inlined


def write_cell(cell, out):
    name = cell["name"]
    cell_pins = pins(cell)
    inputs = [pin for pin, group in cell_pins.items() if group["attrs"].get("direction") == "input"]
    outputs = [pin for pin, group in cell_pins.items() if group["attrs"].get("direction") == "output"]
    ports = outputs + inputs
    out.write("module %s (%s);\n" % (name, ", ".join(ports)))
    for pin in outputs:
        out.write("  output %s;\n" % pin)
    for pin in inputs:
        out.write("  input %s;\n" % pin)

    sequential = [group for group in cell["groups"] if group["kind"] in ("ff", "latch", "statetable")]
    if len(sequential) > 1:
        raise LibertyError("%s has more than one state group" % name)
    if sequential:
        group = sequential[0]
        if group["kind"] == "ff":
            write_flop(group, out)
        elif group["kind"] == "latch":
            state = [part.strip() for part in group["name"].split(",")]
            write_latch(state, expression(group["attrs"]["enable"]),
                        expression(group["attrs"]["data_in"]), out)
        else:
            clock, data = statetable_latch(group)
            state = [pin for pin, pin_group in cell_pins.items()
                     if pin_group["attrs"].get("direction") == "internal"]
            write_latch(state, "~" + clock, data, out)

    for pin in outputs:
        attrs = cell_pins[pin]["attrs"]
        function = attrs.get("function", attrs.get("state_function"))
        if function is None:
            raise LibertyError("%s/%s has no function" % (name, pin))
        out.write("  assign %s = %s;\n" % (pin, expression(function)))
    out.write("endmodule\n\n")


def write_flop(group, out):
    state, state_n = [part.strip() for part in group["name"].split(",")]
    attrs = group["attrs"]
    for key in attrs:
        if key not in ("clocked_on", "next_state", "power_down_function"):
            raise LibertyError("unsupported flop attribute %s" % key)
    clock = attrs["clocked_on"].strip()
    if re.fullmatch(r"\w+", clock):
        primitive = "rising_flop"
    elif re.fullmatch(r"!\s*\w+", clock):
        primitive = "falling_flop"
        clock = clock.lstrip("!").strip()
    else:
        raise LibertyError("unsupported clock %r" % clock)
    out.write("  wire %s;\n" % state)
    out.write("  wire %s = ~%s;\n" % (state_n, state))
    out.write("  wire next_state = %s;\n" % expression(attrs["next_state"]))
    out.write("  wire #%s settled = next_state;\n" % SETTLE)
    out.write("  %s #%s u_state (%s, %s, settled);\n" % (primitive, CLOCK_TO_OUTPUT, state, clock))


def write_latch(state, enable, data, out):
    state = state[0]
    out.write("  reg %s;\n" % state)
    out.write("  wire open = %s;\n" % enable)
    out.write("  wire data = %s;\n" % data)

    # Follow the data while open, and keep a matching value while the enable is unknown
    out.write("  always @(open or data) begin\n")
    out.write("    if (open === 1'b1)\n")
    out.write("      %s = data;\n" % state)
    out.write("    else if (open !== 1'b0 && %s !== data)\n" % state)
    out.write("      %s = 1'bx;\n" % state)
    out.write("  end\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--cells", required=True, help="file with one cell name a line")
    parser.add_argument("--inline", nargs=2, action="append", default=[],
                        metavar=("NETLIST", "COPY"))
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    # Read the libraries
    cells = {}
    for path in arguments.liberty:
        print("liberty_models: reading %s" % path, flush=True)
        cells.update(parse_groups(read_text(path)))
    with open(arguments.cells) as handle:
        wanted = sorted({line.strip() for line in handle if line.strip()})

    # Write one model for each cell in use
    missing = [name for name in wanted if name not in cells]
    if missing:
        print("liberty_models: no Liberty cell for %s" % " ".join(missing), file=sys.stderr)
        return 1
    with open(arguments.output, "w") as out:
        out.write(HEADER)
        for name in wanted:
            write_cell(cells[name], out)
    print("liberty_models: wrote %d cell models to %s" % (len(wanted), arguments.output), flush=True)

    # Write the combinational cells of each netlist inline
    for source, target in arguments.inline:
        count = inline_netlist(source, target, {name: cells[name] for name in wanted})
        print("liberty_models: %s written to %s with %d cells inline" % (source, target, count), flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LibertyError, KeyError, OSError) as error:
        print("liberty_models: %s" % error, file=sys.stderr)
        sys.exit(1)
