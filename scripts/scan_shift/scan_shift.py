#!/usr/bin/env python3
# Scan shift simulation of a stitched netlist

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from gate_netlist import Netlist, NetlistError, model_paths, read_models  # noqa: E402

CHAINS = 16
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^INVx")
SCAN_FLOP = re.compile(r"^SDF")


def trace_chain(netlist, drivers, index):
    """Follow scan_out[index] back to a scan input, counting flops and inversions."""
    net = f"scan_out[{index}]"
    flops = []
    gates = 0
    inverted = False
    seen = set()
    while True:
        if net in seen:
            raise NetlistError(f"chain {index} closes a loop at net {net}")
        seen.add(net)
        if net in netlist.assigns:
            net = netlist.assigns[net]
            continue
        if net in netlist.inputs:
            break
        if net not in drivers:
            raise NetlistError(f"chain {index} stops at net {net}, which no cell drives")
        instance, _ = drivers[net]
        cell, connections = netlist.instances[instance]
        kind = cell.split("_ASAP7")[0]
        if SCAN_FLOP.match(kind):
            flops.append(instance)
            inverted = not inverted
            net = connections.get("SI")
        elif BUFFER.match(kind):
            gates += 1
            net = connections.get("A")
        elif INVERTER.match(kind):
            gates += 1
            inverted = not inverted
            net = connections.get("A")
        else:
            raise NetlistError(f"chain {index} passes through {instance} ({cell})")
        if not net:
            raise NetlistError(f"chain {index} stops at {instance}, whose input is open")
    if net != f"scan_in[{index}]":
        raise NetlistError(f"scan_out[{index}] is fed from {net}, not scan_in[{index}]")
    if not flops:
        raise NetlistError(f"chain {index} holds no flop")
    return list(reversed(flops)), gates, inverted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/vs/scan_shift")
    parser.add_argument("--timeout", type=int, default=600, help="seconds of simulation")
    args = parser.parse_args()
    started = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    here = Path(__file__).resolve().parent
    root = here.parents[1]

    # Trace the chains
    try:
        models = read_models()
        netlist = Netlist(args.netlist)
        print(f"scan_shift: {args.netlist}: {len(netlist.instances)} instances")
        drivers = netlist.drivers(models)
        scan_flops = {name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)}
        if not scan_flops:
            raise NetlistError("the netlist holds no scan flop")
        chains = [trace_chain(netlist, drivers, index) for index in range(CHAINS)]
    except NetlistError as error:
        print(f"scan_shift: {error}")
        print("SCAN FAIL")
        return 1

    # Check that every scan flop is on exactly one chain
    on_chains = [flop for flops, _, _ in chains for flop in flops]
    missing = scan_flops - set(on_chains)
    repeated = len(on_chains) - len(set(on_chains))
    for index, (flops, gates, inverted) in enumerate(chains):
        print(f"scan_shift: chain {index:2d} traced, {len(flops)} flops, {gates} buffers and inverters, "
              f"output {'inverted' if inverted else 'true'}")
    if missing or repeated:
        print(f"scan_shift: {len(missing)} scan flops on no chain (e.g. {sorted(missing)[:3]}), "
              f"{repeated} on two")
        print("SCAN FAIL")
        return 1

    # Write the simulation inputs
    try:
        netlist.write_simulation_copy(models, work / "netlist.v", work / "delayed_cells.v")
    except NetlistError as error:
        print(f"scan_shift: {error}")
        print("SCAN FAIL")
        return 1
    files = model_paths() + [str(work / "delayed_cells.v"),
                             str(root / "macros/fakeram_256x128.sv"), str(root / "macros/fakeregfile_64x64.sv"),
                             str(work / "netlist.v"), str(here / "scan_shift_tb.sv")]
    (work / "files.f").write_text("\n".join(files) + "\n")
    plusargs = [f"+chains={CHAINS}"]
    for index, (flops, _, inverted) in enumerate(chains):
        plusargs += [f"+length{index}={len(flops)}", f"+inverted{index}={int(inverted)}"]

    # Shift through every chain
    simulate = os.environ.get("SIMULATE")
    if not simulate:
        print("scan_shift: SIMULATE is not set (the simulator command of tools/tools.mk)")
        print("SCAN FAIL")
        return 1
    command = shlex.split(simulate) + ["--gates", "--verdict", "SCAN", "scan_shift_tb", str(work / "files.f")] + plusargs
    print(f"scan_shift: simulating {len(scan_flops)} flops, log {work / 'simulation.log'}")
    try:
        with open(work / "simulation.log", "w") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                log.write(line)
                if line.startswith(("scan_shift", "SCAN", "simulate")) or "error" in line.lower():
                    print(line, end="")
            code = process.wait(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        print(f"scan_shift: the simulation took over {args.timeout} s")
        print("SCAN FAIL")
        return 1
    log_text = (work / "simulation.log").read_text()
    passed = code == 0 and re.search(r"^SCAN PASS", log_text, re.M) and not re.search(r"^SCAN FAIL", log_text, re.M)
    print(f"scan_shift: simulator exit {code}, {time.time() - started:.0f} s in all")
    if not passed:
        print("SCAN FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
