#!/usr/bin/env python3
# Power breakdown of a signed-off layout

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from gate_netlist import MODEL_DIR, Netlist, NetlistError, read_models  # noqa: E402

LIBERTY_DIR = MODEL_DIR.parents[1] / "lib/NLDM"
CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
GATE = re.compile(r"^ICG")
STORAGE = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MACRO_CLOCK_PINS = {"fakeregfile_64x64": ["rclk", "wclk"], "fakeram_256x128": ["clk"]}
MACRO_ENABLE_PINS = {"fakeregfile_64x64": ["ren_in", "wen_in"], "fakeram_256x128": ["ce_in"]}


class PowerError(Exception):
    pass


def base_cell(cell):
    match = CELL.match(cell)
    return match.group(1) if match else cell


def reference(net, escaped):
    """Write a net as the netlist names it."""
    return f"\\{net} " if net in escaped else net


class ClockNetwork:
    """Buffers, clock gates, flops and macro clock pins reached from the clock port."""

    def __init__(self, netlist_path, clock="clk"):
        try:
            self.netlist = Netlist(netlist_path)
            models = read_models()
        except NetlistError as error:
            raise PowerError(str(error))
        if clock not in self.netlist.inputs:
            raise PowerError(f"{netlist_path} has no input {clock}")
        if self.netlist.assigns:
            raise PowerError(f"{netlist_path} holds {len(self.netlist.assigns)} assign statements, which the trace "
                             f"does not follow")
        self.escaped = set(re.findall(r"^\s*wire\s+\\(\S+)\s*;", self.netlist.text, re.M))

        # Index the input pins of every net
        self.loads = defaultdict(list)
        self.outputs = {}
        for name, (cell, connections) in self.netlist.instances.items():
            base = base_cell(cell)
            if base in models:
                outputs = models[base][1]
            elif base in MACRO_CLOCK_PINS:
                outputs = [pin for pin in connections if pin.endswith("_out")]
            else:
                raise PowerError(f"no model for cell {cell} of {name}")
            self.outputs[name] = {pin: connections[pin] for pin in outputs if pin in connections}
            for pin, net in connections.items():
                if pin not in outputs:
                    self.loads[net].append((name, pin))

        # Walk the tree from the port
        # Each clocked pin is given the clock gate that it sits behind, or None for the ungated tree.
        self.buffers = {}
        self.gates = {}
        self.flops = {}
        self.macro_pins = {}
        self.stray = []
        pending = [(clock, None)]
        seen = set()
        while pending:
            net, source = pending.pop()
            if net in seen:
                raise PowerError(f"clock net {net} is reached twice")
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                cell = base_cell(self.netlist.instances[name][0])
                if BUFFER.match(cell) and pin == "A":
                    self.buffers[name] = source
                    pending.append((self.outputs[name]["Y"], source))
                elif GATE.match(cell) and pin == "CLK":
                    self.gates[name] = source
                    if "GCLK" in self.outputs[name]:
                        pending.append((self.outputs[name]["GCLK"], name))
                elif STORAGE.match(cell) and pin == "CLK":
                    self.flops[name] = source
                elif pin in MACRO_CLOCK_PINS.get(cell, []):
                    self.macro_pins[(name, pin)] = source
                else:
                    self.stray.append((name, pin))

    def cell(self, name):
        return base_cell(self.netlist.instances[name][0])

    def pin_net(self, name, pin):
        return self.netlist.instances[name][1].get(pin)


def read_macro_clock_energy(cell):
    """Return the clock pins' mean energy per transition of a macro's Liberty, in J."""
    path = LIBERTY_DIR / f"{cell}.lib"
    if not path.is_file():
        raise PowerError(f"Liberty {path} is missing")
    text = path.read_text()
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    voltage = re.search(r'voltage_unit\s*:\s*"([\d.]+)V"', text)
    if not capacitance or not voltage:
        raise PowerError(f"{path} gives no capacitance or voltage unit")
    scale = {"ff": 1e-15, "pf": 1e-12}.get(capacitance.group(2).lower())
    if scale is None:
        raise PowerError(f"{path} has the unknown capacitance unit {capacitance.group(2)}")
    unit = float(capacitance.group(1)) * scale * float(voltage.group(1)) ** 2
    energies = {}
    for pin in MACRO_CLOCK_PINS[cell]:
        group = re.search(r"pin\s*\(\s*" + pin + r"\s*\)\s*\{(.*?)\n    \}", text, re.S)
        if not group:
            raise PowerError(f"{path} has no pin {pin}")
        values = []
        for edge in ("rise_power", "fall_power"):
            table = re.search(edge + r"\s*\([^)]*\)\s*\{.*?values\s*\(\s*\"([^\"]*)\"", group.group(1), re.S)
            if not table:
                raise PowerError(f"{path}: pin {pin} has no {edge}")
            numbers = [float(value) for value in table.group(1).split(",")]
            values.append(sum(numbers) / len(numbers))
        energies[pin] = (values[0] + values[1]) * unit
    return energies


def read_instances(path):
    if not path.is_file():
        raise PowerError(f"power table {path} is missing")
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise PowerError(f"{path}: header {header}, expected {expected}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                figures = [float(value) for value in fields[2:]]
            except ValueError:
                raise PowerError(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
            if abs(sum(figures[:3]) - figures[3]) > 1e-9 + 1e-6 * abs(figures[3]):
                raise PowerError(f"{path}:{number}: total is not the sum of its parts: {line.strip()[:120]}")
            if fields[0] in rows:
                raise PowerError(f"{path}:{number}: instance {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], figures)
    if not rows:
        raise PowerError(f"{path} holds no instance")
    return rows


def classify(name, cell, network):
    base = base_cell(cell)
    if name.startswith("spare_"):
        return "spare cells"
    if base == "fakeregfile_64x64":
        return "register files"
    if base == "fakeram_256x128":
        return "table SRAMs"
    if PHYSICAL.match(base):
        return "filler and tap cells"
    if name in network.gates:
        return "clock gates"
    if name in network.buffers:
        return "clock-tree buffers"
    if GATE.match(base):
        raise PowerError(f"clock gate {name} is not on the clock tree")
    if STORAGE.match(base):
        return "flip-flops"
    return "other logic"


ROWS = ["register files", "table SRAMs", "clock-tree buffers", "clock gates", "flip-flops", "other logic",
        "spare cells", "filler and tap cells"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", required=True, help="the routed netlist that the power was computed on")
    parser.add_argument("--limits", default="signoff/maturin_prs_compact.limits.toml",
                        help="limits whose [power] macro_mw gives the power added for each macro")
    parser.add_argument("--report", help="the sign-off report to compare with (default: report.json beside power/)")
    parser.add_argument("--period", type=float, help="clock period in ns (default: design.json's)")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    try:
        # Read the inputs
        power_path = Path(args.power)
        report_path = Path(args.report) if args.report else power_path.resolve().parent.parent / "report.json"
        for path in (Path(args.limits), report_path, Path(args.design)):
            if not path.is_file():
                raise PowerError(f"{path} is missing")
        design = json.loads(Path(args.design).read_text())
        period_ns = args.period or design["clocks"][0]["period_ns"]
        added_mw = tomllib.loads(Path(args.limits).read_text()).get("power", {}).get("macro_mw")
        if not added_mw:
            raise PowerError(f"{args.limits} has no [power] macro_mw")
        figures = json.loads(report_path.read_text()).get("figures", {})
        if "power_mw" not in figures:
            raise PowerError(f"{report_path} has no power_mw figure")
        print(f"breakdown: reading {power_path}")
        rows = read_instances(power_path)
        print(f"breakdown: tracing the clock of {args.netlist}")
        network = ClockNetwork(args.netlist)
        if network.stray:
            listed = ", ".join(f"{name}/{pin}" for name, pin in network.stray[:5])
            raise PowerError(f"the clock reaches {len(network.stray)} pins that are not clock pins: {listed}")
        missing = set(network.netlist.instances) - set(rows)
        # Allow the filler and tap cells, which the routed netlist leaves out
        extra = {name for name in set(rows) - set(network.netlist.instances)
                 if not PHYSICAL.match(base_cell(rows[name][0]))}
        if missing or extra:
            raise PowerError(f"{len(missing)} netlist instances lack power ({sorted(missing)[:3]}) and "
                             f"{len(extra)} rows name no instance ({sorted(extra)[:3]})")
        print(f"breakdown: {len(rows)} instances, {len(network.buffers)} clock-tree buffers, "
              f"{len(network.gates)} clock gates, {len(network.flops)} clocked flops, "
              f"{len(network.macro_pins)} macro clock pins")

        # Sum each group
        sums = {row: [0, 0.0, 0.0, 0.0, 0.0] for row in ROWS}
        macro_internal = defaultdict(float)
        macro_count = defaultdict(int)
        tree_names = defaultdict(int)
        tree_power = defaultdict(float)
        spare_flops = [0, 0.0]
        for name, (cell, values) in rows.items():
            group = classify(name, cell, network)
            sums[group][0] += 1
            for index, value in enumerate(values):
                sums[group][index + 1] += value * 1e3
            base = base_cell(cell)
            if base in MACRO_CLOCK_PINS:
                macro_internal[base] += values[0] * 1e3
                macro_count[base] += 1
            if group == "clock-tree buffers":
                kind = "builder" if name.startswith("clkbuf_") else "other"
                tree_names[kind] += 1
                tree_power[kind] += values[3] * 1e3
            if group == "spare cells" and STORAGE.match(base):
                spare_flops[0] += 1
                spare_flops[1] += values[3] * 1e3

        # Split the macro internal power
        # A macro's clock pins draw their Liberty energy at every edge whatever the enables, so the clock-pin
        # power is the energy of both edges times the clock frequency.
        clock_pin_mw = {}
        for cell in macro_count:
            energies = read_macro_clock_energy(cell)
            clock_pin_mw[cell] = sum(energies.values()) / (period_ns * 1e-9) * 1e3 * macro_count[cell]
        total_mw = sum(values[4] for values in sums.values())
        added_total = sum(added_mw.get(cell, 0.0) * count for cell, count in macro_count.items())
        unknown = set(added_mw) - set(macro_count)
        if unknown:
            raise PowerError(f"{args.limits} adds power for {sorted(unknown)}, which the netlist lacks")

        # Print the table
        print()
        print(f"{'group':<22} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8} {'share':>6}")
        for row in ROWS:
            count, internal, switching, leakage, total = sums[row]
            print(f"{row:<22} {count:>7} {internal:>9.2f} {switching:>9.2f} {leakage:>8.2f} {total:>8.2f} "
                  f"{100 * total / total_mw:>5.1f}%")
        all_internal = sum(values[1] for values in sums.values())
        all_switching = sum(values[2] for values in sums.values())
        all_leakage = sum(values[3] for values in sums.values())
        print(f"{'cells in all':<22} {len(rows):>7} {all_internal:>9.2f} {all_switching:>9.2f} {all_leakage:>8.2f} "
              f"{total_mw:>8.2f}")
        for cell in sorted(macro_count):
            print(f"{'added for ' + cell:<40} {macro_count[cell]} x {added_mw.get(cell, 0.0):.1f} mW = "
                  f"{macro_count[cell] * added_mw.get(cell, 0.0):.2f} mW")
        print(f"{'total with the additions':<40} {total_mw + added_total:.2f} mW "
              f"(sign-off report {figures['power_mw']:.2f} mW)")
        print()
        for cell in sorted(macro_count):
            pins = "/".join(MACRO_CLOCK_PINS[cell])
            print(f"{cell}: internal {macro_internal[cell]:.2f} mW, of it {clock_pin_mw[cell]:.2f} mW at the "
                  f"{pins} pins by the Liberty's energy at {period_ns} ns")
        print(f"clock-tree buffers: {tree_names['builder']} named clkbuf_* by the tree builder "
              f"({tree_power['builder']:.2f} mW), {tree_names['other']} other buffers and inverters on the clock "
              f"paths ({tree_power['other']:.2f} mW)")
        print(f"spare cells: {spare_flops[0]} flip-flops ({spare_flops[1]:.2f} mW), "
              f"{sums['spare cells'][0] - spare_flops[0]} gates ({sums['spare cells'][4] - spare_flops[1]:.2f} mW)")
        for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                    "leakage_power_mw"):
            if key in figures:
                print(f"report {key}: {figures[key]:.2f}")

        # Judge whether the table holds the additions
        if abs(total_mw + added_total - figures["power_mw"]) < 0.05:
            print(f"breakdown: the table holds no macro addition, and adding {added_total:.1f} mW gives the "
                  f"report's total")
        elif abs(total_mw - figures["power_mw"]) < 0.05:
            print("breakdown: the table already holds the macro addition")
        else:
            raise PowerError(f"neither {total_mw:.2f} mW nor {total_mw + added_total:.2f} mW matches the report's "
                             f"{figures['power_mw']:.2f} mW")
    except PowerError as error:
        print(f"breakdown: FAIL, {error}")
        return 1
    print("breakdown: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
