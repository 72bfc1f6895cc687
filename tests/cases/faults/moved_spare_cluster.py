#!/usr/bin/env python3
# Deliberate test bug: move the cells of spare cluster 0 away from their corner

import re
import sys
from pathlib import Path

# Shift every cell of the cluster 100 um east
path = Path(sys.argv[1])
text = path.read_text()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not units:
    sys.exit(f"moved_spare_cluster: no units in {path}")
shift = 100 * int(units.group(1))
placement = re.compile(r"^(\s*- spare_0_\w+ \S+ \+ (?:PLACED|FIXED) )\( (-?\d+) (-?\d+) \)", re.M)
text, count = placement.subn(lambda match: f"{match.group(1)}( {int(match.group(2)) + shift} {match.group(3)} )", text)
if count == 0:
    sys.exit(f"moved_spare_cluster: no cell of cluster 0 in {path}")
path.write_text(text)
print(f"moved_spare_cluster: {count} cells of cluster 0 moved 100 um east in {path}")
