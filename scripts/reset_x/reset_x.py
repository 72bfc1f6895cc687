#!/usr/bin/env python3
# Four-state reset simulation of the RTL or a netlist

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from gate_netlist import MODEL_DIR, Netlist, NetlistError, model_paths, read_models  # noqa: E402


def simulate(work, gates, files, phase, timeout):
    """Run one reset sequence and return True when it passes."""
    list_path = work / "files.f"
    list_path.write_text("\n".join(files) + "\n")
    command = shlex.split(os.environ["SIMULATE"]) + (["--gates"] if gates else [])
    command += ["--verdict", "XCHECK", "reset_x_tb", str(list_path), f"+phase={phase}"]
    log_path = work / f"phase{phase}.log"
    try:
        with open(log_path, "w") as log:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"reset_x: the simulation took over {timeout} s")
        return False
    log_text = log_path.read_text()
    for line in log_text.splitlines():
        if line.startswith(("reset_x", "XCHECK", "simulate")) or "error" in line.lower():
            print(f"  {line}")
    return code == 0 and bool(re.search(r"^XCHECK PASS", log_text, re.M)) \
        and not re.search(r"^XCHECK FAIL", log_text, re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".", help="tree that holds design.json and the RTL")
    parser.add_argument("--design", help="design description, with paths from the root (default ROOT/design.json)")
    parser.add_argument("--netlist", help="simulate this netlist instead of the RTL")
    parser.add_argument("--work", default="build/vs/reset_x")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each simulation")
    args = parser.parse_args()
    started = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    root = Path(args.root).resolve()
    here = Path(__file__).resolve().parent
    if not os.environ.get("SIMULATE"):
        print("reset_x: SIMULATE is not set (the simulator command of tools/tools.mk)")
        print("XCHECK FAIL")
        return 1

    # Collect the design files
    macros = [str(root / "macros/fakeram_256x128.sv"), str(root / "macros/fakeregfile_64x64.sv")]
    if args.netlist:
        try:
            netlist = Netlist(args.netlist)
            netlist.write_simulation_copy(read_models(), work / "netlist.v", work / "delayed_cells.v")
        except NetlistError as error:
            print(f"reset_x: {error}")
            print("XCHECK FAIL")
            return 1
        files = model_paths() + [str(work / "delayed_cells.v")] + macros + [str(work / "netlist.v")]
        print(f"reset_x: netlist {args.netlist}, {len(netlist.instances)} instances")
    else:
        design_path = Path(args.design) if args.design else root / "design.json"
        if not design_path.is_file():
            print(f"reset_x: {design_path} is missing")
            print("XCHECK FAIL")
            return 1
        design = json.loads(design_path.read_text())
        files = [str(MODEL_DIR / "asap7sc7p5t_SEQ_RVT_TT_220101.v")] + macros
        files += [str(root / name) for name in design["files"]]
        defines = design.get("defines", [])
        print(f"reset_x: RTL of {design_path}, {len(design['files'])} files"
              + (f", defines {' '.join(defines)}" if defines else ""))
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        print(f"reset_x: missing {', '.join(missing)}")
        print("XCHECK FAIL")
        return 1
    files.append(str(here / "reset_x_tb.sv"))
    if not args.netlist:
        files = [f"+define+{name}" for name in defines] + files

    # Reset with each phase of the control clock
    passed = True
    for phase in (0, 1):
        print(f"reset_x: control clock phase {phase}")
        passed = simulate(work, bool(args.netlist), files, phase, args.timeout) and passed
    print(f"reset_x: {time.time() - started:.0f} s in all")
    print("XCHECK PASS" if passed else "XCHECK FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
