# Congestion map and table of the global route from the cell data that congestion.tcl writes

# KLayout passes -rd name=value as globals, so they are taken before any other name is bound
GIVEN = {name: value for name, value in globals().items() if isinstance(value, str) and not name.startswith("__")}

import bisect
import math
import os
import sys

import pya

LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
SHARES = (0.8, 0.9, 1.0)

# Bins of usage over capacity, each (low, high], and their colours
EDGES = [-math.inf, 0.4, 0.5, 0.6, 0.7, 0.8, 0.9, 1.0, math.inf]
COLOURS = [0xf2f4f7, 0xc9dcec, 0x92bbdb, 0x5b93c4, 0xf3d34a, 0xf39c34, 0xd8432a, 0x6b0f4f]
BLOCKED_COLOUR = 0xb8b8b8

# Layers above the colour bins
BLOCKED, OUTLINE, SRAM, CHANNEL, MARKER, BACKING, TEXT = range(20, 27)

# Picture scale. KLayout draws text in a fixed font of about 9 pixels a character.
PANEL_PX = 420
CHARACTER_PX = 9
LINE_PX = 20


def fail(message):
    # KLayout exits with status 0 on sys.exit with a message, so the status is given as a number
    print(f"congestion: error: {message}", file=sys.stderr)
    sys.exit(1)


def setting(name, default=None):
    value = GIVEN.get(name) or default
    if not value:
        fail(f"no value for {name}: pass -rd {name}=...")
    return value


def read_data(path):
    """Die, SRAMs, blockages and guides by layer, cell edges and, for each layer, rows of (capacity, usage) pairs."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    die, srams, blockages, guides, columns, rows, layers = None, [], {}, {}, None, None, {}
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            kind, *words = line.split() or [""]
            try:
                if kind == "guide":
                    box = tuple(int(value) for value in words[1:])
                    if len(box) != 4:
                        raise ValueError
                    guides.setdefault(words[0], []).append(box)
                elif kind in ("die", "sram"):
                    box = tuple(int(value) for value in words)
                    if len(box) != 4:
                        raise ValueError
                    if kind == "die":
                        die = box
                    else:
                        srams.append(box)
                elif kind == "blockage":
                    box = tuple(int(value) for value in words[1:])
                    if len(box) != 4:
                        raise ValueError
                    blockages.setdefault(words[0], []).append(box)
                elif kind in ("columns", "rows"):
                    edges = [int(value) for value in words]
                    if not edges or edges != sorted(set(edges)):
                        raise ValueError
                    if kind == "columns":
                        columns = edges
                    else:
                        rows = edges
                elif kind == "layer":
                    name, direction = words
                    if direction not in ("HORIZONTAL", "VERTICAL"):
                        raise ValueError
                    layers[name] = {"direction": direction, "rows": []}
                elif kind == "cells":
                    name, row, *values = words
                    values = [float(value) for value in values]
                    if name not in layers or int(row) != len(layers[name]["rows"]) or len(values) != 2 * len(columns):
                        raise ValueError
                    layers[name]["rows"].append(list(zip(values[0::2], values[1::2])))
                else:
                    raise ValueError
            except (ValueError, TypeError):
                fail(f"{path}:{line_number}: cannot parse '{line.strip()[:80]}'")
    if die is None or columns is None or rows is None:
        fail(f"{path} holds no die, columns or rows")
    for name in LAYERS:
        if name not in layers or len(layers[name]["rows"]) != len(rows):
            fail(f"{path} has no complete grid for {name}")
    if not guides:
        fail(f"{path} holds no route guide")
    return die, srams, blockages, guides, columns, rows, layers


data_path = setting("data")
png_path = setting("png")
(die_x1, die_y1, die_x2, die_y2), srams, blockages, guides, columns, rows, layers = read_data(data_path)
column_count, row_count = len(columns), len(rows)
column_edges = columns + [die_x2]
row_edges = rows + [die_y2]


def guided(boxes):
    """Flags, one for each cell by row, of the cells that a guide box overlaps."""
    flags = bytearray(column_count * row_count)
    for x1, y1, x2, y2 in boxes:
        first_column = bisect.bisect_right(column_edges, x1) - 1
        last_column = bisect.bisect_left(column_edges, x2) - 1
        first_row = bisect.bisect_right(row_edges, y1) - 1
        last_row = bisect.bisect_left(row_edges, y2) - 1
        if first_column < 0 or first_row < 0 or last_column >= column_count or last_row >= row_count:
            fail(f"guide ({x1} {y1} {x2} {y2}) lies outside the die")
        width = last_column - first_column + 1
        for row in range(first_row, last_row + 1):
            start = row * column_count + first_column
            flags[start:start + width] = b"\x01" * width
    return flags


# Usage over capacity for every open cell. The router counts blockages and its own
# derating as usage, so cells under an SRAM, a channel or a via stack read full. A
# full cell with no guide on the layer is taken as blocked and left out.
ratios = {}
blocked = {}
for name in LAYERS:
    flags = guided(guides.get(name, []))
    grid, shut = {}, set()
    for row, cells in enumerate(layers[name]["rows"]):
        for column, (capacity, usage) in enumerate(cells):
            if usage >= capacity and not flags[row * column_count + column]:
                shut.add((column, row))
            elif capacity > 0:
                grid[(column, row)] = usage / capacity
            else:
                grid[(column, row)] = math.inf
    ratios[name] = grid
    blocked[name] = shut


def summed(names):
    grid = {}
    for row in range(row_count):
        for column in range(column_count):
            capacity = usage = 0.0
            for name in names:
                if (column, row) not in blocked[name]:
                    cell_capacity, cell_usage = layers[name]["rows"][row][column]
                    capacity += cell_capacity
                    usage += cell_usage
            if capacity > 0:
                grid[(column, row)] = usage / capacity
            elif usage > 0:
                grid[(column, row)] = math.inf
    return grid


worst = {}
for name in LAYERS:
    for key, ratio in ratios[name].items():
        if ratio > worst.get(key, (-1.0, ""))[0]:
            worst[key] = (ratio, name)
if not worst:
    fail(f"{data_path} has no open cell on any layer")
horizontal = [name for name in LAYERS if layers[name]["direction"] == "HORIZONTAL"]
vertical = [name for name in LAYERS if layers[name]["direction"] == "VERTICAL"]
panels = [
    ("Worst layer", {key: ratio for key, (ratio, _) in worst.items()}, True),
    ("Horizontal, " + " ".join(horizontal), summed(horizontal), False),
    ("Vertical, " + " ".join(vertical), summed(vertical), True),
]


def percent(ratio):
    return "inf" if math.isinf(ratio) else f"{100 * ratio:.0f}%"


# Table
table = [f"{'':<18} {'cells':>7} {'blocked':>8}" + "".join(f" {'over ' + format(share, '.0%'):>9}" for share in SHARES) + f" {'worst':>7}"]
table_rows = [(f"{name} {layers[name]['direction'][0]}", ratios[name], len(blocked[name])) for name in LAYERS]
table_rows += [("worst layer", panels[0][1], None), ("sum of H", panels[1][1], None), ("sum of V", panels[2][1], None)]
for label, grid, blocked_count in table_rows:
    values = list(grid.values())
    if not values:
        fail(f"{label} has no open cell")
    shares = "".join(f" {100 * sum(1 for value in values if value > share) / len(values):>8.2f}%" for share in SHARES)
    blocked_text = "" if blocked_count is None else str(blocked_count)
    table.append(f"{label:<18} {len(values):>7} {blocked_text:>8}{shares} {percent(max(values)):>7}")


def hot_spots(grid, count, window_um, spacing_um):
    """Windows of the highest mean ratio, each at least the spacing from a worse one already taken.
    A window counts if half its cells are open. Overflow with no capacity counts as 200%."""
    size = max(1, round(window_um * 1000 / (column_edges[1] - column_edges[0])))
    total = [[0.0] * (column_count + 1) for _ in range(row_count + 1)]
    cells = [[0] * (column_count + 1) for _ in range(row_count + 1)]
    for row in range(row_count):
        for column in range(column_count):
            ratio = grid.get((column, row))
            value, present = (0.0, 0) if ratio is None else (min(ratio, 2.0), 1)
            total[row + 1][column + 1] = value + total[row][column + 1] + total[row + 1][column] - total[row][column]
            cells[row + 1][column + 1] = present + cells[row][column + 1] + cells[row + 1][column] - cells[row][column]
    windows = []
    for row in range(row_count - size + 1):
        for column in range(column_count - size + 1):
            count_open = cells[row + size][column + size] - cells[row][column + size] - cells[row + size][column] + cells[row][column]
            if 2 * count_open >= size * size:
                value = total[row + size][column + size] - total[row][column + size] - total[row + size][column] + total[row][column]
                windows.append((value / count_open, column, row))
    chosen = []
    for mean, column, row in sorted(windows, reverse=True):
        if len(chosen) == count:
            break
        x1, y1 = column_edges[column] / 1000, row_edges[row] / 1000
        x2, y2 = column_edges[column + size] / 1000, row_edges[row + size] / 1000
        if all(max(abs(x1 - other[0]), abs(y1 - other[1])) >= spacing_um for other in chosen):
            chosen.append((x1, y1, x2, y2, mean))
    return chosen


window_um = float(setting("window_um", "5"))
spot_count = int(setting("spots", "4"))
spots = [[] if panel == 0 else hot_spots(grid, spot_count, window_um, 10.0) for panel, (_, grid, _) in enumerate(panels)]

# Drawing in um, panels side by side, with text and marks sized in pixels
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
kinds = list(range(len(COLOURS))) + [BLOCKED, OUTLINE, SRAM, CHANNEL, MARKER, BACKING, TEXT]
layer = {kind: layout.layer(kind, 0) for kind in kinds}
die_width = (die_x2 - die_x1) / 1000
die_height = (die_y2 - die_y1) / 1000
scale = PANEL_PX / die_width


def px(count):
    return count / scale


def box(x1, y1, x2, y2, kind):
    top.shapes(layer[kind]).insert(pya.DBox(x1, y1, x2, y2))


text_right = 0.0


def text(x, y, words, backed=False):
    global text_right
    top.shapes(layer[TEXT]).insert(pya.DText(words, x, y))
    text_right = max(text_right, x + px(CHARACTER_PX * len(words)))
    if backed:
        box(x - px(2), y - px(2), x + px(CHARACTER_PX * len(words) + 2), y + px(LINE_PX - 6), BACKING)


def colour_bin(ratio):
    return next(index for index in range(len(COLOURS)) if ratio <= EDGES[index + 1])


gap = px(40)
for panel, (title, grid, with_channels) in enumerate(panels):
    left = panel * (die_width + gap)
    for row in range(row_count):
        y1, y2 = (row_edges[row] - die_y1) / 1000, (row_edges[row + 1] - die_y1) / 1000
        for column in range(column_count):
            x1 = left + (column_edges[column] - die_x1) / 1000
            x2 = left + (column_edges[column + 1] - die_x1) / 1000
            ratio = grid.get((column, row))
            box(x1, y1, x2, y2, BLOCKED if ratio is None else colour_bin(ratio))
    box(left, 0, left + die_width, die_height, OUTLINE)
    for x1, y1, x2, y2 in srams:
        box(left + (x1 - die_x1) / 1000, (y1 - die_y1) / 1000, left + (x2 - die_x1) / 1000, (y2 - die_y1) / 1000, SRAM)
    if with_channels:
        for x1, y1, x2, y2 in blockages.get("M7", []):
            box(left + (x1 - die_x1) / 1000, (y1 - die_y1) / 1000, left + (x2 - die_x1) / 1000, (y2 - die_y1) / 1000, CHANNEL)
    for rank, (x1, y1, x2, y2, _) in enumerate(spots[panel], 1):
        x1, x2 = left + x1 - die_x1 / 1000, left + x2 - die_x1 / 1000
        y1, y2 = y1 - die_y1 / 1000, y2 - die_y1 / 1000
        box(x1, y1, x2, y2, MARKER)
        text(x2 + px(3), y2 - px(LINE_PX - 8), str(rank), backed=True)
    text(left, die_height + px(8), title)

# Legend beside the panels
legend_x = len(panels) * (die_width + gap) + px(10)
y = die_height - px(LINE_PX)
text(legend_x, y, "Usage over capacity")
for index in reversed(range(len(COLOURS))):
    low, high = EDGES[index], EDGES[index + 1]
    y -= px(LINE_PX)
    box(legend_x, y, legend_x + px(28), y + px(LINE_PX - 4), index)
    if math.isinf(high):
        words = f"over {100 * low:.0f}%"
    elif math.isinf(low):
        words = f"{100 * high:.0f}% or less"
    else:
        words = f"{100 * low:.0f} to {100 * high:.0f}%"
    text(legend_x + px(36), y, words)
y -= px(LINE_PX)
box(legend_x, y, legend_x + px(28), y + px(LINE_PX - 4), BLOCKED)
text(legend_x + px(36), y, "blocked")
y -= px(LINE_PX)
box(legend_x, y, legend_x + px(28), y + px(LINE_PX - 4), SRAM)
text(legend_x + px(36), y, "SRAM")
y -= px(LINE_PX)
box(legend_x, y, legend_x + px(28), y + px(LINE_PX - 4), CHANNEL)
text(legend_x + px(36), y, "M7 channel")
y -= px(LINE_PX)
box(legend_x, y, legend_x + px(28), y + px(LINE_PX - 4), MARKER)
text(legend_x + px(36), y, f"hot spot, {window_um:g} um window")
y -= px(2 * LINE_PX)
cell_width = (column_edges[1] - column_edges[0]) / 1000
cell_height = (row_edges[1] - row_edges[0]) / 1000
for words in (f"{column_count} x {row_count} cells", f"of {cell_width:g} x {cell_height:g} um,",
              "the router's own", "capacity and usage"):
    text(legend_x, y, words)
    y -= px(LINE_PX)

# Rendering
styles = [(index, colour, 0, 0) for index, colour in enumerate(COLOURS)] + [
    (BLOCKED, BLOCKED_COLOUR, 0, 0), (OUTLINE, 0x000000, 1, 1), (SRAM, 0x000000, 1, 2),
    (CHANNEL, 0x404040, 1, 1), (MARKER, 0xff00ff, 1, 2), (BACKING, 0xffffff, 0, 1), (TEXT, 0xffffff, 0, 1)]
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
# Text takes the text colour. The layer is white, since KLayout also marks each text origin in the layer colour.
view.set_config("text-color", "#000000")
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
view.clear_layers()
for kind, colour, pattern, width in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{kind}/0@1"
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()

bounds = pya.DBox(-px(10), min(-px(10), top.dbbox().bottom - px(10)), max(top.dbbox().right, text_right) + px(10),
                 die_height + px(LINE_PX + 12))
image = view.get_image_with_options(round(bounds.width() * scale), round(bounds.height() * scale), 0, 1, 0, bounds, False)

# Few colours, so an indexed PNG of the most common ones keeps the file small
counts = {}
for row in range(image.height()):
    for column in range(image.width()):
        colour = image.pixel(column, row)
        counts[colour] = counts.get(colour, 0) + 1
palette = sorted(counts, key=lambda colour: -counts[colour])[:256]
image = image.convertToFormat(pya.QImage.Format_Indexed8, palette, pya.Qt_QFlags_ImageConversionFlag(pya.Qt.ThresholdDither))
os.makedirs(os.path.dirname(os.path.abspath(png_path)), exist_ok=True)
if not image.save(png_path, "PNG", 0):
    fail(f"{png_path} was not written")

# Table and hot spots for the run record
print(f"congestion: {data_path}")
print(f"congestion: usage over capacity of {column_count} x {row_count} global routing cells, "
      f"blocked cells left out, shares of the open cells (inf: usage with no capacity)")
for line in table:
    print(line)
for (title, _, _), chosen in zip(panels, spots):
    if chosen:
        print(f"congestion: hot spots, {title}, mean over {window_um:g} um windows at least 10 um apart")
    for rank, (x1, y1, x2, y2, mean) in enumerate(chosen, 1):
        print(f"  {rank}  ({x1:6.1f}, {y1:6.1f}) to ({x2:6.1f}, {y2:6.1f}) um  {percent(mean)}")
print(f"congestion: wrote {png_path}, {image.width()} x {image.height()}, {os.path.getsize(png_path)} bytes")
