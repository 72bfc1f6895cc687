#!/usr/bin/env python3
# Deliberate test bug: move one spare flop's clock onto a gated leaf

import re
import sys
from pathlib import Path

# Read the clock gates and the connections of every net
path = Path(sys.argv[1])
text = path.read_text()
gates = set(re.findall(r"^\s*- (\S+) ICG\w+ ", text, re.M))
section = re.search(r"^NETS \d+ ;$", text, re.M)
if not gates or not section:
    sys.exit(f"gated_spare_clock: no clock gate or no nets in {path}")
net_pattern = re.compile(r"^\s*- (\S+) (.*?)\+ USE", re.M | re.S)
nets = {match.group(1): match for match in net_pattern.finditer(text, section.end(), text.index("END NETS"))}

# Pick the first leaf below a clock gate that clocks flops
roots = {name for name, net in nets.items() if set(re.findall(r"\( (\S+) GCLK \)", net.group(2))) & gates}
leaves = [name for name, net in nets.items() if re.match(r"clknet_leaf_\d+_", name)
          and re.sub(r"^clknet_leaf_\d+_", "", name) in roots and re.search(r"\( \S+_DFF\S* CLK \)", net.group(2))]
if not leaves:
    sys.exit(f"gated_spare_clock: no gated clock leaf in {path}")

# Take the clock pin of the first spare flop that shares its leaf with other flops
for source in nets.values():
    pins = re.findall(r"\( (\S+) CLK \)", source.group(2))
    spares = [pin for pin in pins if re.fullmatch(r"spare_\d+_SDF\w+_\d+", pin)]
    if spares and len(spares) < len(pins):
        break
else:
    sys.exit(f"gated_spare_clock: no spare flop on a shared leaf in {path}")
target = nets[leaves[0]]

# Cut the pin from its leaf and add it to the gated one, later position first
pin = f" ( {spares[0]} CLK )"
start = source.start(2) + source.group(2).index(pin)
edits = sorted([(start, start + len(pin), ""), (target.end(1), target.end(1), pin)], reverse=True)
for begin, end, insert in edits:
    text = text[:begin] + insert + text[end:]
path.write_text(text)
print(f"gated_spare_clock: {spares[0]} moved from {source.group(1)} to the gated leaf {leaves[0]} in {path}")
