# ============================================================================
# picture.py -- floorplan picture of units, banks and pins
# ============================================================================
# $PYTHON_EXE scripts/picture.py CELLS.txt OUT.png [WIDTH]

import re
import struct
import sys
import zlib

import klayout.db as kdb
import numpy

# ============================================================================
# Colours
# ============================================================================
# Units by the RTL path of their cells, first match wins
UNITS = [
    (r"u_sched\.u_interp",            "interpolator",             (66, 133, 244)),
    (r"u_sched\.g_engine\[\d+\]",     "SATD engines",             (219, 68, 55)),
    (r"u_sched\.u_region",            "region buffers",           (15, 157, 88)),
    (r"u_sched\.u_xbar",              "crossbar",                 (156, 39, 176)),
    (r"u_sched",                      "scheduler",                (0, 188, 212)),
    (r"u_hash",                       "hash unit",                (121, 85, 72)),
    (r"u_ctu_buffer",                 "CTU buffer",               (255, 152, 0)),
    (r"u_desc|u_slice_acc|u_decide",  "descriptors and decision", (240, 98, 146)),
    (r"u_\w+_link",                   "links",                    (253, 216, 53)),
    (r"u_regs",                       "register port",            (33, 33, 33)),
    (r"u_\w+_reset",                  "reset synchronizers",      (130, 119, 23)),
]
NO_UNIT = ("clock tree, repair buffers, ties", (190, 190, 190))

# Bank kinds by the generate block of the bank wrapper
BANKS = {
    "ref":  ("reference bank", "REF",  (26, 35, 126)),
    "ctu":  ("CTU bank",       "CTU",  (190, 90, 0)),
    "hash": ("hash bank",      "HASH", (93, 64, 55)),
}

# Pin interfaces by name, first match wins
PINS = [
    (r"pix_",        "pixel link",        (30, 110, 255)),
    (r"ref_",        "reference fill",    (0, 150, 60)),
    (r"desc_",       "descriptor link",   (230, 120, 0)),
    (r"res_",        "result link",       (210, 0, 40)),
    (r"reg_",        "register port",     (33, 33, 33)),
    (r"clk_|rst_",   "clocks and resets", (200, 0, 200)),
    (r"scan_|test_", "scan and test",     (140, 140, 140)),
]

BACKGROUND = (255, 255, 255)
FRAME      = (60, 60, 60)
INK        = (40, 40, 40)

# Sizes in pixels
PIN_LENGTH  = 10
PIN_WIDTH   = 2
BANK_TEXT   = 11
LEGEND_TEXT = 12
LEGEND_ROW  = 24
SWATCH      = 14


def unit_of(path):
    for index, (pattern, _, _) in enumerate(UNITS):
        if re.match(rf"(?:{pattern})(?:\.|$)", path):
            return index
    return len(UNITS)


def pin_group(name):
    for index, (pattern, _, _) in enumerate(PINS):
        if re.match(pattern, name):
            return index
    return None


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


# ============================================================================
# Text
# ============================================================================
# The built-in font of KLayout has capitals, digits and signs only, so every
# label is drawn in capitals. Glyphs are 700 units tall on a pitch of 600 and
# are rastered at 100 units to the pixel.
FONT = kdb.TextGenerator.default_generator()


def text_width(string, height):
    return len(string) * 6 * height / 7


def draw_text(image, string, x, y, height, colour):
    """Draws string with its baseline's left end at pixel column x, row y."""
    region = FONT.text(string.upper(), 0.001, height / 7)
    box = region.bbox()
    if box.empty():
        return
    columns = box.right // 100 + 2
    rows = height + 2
    area = region.rasterize(kdb.Point(0, -100), kdb.Vector(100, 100), columns, rows)
    alpha = numpy.clip(numpy.array(area)[::-1] / 10000.0, 0, 1)[:, :, None]
    top = int(y) - rows + 1
    left = int(x)
    bottom = min(image.shape[0], top + rows)
    right = min(image.shape[1], left + columns)
    alpha = alpha[max(0, -top):bottom - top, max(0, -left):right - left]
    window = image[max(0, top):bottom, max(0, left):right]
    window[:] = (window * (1 - alpha) + numpy.array(colour) * alpha).astype(numpy.uint8)


# ============================================================================
# Picture
# ============================================================================
def legend_layout(cells, right, left, top):
    """Places each key in rows of its own, after a column of titles."""
    used = set(int(cell[0]) for cell in cells)
    units = [(label, rgb) for index, (_, label, rgb) in enumerate(UNITS) if index in used]
    if len(UNITS) in used:
        units.append(NO_UNIT)
    banks = [(label, rgb) for label, _, rgb in BANKS.values()]
    pins = [(label, rgb) for _, label, rgb in PINS]

    keys = (("units:", units), ("banks:", banks), ("pins:", pins))
    indent = left + max(int(text_width(title, LEGEND_TEXT)) for title, _ in keys) + 16
    placed = []
    y = top - LEGEND_ROW
    for title, entries in keys:
        x, y = indent, y + LEGEND_ROW
        placed.append((left, y, title, None))
        for label, rgb in entries:
            needed = SWATCH + 6 + int(text_width(label, LEGEND_TEXT)) + 20
            if x + needed > right:
                x, y = indent, y + LEGEND_ROW
            placed.append((x, y, label, rgb))
            x += needed
    return placed


def main():
    source, target = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600
    records = [line.split() for line in open(source) if line.strip()]
    die = [float(value) for value in records[0][1:5]]
    cells = [(unit_of(path), *map(float, box)) for kind, path, *box in records if kind == "cell"]
    macros = [(name, *map(float, box)) for kind, name, *box in records if kind == "macro"]
    pins = [(name, *map(float, box)) for kind, name, *box in records if kind == "pin"]

    margin = PIN_LENGTH + 4
    scale = (width - 2 * margin) / (die[2] - die[0])
    die_width = int(round((die[2] - die[0]) * scale))
    die_height = int(round((die[3] - die[1]) * scale))
    legend_top = margin + die_height + margin + 8
    legend = legend_layout(cells, width - margin, margin, legend_top)
    height = legend[-1][1] + LEGEND_ROW
    image = numpy.full((height, width, 3), BACKGROUND, dtype=numpy.uint8)

    def column(x):
        return margin + (x - die[0]) * scale

    def row(y):
        return margin + die_height - (y - die[1]) * scale

    # Cell area by unit and pixel
    # Rows of 0.27 um fall one or two to a pixel and would draw stripes, so the
    # area is smoothed over 3 x 3 pixels before each pixel takes the unit with
    # the most area. White fades in where the cells are sparse.
    groups = len(UNITS) + 1
    area = numpy.zeros((groups, die_height * die_width))
    if cells:
        table = numpy.array(cells)
        x = numpy.clip(((table[:, 1] + table[:, 3]) / 2 - die[0]) * scale, 0, die_width - 1).astype(int)
        y = numpy.clip((die[3] - (table[:, 2] + table[:, 4]) / 2) * scale, 0, die_height - 1).astype(int)
        weight = (table[:, 3] - table[:, 1]) * (table[:, 4] - table[:, 2])
        index = table[:, 0].astype(int) * die_height * die_width + y * die_width + x
        area = numpy.bincount(index, weights=weight, minlength=area.size).reshape(groups, die_height, die_width)
        padded = numpy.pad(area, ((0, 0), (1, 1), (1, 1)))
        area = sum(padded[:, i:i + die_height, j:j + die_width] for i in range(3) for j in range(3))
        density = area.sum(axis=0) / (9 / scale ** 2)
        palette = numpy.array([rgb for _, _, rgb in UNITS] + [NO_UNIT[1]], dtype=float)
        strength = numpy.clip(density / 0.5, 0, 1)[:, :, None]
        colours = palette[area.argmax(axis=0)]
        block = image[margin:margin + die_height, margin:margin + die_width]
        block[:] = (colours * strength + numpy.array(BACKGROUND) * (1 - strength)).astype(numpy.uint8)

    # Die frame
    image[margin - 1, margin - 1:margin + die_width + 1] = FRAME
    image[margin + die_height, margin - 1:margin + die_width + 1] = FRAME
    image[margin - 1:margin + die_height + 1, margin - 1] = FRAME
    image[margin - 1:margin + die_height + 1, margin + die_width] = FRAME

    # Banks, labelled by kind and index
    for name, x_low, y_low, x_high, y_high in macros:
        found = re.search(r"g_(\w+?)_bank\[(\d+)\]", name)
        kind, number = (found.group(1), found.group(2)) if found else ("", "")
        _, label, rgb = BANKS.get(kind, ("bank", "BANK", INK))
        left, right = int(column(x_low)), int(column(x_high))
        top, bottom = int(row(y_high)), int(row(y_low))
        tint = numpy.array(rgb) * 0.12 + numpy.array(BACKGROUND) * 0.88
        image[top:bottom, left:right] = rgb
        image[top + 2:bottom - 2, left + 2:right - 2] = tint.astype(numpy.uint8)
        middle = (left + right) / 2
        centre = (top + bottom) / 2
        draw_text(image, label, middle - text_width(label, BANK_TEXT) / 2, centre - 3, BANK_TEXT, rgb)
        draw_text(image, number, middle - text_width(number, BANK_TEXT) / 2,
                  centre + BANK_TEXT + 3, BANK_TEXT, rgb)

    # Pins as marks outside the edge that they sit on
    north = slice(margin - 1 - PIN_LENGTH, margin - 1)
    south = slice(margin + die_height + 1, margin + die_height + 1 + PIN_LENGTH)
    west = slice(margin - 1 - PIN_LENGTH, margin - 1)
    east = slice(margin + die_width + 1, margin + die_width + 1 + PIN_LENGTH)
    for name, x_low, y_low, x_high, y_high in pins:
        group = pin_group(name)
        if group is None:
            continue
        x, y = column((x_low + x_high) / 2), row((y_low + y_high) / 2)
        across = slice(int(x) - PIN_WIDTH // 2, int(x) - PIN_WIDTH // 2 + PIN_WIDTH)
        along = slice(int(y) - PIN_WIDTH // 2, int(y) - PIN_WIDTH // 2 + PIN_WIDTH)
        marks = {
            x - margin:                  (along, west),
            margin + die_width - x:      (along, east),
            y - margin:                  (north, across),
            margin + die_height - y:     (south, across),
        }
        image[marks[min(marks)]] = PINS[group][2]

    # Legend
    for x, y, label, rgb in legend:
        if rgb:
            image[y:y + SWATCH, x:x + SWATCH] = rgb
            x += SWATCH + 6
        draw_text(image, label, x, y + (SWATCH + LEGEND_TEXT) // 2, LEGEND_TEXT, INK)

    write_png(target, image)
    print(f"picture: {target} {width} x {height}")


if __name__ == "__main__":
    main()
