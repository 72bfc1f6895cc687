#!/usr/bin/env python3
# Deliberate test bug: hang one register file read clock pin on its gate's clock net, as the released tree does

import re
import sys
from pathlib import Path

# Find the gate's clock net
path = Path(sys.argv[1])
text = path.read_text()
gate = re.search(r"\\u_header_buffer\.u_bank\[0\]\.u_read_gate\.u_icg\s*\((.*?)\);", text, re.S)
if not gate:
    sys.exit(f"ungated_regfile_clock: no read gate of bank 0 in {path}")
clock = re.search(r"\.CLK\(([^()]*?)\)", gate.group(1))
if not clock:
    sys.exit(f"ungated_regfile_clock: the read gate of bank 0 has no clock pin in {path}")

# Move the macro's rclk onto it
macro = re.search(r"\\u_header_buffer\.u_bank\[0\]\.u_macro\s*\((.*?)\);", text, re.S)
if not macro:
    sys.exit(f"ungated_regfile_clock: no register file of bank 0 in {path}")
pins, count = re.subn(r"\.rclk\([^()]*?\)", f".rclk({clock.group(1).strip()})", macro.group(1))
if count != 1:
    sys.exit(f"ungated_regfile_clock: the register file of bank 0 has no rclk pin in {path}")
path.write_text(text[:macro.start(1)] + pins + text[macro.end(1):])
print(f"ungated_regfile_clock: {path}: u_header_buffer.u_bank[0].u_macro/rclk moved onto {clock.group(1).strip()}")
