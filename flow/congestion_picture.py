#!/usr/bin/env python3
# Congestion picture

import argparse
import csv
import math
import re

COLUMNS = ["kind", "name", "x0", "y0", "x1", "y1",
           "horizontal_demand", "horizontal_capacity", "vertical_demand", "vertical_capacity"]
MACRO_COUNT = 8

# Classes of a gcell's usage in percent, from the top, with the usage that each must exceed
CLASSES = [
    ("above 100 %", 100.0, "#d62728"),
    ("90 to 100 %", 90.0, "#f07800"),
    ("80 to 90 %", 80.0, "#ffd700"),
    ("70 to 80 %", 70.0, "#fff3a0"),
    ("70 % or less", -math.inf, "#ffffff"),
]
NO_TRACKS = "#bdbdbd"

# Side of the square of gcells whose mean usage locates the fullest area
WINDOW = 4

WIDTH = 1000
MARGIN_SIDE = 16
MARGIN_TOP = 44
LEGEND_LINE = 17


def fail(message):
    raise SystemExit(f"congestion picture: {message}")


def number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        fail(f"{path} line {line}: '{text}' is no number")
    if not math.isfinite(value):
        fail(f"{path} line {line}: '{text}' is no finite number")
    return value


def read_map(path):
    die = None
    macros = []
    gcells = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path} line 1: header is not {','.join(COLUMNS)}")
        for row in reader:
            line = reader.line_num
            if len(row) != len(COLUMNS):
                fail(f"{path} line {line}: {len(row)} fields, {len(COLUMNS)} expected")
            kind, name = row[0], row[1]
            box = [number(text, path, line) for text in row[2:6]]
            if box[2] <= box[0] or box[3] <= box[1]:
                fail(f"{path} line {line}: empty box")
            if kind in ("die", "macro"):
                if not name or any(row[6:]):
                    fail(f"{path} line {line}: a {kind} needs a name and no demand or capacity")
                if kind == "die":
                    if die is not None:
                        fail(f"{path} line {line}: a second die")
                    die = box
                else:
                    macros.append((name.replace("\\", ""), box))
            elif kind == "gcell":
                if name:
                    fail(f"{path} line {line}: a gcell takes no name")
                tracks = [number(text, path, line) for text in row[6:]]
                if any(value < 0 for value in tracks):
                    fail(f"{path} line {line}: negative demand or capacity")
                gcells.append((box, tracks))
            else:
                fail(f"{path} line {line}: unknown kind '{kind}'")
    if die is None:
        fail(f"no die in {path}")
    if len(macros) != MACRO_COUNT:
        fail(f"{len(macros)} macros in {path}, {MACRO_COUNT} expected")
    if not gcells:
        fail(f"no gcells in {path}")
    return die, macros, gcells


def usage(tracks):
    """Return the higher of the horizontal and vertical demand over capacity, in percent, or None without tracks."""
    ratios = []
    for demand, capacity in (tracks[0:2], tracks[2:4]):
        if capacity > 0:
            ratios.append(100.0 * demand / capacity)
        elif demand > 0:
            ratios.append(math.inf)
    return max(ratios) if ratios else None


class Grid:
    """Gcells by column and row, with sums over boxes of them."""

    def __init__(self, rated):
        xs = sorted({box[0] for box, _ in rated})
        ys = sorted({box[1] for box, _ in rated})
        column_of = {x: index for index, x in enumerate(xs)}
        row_of = {y: index for index, y in enumerate(ys)}
        if len(xs) * len(ys) != len(rated):
            fail(f"{len(rated)} gcells do not fill a grid of {len(xs)} x {len(ys)}")
        self.columns, self.rows = len(xs), len(ys)
        self.cells = [[None] * self.rows for _ in range(self.columns)]
        for box, value in rated:
            column, row = column_of[box[0]], row_of[box[1]]
            if self.cells[column][row] is not None:
                fail(f"two gcells at ({box[0]:.3f}, {box[1]:.3f}) um")
            self.cells[column][row] = (box, value)

        # Sum the usage and count the gcells with tracks from the lower left corner
        self.sums = [[0.0] * (self.rows + 1) for _ in range(self.columns + 1)]
        self.counts = [[0] * (self.rows + 1) for _ in range(self.columns + 1)]
        for column in range(self.columns):
            for row in range(self.rows):
                value = self.cells[column][row][1]
                self.sums[column + 1][row + 1] = (self.sums[column][row + 1] + self.sums[column + 1][row]
                                                  - self.sums[column][row] + (value or 0.0))
                self.counts[column + 1][row + 1] = (self.counts[column][row + 1] + self.counts[column + 1][row]
                                                    - self.counts[column][row] + (value is not None))

    def mean(self, column, row, width, height):
        """Return the mean usage of the gcells with tracks in a box of gcells, clipped to the grid."""
        first_column, first_row = max(column, 0), max(row, 0)
        last_column, last_row = min(column + width, self.columns), min(row + height, self.rows)
        total = (self.sums[last_column][last_row] - self.sums[first_column][last_row]
                 - self.sums[last_column][first_row] + self.sums[first_column][first_row])
        count = (self.counts[last_column][last_row] - self.counts[first_column][last_row]
                 - self.counts[last_column][first_row] + self.counts[first_column][first_row])
        return total / count if count else None

    def worst_gcell(self):
        """Return the box and usage of the fullest gcell; a tie goes to the one with the fuller neighbours."""
        best = None
        for column in range(self.columns):
            for row in range(self.rows):
                box, value = self.cells[column][row]
                if value is None:
                    continue
                key = (value, self.mean(column - 1, row - 1, 3, 3))
                if best is None or key > best[0]:
                    best = (key, box)
        return best[1], best[0][0]

    def worst_window(self, size):
        """Return the box and mean usage of the fullest square of size x size gcells."""
        best = None
        for column in range(self.columns - size + 1):
            for row in range(self.rows - size + 1):
                value = self.mean(column, row, size, size)
                if value is not None and (best is None or value > best[0]):
                    best = (value, column, row)
        if best is None:
            fail(f"no square of {size} x {size} gcells has tracks")
        value, column, row = best
        low = self.cells[column][row][0]
        high = self.cells[column + size - 1][row + size - 1][0]
        return (low[0], low[1], high[2], high[3]), value


def classify(value):
    if value is None:
        return None
    for index, (_, lowest, _) in enumerate(CLASSES):
        if value > lowest:
            return index
    return len(CLASSES) - 1


def svg_text(x, y, text, size=12, anchor="start", weight="normal"):
    return (f'<text x="{x:.1f}" y="{y:.1f}" font-family="DejaVu Sans" font-size="{size}" font-weight="{weight}" '
            f'fill="#000000" text-anchor="{anchor}">{text}</text>')


def svg_box(x, y, width, height, fill, stroke="none", stroke_width=1):
    # ImageMagick's own SVG renderer leaves strokes out unless their opacity is given.
    outline = (f' stroke="{stroke}" stroke-width="{stroke_width}" stroke-opacity="1"' if stroke != "none" else "")
    opacity = ' fill-opacity="0"' if fill == "none" else ""
    return f'<rect x="{x:.2f}" y="{y:.2f}" width="{width:.2f}" height="{height:.2f}" fill="{fill}"{opacity}{outline}/>'


def main():
    parser = argparse.ArgumentParser(description="Draw a gcell congestion map as SVG.")
    parser.add_argument("--data", required=True, help="congestion map of the global route (CSV)")
    parser.add_argument("--svg", required=True, help="picture to write")
    parser.add_argument("--title", default="", help="name of the layout, shown in the title")
    arguments = parser.parse_args()

    # Read the map and rate each gcell
    die, macros, gcells = read_map(arguments.data)
    rated = [(box, usage(tracks)) for box, tracks in gcells]
    values = [value for _, value in rated if value is not None]
    if not values:
        fail(f"no gcell in {arguments.data} has tracks")
    print(f"congestion picture: read {arguments.data}, {len(gcells)} gcells, {len(macros)} macros")

    # Count the gcells of each class and find the worst
    counts = [0] * len(CLASSES)
    for _, value in rated:
        index = classify(value)
        if index is not None:
            counts[index] += 1
    no_tracks = len(rated) - len(values)
    grid = Grid(rated)
    gcell_width = gcells[0][0][2] - gcells[0][0][0]
    gcell_height = gcells[0][0][3] - gcells[0][0][1]
    worst_box, worst = grid.worst_gcell()
    window_box, window = grid.worst_window(WINDOW)
    above_90 = 100.0 * sum(1 for value in values if value > 90.0) / len(values)
    above_100 = 100.0 * sum(1 for value in values if value > 100.0) / len(values)
    worst_centre = ((worst_box[0] + worst_box[2]) / 2, (worst_box[1] + worst_box[3]) / 2)
    print(f"congestion picture: max usage {worst:.1f} % in the gcell ({worst_box[0]:.2f}, {worst_box[1]:.2f}) "
          f"({worst_box[2]:.2f}, {worst_box[3]:.2f}) um")
    print(f"congestion picture: fullest {WINDOW} x {WINDOW} gcells ({window_box[0]:.2f}, {window_box[1]:.2f}) "
          f"({window_box[2]:.2f}, {window_box[3]:.2f}) um, mean usage {window:.1f} %")
    print(f"congestion picture: {above_90:.2f} % of the gcells above 90 %, {above_100:.2f} % above 100 %")
    for (title, _, _), count in zip(CLASSES, counts):
        print(f"congestion picture: {title:12s} {count:7d} gcells, {100.0 * count / len(values):6.2f} %")
    if no_tracks:
        print(f"congestion picture: {no_tracks} gcells have no tracks")

    # Scale the die to the picture
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    scale = (WIDTH - 2 * MARGIN_SIDE) / die_width

    def to_x(x):
        return MARGIN_SIDE + (x - die[0]) * scale

    def to_y(y):
        return MARGIN_TOP + (die[3] - y) * scale

    legend_top = to_y(die[1]) + 26
    height = int(legend_top + (len(CLASSES) + 2) * LEGEND_LINE)
    svg = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{WIDTH}" height="{height}" '
           f'viewBox="0 0 {WIDTH} {height}">',
           svg_box(0, 0, WIDTH, height, "#ffffff")]
    title = "Global route congestion, the higher of horizontal and vertical demand over capacity by gcell"
    if arguments.title:
        title += f", {arguments.title}"
    svg.append(svg_text(MARGIN_SIDE, 22, title, size=13, weight="bold"))

    # Draw the gcells of each row, joining neighbours of one colour
    colours = [colour for _, _, colour in CLASSES]
    rows = {}
    for box, value in rated:
        index = classify(value)
        colour = NO_TRACKS if index is None else colours[index]
        if colour == "#ffffff":
            continue
        rows.setdefault((box[1], box[3]), []).append((box[0], box[2], colour))
    for (y0, y1), cells in rows.items():
        cells.sort()
        start, end, colour = cells[0]
        for x0, x1, next_colour in cells[1:] + [(None, None, None)]:
            if next_colour == colour and abs(x0 - end) < 1e-6:
                end = x1
                continue
            svg.append(svg_box(to_x(start), to_y(y1), (end - start) * scale, (y1 - y0) * scale, colour))
            if x0 is not None:
                start, end, colour = x0, x1, next_colour

    # Outline the macros with their names
    for name, (x0, y0, x1, y1) in sorted(macros):
        svg.append(svg_box(to_x(x0), to_y(y1), (x1 - x0) * scale, (y1 - y0) * scale, "none", "#1f4e9c", 1.5))
        bank = re.search(r"\[(\d+)\]", name)
        label = ("SRAM " if "state_table" in name else "RF ") + (bank.group(1) if bank else "")
        svg.append(svg_text(to_x((x0 + x1) / 2), to_y((y0 + y1) / 2) + 4, label, size=11, anchor="middle"))

    # Outline the die and ring the fullest area
    window_centre = ((window_box[0] + window_box[2]) / 2, (window_box[1] + window_box[3]) / 2)
    svg.append(svg_box(to_x(die[0]), to_y(die[3]), die_width * scale, die_height * scale, "none", "#000000", 1.5))
    svg.append(f'<circle cx="{to_x(window_centre[0]):.1f}" cy="{to_y(window_centre[1]):.1f}" r="9" fill="none" '
               f'fill-opacity="0" stroke="#000000" stroke-width="1.5" stroke-opacity="1"/>')

    # Write the legend with the share of each class and the figures
    y = legend_top
    for (title, _, colour), count in zip(CLASSES, counts):
        svg.append(svg_box(MARGIN_SIDE, y - 10, 14, 11, colour, "#666666"))
        svg.append(svg_text(MARGIN_SIDE + 20, y, f"{title}: {100.0 * count / len(values):.2f} % of the gcells"))
        y += LEGEND_LINE
    svg.append(svg_box(MARGIN_SIDE, y - 10, 14, 11, "none", "#1f4e9c", 1.5))
    svg.append(svg_text(MARGIN_SIDE + 20, y, "macros, counted on the layers above their blockages"))
    y = legend_top
    column = WIDTH / 2
    for text in (f"max usage {worst:.1f} % at ({worst_centre[0]:.2f}, {worst_centre[1]:.2f}) um",
                 f"{above_90:.2f} % of the gcells above 90 %, {above_100:.2f} % above 100 %",
                 f"ring: fullest {WINDOW} x {WINDOW} gcells, mean {window:.1f} %,",
                 f"at ({window_box[0]:.2f}, {window_box[1]:.2f}) ({window_box[2]:.2f}, {window_box[3]:.2f}) um",
                 f"gcell {gcell_width:.2f} x {gcell_height:.2f} um, {grid.columns} x {grid.rows} gcells"):
        svg.append(svg_text(column, y, text))
        y += LEGEND_LINE
    svg.append("</svg>")

    with open(arguments.svg, "w") as handle:
        handle.write("\n".join(svg) + "\n")
    print(f"congestion picture: wrote {arguments.svg}, {len(svg)} elements, {WIDTH} x {height} pixels")


if __name__ == "__main__":
    main()
