#!/usr/bin/env python3
# Bench runs with unknown macro read data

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
from gate_netlist import MODEL_DIR  # noqa: E402

MACROS = ["fakeram_256x128", "fakeregfile_64x64"]
FINISHED = re.compile(r"^run \S+ finished after (\d+) cycles with (\d+) errors", re.M)
CHECKED = re.compile(r"^xmacro: (\d+) cycles checked after reset, (\d+) vectors, (\d+) register reads, "
                     r"(\d+) write responses", re.M)
TABLE_LINE = re.compile(r"^macro_x: \S*u_state_table\.u_bank\[(\d)\]\S*: (\d+) reads, (\d+) writes, (\d+) idle", re.M)
BUFFER_LINE = re.compile(r"^macro_x: \S*u_header_buffer\.u_bank\[(\d)\]\S*: (\d+) reads, (\d+) idle cycles, "
                         r"(\d+) reads of a word", re.M)


def run_name(plusargs):
    return re.sub(r"[^A-Za-z0-9]+", "_", plusargs.replace("+test=", "")).strip("_")


def simulate(work, top, list_path, plusargs, timeout, holding):
    """Run one plusargs set and return its figures, or None when it fails."""
    name = run_name(plusargs)
    log_path = work / f"{name}.log"
    command = shlex.split(os.environ["SIMULATE"]) + ["--verdict", "BENCH", "--verdict", "XMACRO", top,
                                                      str(list_path)] + shlex.split(plusargs)
    started = time.time()
    try:
        with open(log_path, "w") as log:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"xmacro: {name}: the simulation took over {timeout} s, log {log_path}")
        return None
    seconds = time.time() - started
    text = log_path.read_text()

    # Show the failures
    for line in text.splitlines():
        if line.startswith(("ERROR", "XMACRO FAIL", "BENCH FAIL", "simulate: FAIL")):
            print(f"  {line}")
    finished = FINISHED.search(text)
    checked = CHECKED.search(text)
    passed = code == 0 and finished and checked \
        and re.search(r"^BENCH PASS", text, re.M) and re.search(r"^XMACRO PASS", text, re.M) \
        and not re.search(r"^(BENCH|XMACRO) FAIL", text, re.M)
    if not passed:
        print(f"xmacro: {name}: FAIL (simulator exit {code}), log {log_path}")
        return None

    # Take the access counts of the first bank of each unit, whose banks share their controls
    table = {int(bank): counts for bank, *counts in TABLE_LINE.findall(text)}
    buffer = {int(bank): counts for bank, *counts in BUFFER_LINE.findall(text)}
    if not holding and (sorted(table) != [0, 1, 2, 3] or sorted(buffer) != [0, 1, 2, 3]):
        print(f"xmacro: {name}: FAIL, the log lacks the access counts of the eight macro models, log {log_path}")
        return None
    figures = [int(finished.group(1))] + [int(value) for value in checked.groups()]
    line = f"xmacro: {name}: pass, {figures[0]} cycles, {figures[2]} vectors, {figures[3]} register reads, " \
           f"{figures[4]} write responses"
    if not holding:
        line += f", table {table[0][0]} reads, {table[0][1]} writes, {table[0][2]} idle, " \
                f"buffer {buffer[0][0]} reads, {buffer[0][1]} idle, {buffer[0][2]} of a word being written"
    print(f"{line}, {seconds:.0f} s")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".", help="tree that holds the RTL and the bench")
    parser.add_argument("--design", help="design description, with paths from the root (default ROOT/design.json)")
    parser.add_argument("--work", default="build/vs/macro_x")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    parser.add_argument("--only", action="append", default=[], help="run only the plusargs sets that hold this")
    parser.add_argument("--holding", action="store_true", help="use the macro models of macros/ instead")
    args = parser.parse_args()
    started = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    root = Path(args.root).resolve()
    here = Path(__file__).resolve().parent
    models = here.parents[1] / "tb/macro_x"
    if not os.environ.get("SIMULATE"):
        print("xmacro: SIMULATE is not set (the simulator command of tools/tools.mk)")
        print("XMACRO FAIL")
        return 1

    # Collect the design and bench files
    design_path = Path(args.design) if args.design else root / "design.json"
    if not design_path.is_file():
        print(f"xmacro: {design_path} is missing")
        print("XMACRO FAIL")
        return 1
    design = json.loads(design_path.read_text())
    bench = design["bench"]
    macro_dir = root / "macros" if args.holding else models
    files = [str(MODEL_DIR / "asap7sc7p5t_SEQ_RVT_TT_220101.v")]
    files += [str(macro_dir / f"{macro}.sv") for macro in MACROS]
    files += [str(root / name) for name in design["files"] + bench["files"]]
    files.append(str(models / "output_x_check.sv"))
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        print(f"xmacro: missing {', '.join(missing)}")
        print("XMACRO FAIL")
        return 1
    list_path = work / "files.f"
    list_path.write_text("\n".join(files) + "\n")
    runs = [plusargs for plusargs in bench["plusargs"] if not args.only or any(word in plusargs for word in args.only)]
    if not runs:
        print(f"xmacro: no plusargs set holds {', '.join(args.only)}")
        print("XMACRO FAIL")
        return 1
    print(f"xmacro: {len(runs)} of {len(bench['plusargs'])} bench runs, RTL of {design_path}, "
          f"macro models of {macro_dir}")

    # Run each plusargs set
    failed = []
    totals = [0] * 5
    for plusargs in runs:
        figures = simulate(work, bench["top"], list_path, plusargs, args.timeout, args.holding)
        if figures is None:
            failed.append(run_name(plusargs))
        else:
            totals = [total + figure for total, figure in zip(totals, figures)]
    print(f"xmacro: {len(runs) - len(failed)} runs passed, {totals[0]} bench cycles, {totals[1]} checked after "
          f"reset, {totals[2]} vectors, {totals[3]} register reads, {totals[4]} write responses, "
          f"{time.time() - started:.0f} s in all")
    if failed:
        print(f"XMACRO FAIL: {', '.join(failed)}")
        return 1
    print("XMACRO PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
