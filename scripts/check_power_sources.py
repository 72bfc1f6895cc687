#!/usr/bin/env python3
# Power sources of the sign-off configuration against the power grid

import sys
import tomllib

config_path, grid_path = sys.argv[1:3]
with open(config_path, "rb") as config_file:
    config = tomllib.load(config_file)
with open(grid_path, "rb") as grid_file:
    grid = tomllib.load(grid_file)

# Compare each supply's feed points
configured = config.get("power", {}).get("sources", {})
built = grid.get("sources", {})
if not built:
    sys.exit(f"check_power_sources: {grid_path} has no sources")
failed = False
for net in sorted(set(configured) | set(built)):
    have = sorted(map(tuple, configured.get(net, [])))
    want = sorted(map(tuple, built.get(net, [])))
    if have == want:
        print(f"check_power_sources: {net} {len(want)} feed points agree")
    else:
        print(f"check_power_sources: {net} differs, {len(have)} in {config_path} against {len(want)} in {grid_path}")
        failed = True
if failed:
    sys.exit(f"check_power_sources: FAIL, copy the sources of {grid_path} into {config_path}")
print("check_power_sources: PASS")
