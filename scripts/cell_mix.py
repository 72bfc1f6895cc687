#!/usr/bin/env python3
# Cell count, area and threshold mix of a netlist

import argparse
import glob
import gzip
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--max-slvt", type=float, default=0.32, help="largest SLVT share of standard cells")
args = parser.parse_args()

# Read cell areas of the slow-corner libraries
lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
areas = {}
for path in glob.glob(f"{lib_dir}/asap7sc7p5t_*_SS_nldm_*.lib*") + glob.glob(f"{lib_dir}/fake*.lib"):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as library:
        name = None
        for line in library:
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                name = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and name and name not in areas:
                areas[name] = float(found.group(1))
if not areas:
    sys.exit(f"cell_mix: no Liberty found under {lib_dir}")

# Count instances
counts = {}
instance = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[\w$\[\].]+)\s*\(")
with open(args.netlist) as netlist:
    for line in netlist:
        found = instance.match(line)
        if found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            counts[found.group(1)] = counts.get(found.group(1), 0) + 1
unknown = sorted(cell for cell in counts if cell not in areas)
if unknown:
    sys.exit(f"cell_mix: cells without Liberty: {' '.join(unknown[:10])}")
if not counts:
    sys.exit(f"cell_mix: no cells in {args.netlist}")

# Sort into groups
macros = {cell: n for cell, n in counts.items() if cell.startswith("fake")}
standard = {cell: n for cell, n in counts.items() if cell not in macros}
total = sum(standard.values())
buffers = sum(n for cell, n in standard.items() if cell.startswith(("BUF", "TIE")))
flops = sum(n for cell, n in standard.items() if cell.startswith(("DFF", "SDF")))
gates = sum(n for cell, n in standard.items() if cell.startswith("ICG"))
by_vt = {"LVT": 0, "RVT": 0, "SLVT": 0}
for cell, n in standard.items():
    suffix = cell.rsplit("_", 1)[-1]
    by_vt[{"L": "LVT", "R": "RVT", "SL": "SLVT"}[suffix]] += n
cell_area = sum(areas[cell] * n for cell, n in standard.items())
macro_area = sum(areas[cell] * n for cell, n in macros.items())
slvt_share = by_vt["SLVT"] / total

# Report
rows = [
    ("standard cells", f"{total}"),
    ("logic_cells (buffers and ties aside)", f"{total - buffers}"),
    ("flip-flops", f"{flops}"),
    ("clock gates", f"{gates}"),
    ("macros", f"{sum(macros.values())}"),
    ("standard cell area (um2)", f"{cell_area:.1f}"),
    ("macro area (um2)", f"{macro_area:.1f}"),
] + [(f"{vt} cells", f"{n} ({100.0 * n / total:.1f}%)") for vt, n in by_vt.items()]
for label, value in rows:
    print(f"cell_mix: {label:40s} {value}")
if slvt_share > args.max_slvt:
    sys.exit(f"cell_mix: FAIL, SLVT share {100 * slvt_share:.1f}% is over {100 * args.max_slvt:.0f}%")
print(f"cell_mix: PASS, SLVT share {100 * slvt_share:.1f}% is within {100 * args.max_slvt:.0f}%")
