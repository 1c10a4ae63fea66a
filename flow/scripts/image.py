# Placement picture of a level
import fnmatch
import struct
import sys
import zlib

import numpy as np
import odb

# Colours
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
MACRO = (120, 120, 120)
BLOCK = (222, 214, 196)
BLOCK_EDGE = (150, 130, 100)
FENCE = (230, 120, 0)
PIN_IN = (0, 150, 0)
PIN_OUT = (200, 0, 0)
PIN_CLOCK = (0, 0, 220)
MARKED = (0, 0, 0)
UNIT_COLOURS = [
    (31, 119, 180), (214, 39, 40), (44, 160, 44), (148, 103, 189), (255, 127, 14),
    (23, 190, 207), (140, 86, 75), (227, 119, 194), (188, 189, 34), (255, 187, 120),
    (152, 223, 138), (197, 176, 213), (158, 218, 229), (219, 219, 141),
]
OTHER = (100, 100, 100)

# Glyphs of the legend, three pixels wide and five high
GLYPHS = {
    "A": "010101111101101", "B": "110101110101110", "C": "011100100100011", "D": "110101101101110",
    "E": "111100110100111", "F": "111100110100100", "G": "011100101101011", "H": "101101111101101",
    "I": "111010010010111", "J": "001001001101010", "K": "101101110101101", "L": "100100100100111",
    "M": "101111111101101", "N": "110101101101101", "O": "010101101101010", "P": "110101110100100",
    "Q": "010101101110011", "R": "110101110101101", "S": "011100010001110", "T": "111010010010010",
    "U": "101101101101111", "V": "101101101101010", "W": "101101111111101", "X": "101101010101101",
    "Y": "101101010010010", "Z": "111001010100111", "0": "111101101101111", "1": "010110010010111",
    "2": "110001010100111", "3": "110001010001110", "4": "101101111001001", "5": "111100110001110",
    "6": "011100111101111", "7": "111001010010010", "8": "111101111101111", "9": "111101111001110",
    "_": "000000000000111", " ": "000000000000000", "%": "101001010100101", ".": "000000000000010",
    "-": "000000111000000", "(": "010100100100010", ")": "010001001001010", "[": "110100100100110",
    "]": "011001001001011",
}
MAX_SIDE = 800
BIN_UM = 1.08
LEGEND_WIDTH = 240


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw_text(image, x, y, text, colour, scale=2):
    for char in text.upper():
        glyph = GLYPHS.get(char, GLYPHS[" "])
        for index, bit in enumerate(glyph):
            if bit == "1":
                row, column = divmod(index, 3)
                image[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = colour
        x += 4 * scale


def main():
    if len(sys.argv) not in (3, 5) or len(sys.argv) == 5 and sys.argv[3] != "--mark":
        sys.exit("image.py: usage: image.py DATABASE PNG [--mark PATTERNS]")
    database, png = sys.argv[1:3]
    marked_patterns = []
    if len(sys.argv) == 5:
        with open(sys.argv[4]) as handle:
            marked_patterns = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
        if not marked_patterns:
            sys.exit(f"image.py: no pattern in {sys.argv[4]}")
    db = odb.read_db(odb.dbDatabase.create(), database)
    if db is None or db.getChip() is None:
        sys.exit(f"image.py: cannot read {database}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width_um = die.dx() / dbu
    height_um = die.dy() / dbu
    scale = MAX_SIDE / max(width_um, height_um)
    width = int(round(width_um * scale))
    height = int(round(height_um * scale))

    def pixel_box(box):
        x0 = int((box.xMin() - die.xMin()) / dbu * scale)
        x1 = int(np.ceil((box.xMax() - die.xMin()) / dbu * scale))
        y0 = height - int(np.ceil((box.yMax() - die.yMin()) / dbu * scale))
        y1 = height - int((box.yMin() - die.yMin()) / dbu * scale)
        return max(x0, 0), max(y0, 0), min(x1, width), min(y1, height)

    # Cell area in bins, per unit (first level of the instance name)
    bins_x = int(np.ceil(width_um / BIN_UM))
    bins_y = int(np.ceil(height_um / BIN_UM))
    names = []
    places = []
    areas = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE":
            continue
        name = inst.getName()
        names.append(name.split("/")[0] if "/" in name else "(level)")
        x, y = inst.getLocation()
        places.append((min(int((y - die.yMin()) / dbu / BIN_UM), bins_y - 1),
                       min(int((x - die.xMin()) / dbu / BIN_UM), bins_x - 1)))
        areas.append(master.getWidth() * master.getHeight() / dbu / dbu)
    cells = len(names)

    # Largest units get their own colour, the rest share one
    counts = {}
    for unit in names:
        counts[unit] = counts.get(unit, 0) + 1
    ranked = sorted(counts, key=counts.get, reverse=True)
    shown = ranked if len(ranked) <= len(UNIT_COLOURS) else ranked[:len(UNIT_COLOURS) - 1]
    palette = np.array([UNIT_COLOURS[index] for index in range(len(shown))] + [OTHER], float)
    colour_of = {unit: shown.index(unit) if unit in shown else len(shown) for unit in ranked}
    area = np.zeros((len(palette), bins_y, bins_x))
    if cells:
        places = np.array(places)
        np.add.at(area, (np.array([colour_of[unit] for unit in names]), places[:, 0], places[:, 1]), areas)

    # Density shades each bin's mixed unit colour against white
    total = area.sum(axis=0)
    density = np.clip(total / (BIN_UM * BIN_UM) / 0.8, 0, 1)
    mixed = np.einsum("kyx,kc->yxc", area, palette) / np.maximum(total, 1e-9)[:, :, None]
    shade = 255 * (1 - density[:, :, None]) + mixed * density[:, :, None]
    rows = ((height - 1 - np.arange(height)) / scale / BIN_UM).astype(int).clip(0, bins_y - 1)
    columns = (np.arange(width) / scale / BIN_UM).astype(int).clip(0, bins_x - 1)
    image = np.full((height, width + LEGEND_WIDTH, 3), 255, np.uint8)
    image[:, :width] = shade[rows][:, columns].astype(np.uint8)

    # Hardened blocks, macros with their pin edge, fences
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        x0, y0, x1, y1 = pixel_box(inst.getBBox())
        hardened = master.getType() == "BLOCK" and not master.getName().startswith("fake")
        image[y0:y1, x0:x1] = BLOCK if hardened else MACRO
        edge = BLOCK_EDGE if hardened else BLACK
        image[y0:y1, [x0, x1 - 1]] = edge
        image[[y0, y1 - 1], x0:x1] = edge
        if not hardened:
            pins = [box for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL"
                    for mpin in mterm.getMPins() for box in mpin.getGeometry()]
            if pins:
                left = np.mean([(box.xMin() + box.xMax()) / 2 for box in pins]) < master.getWidth() / 2
                if inst.getOrient() in ("MY", "R180"):
                    left = not left
                side = x0 if left else x1 - 3
                image[y0:y1, side:side + 3] = BLACK
    for region in block.getRegions():
        for box in region.getBoundaries():
            x0, y0, x1, y1 = pixel_box(box)
            image[y0:y1, [x0, x1 - 1]] = FENCE
            image[[y0, y1 - 1], x0:x1] = FENCE

    # Pins as marks on the edge
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        colour = PIN_CLOCK if bterm.getSigType() == "CLOCK" or "clk" in bterm.getName() else \
            PIN_OUT if bterm.getIoType() == "OUTPUT" else PIN_IN
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                x0, y0, x1, y1 = pixel_box(box)
                cx = (x0 + x1) // 2
                cy = (y0 + y1) // 2
                image[max(cy - 1, 0):cy + 2, max(cx - 2, 0):min(cx + 3, width)] = colour

    # Mark the named cells with a ring each, a changed gate or an ECO's
    marked = 0
    if marked_patterns:
        for inst in block.getInsts():
            name = inst.getName().replace("\\", "")
            if inst.getMaster().getType() != "CORE" or not any(fnmatch.fnmatchcase(name, p) for p in marked_patterns):
                continue
            x0, y0, x1, y1 = pixel_box(inst.getBBox())
            cx = (x0 + x1) // 2
            cy = (y0 + y1) // 2
            image[max(cy - 3, 0):cy + 4, [max(cx - 3, 0), min(cx + 3, width - 1)]] = MARKED
            image[[max(cy - 3, 0), min(cy + 3, height - 1)], max(cx - 3, 0):cx + 4] = MARKED
            marked += 1
        if marked == 0:
            sys.exit("image.py: no cell matches the patterns to mark")

    # Die outline and legend
    image[:, [0, width - 1]] = BLACK
    image[[0, height - 1], :width] = BLACK
    x = width + 10
    y = 10
    draw_text(image, x, y, block.getName(), BLACK)
    y += 16
    draw_text(image, x, y, f"{width_um:.1f} X {height_um:.1f} UM", BLACK)
    y += 16
    draw_text(image, x, y, f"{cells} CELLS", BLACK)
    y += 24
    for unit in shown + (["OTHER"] if len(ranked) > len(shown) else []):
        colour = tuple(int(value) for value in palette[colour_of.get(unit, len(shown))])
        image[y:y + 10, x:x + 10] = colour
        draw_text(image, x + 14, y, unit.replace("\\", "")[:23], BLACK)
        y += 16
    y += 8
    for label, colour in (("MACRO", MACRO), ("PARTITION", BLOCK), ("FENCE", FENCE),
                          ("PIN IN", PIN_IN), ("PIN OUT", PIN_OUT), ("CLOCK PIN", PIN_CLOCK)):
        image[y:y + 10, x:x + 10] = colour
        draw_text(image, x + 14, y, label, BLACK)
        y += 16
    if marked:
        image[y:y + 10, [x, x + 9]] = MARKED
        image[[y, y + 9], x:x + 10] = MARKED
        draw_text(image, x + 14, y, f"ECO CELL ({marked})", BLACK)
        y += 16
    draw_text(image, x, y + 8, "FULL SHADE 80% CELLS", BLACK)
    write_png(png, image)
    print(f"image.py: wrote {png}, {width + LEGEND_WIDTH} x {height} pixels, {cells} cells")


main()
