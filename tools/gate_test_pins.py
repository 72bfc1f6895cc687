#!/usr/bin/env python3
# Clock gate test pins to scan_en

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Find tie-low nets
tie_cells = re.findall(r"^  (TIELO\w+) (\S+) \(\n    \.L\((\S+)\)\n  \);\n", text, re.M)
tie_nets = {net for _, _, net in tie_cells}
if not tie_nets:
    sys.exit(f"{source}: no tie-low cell found")

# Move inferred gates from the tie cell to scan_en
gate = re.compile(r"^(  ICG\w+ (\S+)\s+\(\n(?:    \.\w+\([^)]*\),?\n)*?    \.SE\()(\S+?)(\),?\n)", re.M)
moved = 0

def reconnect(match):
    global moved
    if match.group(3) not in tie_nets:
        return match.group(0)
    moved += 1
    return match.group(1) + "scan_en" + match.group(4)

text = gate.sub(reconnect, text)

# Drop tie cells that nothing reads now
for cell, name, net in tie_cells:
    if len(re.findall(r"\(" + re.escape(net) + r"\)", text)) == 1:
        text = text.replace(f"  {cell} {name} (\n    .L({net})\n  );\n", "")
        text = text.replace(f"  wire {net};\n", "")

# Check that every clock gate now has scan_en on its test pin
pins = re.findall(r"^  ICG\w+ \S+\s+\(\n(?:    \.\w+\([^)]*\),?\n)*?    \.SE\((\S+?)\),?\n", text, re.M)
others = [pin for pin in pins if pin != "scan_en"]
if not pins or others:
    sys.exit(f"gate_test_pins: {len(others)} of {len(pins)} clock gates have SE on another net, such as {others[:3]}")

open(target, "w").write(text)
print(f"gate_test_pins: {moved} clock gates moved, {len(pins)} take scan_en on SE")
