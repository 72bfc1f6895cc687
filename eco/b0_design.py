#!/usr/bin/env python3
# Design description of revision B0

import json
import sys

source, rtl_dir = sys.argv[1:3]
design = json.load(open(source))

# Name the patched RTL and run every bench line as B0
design["files"] = [rtl_dir + path[len("rtl"):] if path.startswith("rtl/") else path for path in design["files"]]
design["bench"]["plusargs"] = [line + " +revision=b0" for line in design["bench"]["plusargs"]]
print(json.dumps(design, indent=2))
