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
from gate_netlist import MODEL_DIR, Netlist, NetlistError, model_paths, read_models  # noqa: E402

MACROS = ["fakeram_256x128", "fakeregfile_64x64"]
FINISHED = re.compile(r"^run \S+ finished after (\d+) cycles with (\d+) errors", re.M)
CHECKED = re.compile(r"^xmacro: (\d+) cycles checked after reset, (\d+) vectors, (\d+) register reads, "
                     r"(\d+) write responses", re.M)
IDLE_VECTOR = re.compile(r"^xmacro: idle vector partly unknown in (\d+) cycles", re.M)
TABLE_LINE = re.compile(r"^macro_x: \S*u_state_table\.u_bank\[(\d)\]\S*: (\d+) reads, (\d+) writes, (\d+) idle", re.M)
BUFFER_LINE = re.compile(r"^macro_x: \S*u_header_buffer\.u_bank\[(\d)\]\S*: (\d+) reads, (\d+) idle cycles, "
                         r"(\d+) reads of a word", re.M)


def run_name(plusargs):
    return re.sub(r"[^A-Za-z0-9]+", "_", plusargs.replace("+test=", "")).strip("_")


def write_list(path, macro_dir, design_files, bench_files, checker, defines):
    """Write the file list of one set of macro models and return the files that are missing."""
    files = [str(macro_dir / f"{macro}.sv") for macro in MACROS] + design_files + bench_files + [str(checker)]
    path.write_text("".join(f"+define+{name}\n" for name in defines) + "\n".join(files) + "\n")
    return [name for name in files if not Path(name).is_file()]


def simulate(log_path, top, list_path, plusargs, timeout, unknown_models, gates):
    """Run one plusargs set and return its figures, or None when it fails."""
    command = shlex.split(os.environ["SIMULATE"]) + (["--gates"] if gates else [])
    command += ["--verdict", "BENCH", "--verdict", "XMACRO", top, str(list_path)] + shlex.split(plusargs)
    started = time.time()
    try:
        with open(log_path, "w") as log:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"xmacro: the simulation took over {timeout} s, log {log_path}")
        return None
    text = log_path.read_text()

    # Show the failures
    for line in text.splitlines():
        if line.startswith(("ERROR", "XMACRO FAIL", "BENCH FAIL", "simulate: FAIL")):
            print(f"  {line}")
    finished = FINISHED.search(text)
    checked = CHECKED.search(text)
    idle_vector = IDLE_VECTOR.search(text)
    passed = code == 0 and finished and checked and idle_vector \
        and re.search(r"^BENCH PASS", text, re.M) and re.search(r"^XMACRO PASS", text, re.M) \
        and not re.search(r"^(BENCH|XMACRO) FAIL", text, re.M)
    if not passed:
        print(f"xmacro: FAIL (simulator exit {code}), log {log_path}")
        return None
    figures = {"cycles": int(finished.group(1)), "checked": int(checked.group(1)), "vectors": int(checked.group(2)),
               "reads": int(checked.group(3)), "responses": int(checked.group(4)),
               "idle_vector": int(idle_vector.group(1)), "seconds": time.time() - started}

    # Take the access counts of the first bank of each unit, whose banks share their controls
    if unknown_models:
        table = {int(bank): counts for bank, *counts in TABLE_LINE.findall(text)}
        buffer = {int(bank): counts for bank, *counts in BUFFER_LINE.findall(text)}
        if sorted(table) != [0, 1, 2, 3] or sorted(buffer) != [0, 1, 2, 3]:
            print(f"xmacro: FAIL, the log lacks the access counts of the eight macro models, log {log_path}")
            return None
        figures["macros"] = f"table {table[0][0]} reads, {table[0][1]} writes, {table[0][2]} idle, " \
                            f"buffer {buffer[0][0]} reads, {buffer[0][1]} idle, " \
                            f"{buffer[0][2]} of a word being written"
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".", help="tree that holds the RTL and the bench")
    parser.add_argument("--design", help="design description, with paths from the root (default ROOT/design.json)")
    parser.add_argument("--work", default="build/vs/macro_x")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each simulation")
    parser.add_argument("--only", action="append", default=[], help="run only the plusargs sets that hold this")
    parser.add_argument("--holding", action="store_true", help="run only with the macro models of macros/")
    parser.add_argument("--netlist", help="simulate this netlist instead of the RTL")
    args = parser.parse_args()
    started = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    root = Path(args.root).resolve()
    models = Path(__file__).resolve().parents[2] / "tb/macro_x"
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
    if args.netlist:
        try:
            netlist = Netlist(args.netlist)
            netlist.write_simulation_copy(read_models(), work / "netlist.v", work / "delayed_cells.v")
        except NetlistError as error:
            print(f"xmacro: {error}")
            print("XMACRO FAIL")
            return 1
        design_files = model_paths() + [str(work / "delayed_cells.v"), str(work / "netlist.v")]
        source = f"netlist {args.netlist}, {len(netlist.instances)} instances"
    else:
        design_files = [str(MODEL_DIR / "asap7sc7p5t_SEQ_RVT_TT_220101.v")]
        design_files += [str(root / name) for name in design["files"]]
        source = f"RTL of {design_path}"
        if design.get("defines"):
            source += f", defines {' '.join(design['defines'])}"
    bench_files = [str(root / name) for name in bench["files"]]
    checker = models / "output_x_check.sv"
    holding_list = work / "files_holding.f"
    unknown_list = work / "files.f"
    defines = [] if args.netlist else design.get("defines", [])
    missing = write_list(holding_list, root / "macros", design_files, bench_files, checker, defines)
    missing += write_list(unknown_list, models, design_files, bench_files, checker, defines)
    if missing:
        print(f"xmacro: missing {', '.join(sorted(set(missing)))}")
        print("XMACRO FAIL")
        return 1
    runs = [plusargs for plusargs in bench["plusargs"] if not args.only or any(word in plusargs for word in args.only)]
    if not runs:
        print(f"xmacro: no plusargs set holds {', '.join(args.only)}")
        print("XMACRO FAIL")
        return 1
    print(f"xmacro: {len(runs)} of {len(bench['plusargs'])} bench runs, {source}, "
          f"{'holding macro models only' if args.holding else 'holding and unknown-data macro models'}")

    # Run each plusargs set with the holding models, then with unknown read data
    # The vector is unknown in some idle cycles with either models, and must be so in the same number of cycles.
    failed = []
    totals = {"cycles": 0, "checked": 0, "vectors": 0, "reads": 0, "responses": 0}
    for plusargs in runs:
        name = run_name(plusargs)
        print(f"xmacro: {name}: started")
        holding = simulate(work / f"{name}_holding.log", bench["top"], holding_list, plusargs, args.timeout, False,
                           bool(args.netlist))
        if holding is None:
            failed.append(name)
            continue
        if args.holding:
            result = holding
        else:
            result = simulate(work / f"{name}.log", bench["top"], unknown_list, plusargs, args.timeout, True,
                              bool(args.netlist))
            if result is None:
                failed.append(name)
                continue
            if result["idle_vector"] != holding["idle_vector"]:
                print(f"xmacro: {name}: FAIL, the idle vector is partly unknown in {result['idle_vector']} cycles, "
                      f"against {holding['idle_vector']} with the holding models")
                failed.append(name)
                continue
        for key in totals:
            totals[key] += result[key]
        print(f"xmacro: {name}: pass, {result['cycles']} cycles, {result['vectors']} vectors, {result['reads']} "
              f"register reads, {result['responses']} write responses, idle vector unknown in "
              f"{result['idle_vector']} cycles" + ("" if args.holding else " with both models")
              + (f", {result['macros']}" if "macros" in result else "")
              + f", {holding['seconds'] + (0 if args.holding else result['seconds']):.0f} s")

    # Summarize
    print(f"xmacro: {len(runs) - len(failed)} of {len(runs)} runs passed, {totals['cycles']} bench cycles, "
          f"{totals['checked']} checked after reset, {totals['vectors']} vectors, {totals['reads']} register reads, "
          f"{totals['responses']} write responses, {time.time() - started:.0f} s in all")
    if failed:
        print(f"XMACRO FAIL: {', '.join(failed)}")
        return 1
    print("XMACRO PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
