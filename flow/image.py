# Layout picture from the rectangles that image.tcl writes

# KLayout passes -rd name=value as globals, so they are taken before any other name is bound
GIVEN = {name: value for name, value in globals().items() if isinstance(value, str) and not name.startswith("__")}

import os
import sys

import pya

# Kind: colour, stipple (0 solid, 1 hollow), frame width and legend entry, in drawing order from the bottom
STYLES = {
    "cell": (0xc4c4c4, 0, 0, "standard cells"),
    "sram": (0xd8e8d0, 0, 0, "SRAM"),
    "wire_M1": (0x8c8c8c, 0, 0, "M1"),
    "wire_M2": (0x5b8fd6, 0, 0, "M2"),
    "wire_M3": (0xd66b5b, 0, 0, "M3"),
    "wire_M4": (0x4fae6a, 0, 0, "M4"),
    "wire_M5": (0xc99a2e, 0, 0, "M5"),
    "wire_M6": (0x3ab0b8, 0, 0, "M6"),
    "wire_M7": (0x8a63c7, 0, 0, "M7"),
    "channel": (0xe08000, 9, 1, "M7 channel"),
    "strap_M8": (0x1f3f9f, 1, 1, "M8 and M9 straps"),
    "strap_M9": (0x1f3f9f, 1, 1, None),
    "clock_M2": (0xe0119d, 0, 0, "clock wiring"),
    "clock_M3": (0xe0119d, 0, 0, None),
    "clock_M4": (0xe0119d, 0, 0, None),
    "clock_M5": (0xe0119d, 0, 0, None),
    "clock_M6": (0xe0119d, 0, 0, None),
    "clock_M7": (0xe0119d, 0, 0, None),
    "clock": (0xb0006a, 0, 1, "clock buffers and gates"),
    "sram_outline": (0x2f6a2f, 1, 2, None),
    "pin": (0xd00000, 0, 0, "pins"),
    "die": (0x000000, 1, 2, None),
}
TEXT = len(STYLES) + 1

# Small shapes are widened to this size in um so that they show
SMALLEST = {"pin": 0.6, "clock": 0.8}

# Text in KLayout's fixed font, about 9 pixels a character
CHARACTER_PX = 9
LINE_PX = 20


def fail(message):
    # KLayout exits with status 0 on sys.exit with a message, so the status is given as a number
    print(f"image: error: {message}", file=sys.stderr)
    sys.exit(1)


def setting(name, default=None):
    value = GIVEN.get(name) or default
    if not value:
        fail(f"no value for {name}: pass -rd {name}=...")
    return value


shapes_path = setting("shapes")
png_path = setting("png")
width_px = int(setting("width", "800"))
oversampling = int(setting("oversampling", "3"))

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("woodlark_iob")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(STYLES, 1)}
layers["text"] = layout.layer(TEXT, 0)

# Shapes
if not os.path.isfile(shapes_path) or os.path.getsize(shapes_path) == 0:
    fail(f"{shapes_path} is missing or empty")
counts = dict.fromkeys(STYLES, 0)
with open(shapes_path) as shapes:
    for line_number, line in enumerate(shapes, 1):
        try:
            kind, *box = line.split()
            x1, y1, x2, y2 = (int(value) for value in box)
            if kind not in STYLES or x1 > x2 or y1 > y2:
                raise ValueError
        except ValueError:
            fail(f"{shapes_path}:{line_number}: cannot parse '{line.strip()}'")
        if kind in SMALLEST:
            half = round(500 * SMALLEST[kind])
            x_middle, y_middle = (x1 + x2) // 2, (y1 + y2) // 2
            x1, x2 = min(x1, x_middle - half), max(x2, x_middle + half)
            y1, y2 = min(y1, y_middle - half), max(y2, y_middle + half)
        top.shapes(layers[kind]).insert(pya.Box(x1, y1, x2, y2))
        counts[kind] += 1
        if kind == "sram":
            top.shapes(layers["sram_outline"]).insert(pya.Box(x1, y1, x2, y2))
for kind in ("die", "cell"):
    if counts[kind] == 0:
        fail(f"{shapes_path} holds no {kind}")

# Cells as one area. Gaps narrower than twice the closing distance are filled, so the
# picture shows where the logic lies and not every free site.
close = round(1000 * float(setting("close_um", "0.4")))
cells = pya.Region(top.shapes(layers["cell"]))
top.shapes(layers["cell"]).clear()
top.shapes(layers["cell"]).insert(cells.sized(close).merged().sized(-close))

# Legend beside the die, for the kinds present
die = top.dbbox(layers["die"])
scale = width_px / die.width()


def px(count):
    return count / scale


legend_x = die.right + px(30)
y = die.top - px(LINE_PX)
text_right = die.right
for kind, (colour, pattern, width, label) in STYLES.items():
    present = counts[kind] or (kind == "strap_M8" and counts["strap_M9"])
    present = present or (kind.startswith("clock_") and any(counts[name] for name in STYLES if name.startswith("clock_")))
    if label is None or not present:
        continue
    top.shapes(layers[kind]).insert(pya.DBox(legend_x, y, legend_x + px(28), y + px(LINE_PX - 6)))
    top.shapes(layers["text"]).insert(pya.DText(label, legend_x + px(36), y))
    text_right = max(text_right, legend_x + px(36 + CHARACTER_PX * len(label)))
    y -= px(LINE_PX)

# Rendering
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
# Text takes the text colour. The layer is white, since KLayout also marks each text origin in the layer colour.
view.set_config("text-color", "#000000")
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
view.clear_layers()
for kind, (colour, pattern, width, _) in list(STYLES.items()) + [("text", (0xffffff, 0, 1, None))]:
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[kind]).layer}/0@1"
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()

# Oversampling blends wires thinner than a pixel, so dense routing shows darker
bounds = pya.DBox(die.left - px(20), die.bottom - px(20), text_right + px(20), die.top + px(20))
image = view.get_image_with_options(round(bounds.width() * scale), round(bounds.height() * scale),
                                    1, oversampling, 0, bounds, False)

# An indexed PNG of the most common colours keeps the file small. Fewer colours are
# tried until the file fits the size given, since the picture goes into the README.
frequency = {}
for row in range(image.height()):
    for column in range(image.width()):
        colour = image.pixel(column, row)
        frequency[colour] = frequency.get(colour, 0) + 1
by_count = sorted(frequency, key=lambda colour: -frequency[colour])
required = [0xff000000 | colour for colour in {0x000000, 0xffffff} | {style[0] for style in STYLES.values()}]
by_count = [colour for colour in required if colour in frequency] + [colour for colour in by_count if colour not in required]
largest = 1000 * int(setting("max_kb", "300"))
os.makedirs(os.path.dirname(os.path.abspath(png_path)), exist_ok=True)
for colours in (256, 128, 64, 32):
    palette = by_count[:colours]
    indexed = image.convertToFormat(pya.QImage.Format_Indexed8, palette, pya.Qt_QFlags_ImageConversionFlag(pya.Qt.ThresholdDither))
    if not indexed.save(png_path, "PNG", 0):
        fail(f"{png_path} was not written")
    if os.path.getsize(png_path) <= largest:
        break
else:
    print(f"image: warning: {png_path} is {os.path.getsize(png_path)} bytes even in {len(palette)} colours")
print(f"image: {', '.join(f'{count} {kind}' for kind, count in counts.items() if count)}")
print(f"image: wrote {png_path}, {indexed.width()} x {indexed.height()}, {os.path.getsize(png_path)} bytes, "
      f"{len(frequency)} colours drawn in {len(palette)}")
