# Static IR drop map of the block from the voltage files of an analyze_power_grid run

# KLayout passes -rd name=value as globals, so they are taken before any other name is bound
GIVEN = {name: value for name, value in globals().items() if isinstance(value, str) and not name.startswith("__")}

import csv
import math
import os
import sys
import tomllib

import pya

COLUMNS = ("Instance", "X location", "Y location", "Voltage")

# Bin edges as multiples of the limit, and their colours
EDGES = [0, 1 / 6, 2 / 6, 3 / 6, 4 / 6, 5 / 6, 1, 1.5, 2, 3, 4, math.inf]
COLOURS = [0x2c3e91, 0x2f6db5, 0x3a9cc9, 0x4fc0a8, 0x8fd16b, 0xd6de4b,
           0xf7b32b, 0xee6a1f, 0xc8261a, 0x8c1230, 0x4a0a2a]

# Layers above the colour bins
OUTLINE, SRAM, BUMP, MARKER, BACKING, TEXT = range(20, 26)

# Picture scale. KLayout draws text in a fixed font of about 17 pixels a character.
PANEL_PX = 800
CHARACTER_PX = 17
LINE_PX = 28


def fail(message):
    # KLayout exits with status 0 on sys.exit with a message, so the status is given as a number
    print(f"ir_map: error: {message}", file=sys.stderr)
    sys.exit(1)


def setting(name, default=None):
    value = GIVEN.get(name) or default
    if not value:
        fail(f"no value for {name}: pass -rd {name}=...")
    return value


def number(name, default=None):
    text = setting(name, default)
    try:
        value = float(text)
    except ValueError:
        fail(f"{name}={text} is not a number")
    if not math.isfinite(value) or value <= 0:
        fail(f"{name}={text} must be positive")
    return value


def read_shapes(path):
    """The die, the SRAM outlines, the instance count and the instances with no signal pin, as ir_shapes.tcl writes them."""
    die, srams, bare, instances = None, {}, set(), None
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            kind, *words = line.split() or [""]
            if kind == "bare" and len(words) == 1:
                bare.add(words[0])
                continue
            if kind == "instances" and len(words) == 1 and words[0].isdigit():
                instances = int(words[0])
                continue
            try:
                name, *box = words
                box = tuple(float(value) for value in box)
                if kind not in ("die", "sram") or len(box) != 4 or box[0] >= box[2] or box[1] >= box[3]:
                    raise ValueError
            except ValueError:
                fail(f"{path}:{line_number}: cannot parse '{line.strip()}'")
            if kind == "die":
                die = (name, box)
            else:
                srams[name] = box
    if die is None or instances is None:
        fail(f"{path} holds no die outline or no instance count")
    return die, srams, bare, instances


def read_config(path):
    """The sign-off configuration with its included limits, as a list of tables to search in order."""
    tables = []
    while path:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        with open(path, "rb") as stream:
            try:
                table = tomllib.load(stream)
            except tomllib.TOMLDecodeError as error:
                fail(f"{path}: {error}")
        tables.append((path, table))
        path = table.get("include")
    return tables


def lookup(tables, *keys):
    for _, table in tables:
        value = table
        for key in keys:
            value = value.get(key) if isinstance(value, dict) else None
        if value is not None:
            return value
    fail(f"{'.'.join(keys)} is in none of {', '.join(path for path, _ in tables)}")


def read_voltages(path, supply, inside):
    """Rows of (instance, x, y, drop in volts). Every row must parse, so a cut or damaged file stops the map."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path, newline="") as stream:
        text = stream.read()
    if not text.strip():
        fail(f"{path} is empty")
    if not text.endswith("\n"):
        fail(f"{path}: the last row has no line end, so the file is cut short")

    lines = csv.reader(text.splitlines())
    header = next(lines)
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        fail(f"{path}: column {', '.join(missing)} is missing (header: {','.join(header)})")
    index = {column: header.index(column) for column in COLUMNS}

    rows = []
    for line_number, fields in enumerate(lines, 2):
        try:
            if len(fields) != len(header):
                raise ValueError
            instance = fields[index["Instance"]].replace("\\", "")
            x, y, volts = (float(fields[index[column]]) for column in COLUMNS[1:])
            if not instance or not all(math.isfinite(value) for value in (x, y, volts)):
                raise ValueError
        except ValueError:
            fail(f"{path}:{line_number}: unparsed row '{','.join(fields)}'")
        if not inside(x, y):
            fail(f"{path}:{line_number}: {instance} at ({x:g}, {y:g}) um lies outside the die")
        rows.append((instance, x, y, abs(volts - supply)))
    if not rows:
        fail(f"{path} holds a header and no rows")
    # A file cut at a line end still parses, so every instance must have its row
    named = len({row[0] for row in rows})
    if named != instances:
        fail(f"{path} has rows for {named} instances and the layout has {instances}")
    return rows


def colour_bin(drop, limit):
    for index in range(len(EDGES) - 1):
        if drop < EDGES[index + 1] * limit:
            return index
    return len(EDGES) - 2


def hot_spots(tiles, count, spacing):
    """The worst tiles, each at least the spacing (in tiles) from a worse one already taken."""
    chosen = []
    for key, tile in sorted(tiles.items(), key=lambda item: -item[1][0]):
        if len(chosen) == count:
            break
        if all(max(abs(key[0] - other[0]), abs(key[1] - other[1])) >= spacing for other, _ in chosen):
            chosen.append((key, tile))
    return chosen


# Inputs
ir_dir = setting("ir_dir")
shapes_path = setting("shapes")
config_path = setting("config")
png_path = setting("png")
supply = number("supply")
tile_um = number("tile_um", "5")
spot_count = max(1, round(number("spots", "5")))
power_nets = setting("power_nets", "VDD").split(",")
ground_nets = setting("ground_nets", "VSS").split(",")

(design, die), srams, bare, instances = read_shapes(shapes_path)
tables = read_config(config_path)
limit_pct = float(lookup(tables, "limits", "ir_drop_pct"))
limit = supply * limit_pct / 100
macro_mw = lookup(tables, "power", "macro_mw")
sources = lookup(tables, "power", "sources")
die_x, die_y, die_right, die_top = die
die_width, die_height = die_right - die_x, die_top - die_y
margin = 1e-3


def inside(x, y):
    return die_x - margin <= x <= die_right + margin and die_y - margin <= y <= die_top + margin


# Drop per net, binned on tiles of standard cells, and per SRAM
nets = []
for net in power_nets + ground_nets:
    rows = read_voltages(os.path.join(ir_dir, f"{net}.voltage.csv"), supply if net in power_nets else 0.0, inside)
    rows = [row for row in rows if row[0] not in bare]
    columns = max(1, math.ceil(die_width / tile_um - 1e-9))
    tile_rows = max(1, math.ceil(die_height / tile_um - 1e-9))
    tiles, sram_drop = {}, {}
    for instance, x, y, drop in rows:
        if instance in srams:
            sram_drop[instance] = max(drop, sram_drop.get(instance, 0.0))
            continue
        key = (min(int((x - die_x) // tile_um), columns - 1), min(int((y - die_y) // tile_um), tile_rows - 1))
        if key not in tiles or drop > tiles[key][0]:
            tiles[key] = (drop, instance, x, y)
    if absent := sorted(set(srams) - set(sram_drop)):
        fail(f"{net}.voltage.csv has no row for the SRAM {absent[0]}")
    if not tiles:
        fail(f"{net}.voltage.csv has no row for a standard cell")

    points = sources.get(net)
    if not points:
        fail(f"the configuration has no power.sources.{net}, so its bumps are unknown")
    bumps = []
    for point in points:
        if not (isinstance(point, list) and len(point) == 3
                and all(isinstance(value, (int, float)) for value in point[1:]) and inside(*point[1:])):
            fail(f"power.sources.{net} entry {point} is not a [layer, x, y] point on the die")
        bumps.append(tuple(point[1:]))

    nets.append({
        "name": net,
        "tiles": tiles,
        "srams": sram_drop,
        "bumps": bumps,
        "worst": max(rows, key=lambda row: row[3]),
        "over": sum(1 for tile in tiles.values() if tile[0] > limit),
        "srams_over": sum(1 for drop in sram_drop.values() if drop > limit),
        "spots": hot_spots(tiles, spot_count, 4),
    })


def millivolts(volts):
    return f"{1e3 * volts:.1f} mV"


def percent(volts):
    return f"{100 * volts / supply:.2f}%"


# Drawing in um, one panel per net side by side, with sizes of text and marks set in pixels
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell(f"{design}_ir_map")
layer = {kind: layout.layer(kind, 0) for kind in list(range(len(COLOURS))) + [OUTLINE, SRAM, BUMP, MARKER, BACKING, TEXT]}
scale = PANEL_PX / die_width


def px(count):
    return count / scale


def box(left, bottom, right, upper, kind):
    top.shapes(layer[kind]).insert(pya.DBox(left, bottom, right, upper))


text_right = 0.0


def text(x, y, words, backed=False):
    global text_right
    top.shapes(layer[TEXT]).insert(pya.DText(words, x, y))
    text_right = max(text_right, x + px(CHARACTER_PX * len(words)))
    if backed:
        box(x - px(4), y - px(4), x + px(CHARACTER_PX * len(words) + 4), y + px(LINE_PX - 2), BACKING)


gap = px(100)
for panel, net in enumerate(nets):
    left = panel * (die_width + gap)
    shift_x, shift_y = left - die_x, -die_y

    for name, drop in net["srams"].items():
        x1, y1, x2, y2 = srams[name]
        box(x1 + shift_x, y1 + shift_y, x2 + shift_x, y2 + shift_y, colour_bin(drop, limit))
    for (column, row), tile in net["tiles"].items():
        x1, y1 = left + column * tile_um, row * tile_um
        box(x1, y1, min(x1 + tile_um, left + die_width), min(y1 + tile_um, die_height), colour_bin(tile[0], limit))

    box(left, 0, left + die_width, die_height, OUTLINE)
    for x1, y1, x2, y2 in srams.values():
        box(x1 + shift_x, y1 + shift_y, x2 + shift_x, y2 + shift_y, SRAM)
    for x, y in net["bumps"]:
        box(x + shift_x - px(5), y + shift_y - px(5), x + shift_x + px(5), y + shift_y + px(5), BUMP)

    for rank, ((column, row), tile) in enumerate(net["spots"], 1):
        x1, y1 = max(left, left + (column - 1) * tile_um), max(0, (row - 1) * tile_um)
        x2, y2 = min(left + die_width, left + (column + 2) * tile_um), min(die_height, (row + 2) * tile_um)
        box(x1, y1, x2, y2, MARKER)
        text(x2 + px(6), y2 - px(LINE_PX), str(rank), backed=True)

    instance, x, y, drop = net["worst"]
    text(left, die_height + px(2 * LINE_PX), f"{net['name']}: worst {millivolts(drop)} ({percent(drop)}) at ({x:.1f}, {y:.1f})")
    text(left, die_height + px(LINE_PX), f"tiles over the limit {net['over']} of {len(net['tiles'])}, "
         f"SRAMs {net['srams_over']} of {len(srams)}")

# Legend beside the panels
legend_x = len(nets) * (die_width + gap) - gap + px(60)
y = die_height - px(LINE_PX)
text(legend_x, y, f"Drop, worst instance per {tile_um:g} um tile")
for index in reversed(range(len(COLOURS))):
    low, high = EDGES[index] * limit, EDGES[index + 1] * limit
    y -= px(LINE_PX + 4)
    box(legend_x, y, legend_x + px(40), y + px(LINE_PX - 4), index)
    words = (f"{1e3 * low:.1f} to {millivolts(high)}, {100 * low / supply:.2f} to {percent(high)}"
             if math.isfinite(high) else f"over {millivolts(low)}, over {percent(low)}")
    text(legend_x + px(52), y, words)
    if EDGES[index] == 1:
        y -= px(LINE_PX + 4)
        box(legend_x, y + px(LINE_PX / 2), legend_x + px(40), y + px(LINE_PX / 2 + 3), BUMP)
        text(legend_x + px(52), y, f"limit {millivolts(limit)}, {limit_pct:g}% of {supply:g} V")
y -= px(2 * LINE_PX)
box(legend_x + px(15), y + px(7), legend_x + px(25), y + px(17), BUMP)
text(legend_x + px(52), y, "bump feed point")
y -= px(LINE_PX + 4)
box(legend_x, y, legend_x + px(40), y + px(LINE_PX - 4), MARKER)
text(legend_x + px(52), y, "hot spot, 3 x 3 tiles")
y -= px(LINE_PX + 4)
box(legend_x, y, legend_x + px(40), y + px(LINE_PX - 4), SRAM)
text(legend_x + px(52), y, "SRAM, filled by its own drop")
y -= px(LINE_PX + 4)
box(legend_x, y, legend_x + px(40), y + px(LINE_PX - 4), OUTLINE)
text(legend_x + px(52), y, "no instance")

# Caption and tables under the panels, as (indent, words)
assumed = " and ".join(f"{milliwatts:g} mW per {name}" for name, milliwatts in sorted(macro_mw.items()))
caption = [
    (0, f"{design} static IR drop per rail, supply {supply:g} V, limit {limit_pct:g}% per rail ({millivolts(limit)})"),
    (0, f"Estimates: the figures rest on the assumed SRAM powers of {assumed}"),
    (0, f"Source: {os.path.abspath(ir_dir)}"),
    (0, ""),
    (0, "Hot spots of standard cells, worst instance of each"),
]
for net in nets:
    for rank, (_, (drop, instance, x, y)) in enumerate(net["spots"], 1):
        caption.append((2, f"{net['name']} {rank}  {millivolts(drop):>8} {percent(drop):>6}  ({x:.1f}, {y:.1f})  {instance}"))
caption += [(0, ""), (0, "SRAMs")]
for name in sorted(srams):
    drops = "  ".join(f"{net['name']} {millivolts(net['srams'][name]):>8} {percent(net['srams'][name]):>6}" for net in nets)
    caption.append((2, f"{drops}  {name}"))

y = -px(LINE_PX)
for indent, words in caption:
    y -= px(LINE_PX)
    if words:
        text(px(indent * CHARACTER_PX), y, words)

# Rendering
styles = [(index, colour, 0, 1) for index, colour in enumerate(COLOURS)] + [
    (OUTLINE, 0x000000, 1, 1), (SRAM, 0x000000, 1, 2), (BUMP, 0x000000, 0, 1),
    (MARKER, 0xff00ff, 1, 3), (BACKING, 0xffffff, 0, 1), (TEXT, 0xffffff, 0, 1)]
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
# Text takes the text colour. The layer is white, since KLayout also marks each text origin in the layer colour.
view.set_config("text-color", "#000000")
view.set_config("text-lazy-rendering", "false")
view.set_config("default-font-size", "4")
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

bounds = pya.DBox(-px(20), top.dbbox().bottom - px(20), max(top.dbbox().right, text_right) + px(20), top.dbbox().top + px(2 * LINE_PX))
os.makedirs(os.path.dirname(os.path.abspath(png_path)), exist_ok=True)
view.save_image_with_options(png_path, round(bounds.width() * scale), round(bounds.height() * scale), 0, 1, 0, bounds, False)
if not os.path.isfile(png_path) or os.path.getsize(png_path) == 0:
    fail(f"{png_path} was not written")

# Summary for the run record
print(f"ir_map: {ir_dir}, supply {supply:g} V, limit {limit_pct:g}% ({millivolts(limit)}), {tile_um:g} um tiles")
for net in nets:
    instance, x, y, drop = net["worst"]
    spot = net["spots"][0][1]
    print(f"ir_map: {net['name']} worst {millivolts(drop)} ({percent(drop)}) at {instance} ({x:.2f}, {y:.2f}) um")
    print(f"ir_map: {net['name']} worst cell {millivolts(spot[0])} ({percent(spot[0])}) at {spot[1]} ({spot[2]:.2f}, {spot[3]:.2f}) um, "
          f"{net['over']} of {len(net['tiles'])} tiles and {net['srams_over']} of {len(srams)} SRAMs over the limit")
print(f"ir_map: estimates, resting on the assumed SRAM powers of {assumed}")
print(f"ir_map: wrote {png_path}")
