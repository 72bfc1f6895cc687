# Reference registers of a written SDC

import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--sdc", required=True, help="constraints written at one corner")
parser.add_argument("--offsets", action="append", required=True, metavar="CORNER=FILE",
                    help="each register's signed distance from its clock's mean arrival at a corner")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read each corner's distances
distances = defaultdict(lambda: defaultdict(dict))
for entry in args.offsets:
    corner, path = entry.split("=", 1)
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"views: {path}:{number}: unreadable line")
        clock, pin, distance = fields
        distances[clock][pin][corner] = float(distance)
corners = [entry.split("=", 1)[0] for entry in args.offsets]

# Pick the functional register whose arrival lies nearest, at every corner, to that of the register that the helper
# takes in one session of that corner, the one nearest the mean (ties by name). Spare flops are left out of the pick,
# since a metal-only change may take one over. On release 1.0's relaid outline no control register lay within 1.2 ps
# of the mean at the slow corner, and the register nearest the mean at both corners stood 2.5 ps from the helper's
# slow pick on the other side of the mean, which moved the AXI4-Lite budgets by 4.2 ps.
def choose(clock):
    if clock not in distances:
        sys.exit(f"views: no register arrivals for clock {clock}")
    picks = {}
    for corner in corners:
        measured = [(abs(found[corner]), pin) for pin, found in distances[clock].items() if corner in found]
        if not measured:
            sys.exit(f"views: no register of clock {clock} was measured at {corner}")
        picks[corner] = distances[clock][min(measured)[1]][corner]
    ranked = sorted((max(abs(found[corner] - picks[corner]) for corner in corners), pin)
                    for pin, found in distances[clock].items()
                    if len(found) == len(corners) and not pin.startswith("spare_"))
    if not ranked:
        sys.exit(f"views: no register of clock {clock} was measured at every corner")
    return ranked[0][1], picks

# Name the chosen register in every budget
reference = re.compile(r"-clock \[get_clocks \{([^{}]+)\}\](.*) -reference_pin \[get_pins \{([^{}]+)\}\]")
chosen = {}
lines = []
for number, line in enumerate(open(args.sdc), 1):
    if "-reference_pin" in line:
        match = reference.search(line)
        if not match:
            sys.exit(f"views: {args.sdc}:{number}: reference pin not understood")
        clock = match.group(1)
        if clock not in chosen:
            chosen[clock] = choose(clock)
        start, end = match.span(3)
        line = line[:start] + chosen[clock][0] + line[end:]
    lines.append(line)
if not chosen:
    sys.exit(f"views: {args.sdc} names no reference pin")
with open(args.out, "w") as out:
    out.writelines(lines)

# Report each choice against the corners
for clock, (pin, picks) in chosen.items():
    figures = ", ".join(f"{distances[clock][pin][corner] - picks[corner]:+.1f} ps at {corner}" for corner in corners)
    print(f"views: {clock} budgets count from {pin}, off the helper's register by {figures}")
print(f"views: wrote {args.out}")
