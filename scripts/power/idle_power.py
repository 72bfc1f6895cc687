#!/usr/bin/env python3
# Idle power of a routed netlist

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import threading
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from gate_netlist import CELL_SUFFIX, STORAGE, Netlist, NetlistError, model_paths, read_models  # noqa: E402

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LIBERTY_GROUPS = ["AO_%_TT_nldm_211120.lib.gz", "INVBUF_%_TT_nldm_220122.lib.gz", "OA_%_TT_nldm_211120.lib.gz",
                  "SEQ_%_TT_nldm_220123.lib", "SIMPLE_%_TT_nldm_211120.lib.gz"]
TOP = "maturin_prs"

# The requirements take every 256x128 SRAM at 3 mW and every 64x64 register file at 2 mW on top of the power that
# its Liberty view gives. Sign-off's power figure includes them, so this one does too.
MACROS = {"fakeram_256x128": ("SRAMs", 3.0), "fakeregfile_64x64": ("register files", 2.0)}
ROWS = ["register files", "SRAMs", "clock tree", "clock gates", "flip-flops", "other"]
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
WORKLOAD_CYCLES = 16258
SCOPES = {"idle": "maturin_prs_idle_tb/dut", "workload": "maturin_prs_tb/dut"}
MINIMUM_ANNOTATED = 95.0


class PowerError(Exception):
    pass


def flavours(netlist):
    """Return the Liberty flavours of the cells in the netlist."""
    found = set()
    for cell, _ in netlist.instances.values():
        match = CELL_SUFFIX.match(cell)
        if match:
            found.add(FLAVOURS[match.group(2)])
        elif cell not in MACROS:
            raise PowerError(f"cell {cell} is neither a standard cell of the kit nor a memory macro")
    return [vt for vt in ("RVT", "LVT", "SLVT") if vt in found]


def clock_tree(netlist, models):
    """Return the buffers and inverters between the clk port and the clock gates or registers."""
    sinks = defaultdict(list)
    for name, (cell, connections) in netlist.instances.items():
        match = CELL_SUFFIX.match(cell)
        outputs = models[match.group(1)][1] if match and match.group(1) in models else []
        for pin, net in connections.items():
            if pin not in outputs:
                sinks[net].append((name, pin))
    aliases = defaultdict(list)
    for target, source in netlist.assigns.items():
        aliases[source].append(target)

    # Walk from the port through buffers, inverters and clock gates
    tree = set()
    pending = ["clk"]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        pending += aliases[net]
        for name, pin in sinks[net]:
            cell, connections = netlist.instances[name]
            kind = cell.split("_ASAP7")[0]
            if CLOCK_BUFFER.match(kind) and pin == "A":
                tree.add(name)
                pending.append(connections.get("Y"))
            elif CLOCK_GATE.match(kind) and pin == "CLK":
                pending.append(connections.get("GCLK"))
    return tree


def category(name, cell, tree):
    if cell in MACROS:
        return MACROS[cell][0]
    kind = cell.split("_ASAP7")[0]
    if CLOCK_GATE.match(kind):
        return "clock gates"
    if STORAGE.match(kind):
        return "flip-flops"
    if name in tree:
        return "clock tree"
    return "other"


def run_simulation(args, work, netlist, root, here):
    """Simulate the bench on the netlist and return the activity file."""
    simulate = os.environ.get("SIMULATE")
    if not simulate:
        raise PowerError("SIMULATE is not set (the simulator command of tools/tools.mk)")
    netlist.write_simulation_copy(read_models(), work / "netlist.v", work / "delayed_cells.v")
    files = model_paths() + [str(work / "delayed_cells.v"), str(root / "macros/fakeram_256x128.sv"),
                             str(root / "macros/fakeregfile_64x64.sv"), str(work / "netlist.v")]
    vcd = work / f"{args.run}.vcd"
    if vcd.exists():
        vcd.unlink()
    command = shlex.split(simulate) + ["--gates"]

    # Take the idle bench, or the testbench's workload run with a dump beside it
    if args.run == "idle":
        files.append(str(here / "idle_tb.sv"))
        command += ["--verdict", "IDLE", "maturin_prs_idle_tb", str(work / "files.f"), f"+cycles={args.cycles}",
                    f"+dump_cycles={args.dump_cycles}", f"+period_ns={args.period_ns}", f"+vcd={vcd}",
                    f"+enable={args.enable}"]
    else:
        design = json.loads((root / "design.json").read_text())
        files += [str(root / name) for name in design["bench"]["files"]] + [str(here / "workload_dump.sv")]
        command += ["--verdict", "BENCH", design["bench"]["top"], str(work / "files.f"), "--top",
                    "maturin_prs_workload_dump", "+test=workload", *shlex.split(args.plusargs), f"+vcd={vcd}"]
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        raise PowerError(f"missing {', '.join(missing)}")
    (work / "files.f").write_text("\n".join(files) + "\n")

    # Run it, showing the bench's own lines
    log_path = work / f"{args.run}_simulation.log"
    print(f"idle_power: simulating the {args.run} run, log {log_path}")
    started = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(args.timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            if line.startswith(("idle:", "IDLE", "BENCH", "run ", "simulate", "ERROR")):
                print(f"  {line}", end="", flush=True)
        code = process.wait()
        watchdog.cancel()
    if time.time() - started >= args.timeout:
        raise PowerError(f"the simulation took over {args.timeout} s")
    if code != 0:
        raise PowerError(f"the simulation failed (exit {code}), log {log_path}")
    if not vcd.is_file() or vcd.stat().st_size == 0:
        raise PowerError(f"the simulation wrote no activity to {vcd}")
    print(f"idle_power: simulation done in {time.time() - started:.0f} s, "
          f"{vcd.stat().st_size / 1e6:.1f} MB of activity")
    return vcd


def run_power(args, work, here, vcd, scope, vts):
    """Run the power session and return its log."""
    environment = dict(os.environ, PLATFORM_DIR=str(PLATFORM), POWER_WORK=str(work), POWER_FLAVOURS=" ".join(vts),
                       POWER_NETLIST=str(Path(args.netlist).resolve()), POWER_SPEF=str(Path(args.spef).resolve()),
                       POWER_TOP=TOP, POWER_SDC=str(Path(args.sdc).resolve()), POWER_SCOPE=scope,
                       POWER_VCD=str(vcd.resolve()))
    for name in ("groups.json", "instances.txt"):
        if (work / name).exists():
            (work / name).unlink()
    command = [os.environ.get("OPENROAD", "openroad"), "-no_splash", "-no_init", "-threads", str(args.threads),
               "-exit", str(here / "idle_power.tcl")]
    log_path = work / f"{args.run}_power.log"
    print(f"idle_power: reading {', '.join(vts)} TT, the parasitics and the activity, log {log_path}")
    started = time.time()
    try:
        with open(log_path, "w") as log:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                  timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        raise PowerError(f"the power session took over {args.timeout} s")
    text = log_path.read_text()
    for line in text.splitlines():
        if re.match(r"^\[?(ERROR|Error)", line):
            print(f"  {line}")
    if code != 0 or "power: instances written" not in text:
        raise PowerError(f"the power session failed (exit {code}), log {log_path}")
    print(f"idle_power: power session done in {time.time() - started:.0f} s")
    return text


def check_annotation(text, netlist):
    """Fail unless the parasitics cover every loaded net and the activity at least the minimum share of pins."""
    parasitics = re.search(r"^Found (\d+) unannotated drivers\.\n(.*?)^Found (\d+) partially unannotated drivers",
                           text, re.M | re.S)
    if not parasitics:
        raise PowerError("the power log has no parasitic annotation report")
    if int(parasitics.group(3)) != 0:
        raise PowerError(f"{parasitics.group(3)} drivers have parasitics on part of their net")

    # Pass over the outputs that drive nothing (spare cells, unused carry and sum pins), which have no wire
    loads = defaultdict(int)
    for _, connections in netlist.instances.values():
        for net in connections.values():
            loads[net] += 1
    for port in netlist.outputs:
        loads[port] += 1
    for target, source in netlist.assigns.items():
        loads[source] += 1
        loads[target] += 1
    drivers = parasitics.group(2).split()
    if len(drivers) != int(parasitics.group(1)):
        raise PowerError("the parasitic annotation report lists fewer drivers than it counts")
    loaded = []
    for driver in drivers:
        instance, pin = driver.replace("\\", "").rsplit("/", 1)
        if instance not in netlist.instances:
            raise PowerError(f"the parasitic annotation report names an instance that the netlist lacks: {driver}")
        connections = netlist.instances[instance][1]
        if pin in connections and loads[connections[pin]] > 1:
            loaded.append(driver)
    if loaded:
        raise PowerError(f"{len(loaded)} driven nets have no parasitics, e.g. {', '.join(loaded[:3])}")
    print(f"idle_power: parasitics on every loaded net, {len(drivers)} outputs drive nothing")
    read = re.search(r"^Annotated (\d+) pin activities", text, re.M)
    annotated = re.search(r"^vcd\s+(\d+)\s*$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if not read or not (annotated or unannotated):
        raise PowerError("the power log has no activity annotation report")
    count = int(annotated.group(1)) if annotated else 0
    pins = count + (int(unannotated.group(1)) if unannotated else 0)
    share = 100.0 * count / pins if pins else 0.0
    print(f"idle_power: activity on {count} of {pins} pins ({share:.2f}%)")
    if share < MINIMUM_ANNOTATED:
        raise PowerError(f"only {share:.2f}% of the pins have activity, at least {MINIMUM_ANNOTATED:.0f}% is needed")
    return share, pins


def read_instances(work, netlist, tree):
    """Return the dynamic and leakage power of each row, in mW."""
    path = work / "instances.txt"
    if not path.is_file():
        raise PowerError(f"{path} is missing")
    dynamic = dict.fromkeys(ROWS, 0.0)
    leakage = 0.0
    cells = {name.replace("\\", ""): cell for name, (cell, _) in netlist.instances.items()}
    seen = set()
    row = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")
    for line in path.read_text().splitlines():
        match = row.match(line)
        if not match or not re.match(r"^[-+.\deE]+$", match.group(1)):
            continue
        internal, switching, leaking = (float(match.group(index)) * 1e3 for index in (1, 2, 3))
        name = match.group(5).replace("\\", "")
        if name not in cells:
            raise PowerError(f"the power report names an instance that the netlist lacks: {name}")
        seen.add(name)
        dynamic[category(name, cells[name], tree)] += internal + switching
        leakage += leaking
    if len(seen) != len(cells):
        raise PowerError(f"the power report lists {len(seen)} of the {len(cells)} instances")
    return dynamic, leakage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed netlist, flat")
    parser.add_argument("--spef", required=True, help="its parasitics")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--work", default="build/power/idle")
    parser.add_argument("--run", choices=["idle", "workload"], default="idle",
                        help="the idle bench, or the testbench's workload run for comparison with sign-off")
    parser.add_argument("--vcd", help="read this activity file instead of simulating")
    parser.add_argument("--scope", help="scope of the netlist in the activity file (default that of the run's bench)")
    parser.add_argument("--enable", type=int, choices=[0, 1], default=1,
                        help="set CONTROL.ENABLE before the idle window, or leave the block disabled")
    parser.add_argument("--cycles", type=int, default=WORKLOAD_CYCLES, help="cycles after the setup")
    parser.add_argument("--dump-cycles", type=int, default=2000, help="cycles of activity, the last of the run")
    parser.add_argument("--period-ns", type=float, default=0.943)
    parser.add_argument("--plusargs", default="", help="further plusargs of the workload run, as +revision=b0")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each step")
    args = parser.parse_args()
    started = time.time()
    here = Path(__file__).resolve().parent
    root = here.parents[1]
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    args.threads = min(args.threads, 3)

    try:
        # Check the inputs
        if not 0 < args.dump_cycles <= args.cycles:
            raise PowerError(f"the dump window of {args.dump_cycles} cycles must lie within the {args.cycles} cycles")
        for label, path in (("netlist", args.netlist), ("parasitics", args.spef), ("constraints", args.sdc)):
            if not Path(path).is_file():
                raise PowerError(f"the {label} file {path} is missing")
        netlist = Netlist(args.netlist)
        if netlist.top != TOP:
            raise PowerError(f"{args.netlist} holds module {netlist.top}, not {TOP}")
        vts = flavours(netlist)
        liberty = [PLATFORM / "lib/NLDM" / f"asap7sc7p5t_{group.replace('%', vt)}"
                   for vt in vts for group in LIBERTY_GROUPS]
        liberty += [PLATFORM / "lib/NLDM" / f"{macro}.lib" for macro in MACROS]
        missing = [str(path) for path in liberty if not path.is_file()]
        if missing:
            raise PowerError(f"missing Liberty {', '.join(missing)}")
        macro_count = {macro: sum(cell == macro for cell, _ in netlist.instances.values()) for macro in MACROS}
        print(f"idle_power: {args.netlist}, {len(netlist.instances)} instances, flavours {' '.join(vts)}, "
              f"{macro_count['fakeram_256x128']} SRAMs, {macro_count['fakeregfile_64x64']} register files")
        models = read_models()
        tree = clock_tree(netlist, models)
        if not tree:
            raise PowerError("no buffer or inverter hangs on clk, so the clock tree is not found")

        # Simulate, then read everything into the power session
        if args.vcd:
            vcd = Path(args.vcd)
            if not vcd.is_file() or vcd.stat().st_size == 0:
                raise PowerError(f"the activity file {vcd} is missing or empty")
            print(f"idle_power: reading the activity of {vcd}, {vcd.stat().st_size / 1e6:.1f} MB")
        else:
            vcd = run_simulation(args, work, netlist, root, here)
        scope = args.scope or SCOPES[args.run]
        text = run_power(args, work, here, vcd, scope, vts)
        share, pins = check_annotation(text, netlist)
        dynamic, leakage = read_instances(work, netlist, tree)
        groups = json.loads((work / "groups.json").read_text())
    except (PowerError, NetlistError, json.JSONDecodeError) as error:
        print(f"idle_power: {error}")
        print("POWER FAIL")
        return 1

    # Check the sum against the power session's own total
    liberty_total = sum(dynamic.values()) + leakage
    session_total = groups["Total"]["total"] * 1e3
    if abs(liberty_total - session_total) > 0.001 * session_total + 0.01:
        print(f"idle_power: the instances add up to {liberty_total:.3f} mW, the session's total is "
              f"{session_total:.3f} mW")
        print("POWER FAIL")
        return 1

    # Add the macro power of the requirements and print the breakdown
    allowance = sum(MACROS[macro][1] * count for macro, count in macro_count.items())
    total = liberty_total + allowance
    state = ""
    if args.run == "idle":
        state = " with the block enabled" if args.enable else " with the block disabled"
    print(f"idle_power: {args.run} run{state} at TT, in mW")
    for name in ROWS:
        print(f"  {name + ' (dynamic)':<36}{dynamic[name]:9.3f}")
    print(f"  {'leakage (all cells and macros)':<36}{leakage:9.3f}")
    print(f"  {'total of the Liberty views':<36}{liberty_total:9.3f}")
    allowance_label = " + ".join(f"{count} x {MACROS[macro][1]:.1f}" for macro, count in macro_count.items())
    print(f"  {'macro power added on top':<36}{allowance:9.3f}   ({allowance_label} mW)")
    print(f"  {'total':<36}{total:9.3f}")
    print(f"idle_power: the total adds the requirements' {MACROS['fakeram_256x128'][1]:.1f} mW per SRAM and "
          f"{MACROS['fakeregfile_64x64'][1]:.1f} mW per register file on top of their Liberty power, as sign-off's "
          f"power figure does")
    result = {"run": args.run, "enabled": bool(args.enable) if args.run == "idle" else None,
              "netlist": args.netlist, "spef": args.spef, "annotated_pct": share, "pins": pins,
              "dynamic_mw": dynamic, "leakage_mw": leakage, "liberty_mw": liberty_total,
              "macro_added_mw": allowance, "total_mw": total}
    (work / f"{args.run}_power.json").write_text(json.dumps(result, indent=2) + "\n")
    print(f"idle_power: {time.time() - started:.0f} s in all, figures in {work / f'{args.run}_power.json'}")
    print("POWER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
