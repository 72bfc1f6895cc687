#!/usr/bin/env python3
# Hand-off constraints and timing model against the routed block

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent

# Commands that a written SDC may hold, and the queries inside their brackets
CONSTRAINT_COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_input_delay",
    "set_output_delay", "set_driving_cell", "set_drive", "set_input_transition", "set_load", "set_case_analysis",
    "set_timing_derate", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
    "set_disable_timing", "set_max_transition", "set_max_capacitance", "set_max_fanout",
}
QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins", "list",
    "all_inputs", "all_outputs", "all_clocks", "all_registers",
}


class CheckError(Exception):
    pass


def statements(path):
    """Yield (line number, statement) with continued lines joined and comments dropped."""
    pending = ""
    start = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not pending:
            start = number
            if not line.strip() or line.lstrip().startswith("#"):
                continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        yield start, pending + line
        pending = ""
    if pending:
        yield start, pending


def strip_braces(text):
    """Remove every braced word, inside which Tcl substitutes nothing."""
    while True:
        stripped = re.sub(r"\{[^{}]*\}", "{}", text)
        if stripped == text:
            return text
        text = stripped


def lint_constraints(path):
    """List what in a written SDC needs a helper, a variable or a command beyond SDC."""
    problems = []
    for number, text in statements(path):
        bare = strip_braces(text)
        command = bare.split()[0]
        if command not in CONSTRAINT_COMMANDS:
            problems.append(f"{path}:{number}: {command} is no constraint command")
        if "$" in bare:
            problems.append(f"{path}:{number}: names a variable")
        if ";" in bare:
            problems.append(f"{path}:{number}: holds more than one command")
        for query in re.findall(r"\[\s*([^\s\]]+)", bare):
            if query not in QUERIES:
                problems.append(f"{path}:{number}: calls {query}")
    return problems


def read_figures(log_path):
    """Read the totals, interface paths and reference arrivals that a session printed."""
    text = Path(log_path).read_text()
    figures = {"total": {}, "interface": {}, "uncredited": {}, "reference": {}, "port": {}}
    for check, worst, negative in re.findall(r"^total: (\w+) worst (\S+) negative (\S+)$", text, re.M):
        figures["total"][check] = (float(worst), float(negative))
    for label, name, check, slack, start, end in re.findall(
            r"^(interface|uncredited): (\w+) (\w+) slack (\S+) from (\S+) to (\S+)$", text, re.M):
        figures[label][name, check] = (float(slack), start, end)
    for name, rest in re.findall(r"^port: (\S+) (.*)$", text, re.M):
        words = rest.split()
        figures["port"][name] = (words[0], [None if word == "-" else float(word) for word in words[1:]])
    for clock, pin, early, late in re.findall(r"^reference: (\S+) (\S+) early (\S+) late (\S+)$", text, re.M):
        figures["reference"][pin] = (float(early), float(late))
    if set(figures["total"]) != {"setup", "hold"} or not figures["interface"]:
        raise CheckError(f"{log_path} lacks the totals or the interfaces' paths")
    return figures


def run_session(timer, script, environment, log_path):
    """Run one timing session and return its figures."""
    started = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(shlex.split(timer) + ["-exit", str(script)], stdout=log, stderr=subprocess.STDOUT,
                                env={**os.environ, **environment})
    if result.returncode != 0:
        tail = "\n".join("    " + line for line in Path(log_path).read_text().splitlines()[-10:])
        raise CheckError(f"{log_path} ended with exit code {result.returncode}\n{tail}")
    figures = read_figures(log_path)
    figures["seconds"] = time.time() - started
    return figures


def reference_pins(written):
    """Return the clock and pin of every -reference_pin in a written SDC."""
    pairs = set()
    for _, text in statements(written):
        match = re.search(r"-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^}]+)\}\]", text)
        if match:
            pairs.add(match.groups())
    return sorted(pairs)


def block_session(args, mode, sdc, corner, references, ports, log_path):
    """Time the routed netlist with one SDC at one corner."""
    environment = {
        "VIEW_CORNER": corner, "VIEW_SDC": str(sdc), "VIEW_NETLIST": str(args.views / f"{args.top}.v"),
        "VIEW_SPEF": str(args.views / f"{args.top}.spef"), "TOP": args.top, "VIEW_INTERFACES": mode,
        "VIEW_REFERENCES": " ".join(f"{clock} {{{pin}}}" for clock, pin in references), "VIEW_PORTS": str(int(ports)),
    }
    return run_session(args.timer, HERE / "block_timing.tcl", environment, log_path)


def check_constraints(args):
    """Read each written SDC back beside the project's own, at every corner, and compare."""
    failed = False
    modes = dict(item.split("=", 1) for item in args.mode)
    for mode in modes:
        written = args.views / f"{args.top}_{mode}.sdc"
        problems = lint_constraints(written)
        for problem in problems[:20]:
            print(f"constraints: {problem}")
        if problems:
            print(f"constraints: {written} FAIL, {len(problems)} statements need more than a timer")
            failed = True
        else:
            print(f"constraints: {written} holds constraint commands alone, with no variable, helper or script")

    # Time every mode and corner with each SDC
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for mode, project_sdc in modes.items():
            written = args.views / f"{args.top}_{mode}.sdc"
            references = reference_pins(written)
            print(f"constraints: {written} counts the port budgets from "
                  + ", ".join(f"{pin} ({clock})" for clock, pin in references))
            for corner in args.corners:
                for source, sdc in (("project", project_sdc), ("written", written)):
                    log_path = args.work / f"{mode}_{corner}_{source}.log"
                    print(f"constraints: {mode} {corner} with the {source} SDC started, log in {log_path}",
                          flush=True)
                    # The model check compares every port of the written SDC's session at its corner
                    ports = source == "written" and f"{mode}:{corner}" == args.ports
                    jobs[mode, corner, source] = pool.submit(block_session, args, mode, sdc, corner, references,
                                                              ports, log_path)
        figures = {}
        for key, job in jobs.items():
            try:
                figures[key] = job.result()
                print(f"constraints: {' '.join(key)} done in {figures[key]['seconds']:.0f} s", flush=True)
            except CheckError as error:
                print(f"constraints: {' '.join(key)} FAIL, {error}")
                failed = True

    # Compare the two readings
    print(f"constraints: slack in ps, project SDC against the written one, tolerance {args.tolerance} ps")
    for mode in modes:
        for corner in args.corners:
            project = figures.get((mode, corner, "project"))
            written = figures.get((mode, corner, "written"))
            if not project or not written:
                continue
            rows = [(f"{check} worst", project["total"][check][0], written["total"][check][0])
                    for check in ("setup", "hold")]
            rows += [(f"{check} negative", project["total"][check][1], written["total"][check][1])
                     for check in ("setup", "hold")]
            for name, check in sorted(set(project["interface"]) | set(written["interface"])):
                if (name, check) not in project["interface"] or (name, check) not in written["interface"]:
                    print(f"constraints: {mode} {corner} {name} {check} is timed in one reading only FAIL")
                    failed = True
                    continue
                rows.append((f"{name} {check}", project["interface"][name, check][0],
                             written["interface"][name, check][0]))
            for label, want, have in rows:
                verdict = "ok" if abs(want - have) <= args.tolerance else "FAIL"
                failed |= verdict == "FAIL"
                print(f"constraints: {mode:5} {corner:4} {label:20} {want:10.3f} {have:10.3f} {have - want:+8.3f} "
                      f"{verdict}")
    if failed:
        sys.exit("constraints: FAIL")
    print("constraints: PASS")


def wrapper_netlist(netlist, top, wrapper):
    """Write a netlist that holds the block once, as one cell, with the block's own ports."""
    text = Path(netlist).read_text()
    header = re.search(rf"^module {re.escape(top)}\s*\((.*?)\);(.*?)^\s*(?:wire|assign|\w+ \S+ \()", text, re.S | re.M)
    if not header:
        raise CheckError(f"no module {top} with port declarations in {netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    declarations = re.findall(r"^\s*((?:input|output|inout)\s*(?:\[\d+:\d+\])?\s*\w+);", header.group(2), re.M)
    if len(declarations) != len(ports):
        raise CheckError(f"{netlist}: {len(ports)} ports against {len(declarations)} declarations")
    lines = [f"module {top}_wrapper ({', '.join(ports)});"]
    lines += [f"  {declaration};" for declaration in declarations]
    lines.append(f"  {top} u_block ({', '.join(f'.{port}({port})' for port in ports)});")
    lines.append("endmodule")
    Path(wrapper).write_text("\n".join(lines) + "\n")
    return ports


def wrapper_constraints(written, arrivals, core_clock, wrapper):
    """Restate the block's constraints against the model's clock pin, as the chip must."""
    lines = []
    control_inputs = []
    control_outputs = []
    unstated = set()
    for number, text in statements(written):
        command = text.split()[0]
        clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", text)
        clock = clock.group(1) if clock else None
        if command in ("current_design", "create_generated_clock") or "get_lib_cells" in text:
            # The model holds the control clock and the macros
            continue
        if command == "set_max_delay":
            # The bound ends at an inner pin, the first synchronizer stage, which the model does not show
            unstated.update(re.findall(r"get_ports \{([^}]*)\}", text))
            continue
        if command in ("create_clock", "set_driving_cell", "set_load", "set_case_analysis", "set_false_path",
                       "set_timing_derate"):
            lines.append(text)
        elif command in ("set_clock_uncertainty", "set_propagated_clock"):
            if text.split()[-1].strip("{}[]") == core_clock:
                lines.append(text)
        elif command in ("set_input_delay", "set_output_delay"):
            match = re.match(r"(set_\w+_delay) (\S+) (.*) -reference_pin \[get_pins \{([^}]*)\}\] (.*)$", text)
            side = re.search(r" -(max|min) ", text)
            if not match or not side or match.group(4) not in arrivals:
                raise CheckError(f"{written}:{number}: a port delay without a side, a reference pin or its arrival")

            # Count from the clock pin, where the model's arcs start, and add the arrival at the reference register
            # that the block's own check takes, late for setup and early for hold
            early, late = arrivals[match.group(4)]
            latency = late if side.group(1) == "max" else early
            delay = float(match.group(2))
            shifted = delay + latency if command == "set_input_delay" else delay - latency
            options = match.group(3).replace(f"[get_clocks {{{clock}}}]", f"[get_clocks {{{core_clock}}}]")
            lines.append(f"{command} {shifted:.4f} {options} {match.group(5)}")
            if clock != core_clock:
                ports = re.findall(r"get_ports \{([^}]*)\}", match.group(5))
                (control_inputs if command == "set_input_delay" else control_outputs).extend(ports)
        else:
            raise CheckError(f"{written}:{number}: no rule to restate {command} against the model")

    # Give the control clock's ports two core cycles, since they move and are sampled only on its edges
    for direction, ports in (("-from", control_inputs), ("-to", control_outputs)):
        if ports:
            group = " ".join(sorted(set(ports)))
            lines.append(f"set_multicycle_path 2 -setup {direction} [get_ports {{{group}}}]")
            lines.append(f"set_multicycle_path 1 -hold {direction} [get_ports {{{group}}}]")
    Path(wrapper).write_text("\n".join(lines) + "\n")
    return len(set(control_inputs)), len(set(control_outputs)), unstated


def check_model(args):
    """Time the model in a wrapper with the block's constraints and compare each interface with the block."""
    block = read_figures(args.work / f"func_{args.corner}_written.log")
    for pin, (early, late) in block["reference"].items():
        print(f"model: clock arrival at {pin} at {args.corner}: early {early:.1f} ps, late {late:.1f} ps")

    # Write the wrapper and its constraints
    netlist = args.work / "model_wrapper.v"
    constraints = args.work / "model_wrapper.sdc"
    ports = wrapper_netlist(args.views / f"{args.top}.v", args.top, netlist)
    inputs, outputs, unstated = wrapper_constraints(args.views / f"{args.top}_func.sdc", block["reference"],
                                                    args.core_clock, constraints)
    print(f"model: wrapper of {len(ports)} ports in {netlist}, constraints in {constraints}, "
          f"{inputs} inputs and {outputs} outputs of the control clock on {args.core_clock} with a multicycle of 2")

    # Time the model
    environment = {
        "VIEW_CORNER": args.corner, "VIEW_MODEL": str(args.model), "VIEW_LEF": str(args.views / f"{args.top}.lef"),
        "VIEW_NETLIST": str(netlist), "VIEW_SDC": str(constraints), "TOP": f"{args.top}_wrapper",
        "VIEW_INTERFACES": "func",
    }
    log_path = args.work / f"model_{args.corner}.log"
    print(f"model: {args.model} in the wrapper started, log in {log_path}", flush=True)
    model = run_session(args.timer, HERE / "model_timing.tcl", environment, log_path)

    # Give each interface's worst slack, the block's as sign-off reads it and the model's with the same budgets
    # The block's figure holds a credit for the clock path that the reference register shares with the other end,
    # which a model cannot hold. The port figures below carry the check.
    failed = False
    print(f"model: slack in ps at {args.corner}: block, its reconvergence credit, model")
    for (name, check), (slack, start, end) in block["interface"].items():
        if (name, check) not in model["interface"] or (name, check) not in block["uncredited"]:
            print(f"model: {name} {check} has no path in the wrapper or no uncredited figure FAIL")
            failed = True
            continue
        credit = slack - block["uncredited"][name, check][0]
        have = model["interface"][name, check][0]
        print(f"model: {name:13} {check:5} {slack:9.3f} {credit:7.3f} {have:9.3f}  ({start} to {end})")

    # Compare what every port asks of the outside, as the model's optimism over the block: a later required time at
    # an input for setup or an earlier one for hold, an earlier latest arrival at an output or a later earliest one
    print(f"model: every port but {', '.join(sorted(unstated))}, whose bound ends inside the block; "
          f"inputs by required time, outputs by arrival, in ps from the clk edge")
    print(f"model: the model may be optimistic by {args.tolerance} ps and pessimistic by {args.pessimism} ps")
    labels = ("setup rise", "setup fall", "hold rise", "hold fall")
    extremes = {}
    misses = []
    for port in sorted(set(block["port"]) | set(model["port"])):
        if port in unstated:
            continue
        if port not in block["port"] or port not in model["port"]:
            misses.append(f"{port} is missing from one session")
            continue
        (direction, want), (_, have) = block["port"][port], model["port"][port]
        group = re.sub(r"\[\d+\]$", "", port)
        for label, block_value, model_value in zip(labels, want, have):
            if block_value is None and model_value is None:
                continue
            if block_value is None or model_value is None:
                misses.append(f"{port} {label} is timed in one session only")
                continue
            later = (direction == "input") == label.startswith("setup")
            optimism = model_value - block_value if later else block_value - model_value
            if optimism > args.tolerance or -optimism > args.pessimism:
                misses.append(f"{port} {label} {block_value:.3f} in the block, {model_value:.3f} in the model")
            check = label.split()[0]
            low, high = extremes.get((group, check), ((optimism, port, label), (optimism, port, label)))
            extremes[group, check] = (min(low, (optimism, port, label)), max(high, (optimism, port, label)))
    for (group, check), (low, high) in sorted(extremes.items()):
        print(f"model: {group:16} {check:5} optimism {low[0]:+7.3f} to {high[0]:+7.3f} ps "
              f"({low[1]} {low[2].split()[1]}, {high[1]} {high[2].split()[1]})")
    for miss in misses[:20]:
        print(f"model: {miss} FAIL")
    if misses:
        print(f"model: {len(misses)} port figures lie outside the tolerance or are missing")
        failed = True
    if failed:
        sys.exit("model: FAIL")
    print("model: PASS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=("constraints", "model"))
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--top", default="maturin_prs")
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--mode", action="append", default=[], help="NAME=SDC of the project")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--ports", default="func:slow", help="MODE:CORNER whose session reports every port")
    parser.add_argument("--model", type=Path)
    parser.add_argument("--core-clock", default="clk")
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--pessimism", type=float, default=0.0)
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    try:
        if args.check == "constraints":
            check_constraints(args)
        else:
            check_model(args)
    except CheckError as error:
        sys.exit(f"{args.check}: FAIL, {error}")


if __name__ == "__main__":
    main()
