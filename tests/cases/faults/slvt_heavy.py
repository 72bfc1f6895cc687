#!/usr/bin/env python3
# Deliberate test bug: turn every LVT and RVT cell of a netlist into its SLVT twin

import re
import sys
from pathlib import Path

# Rename the cell masters
path = Path(sys.argv[1])
text, count = re.subn(r"\b(\w+_ASAP7_75t_)[LR]\b", r"\1SL", path.read_text())
if count == 0:
    sys.exit(f"slvt_heavy: no LVT or RVT cell in {path}")
path.write_text(text)
print(f"slvt_heavy: {count} cells of {path} made SLVT")
