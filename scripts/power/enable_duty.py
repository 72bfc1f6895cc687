#!/usr/bin/env python3
# Clock enable duty of a gate netlist on a bench run

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import threading
import time
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from breakdown import (MACRO_ENABLE_PINS, ClockNetwork, PowerError, read_instances,  # noqa: E402
                       read_macro_clock_energy, reference)
from gate_netlist import NetlistError, model_paths, read_models  # noqa: E402

MACROS = ["fakeram_256x128", "fakeregfile_64x64"]
RELEASE_EDGES = 4
DUTY_BINS = [0.0, 0.02, 0.05, 0.1, 0.2, 0.3, 0.5, 0.7, 0.9, 0.98, 1.0]
TOP_ROWS = 20


def register_of(flop):
    name = re.sub(r"\$_.*$", "", flop)
    return re.sub(r"\[\d+\]$", "", name)


def unit_of(name):
    if name.startswith("spare_"):
        return "spare"
    if "." not in name:
        return "top"
    return re.sub(r"\[\d+\]$", "", name.split(".", 1)[0])


def state_reference(network, flop):
    """Return the expression of a flop's output in the netlist's scope."""
    connections = network.netlist.instances[flop][1]
    for pin in ("QN", "Q"):
        if connections.get(pin):
            return reference(connections[pin], network.escaped)
    return f"\\{flop} .QN"


class PortOrder:
    """The order of gates, flops and macro enables in the monitor's ports."""

    def __init__(self, network):
        self.network = network
        self.gates = sorted(network.gates, key=lambda name: [int(part) if part.isdigit() else part
                                                              for part in re.split(r"(\d+)", name)])
        behind = defaultdict(list)
        for flop, source in network.flops.items():
            behind[source].append(flop)
        self.gate_flops = {gate: sorted(behind.get(gate, [])) for gate in self.gates}
        if not self.gates:
            raise PowerError("the clock reaches no clock gate")
        for gate in self.gates:
            if not network.pin_net(gate, "ENA"):
                raise PowerError(f"clock gate {gate} has no net on ENA")

        # Group the ungated flops by register
        registers = defaultdict(list)
        for flop in behind.get(None, []):
            registers[register_of(flop)].append(flop)
        self.registers = sorted(registers)
        self.register_flops = {register: sorted(registers[register]) for register in self.registers}

        # Give each group its slice of the state vector
        self.flops = []
        self.slices = {}
        for group, flops in [(gate, self.gate_flops[gate]) for gate in self.gates] + \
                            [(register, self.register_flops[register]) for register in self.registers]:
            if flops:
                self.slices[group] = (len(self.flops), len(self.flops) + len(flops) - 1)
            self.flops += flops

        # Take the enable of each macro port
        self.macros = []
        for name in sorted(network.netlist.instances):
            cell = network.cell(name)
            for pin in MACRO_ENABLE_PINS.get(cell, []):
                net = network.pin_net(name, pin)
                if not net:
                    raise PowerError(f"macro {name} has no net on {pin}")
                self.macros.append((name, pin, net))
        if not self.macros:
            raise PowerError("the netlist has no macro")

    def unit(self, flops):
        units = Counter(unit_of(flop) for flop in flops)
        return "/".join(unit for unit, _ in units.most_common(2)) if units else "none"

    def register(self, flops):
        registers = Counter(register_of(flop) for flop in flops)
        if not registers:
            return "none"
        name, _ = registers.most_common(1)[0]
        return name + (f" (+{len(registers) - 1})" if len(registers) > 1 else "")


def write_monitor(order, path):
    network = order.network
    gates = len(order.gates)
    groups = len(order.registers)
    index = {gate: number for number, gate in enumerate(order.gates)}
    lines = ["// Clock enable duty monitor", "", "`timescale 1ns/1ps", "",
             "module power_duty_monitor (",
             "  input logic clk,",
             "  input logic core_rst_n,",
             "  input logic ctl_rst_n,",
             f"  input logic [{gates - 1}:0] enables,",
             f"  input logic [{len(order.flops) - 1}:0] states,",
             f"  input logic [{len(order.macros) - 1}:0] macro_enables",
             ");", "",
             f"  localparam int GATES = {gates};",
             f"  localparam int GROUPS = {groups};",
             f"  localparam int MACROS = {len(order.macros)};",
             f"  localparam int RELEASE_EDGES = {RELEASE_EDGES};", "",
             "  logic [GATES-1:0] clocked;",
             "  logic [GATES-1:0] clocked_q;",
             f"  logic [{len(order.flops) - 1}:0] states_q;",
             f"  logic [{len(order.flops) - 1}:0] differs;",
             "  logic [15:0] gate_flips [GATES];",
             "  logic [15:0] group_flips [GROUPS];",
             "  longint gate_clocked [GATES];",
             "  longint gate_held [GATES];",
             "  longint gate_changes [GATES];",
             "  longint gate_unknown [GATES];",
             "  longint group_held [GROUPS];",
             "  longint group_changes [GROUPS];",
             "  longint macro_high [MACROS];",
             "  longint macro_unknown [MACROS];",
             "  longint cycles = 0;",
             "  longint skipped = 0;",
             "  int released = 0;",
             "  bit counting = 0;", ""]

    # Chain each gate behind its parent
    lines.append("  // Pass an edge where the gate and every gate ahead of it are enabled")
    for gate in order.gates:
        parent = network.gates[gate]
        term = f" & clocked[{index[parent]}]" if parent else ""
        lines.append(f"  assign clocked[{index[gate]}] = enables[{index[gate]}]{term};")
    lines += ["", "  // Count the flops that changed at the last edge", "  assign differs = states ^ states_q;"]
    for gate in order.gates:
        if gate in order.slices:
            first, last = order.slices[gate]
            lines.append(f"  assign gate_flips[{index[gate]}] = $countones(differs[{last}:{first}]);")
        else:
            lines.append(f"  assign gate_flips[{index[gate]}] = 16'd0;")
    for number, register in enumerate(order.registers):
        first, last = order.slices[register]
        lines.append(f"  assign group_flips[{number}] = $countones(differs[{last}:{first}]);")

    # Count at each edge
    # The flops change 20 ps after an edge, so the states sampled at an edge show what the previous edge did,
    # and are judged against the enables sampled then.
    lines += ["",
              "  // Count once both resets have been released for a few edges",
              "  always @(posedge clk) begin",
              "    if (core_rst_n !== 1'b1 || ctl_rst_n !== 1'b1) begin",
              "      released <= 0;",
              "    end else if (released < RELEASE_EDGES) begin",
              "      released <= released + 1;",
              "    end",
              "    if (counting && released == RELEASE_EDGES) begin",
              "      cycles++;",
              "      for (int g = 0; g < GATES; g++) begin",
              "        if (clocked_q[g] === 1'b1) begin",
              "          gate_clocked[g]++;",
              "          gate_changes[g] += gate_flips[g];",
              "          if (gate_flips[g] == 0)",
              "            gate_held[g]++;",
              "        end else if (clocked_q[g] !== 1'b0) begin",
              "          gate_unknown[g]++;",
              "        end",
              "      end",
              "      for (int r = 0; r < GROUPS; r++) begin",
              "        group_changes[r] += group_flips[r];",
              "        if (group_flips[r] == 0)",
              "          group_held[r]++;",
              "      end",
              "      for (int m = 0; m < MACROS; m++) begin",
              "        if (macro_enables[m] === 1'b1)",
              "          macro_high[m]++;",
              "        else if (macro_enables[m] !== 1'b0)",
              "          macro_unknown[m]++;",
              "      end",
              "      if (cycles % 4000 == 0)",
              "        $display(\"duty: %0d cycles counted at %0t\", cycles, $time);",
              "    end else if (counting) begin",
              "      skipped++;",
              "    end",
              "    counting <= released == RELEASE_EDGES || counting;",
              "    clocked_q <= clocked;",
              "    states_q <= states;",
              "  end", "",
              "  // Write the counts",
              "  final begin",
              "    string path;",
              "    int file;",
              "    if (!$value$plusargs(\"duty_counts=%s\", path))",
              "      path = \"duty_counts.tsv\";",
              "    file = $fopen(path, \"w\");",
              "    if (file == 0 || cycles == 0) begin",
              "      $display(\"duty: %0d cycles counted, counts file %s\", cycles, path);",
              "      $display(\"DUTY FAIL\");",
              "    end else begin",
              "      $fdisplay(file, \"cycles\\t%0d\\t%0d\", cycles, skipped);",
              "      for (int g = 0; g < GATES; g++)",
              "        $fdisplay(file, \"gate\\t%0d\\t%0d\\t%0d\\t%0d\\t%0d\", g, gate_clocked[g], gate_held[g], "
              "gate_changes[g], gate_unknown[g]);",
              "      for (int r = 0; r < GROUPS; r++)",
              "        $fdisplay(file, \"group\\t%0d\\t%0d\\t%0d\", r, group_held[r], group_changes[r]);",
              "      for (int m = 0; m < MACROS; m++)",
              "        $fdisplay(file, \"macro\\t%0d\\t%0d\\t%0d\", m, macro_high[m], macro_unknown[m]);",
              "      $fdisplay(file, \"end\");",
              "      $fclose(file);",
              "      $display(\"duty: %0d cycles counted, %0d skipped in a reset\", cycles, skipped);",
              "      $display(\"DUTY PASS\");",
              "    end",
              "  end", "",
              "endmodule", ""]

    # Bind it to the netlist by net name
    enables = ", ".join(reference(network.pin_net(gate, "ENA"), network.escaped) for gate in reversed(order.gates))
    states = ", ".join(state_reference(network, flop) for flop in reversed(order.flops))
    macros = ", ".join(reference(net, network.escaped) for _, _, net in reversed(order.macros))
    lines += [f"bind {network.netlist.top} power_duty_monitor u_power_duty_monitor (",
              "  .clk           (clk),",
              "  .core_rst_n    (core_rst_n),",
              "  .ctl_rst_n     (ctl_rst_n),",
              f"  .enables       ({{{enables}}}),",
              f"  .states        ({{{states}}}),",
              f"  .macro_enables ({{{macros}}})",
              ");", ""]
    path.write_text("\n".join(lines))


def read_counts(path, order):
    if not path.is_file():
        raise PowerError(f"counts file {path} is missing")
    gates, groups, macros = {}, {}, {}
    cycles = None
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split("\t")
        try:
            if fields[0] == "cycles" and len(fields) == 3:
                cycles = (int(fields[1]), int(fields[2]))
            elif fields[0] == "gate" and len(fields) == 6:
                gates[int(fields[1])] = tuple(int(value) for value in fields[2:])
            elif fields[0] == "group" and len(fields) == 4:
                groups[int(fields[1])] = tuple(int(value) for value in fields[2:])
            elif fields[0] == "macro" and len(fields) == 4:
                macros[int(fields[1])] = tuple(int(value) for value in fields[2:])
            elif fields == ["end"]:
                ended = True
            else:
                raise ValueError
        except ValueError:
            raise PowerError(f"{path}:{number}: unparsed line: {line[:120]}")
    if not ended or cycles is None or len(gates) != len(order.gates) or len(groups) != len(order.registers) \
            or len(macros) != len(order.macros):
        raise PowerError(f"{path} is incomplete: {len(gates)} gates, {len(groups)} registers, {len(macros)} macro "
                         f"pins, end line {'present' if ended else 'missing'}")
    return cycles, gates, groups, macros


def fit_clock_energy(order, counts, rows, seconds):
    """Fit each flop's internal energy as a cost per clocked cycle plus a cost per change, in J."""
    cycles, gates, groups, _ = counts
    samples = []
    for number, gate in enumerate(order.gates):
        flops = order.gate_flops[gate]
        if flops:
            clocked, _, changes, _ = gates[number]
            samples.append((len(flops) * clocked, changes, sum(rows[flop][1][0] for flop in flops) * seconds))
    for number, register in enumerate(order.registers):
        flops = order.register_flops[register]
        if register.startswith("spare_"):
            continue
        energy = sum(rows[flop][1][0] for flop in flops) * seconds
        samples.append((len(flops) * cycles[0], groups[number][1], energy))

    # Solve the two normal equations
    xx = sum(clocked * clocked for clocked, _, _ in samples)
    xy = sum(clocked * changes for clocked, changes, _ in samples)
    yy = sum(changes * changes for _, changes, _ in samples)
    xe = sum(clocked * energy for clocked, _, energy in samples)
    ye = sum(changes * energy for _, changes, energy in samples)
    determinant = xx * yy - xy * xy
    if not samples or determinant == 0:
        raise PowerError("the flop energies cannot be fitted")
    per_cycle = (xe * yy - ye * xy) / determinant
    per_change = (xx * ye - xy * xe) / determinant
    return per_cycle, per_change


def histogram(duties):
    rows = []
    for low, high in zip(DUTY_BINS, DUTY_BINS[1:]):
        inside = [duty for duty in duties if low <= duty < high or (high == 1.0 and duty == 1.0)]
        rows.append((low, high, len(inside)))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="gate netlist to simulate")
    parser.add_argument("--power", required=True, help="sign-off power/instances.tsv for the flop and tree energies")
    parser.add_argument("--root", default=".", help="tree that holds the macro models and the bench")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/power/enable_duty")
    parser.add_argument("--test", default="+test=workload", help="plusargs of the bench run")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    parser.add_argument("--reuse", action="store_true", help="read the counts of the last run again")
    args = parser.parse_args()
    started = time.time()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    root = Path(args.root).resolve()

    try:
        if not os.environ.get("SIMULATE") and not args.reuse:
            raise PowerError("SIMULATE is not set (the simulator command of tools/tools.mk)")
        design_path = Path(args.design)
        if not design_path.is_file():
            raise PowerError(f"{design_path} is missing")
        design = json.loads(design_path.read_text())
        bench = design["bench"]
        period_ns = design["clocks"][0]["period_ns"]

        # Trace the clock network
        print(f"enable_duty: tracing the clock of {args.netlist}")
        network = ClockNetwork(args.netlist)
        if network.stray:
            raise PowerError(f"the clock reaches {len(network.stray)} pins that are not clock pins")
        order = PortOrder(network)
        ungated = sum(len(flops) for flops in order.register_flops.values())
        print(f"enable_duty: {len(order.gates)} clock gates, {len(order.flops)} flops "
              f"({len(order.flops) - ungated} behind gates, {ungated} on the ungated tree in "
              f"{len(order.registers)} registers), {len(order.macros)} macro enables")
        print(f"enable_duty: reading {args.power}")
        rows = read_instances(Path(args.power))
        absent = [name for name in order.flops + order.gates + list(network.buffers) if name not in rows]
        if absent:
            raise PowerError(f"{len(absent)} flops, gates and buffers have no power in {args.power}, first {absent[0]}")

        # Write the simulation inputs
        counts_path = work / "duty_counts.tsv"
        log_path = work / "simulation.log"
        if not args.reuse:
            print(f"enable_duty: writing the simulation copy and the monitor into {work}")
            network.netlist.write_simulation_copy(read_models(), work / "netlist.v", work / "delayed_cells.v")
            write_monitor(order, work / "power_duty_monitor.sv")
            files = [str(root / "macros" / f"{macro}.sv") for macro in MACROS] + model_paths()
            files += [str(work / "delayed_cells.v"), str(work / "netlist.v")]
            files += [str(root / name) for name in bench["files"]] + [str(work / "power_duty_monitor.sv")]
            missing = [name for name in files if not Path(name).is_file()]
            if missing:
                raise PowerError(f"missing {', '.join(missing)}")
            list_path = work / "files.f"
            list_path.write_text("\n".join(files) + "\n")

            # Run the bench
            if counts_path.exists():
                counts_path.unlink()
            command = shlex.split(os.environ["SIMULATE"]) + ["--gates", "--verdict", "BENCH", "--verdict", "DUTY",
                                                             bench["top"], str(list_path)]
            command += shlex.split(args.test) + [f"+duty_counts={counts_path}"]
            print(f"enable_duty: simulating {args.test}, log {log_path}")
            simulation_started = time.time()
            try:
                with open(log_path, "w") as log:
                    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
                    watchdog = threading.Timer(args.timeout, process.kill)
                    watchdog.start()
                    for line in process.stdout:
                        log.write(line)
                        if line.startswith(("duty:", "run ", "ERROR", "BENCH", "DUTY", "simulate:")):
                            print(f"  {line.rstrip()}", flush=True)
                    code = process.wait()
                    watchdog.cancel()
            except OSError as error:
                raise PowerError(f"the simulator did not start: {error}")
            if time.time() - simulation_started >= args.timeout:
                raise PowerError(f"the simulation took over {args.timeout} s, log {log_path}")
            if code != 0:
                raise PowerError(f"the simulation failed (exit {code}), log {log_path}")
            print(f"enable_duty: simulation took {time.time() - simulation_started:.0f} s")

        # Read the counts
        counts = read_counts(counts_path, order)
        (cycles, skipped), gates, groups, macros = counts
        unknown = {gate: gates[number][3] for number, gate in enumerate(order.gates) if gates[number][3]}
        if unknown:
            worst = max(unknown, key=unknown.get)
            print(f"enable_duty: {len(unknown)} gates had an unknown enable in some cycles, at most "
                  f"{unknown[worst]} ({worst})")
        run_seconds = cycles * period_ns * 1e-9
        print(f"enable_duty: {cycles} cycles counted after reset ({skipped} skipped in a reset)")

        # Price a clocked cycle
        per_cycle, per_change = fit_clock_energy(order, counts, rows, run_seconds)
        spares = [flop for register in order.registers if register.startswith("spare_")
                  for flop in order.register_flops[register]]
        spare_energy = sum(rows[flop][1][0] for flop in spares) * run_seconds / max(1, len(spares) * cycles)
        print(f"enable_duty: flop internal energy fitted over every gate and ungated register: "
              f"{per_cycle * 1e15:.3f} fJ a clocked cycle and {per_change * 1e15:.3f} fJ a change; "
              f"{len(spares)} spare flops, clocked every cycle and never changing, draw "
              f"{spare_energy * 1e15:.3f} fJ a cycle")

        # Price each gate's idle cycles
        # The flop clock pins are priced by the fitted energy. The buffers behind a gate and the gate's own
        # switching (its output net, with the clock pins' capacitance) are taken from the sign-off power, scaled
        # by the share of clocked cycles that held.
        tree_w = defaultdict(float)
        for buffer, source in network.buffers.items():
            if source:
                tree_w[source] += rows[buffer][1][3]
        for gate in order.gates:
            tree_w[gate] += rows[gate][1][1]
        gate_rows = []
        for number, gate in enumerate(order.gates):
            clocked, held, _, _ = gates[number]
            flops = order.gate_flops[gate]

            # Leave a gate without flops to the macro table, which judges the macro pins behind it
            if not flops:
                held = 0
            pins_mw = held * len(flops) * per_cycle / run_seconds * 1e3
            tree_mw = tree_w[gate] * held / clocked * 1e3 if clocked else 0.0
            gate_rows.append({"name": gate, "flops": len(flops), "duty": clocked / cycles,
                              "useful": (clocked - held) / clocked if clocked and flops else None, "held": held,
                              "clocked": clocked, "unit": order.unit(flops), "register": order.register(flops),
                              "parent": network.gates[gate] or "-", "pins_mw": pins_mw, "tree_mw": tree_mw})

        # Write the table of gates
        table = work / "gates.tsv"
        with open(table, "w") as out:
            out.write("gate\tflops\tenable_duty\tuseful_fraction\tunit\tregister\tparent\tclocked_cycles\t"
                      "held_cycles\tidle_pin_mw\tidle_tree_mw\n")
            for row in gate_rows:
                useful = "-" if row["useful"] is None else f"{row['useful']:.4f}"
                out.write(f"{row['name']}\t{row['flops']}\t{row['duty']:.4f}\t{useful}\t{row['unit']}\t"
                          f"{row['register']}\t{row['parent']}\t{row['clocked']}\t{row['held']}\t"
                          f"{row['pins_mw']:.5f}\t{row['tree_mw']:.5f}\n")
        print(f"enable_duty: wrote {table}")

        # Summarize the macro enables
        print()
        print("macro enables (duty at the rising edges; a clock pin takes its Liberty energy at every edge it gets)")
        bank_rows = []
        macro_energy = {}
        gate_index = {gate: number for number, gate in enumerate(order.gates)}
        for number, (name, pin, net) in enumerate(order.macros):
            high, unknown_count = macros[number]
            duty = high / cycles
            clock_pin = {"ren_in": "rclk", "wen_in": "wclk", "ce_in": "clk"}[pin]
            cell = network.cell(name)
            if cell not in macro_energy:
                macro_energy[cell] = read_macro_clock_energy(cell)

            # Count the edges that reach the pin, which a gate ahead of it may thin out
            source = network.macro_pins.get((name, clock_pin), "missing")
            if source == "missing":
                raise PowerError(f"the clock does not reach {name}/{clock_pin}")
            clocked = gates[gate_index[source]][0] if source else cycles
            idle = max(0, clocked - high)
            pins_mw = idle * macro_energy[cell][clock_pin] / run_seconds * 1e3
            bank_rows.append({"name": f"{name}/{clock_pin}", "flops": 0, "duty": clocked / cycles,
                              "useful": high / clocked if clocked else None, "held": idle, "unit": unit_of(name),
                              "pins_mw": pins_mw, "tree_mw": 0.0})
            print(f"  {name:<36} {pin:<7} duty {100 * duty:6.2f}%  {clock_pin:<4} clocked at {clocked:>6} edges, "
                  f"{idle:>6} of them idle, {pins_mw:5.2f} mW"
                  + (f", unknown in {unknown_count} cycles" if unknown_count else ""))

        # Histogram of the gate enables
        print()
        print("clock gate enable duty (share of cycles in which the gate passes an edge)")
        print(f"  {'duty':<20} {'gates':>5} {'flops':>6} {'useful':>7}")
        for low, high, count in histogram([row["duty"] for row in gate_rows]):
            inside = [row for row in gate_rows
                      if low <= row["duty"] < high or (high == 1.0 and row["duty"] == 1.0)]
            label = f"{100 * low:.0f}% to {100 * high:.0f}%" + (" (incl.)" if high == 1.0 else "")
            clocked = sum(row["clocked"] * row["flops"] for row in inside)
            held = sum(row["held"] * row["flops"] for row in inside)
            useful = f"{100 * (clocked - held) / clocked:6.1f}%" if clocked else "      -"
            print(f"  {label:<20} {count:>5} {sum(row['flops'] for row in inside):>6} {useful}")
        clocked_flops = sum(row["clocked"] * row["flops"] for row in gate_rows)
        held_flops = sum(row["held"] * row["flops"] for row in gate_rows)
        gated = len(order.flops) - ungated
        print(f"  the {gated} flops behind gates are clocked in {100 * clocked_flops / (gated * cycles):.1f}% of "
              f"their cycles, and {100 * held_flops / max(1, clocked_flops):.1f}% of those clocked cycles hold the "
              f"value of every flop of the gate")

        # Rank the gates and banks
        print()
        print(f"top {TOP_ROWS} gates and macro clock pins by clock power in clocked cycles that hold their value")
        print(f"  {'name':<48} {'unit':<24} {'flops':>5} {'duty':>7} {'useful':>7} {'held':>6} {'pins mW':>8} "
              f"{'tree mW':>8}")
        for row in sorted(gate_rows + bank_rows, key=lambda row: -(row["pins_mw"] + row["tree_mw"]))[:TOP_ROWS]:
            useful = "      -" if row["useful"] is None else f"{100 * row['useful']:>6.1f}%"
            print(f"  {row['name']:<48} {row['unit']:<24} {row['flops']:>5} {100 * row['duty']:>6.1f}% "
                  f"{useful} {row['held']:>6} {row['pins_mw']:>8.3f} {row['tree_mw']:>8.3f}")

        # Sum the gates by register
        print()
        print("gated registers with the most clock power in held cycles (gates summed by their main register)")
        registers = defaultdict(lambda: {"gates": 0, "flops": 0, "clocked": 0, "held": 0, "pins_mw": 0.0,
                                         "tree_mw": 0.0})
        for row in gate_rows:
            entry = registers[re.sub(r" \(\+\d+\)$", "", row["register"])]
            entry["gates"] += 1
            entry["flops"] += row["flops"]
            entry["clocked"] += row["clocked"] * row["flops"]
            entry["held"] += row["held"] * row["flops"]
            entry["pins_mw"] += row["pins_mw"]
            entry["tree_mw"] += row["tree_mw"]
        print(f"  {'register':<36} {'gates':>5} {'flops':>5} {'duty':>7} {'useful':>7} {'pins mW':>8} {'tree mW':>8}")
        ranked = sorted(registers.items(), key=lambda item: -(item[1]["pins_mw"] + item[1]["tree_mw"]))
        for register, entry in ranked[:10]:
            duty = entry["clocked"] / max(1, entry["flops"] * cycles)
            useful = (entry["clocked"] - entry["held"]) / max(1, entry["clocked"])
            print(f"  {register:<36} {entry['gates']:>5} {entry['flops']:>5} {100 * duty:>6.1f}% {100 * useful:>6.1f}% "
                  f"{entry['pins_mw']:>8.3f} {entry['tree_mw']:>8.3f}")

        # Ungated flops by unit
        print()
        print("flops on the ungated tree by unit (clocked at every edge)")
        by_unit = defaultdict(lambda: {"flops": 0, "changes": 0, "register_mw": 0.0, "flop_mw": 0.0})
        register_rows = []
        for number, register in enumerate(order.registers):
            flops = len(order.register_flops[register])
            held, changes = groups[number]
            unit = unit_of(register)
            register_mw = held * flops * per_cycle / run_seconds * 1e3
            flop_mw = (flops * cycles - changes) * per_cycle / run_seconds * 1e3
            if unit == "spare":
                register_mw = flop_mw = 0.0
            by_unit[unit]["flops"] += flops
            by_unit[unit]["changes"] += changes
            by_unit[unit]["register_mw"] += register_mw
            by_unit[unit]["flop_mw"] += flop_mw
            register_rows.append((register, flops, changes / (flops * cycles), (cycles - held) / cycles, register_mw))
        print(f"  {'unit':<16} {'flops':>6} {'changed':>8} {'gate a register':>16} {'gate a flop':>12}")
        for unit, entry in sorted(by_unit.items(), key=lambda item: -item[1]["flops"]):
            print(f"  {unit:<16} {entry['flops']:>6} {100 * entry['changes'] / (entry['flops'] * cycles):>7.2f}% "
                  f"{entry['register_mw']:>13.3f} mW {entry['flop_mw']:>9.3f} mW")
        print("  (changed: share of flop-cycles in which the flop changes; the last two columns are the flop "
              "clock-pin power in the cycles that a gate with an exact enable would remove)")
        print(f"  {'register':<36} {'flops':>5} {'changed':>8} {'any flop':>9} {'gate a register':>16}")
        for register, flops, changed, any_changed, register_mw in sorted(register_rows, key=lambda row: -row[4])[:10]:
            print(f"  {register:<36} {flops:>5} {100 * changed:>7.2f}% {100 * any_changed:>8.2f}% "
                  f"{register_mw:>13.3f} mW")

        # Estimate the savings
        gate_pins = sum(row["pins_mw"] for row in gate_rows)
        gate_tree = sum(row["tree_mw"] for row in gate_rows)
        register_saving = sum(entry["register_mw"] for entry in by_unit.values())
        flop_saving = sum(entry["flop_mw"] for entry in by_unit.values())
        macro_saving = sum(row["pins_mw"] for row in bank_rows)
        print()
        print(f"clock power in clocked cycles that hold their value, over {cycles} cycles "
              f"(flop clock pin {per_cycle * 1e15:.3f} fJ a clocked cycle)")
        print(f"  behind the {len(order.gates)} gates, with an exact enable for each: {gate_pins:.3f} mW at the flop "
              f"clock pins, {gate_tree:.3f} mW in the gated tree")
        print(f"  ungated flops, one gate with an exact enable a register: {register_saving:.3f} mW "
              f"(one a flop: {flop_saving:.3f} mW), leaf wires left out")
        print(f"  macro clock pins gated by their own enables: {macro_saving:.2f} mW")
    except (PowerError, NetlistError) as error:
        print(f"enable_duty: FAIL, {error}")
        return 1
    print(f"enable_duty: done in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
