# Flat gate netlist for simulation

import os
import re
from pathlib import Path

CELL_SUFFIX = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
MODEL_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]

# Delay the outputs of flops and latches by 20 ps. In a simulation without cell delays the clock reaches
# a flop behind a clock gate or a clock buffer some delta cycles after its neighbours, and without the
# delay that flop could take its neighbour's new value instead of the old one.
STORAGE = re.compile(r"^(SDF|DFF|DHL|DLL)")
OUTPUT_DELAY_NS = 0.02


class NetlistError(Exception):
    pass


def strip_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_models():
    """Return {cell: (ports, outputs)} of the kit's RVT models."""
    models = {}
    header = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.M | re.S)
    for name in MODEL_FILES:
        path = MODEL_DIR / name
        if not path.is_file():
            raise NetlistError(f"cell model {path} is missing")
        for match in header.finditer(path.read_text()):
            ports = [port.strip() for port in match.group(2).split(",")]
            outputs = []
            for declaration in re.findall(r"^\s*output\s+([^;]*);", match.group(3), re.M):
                outputs += [port.strip() for port in declaration.replace("reg", "").split(",")]
            models[match.group(1)] = (ports, outputs)
    return models


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise NetlistError(f"netlist {path} is missing")
        self.text = self.path.read_text()
        modules = re.findall(r"^\s*module\s+(\S+)", self.text, re.M)
        if len(modules) != 1:
            raise NetlistError(f"{path} holds {len(modules)} modules, expected one flat module")
        self.top = modules[0]
        self.instances = {}
        self.assigns = {}
        self.inputs = set()
        self.outputs = set()
        self._parse()

    def _ports(self, kind, declaration):
        match = re.match(r"(\[(\d+):(\d+)\])?\s*(.+)", declaration.strip())
        names = [name.strip() for name in match.group(4).split(",")]
        found = set()
        for name in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                found |= {f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}
            else:
                found.add(name)
        (self.inputs if kind == "input" else self.outputs).update(found)

    def _parse(self):
        body = self.text.split(");", 1)[1]
        instance = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
        pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
        for statement in re.split(r";\s*\n", body):
            statement = statement.strip()
            if not statement or statement.startswith(("wire", "endmodule", "//")):
                continue
            if statement.startswith(("input", "output")):
                kind, declaration = statement.split(None, 1)
                self._ports(kind, declaration)
                continue
            if statement.startswith("assign"):
                target, source = statement[len("assign"):].split("=", 1)
                self.assigns[strip_name(target)] = strip_name(source)
                continue
            match = instance.match(statement)
            if not match:
                raise NetlistError(f"unparsed statement in {self.path}: {statement[:120]}")
            cell, name, pins = match.groups()
            connections = {pin_name: strip_name(net) for pin_name, net in pin.findall(pins)}
            self.instances[strip_name(name)] = (cell, connections)

    def drivers(self, models):
        """Return {net: (instance, pin)} for every standard-cell output."""
        driven = {}
        for name, (cell, connections) in self.instances.items():
            match = CELL_SUFFIX.match(cell)
            if not match or match.group(1) not in models:
                continue
            for output in models[match.group(1)][1]:
                net = connections.get(output)
                if net in driven:
                    raise NetlistError(f"net {net} has two drivers, {driven[net][0]} and {name}")
                if net:
                    driven[net] = (name, output)
        return driven

    def write_simulation_copy(self, models, netlist_path, wrapper_path):
        """Map every cell flavour onto the RVT model and write delayed wrappers of the flops."""

        # Rename the cells of the copy
        used = set()
        mapped = re.sub(r"^(\s*)(\w+_ASAP7_75t_(?:R|L|SL))(?=\s)",
                        lambda match: match.group(1) + rename_cell(match.group(2), models, used),
                        self.text, flags=re.M)
        Path(netlist_path).write_text(mapped)

        # Wrap each flop model
        lines = ["// Flop models with a clock-to-output delay, written by scripts/gate_netlist.py",
                 "`timescale 1ns/1ps"]
        for cell in sorted(used):
            if not STORAGE.match(cell):
                continue
            ports, outputs = models[cell]
            lines.append(f"module {cell}_delayed ({', '.join(ports)});")
            for port in ports:
                lines.append(f"  {'output' if port in outputs else 'input'} {port};")
            for port in outputs:
                lines.append(f"  wire {port}_undelayed;")
                lines.append(f"  assign #{OUTPUT_DELAY_NS} {port} = {port}_undelayed;")
            connections = ", ".join(f".{port}({port}_undelayed)" if port in outputs else f".{port}({port})"
                                    for port in ports)
            lines.append(f"  {cell}_ASAP7_75t_R model ({connections});")
            lines.append("endmodule")
        Path(wrapper_path).write_text("\n".join(lines) + "\n")
        return used


def rename_cell(name, models, used):
    cell = CELL_SUFFIX.match(name).group(1)
    if cell not in models:
        raise NetlistError(f"no simulation model for cell {name}")
    used.add(cell)
    if STORAGE.match(cell):
        return f"{cell}_delayed"
    return f"{cell}_ASAP7_75t_R"


def model_paths():
    return [str(MODEL_DIR / name) for name in MODEL_FILES]
