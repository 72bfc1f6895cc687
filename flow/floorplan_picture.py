#!/usr/bin/env python3
# Floorplan picture

import argparse
import re
from collections import defaultdict

UNITS = [
    ("ingress", "ingress", "#4e79a7"),
    ("header_buffer", "header buffer", "#f28e2b"),
    ("context0", "context 0, crossbar and extractors", "#59a14f"),
    ("context1", "context 1, crossbar and extractors", "#86bcb6"),
    ("engine", "parse engine and state table logic", "#e15759"),
    ("egress", "egress", "#b07aa1"),
    ("regs", "registers", "#edc948"),
    ("axil", "AXI4-Lite slave", "#9c755f"),
]
NEUTRALS = [
    ("clock", "clock tree, clock gate, resets", "#1a1a1a"),
    ("spare", "spare cells", "#8c8c8c"),
    ("rest", "fill, taps, repair buffers", "#dcdcdc"),
]
UNIT_PREFIXES = {
    "u_ingress": "ingress",
    "u_header_buffer": "header_buffer",
    "u_context[0]": "context0",
    "u_context[1]": "context1",
    "u_engine": "engine",
    "u_state_table": "engine",
    "u_egress": "egress",
    "u_regs": "regs",
    "u_axil_slave": "axil",
    "u_ctl_clock": "clock",
    "u_core_reset": "clock",
    "u_ctl_reset": "clock",
}
PIN_GROUPS = [
    ("pkt_", "packet input pins (north)", "#0b5fd6"),
    ("hv_", "header vector pins (south)", "#b0168f"),
    ("s_axil_", "AXI4-Lite pins (west)", "#c05a00"),
    ("", "clock, reset, scan pins (west)", "#000000"),
]
MACROS = {
    "fakeram_256x128": ("SRAM {index}", "256x128"),
    "fakeregfile_64x64": ("RF", "{index}"),
}
MACRO_FILL = "#f6f0dc"
SUPPLY_COLOURS = {"VDD": "#e00000", "VSS": "#0030e0"}
UNIT_COLOURS = {key: colour for key, _, colour in UNITS}
CLOCK_NAMES = r"clkbuf|clkload|clkinv|fake\w+_buffer_\d+$"

# Scan pins chain flops of different units, and wide nets (clocks, resets, enables) reach every unit, so neither
# is followed when units are spread to unnamed cells.
SKIPPED_PINS = {"SI", "SE"}
FANOUT_LIMIT = 32

WIDTH = 800
MARGIN_SIDE = 16
MARGIN_TOP = 26
BIN_PIXELS = 2
SMOOTHING = 1
TICK = 7
LEGEND_COLUMNS = 3
LEGEND_LINE = 17


def statements(path, section):
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                return
            for token in line.split():
                if token == ";":
                    if statement:
                        yield statement
                    statement = []
                else:
                    statement.append(token)
    raise SystemExit(f"floorplan picture: no complete {section} section in {path}")


def read_header(path):
    units = None
    die = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)][:4]
            elif line.startswith("COMPONENTS"):
                break
    if units is None or die is None:
        raise SystemExit(f"floorplan picture: no UNITS or DIEAREA line in {path}")
    return units, [value / units for value in die]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and words[1:2] == [macro]:
                    macro = None
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_components(path, sizes, units):
    cells = []
    for statement in statements(path, "COMPONENTS"):
        if statement[0] != "-":
            continue
        name = unescape(statement[1])
        master = statement[2]
        if master not in sizes:
            raise SystemExit(f"floorplan picture: no LEF size for {master} of {name}")
        status = [index for index, token in enumerate(statement) if token in ("PLACED", "FIXED", "COVER")]
        if not status:
            raise SystemExit(f"floorplan picture: {name} is not placed")
        index = status[0]
        x = int(statement[index + 2]) / units
        y = int(statement[index + 3]) / units
        width, height = sizes[master]
        if statement[index + 5] in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append({"name": name, "master": master, "box": (x, y, x + width, y + height)})
    return cells


def read_nets(path):
    nets = []
    for statement in statements(path, "NETS"):
        if statement[0] != "-":
            continue

        # Take the connections only, which come before the first option
        pins = []
        index = 2
        while index + 3 < len(statement) and statement[index] == "(":
            if statement[index + 1] != "PIN":
                pins.append((unescape(statement[index + 1]), statement[index + 2]))
            index += 4
        nets.append(pins)
    return nets


def read_pins(path, units):
    pins = []
    for statement in statements(path, "PINS"):
        if statement[0] != "-" or "SPECIAL" in statement:
            continue
        name = unescape(statement[1])
        status = [index for index, token in enumerate(statement) if token in ("PLACED", "FIXED")]
        if not status:
            raise SystemExit(f"floorplan picture: pin {name} is not placed")
        pins.append((name, int(statement[status[0] + 2]) / units, int(statement[status[0] + 3]) / units))
    return pins


def read_straps(path, units, layer):
    straps = []
    for statement in statements(path, "SPECIALNETS"):
        if statement[0] != "-":
            continue
        net = statement[1]
        index = 0
        while index < len(statement):
            if statement[index] not in ("ROUTED", "NEW") or statement[index + 1] != layer:
                index += 1
                continue
            width = int(statement[index + 2]) / units
            points = []
            index += 3
            while index < len(statement) and statement[index] != "NEW":
                if statement[index] != "(":
                    index += 1
                    continue
                last = points[-1] if points else (None, None)
                first, second = statement[index + 1], statement[index + 2]
                x = last[0] if first == "*" else int(first) / units
                y = last[1] if second == "*" else int(second) / units
                points.append((x, y))
                index += 4 if statement[index + 3] == ")" else 5
            if width > 0 and len(points) >= 2:
                straps.append((net, points[0], points[1]))
    return straps


def name_category(name, master):
    for prefix, unit in UNIT_PREFIXES.items():
        if name.startswith((prefix + ".", prefix + "/")):
            return unit, True
    if name.startswith("spare_"):
        return "spare", True
    if re.match(CLOCK_NAMES, name):
        return "clock", True
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "rest", True
    if re.fullmatch(r"_\d+_", name) or name.startswith("clockgate$"):
        return None, False
    return "rest", False


def spread_units(cells, nets):
    """Give each unnamed cell the unit that most of its wired neighbours have, nearest first."""
    index_of = {cell["name"]: number for number, cell in enumerate(cells)}
    neighbours = defaultdict(list)
    for pins in nets:
        members = [index_of[instance] for instance, pin in pins
                   if pin not in SKIPPED_PINS and instance in index_of and cells[index_of[instance]]["category"] != "spare"]
        if len(members) < 2 or len(members) > FANOUT_LIMIT:
            continue
        weight = 1.0 / (len(members) - 1)
        for number in members:
            for other in members:
                if other != number:
                    neighbours[number].append((other, weight))

    # Pass units through repair buffers too, which are drawn neutral all the same
    label = {number: cell["category"] for number, cell in enumerate(cells) if cell["category"] in UNIT_COLOURS}
    for number, cell in enumerate(cells):
        if cell["category"] == "macro":
            label[number] = name_category(cell["name"], cell["master"])[0]
    waiting = {number for number, cell in enumerate(cells)
               if cell["category"] is None or (cell["category"] == "rest" and not cell["named"])}
    rounds = 0
    while True:
        votes = {}
        for number in waiting:
            tally = defaultdict(float)
            for other, weight in neighbours.get(number, ()):
                if other in label:
                    tally[label[other]] += weight
            if tally:
                votes[number] = max(sorted(tally), key=tally.get)
        if not votes:
            break
        label.update(votes)
        waiting -= set(votes)
        rounds += 1
    unreached = sum(1 for number in waiting if cells[number]["category"] is None)
    print(f"floorplan picture: units spread over the nets in {rounds} rounds, "
          f"{unreached} unnamed logic cells reached no unit")
    return label


def svg_text(x, y, text, size=11, anchor="start"):
    return (f'<text x="{x:.1f}" y="{y:.1f}" font-family="DejaVu Sans" font-size="{size}" fill="#000000" '
            f'text-anchor="{anchor}">{text}</text>')


def svg_line(x0, y0, x1, y1, colour, width, opacity=1.0):
    return (f'<line x1="{x0:.1f}" y1="{y0:.1f}" x2="{x1:.1f}" y2="{y1:.1f}" stroke="{colour}" '
            f'stroke-width="{width}" stroke-opacity="{opacity}"/>')


def svg_box(x, y, width, height, fill, stroke="none"):
    # ImageMagick's own SVG renderer leaves strokes out unless their opacity is given.
    outline = f' stroke="{stroke}" stroke-width="1" stroke-opacity="1"' if stroke != "none" else ""
    return f'<rect x="{x:.1f}" y="{y:.1f}" width="{width:.1f}" height="{height:.1f}" fill="{fill}"{outline}/>'


def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan of a placed or routed DEF as SVG.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cell and macro sizes")
    parser.add_argument("--svg", required=True, help="picture to write")
    arguments = parser.parse_args()

    # Read the layout
    units, die = read_header(arguments.def_file)
    sizes = read_lef_sizes(arguments.lef)
    cells = read_components(arguments.def_file, sizes, units)
    nets = read_nets(arguments.def_file)
    pins = read_pins(arguments.def_file, units)
    straps = read_straps(arguments.def_file, units, "M9")
    print(f"floorplan picture: read {arguments.def_file}, {len(cells)} instances, {len(nets)} nets, "
          f"{len(pins)} pins, {len(straps)} M9 straps")
    if not straps:
        raise SystemExit("floorplan picture: no M9 straps in the DEF")

    # Sort the instances by name, and the unnamed logic by its wiring
    macros = [cell for cell in cells if cell["master"] in MACROS]
    if len(macros) != 8:
        raise SystemExit(f"floorplan picture: {len(macros)} macros, 8 expected")
    for cell in cells:
        if cell["master"] in MACROS:
            cell["category"], cell["named"] = "macro", True
        else:
            cell["category"], cell["named"] = name_category(cell["name"], cell["master"])
    label = spread_units(cells, nets)
    for number, cell in enumerate(cells):
        if cell["category"] is None:
            cell["category"] = label.get(number, "rest")
            cell["wired"] = number in label

    # Count cells and area per group
    count = defaultdict(int)
    wired = defaultdict(int)
    area = defaultdict(float)
    for cell in cells:
        if cell["category"] == "macro":
            continue
        x0, y0, x1, y1 = cell["box"]
        count[cell["category"]] += 1
        wired[cell["category"]] += cell.get("wired", False)
        area[cell["category"]] += (x1 - x0) * (y1 - y0)
    print(f"floorplan picture: {'group':36s} {'cells':>7s} {'by wiring':>9s} {'area um2':>9s}")
    for key, title, _ in UNITS + NEUTRALS:
        print(f"floorplan picture: {title:36s} {count[key]:7d} {wired[key]:9d} {area[key]:9.1f}")
    kinds = defaultdict(int)
    for cell in cells:
        if cell["category"] == "rest":
            kind = "buffers and unnamed cells"
            if cell["master"].startswith("FILLER"):
                kind = "fill"
            elif cell["master"].startswith("TAPCELL"):
                kind = "taps"
            kinds[kind] += 1
    print("floorplan picture: neutral cells, " + ", ".join(f"{kind} {kinds[kind]}" for kind in sorted(kinds)))
    print(f"floorplan picture: {'total':36s} {sum(count.values()):7d} {sum(wired.values()):9d} "
          f"{sum(area.values()):9.1f}")

    # Scale the die to the picture
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    scale = (WIDTH - 2 * MARGIN_SIDE) / die_width
    columns = int(die_width * scale / BIN_PIXELS) + 1
    rows = int(die_height * scale / BIN_PIXELS) + 1
    bin_size = BIN_PIXELS / scale

    def to_x(x):
        return MARGIN_SIDE + (x - die[0]) * scale

    def to_y(y):
        return MARGIN_TOP + (die[3] - y) * scale

    # Colour each bin by the group with the most cell area around it
    order = [key for key, _, _ in UNITS] + ["spare", "clock"]
    shares = defaultdict(lambda: defaultdict(float))
    for cell in cells:
        if cell["category"] == "macro":
            continue
        x0, y0, x1, y1 = cell["box"]
        column = min(columns - 1, int(((x0 + x1) / 2 - die[0]) / bin_size))
        row = min(rows - 1, int((die[3] - (y0 + y1) / 2) / bin_size))
        shares[(row, column)][cell["category"]] += (x1 - x0) * (y1 - y0)
    colour_of = {key: colour for key, _, colour in UNITS + NEUTRALS}
    grid = {}
    for row in range(rows):
        for column in range(columns):
            tally = defaultdict(float)
            for near_row in range(row - SMOOTHING, row + SMOOTHING + 1):
                for near_column in range(column - SMOOTHING, column + SMOOTHING + 1):
                    for key, value in shares.get((near_row, near_column), {}).items():
                        tally[key] += value
            if not tally:
                continue
            logic = [key for key in order if tally.get(key)]
            chosen = max(logic, key=lambda key: (tally[key], -order.index(key))) if logic else "rest"
            grid[(row, column)] = colour_of[chosen]

    legend_rows = -(-(len(UNITS) + len(NEUTRALS) + 1 + len(SUPPLY_COLOURS) + len(PIN_GROUPS)) // LEGEND_COLUMNS)
    legend_top = to_y(die[1]) + TICK + 34
    height = int(legend_top + legend_rows * LEGEND_LINE)
    svg = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{WIDTH}" height="{height}" '
           f'viewBox="0 0 {WIDTH} {height}">',
           svg_box(0, 0, WIDTH, height, "#ffffff")]

    # Draw the bins as runs along each row
    for row in range(rows):
        column = 0
        while column < columns:
            colour = grid.get((row, column))
            start = column
            while column + 1 < columns and grid.get((row, column + 1)) == colour:
                column += 1
            if colour:
                svg.append(svg_box(MARGIN_SIDE + start * BIN_PIXELS, MARGIN_TOP + row * BIN_PIXELS,
                                   (column - start + 1) * BIN_PIXELS, BIN_PIXELS, colour))
            column += 1

    # Mark the clock tree buffers, which are too few to win a bin
    for cell in cells:
        if cell["category"] == "clock":
            x0, y0, x1, y1 = cell["box"]
            svg.append(svg_box(to_x((x0 + x1) / 2) - 0.75, to_y((y0 + y1) / 2) - 0.75, 1.5, 1.5, colour_of["clock"]))

    # Draw the macros with their names
    for cell in sorted(macros, key=lambda cell: cell["name"]):
        x0, y0, x1, y1 = cell["box"]
        svg.append(svg_box(to_x(x0), to_y(y1), (x1 - x0) * scale, (y1 - y0) * scale, MACRO_FILL, "#333333"))
        index = re.search(r"\[(\d+)\]", cell["name"])
        lines = [text.format(index=index.group(1) if index else "") for text in MACROS[cell["master"]]]
        for number, text in enumerate(lines):
            svg.append(svg_text(to_x((x0 + x1) / 2), to_y((y0 + y1) / 2) + 13 * number, text, size=10,
                                anchor="middle"))

    # Draw the M9 straps thin and see-through
    for net, start, end in straps:
        svg.append(svg_line(to_x(start[0]), to_y(start[1]), to_x(end[0]), to_y(end[1]),
                            SUPPLY_COLOURS.get(net, "#000000"), 1, 0.4))

    # Outline the die
    svg.append(svg_box(to_x(die[0]), to_y(die[3]), die_width * scale, die_height * scale, "none", "#000000"))

    # Mark the pins as ticks outside the die edge
    sides = defaultdict(int)
    for name, x, y in pins:
        colour = next(colour for prefix, _, colour in PIN_GROUPS if name.startswith(prefix))
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        sides[side] += 1
        px, py = to_x(x), to_y(y)
        step = {"north": (0, -TICK), "south": (0, TICK), "west": (-TICK, 0), "east": (TICK, 0)}[side]
        svg.append(svg_line(px, py, px + step[0], py + step[1], colour, 0.8))
    print("floorplan picture: pins by edge, " + ", ".join(f"{side} {sides[side]}" for side in sorted(sides)))
    svg.append(svg_text(to_x((die[0] + die[2]) / 2), MARGIN_TOP - TICK - 5, "packet input", anchor="middle"))
    svg.append(svg_text(to_x((die[0] + die[2]) / 2), to_y(die[1]) + TICK + 13, "header vector", anchor="middle"))

    # Write the legend, one group a line, by columns
    entries = [(title, colour, "box") for _, title, colour in UNITS + NEUTRALS]
    entries.append(("state table SRAMs, header buffer RFs", MACRO_FILL, "box"))
    entries += [(f"{net} straps on M9", colour, "line") for net, colour in SUPPLY_COLOURS.items()]
    entries += [(title, colour, "tick") for _, title, colour in PIN_GROUPS]
    column_width = (WIDTH - 2 * MARGIN_SIDE) / LEGEND_COLUMNS
    for number, (title, colour, mark) in enumerate(entries):
        x = MARGIN_SIDE + (number // legend_rows) * column_width
        y = legend_top + (number % legend_rows) * LEGEND_LINE
        if mark == "box":
            svg.append(svg_box(x, y - 9, 14, 10, colour, "#666666"))
        elif mark == "line":
            svg.append(svg_line(x, y - 4, x + 14, y - 4, colour, 2, 0.6))
        else:
            svg.append(svg_line(x + 7, y - 10, x + 7, y + 1, colour, 2))
        svg.append(svg_text(x + 20, y, title))
    svg.append("</svg>")

    with open(arguments.svg, "w") as handle:
        handle.write("\n".join(svg) + "\n")
    print(f"floorplan picture: wrote {arguments.svg}, {len(svg)} elements, {WIDTH} x {height} pixels")


if __name__ == "__main__":
    main()
