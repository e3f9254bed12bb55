"""Port slack of a level's timing model against flat timing of the routed levels.

Joins the read-back's model comparison of one corner (build/handoff/work/LEVEL/
model_ports_CORNER.txt: worst slack of each port group in the level's own timing, in its model as
handed off and in its model with the grade's derates) with the slack of each port in flat timing
(FLAT_OUT/MODE/CORNER/port_slack.txt), and prints, for each port group and check, the worst
slack of each and the derated model's difference from flat timing. A positive difference is the
model's optimism. Exits with an error when a group of the model has no port in flat timing or a
line is unparsed.

    model_flat.py MODEL_PORTS_TXT FLAT_PORT_SLACK_TXT
"""

import re
import sys

model_file, flat_file = sys.argv[1], sys.argv[2]


def number(text):
    return float("inf") if text.upper() == "INF" else float(text)


# Worst slack of each port group in flat timing
flat = {}
with open(flat_file) as stream:
    for line in stream:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"model_flat: unparsed line in {flat_file}: {line.strip()}")
        name, direction, setup, hold = fields
        group = re.sub(r"\[\d+\]$", "", name)
        for check, value in (("setup", number(setup)), ("hold", number(hold))):
            key = (group, direction, check)
            flat[key] = min(flat.get(key, float("inf")), value)

# The model's groups
rows = []
with open(model_file) as stream:
    for line in stream:
        if not line.strip() or line.startswith("#") or line.startswith("group"):
            continue
        fields = line.split()
        if len(fields) != 9:
            sys.exit(f"model_flat: unparsed line in {model_file}: {line.strip()}")
        group, direction, check, ports, level, model, _, derated, _ = fields
        key = (group, direction, check)
        if key not in flat:
            sys.exit(f"model_flat: {group} ({direction}, {check}) has no port in {flat_file}")
        rows.append((group, direction, check, int(ports), number(level), number(derated), flat[key]))
if not rows:
    sys.exit(f"model_flat: no port group in {model_file}")


def text(value):
    return "INF" if value == float("inf") else f"{value:.1f}"


print(f"{'group':22} {'dir':6} {'check':5} {'ports':>5} {'level_ps':>10} {'model_ps':>10} {'flat_ps':>10} {'model-flat':>10}")
worst = {}
for group, direction, check, ports, level, derated, flat_slack in rows:
    difference = derated - flat_slack if float("inf") not in (derated, flat_slack) else float("inf")
    print(f"{group:22} {direction:6} {check:5} {ports:5d} {text(level):>10} {text(derated):>10} "
          f"{text(flat_slack):>10} {('INF' if difference == float('inf') else f'{difference:+.1f}'):>10}")
    if difference != float("inf") and abs(difference) > abs(worst.get(check, (0, ""))[0]):
        worst[check] = (difference, group)
for check, (difference, group) in sorted(worst.items()):
    print(f"model_flat: {check} differs by at most {difference:+.1f} ps ({group})")
