#!/usr/bin/env python3
# Deliberate test bug: open one scan chain link

import re
import sys
from pathlib import Path

# Rewire the scan input of the first flop that takes its chain from another flop
path = Path(sys.argv[1])
text = path.read_text()
link = re.search(r"\.SI\((scan_chain_\d+_\d+)\)", text)
if not link:
    sys.exit(f"break_chain: no flop-to-flop chain link in {path}")
text = text[:link.start()] + ".SI(fault_open_link)" + text[link.end():]
path.write_text(text)
print(f"break_chain: scan input fed by {link.group(1)} left open in {path}")
