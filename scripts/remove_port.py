#!/usr/bin/env python3
# Remove an output port from a flat netlist

import re
import sys

source, target, port = sys.argv[1:4]
text = open(source).read()

# Find the top module header
header = re.search(r"^module\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
if not header:
    sys.exit(f"{source}: no module header")
ports = [name.strip() for name in header.group(2).split(",")]
if port not in ports:
    sys.exit(f"{source}: no port {port}")

# Drop it from the port list and declare it as a wire
kept = ", ".join(name for name in ports if name != port)
text = text[:header.start(2)] + kept + text[header.end(2):]
declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
if count != 1:
    sys.exit(f"{source}: no output declaration of {port}")

open(target, "w").write(text)
print(f"remove_port: {port} is a wire in {target}")
