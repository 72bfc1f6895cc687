#!/usr/bin/env python3
# Register file clock gates

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import Netlist, NetlistError, read_models  # noqa: E402

BANKS = 4
PINS = {"wclk": ("u_write_gate", "wen_in"), "rclk": ("u_read_gate", "ren_in")}


def source_net(net, netlist, drivers):
    """Follow buffers and inverters back from a net, and return the first net that neither drives, the cells passed
    and the number of inverters among them."""
    cells = []
    inversions = 0
    for _ in range(64):
        net = netlist.assigns.get(net, net)
        if net not in drivers:
            return net, cells, inversions
        name, _ = drivers[net]
        cell, connections = netlist.instances[name]
        if not cell.startswith(("BUF", "HB", "INV")):
            return net, cells, inversions
        cells.append(name)
        inversions += cell.startswith("INV")
        net = connections.get("A")
    return None, cells, inversions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    args = parser.parse_args()

    print(f"regfile gates: reading {args.netlist}")
    try:
        netlist = Netlist(args.netlist)
        drivers = netlist.drivers(read_models())
    except NetlistError as error:
        print(f"regfile gates: {error}")
        print("REGFILE GATES FAIL")
        return 1

    failures = []
    checked = 0
    for bank in range(BANKS):
        macro_name = f"u_header_buffer.u_bank[{bank}].u_macro"
        if macro_name not in netlist.instances:
            failures.append(f"{macro_name} is missing")
            continue
        macro_cell, macro_pins = netlist.instances[macro_name]
        for pin, (gate_unit, enable_pin) in PINS.items():
            checked += 1
            label = f"{macro_name}/{pin}"
            gate_name = f"u_header_buffer.u_bank[{bank}].{gate_unit}.u_icg"

            # Find the pin's driver
            net = netlist.assigns.get(macro_pins.get(pin), macro_pins.get(pin))
            if net is None or net not in drivers:
                failures.append(f"{label} has no driver")
                continue
            driver, driver_pin = drivers[net]
            if driver != gate_name or driver_pin != "GCLK":
                failures.append(f"{label} is driven by {driver}/{driver_pin}, not by {gate_name}/GCLK")
                continue
            gate_cell, gate_pins = netlist.instances[driver]
            if not gate_cell.startswith("ICG"):
                failures.append(f"{label}: {driver} is a {gate_cell}, not a clock gate")
                continue

            # Check the gate's clock, enable and test enable
            clock, clock_cells, clock_inversions = source_net(gate_pins.get("CLK"), netlist, drivers)
            if clock != args.clock or clock_inversions % 2:
                failures.append(f"{label}: the clock of {driver} comes from {clock} through {clock_inversions} "
                                f"inverters, not from {args.clock} in phase")
                continue
            enable, _, enable_inversions = source_net(gate_pins.get("ENA"), netlist, drivers)
            request, _, request_inversions = source_net(macro_pins.get(enable_pin), netlist, drivers)
            if enable is None or enable != request or enable_inversions % 2 != request_inversions % 2:
                failures.append(f"{label}: {driver}/ENA comes from {enable} through {enable_inversions} inverters, "
                                f"{enable_pin} from {request} through {request_inversions}")
                continue
            test_enable, _, test_inversions = source_net(gate_pins.get("SE"), netlist, drivers)
            if test_enable != args.scan_enable or test_inversions % 2:
                failures.append(f"{label}: {driver}/SE comes from {test_enable} through {test_inversions} inverters, "
                                f"not from {args.scan_enable} in phase")
                continue
            print(f"regfile gates: {label} from {driver} ({gate_cell}), {len(clock_cells)} buffers from "
                  f"{args.clock}, enable {enable}")

    for failure in failures:
        print(f"regfile gates: {failure}")
    if failures or checked != 2 * BANKS:
        print(f"REGFILE GATES FAIL, {len(failures)} of {checked} pins")
        return 1
    print(f"REGFILE GATES PASS, {checked} register file clock pins each behind its own gate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
