import collections
import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

UNITS = {
    "u_vec_ingest": (0x9A6324, "ingest"),
    "u_scaler": (0xF0D540, "scaler"),
    "u_field": (0x009E73, "field"),
    "u_merge": (0x56B4E9, "merge lists"),
    "u_sad": (0x0060B0, "SAD array"),
    "u_luma": (0xCC79A7, "luma buffers"),
    "u_ref": (0xD55E00, "reference"),
    "u_decide": (0x8E5BB5, "decision"),
    "u_cfg": (0x7FBF3F, "configuration"),
    "u_rst": (0x00CED1, "reset sync"),
}
SYNCHRONIZERS = ("u_rst_sync", "u_cfg_rst_sync")
CLOCK_TREE = ("clkbuf_", "clkload", "delaybuf_", "clk_trunk_", "clk_root_")
UNKNOWN = 0xC8C8C8
CLOCK = 0x202020
INK = 0x000000
MACRO = 0xF2F2F2
CENTRE = db.HAlign.HAlignCenter
# Advance of one character of the view's text font, over its size
ADVANCE = 0.85

# Nets with more cells than this (resets, scan enable, broadcast selects) say nothing about a unit.
FANOUT_LIMIT = 32
HOPS = 8


def read_boxes(database):
    with tempfile.TemporaryDirectory() as folder:
        boxes = os.path.join(folder, "boxes.txt")
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "layout_boxes.tcl")
        env = dict(os.environ, MRE_DB=database, MRE_BOXES=boxes)
        subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1", script], env=env, check=True,
                       stdout=subprocess.DEVNULL)
        return [line.split() for line in open(boxes)]


def unit_of(name):
    head = name.split(".")[0]
    if head in SYNCHRONIZERS:
        return "u_rst"
    return head if head in UNITS else None


def attribute(cells):
    # A cell without a unit in its name takes the majority unit of its neighbours, one hop a round.
    members = collections.defaultdict(list)
    for index, cell in enumerate(cells):
        for net in cell["nets"]:
            members[net].append(index)
    neighbours = [[other for net in cell["nets"] if len(members[net]) <= FANOUT_LIMIT for other in members[net]]
                  for cell in cells]
    for _ in range(HOPS):
        found = {}
        for index, cell in enumerate(cells):
            if cell["unit"] is None:
                votes = collections.Counter(cells[other]["unit"] for other in neighbours[index]
                                            if cells[other]["unit"] not in (None, "clock"))
                if votes:
                    found[index] = votes.most_common(1)[0][0]
        if not found:
            break
        for index, unit in found.items():
            cells[index]["unit"] = unit


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.layers = {}
        self.texts = []

    def shapes(self, colour, fill=True, width=1):
        key = (colour, fill, width)
        number = self.layers.setdefault(key, len(self.layers) + 1)
        return self.top.shapes(self.layout.layer(number, 0))

    def box(self, x0, y0, x1, y1, colour, fill=True, width=1):
        self.shapes(colour, fill, width).insert(db.DBox(x0, y0, x1, y1))

    def text(self, string, x, y, size, rotate=False, align=db.HAlign.HAlignLeft):
        text = db.DText(string, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x, y)))
        text.size = size
        text.halign = align
        text.valign = db.VAlign.VAlignBottom
        self.texts.append(text)

    def save(self, path, width, frame):
        # Later entries of the layer list are drawn on top, so the texts go last.
        words = len(self.layers) + 1
        for text in self.texts:
            self.top.shapes(self.layout.layer(words, 0)).insert(text)
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for setting, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                               ("cell-box-visible", "false"), ("text-font", "2"), ("apply-text-trans", "true")):
            view.set_config(setting, value)
        for (colour, fill, line), number in list(self.layers.items()) + [((INK, True, 1), words)]:
            props = lay.LayerPropertiesNode()
            props.source = f"{number}/0@1"
            props.fill_color = colour
            props.frame_color = colour
            props.dither_pattern = 0 if fill else 1
            props.width = line
            view.insert_layer(view.end_layers(), props)
        height = int(width * frame.height() / frame.width())
        view.save_image_with_options(path, width, height, 0, 2, 0, frame, False)
        return height


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layout_picture.py DATABASE.odb PICTURE.png")
    database, path = sys.argv[1:]
    if not os.path.isfile(database):
        sys.exit(f"layout_picture: no database {database}")
    run = os.path.basename(os.path.dirname(os.path.abspath(database)))
    lines = read_boxes(database)
    if not lines or lines[0][0] != "die":
        sys.exit(f"layout_picture: no die line from {database}")
    die = db.DBox(*(float(value) for value in lines[0][1:5]))
    macros = [line for line in lines if line[0] == "macro"]
    pins = [line for line in lines if line[0] == "pin"]
    wires = [line for line in lines if line[0] == "wire"]
    cells = []
    for line in lines:
        if line[0] == "cell":
            name = line[5]
            unit = "clock" if name.startswith(CLOCK_TREE) else unit_of(name)
            cells.append({"box": [float(value) for value in line[1:5]], "name": name, "unit": unit,
                          "nets": line[6:]})
    named = sum(cell["unit"] not in (None, "clock") for cell in cells)
    attribute(cells)
    unknown = sum(cell["unit"] is None for cell in cells)
    if not cells or not macros or not pins or not wires:
        sys.exit(f"layout_picture: {len(cells)} cells, {len(macros)} macros, {len(pins)} pins, "
                 f"{len(wires)} trunk segments in {database}")
    picture = Picture()

    # CELLS BY UNIT
    for cell in cells:
        if cell["unit"] != "clock":
            colour = UNITS[cell["unit"]][0] if cell["unit"] else UNKNOWN
            picture.box(*cell["box"], colour)

    # MACROS
    # A name that would be drawn smaller than 3.2 um is split after a dot into two lines.
    for _, x0, y0, x1, y1, name, master in macros:
        x0, y0, x1, y1 = (float(value) for value in (x0, y0, x1, y1))
        picture.box(x0, y0, x1, y1, MACRO)
        picture.box(x0, y0, x1, y1, INK, fill=False, width=2)
        room = y1 - y0 - 4
        splits = [[name]] + [[name[:dot + 1], name[dot + 1:]] for dot, letter in enumerate(name) if letter == "."]
        parts = max(splits, key=lambda parts: (min(3.2, room / (ADVANCE * max(map(len, parts)))), -len(parts)))
        size = min(3.2, room / (ADVANCE * max(map(len, parts))))
        for index, part in enumerate(parts):
            x = (x0 + x1) / 2 + (size * 1.3) * (index - (len(parts) - 1) / 2) + size / 2
            picture.text(part, x, (y0 + y1) / 2, size, rotate=True, align=CENTRE)

    # CLOCK TREE AND TRUNK
    for cell in cells:
        if cell["unit"] == "clock" and not cell["name"].startswith(("clk_trunk_", "clk_root_")):
            x, y = (cell["box"][0] + cell["box"][2]) / 2, (cell["box"][1] + cell["box"][3]) / 2
            picture.box(x - 0.35, y - 0.35, x + 0.35, y + 0.35, CLOCK)
    for _, x0, y0, x1, y1, net, layer in wires:
        x0, y0, x1, y1 = (float(value) for value in (x0, y0, x1, y1))
        if x1 - x0 > y1 - y0:
            y0, y1 = (y0 + y1) / 2 - 0.6, (y0 + y1) / 2 + 0.6
        else:
            x0, x1 = (x0 + x1) / 2 - 0.6, (x0 + x1) / 2 + 0.6
        picture.box(x0, y0, x1, y1, INK)
    for cell in cells:
        if cell["name"].startswith(("clk_trunk_", "clk_root_")):
            x, y = (cell["box"][0] + cell["box"][2]) / 2, (cell["box"][1] + cell["box"][3]) / 2
            picture.box(x - 1.8, y - 1.8, x + 1.8, y + 1.8, INK)
            if cell["name"].startswith("clk_root_"):
                picture.text("clk_root", x - 3, y - 1.6, 3.2, align=db.HAlign.HAlignRight)

    # PINS BY EDGE
    # Pins closer than 10 um share a label. A label that would overlap the one before it moves out a line.
    margin = 16.0
    size = 4.0
    edges = collections.defaultdict(list)
    for _, x0, y0, x1, y1, name in pins:
        x, y = (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2
        distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
        edge = min(distances, key=distances.get)
        edges[edge].append((y if edge in ("west", "east") else x, name))
        if edge in ("west", "east"):
            left = die.left - 3 if edge == "west" else die.right
            picture.box(left, y - 0.15, left + 3, y + 0.15, INK)
        else:
            bottom = die.bottom - 3 if edge == "south" else die.top
            picture.box(x - 0.15, bottom, x + 0.15, bottom + 3, INK)
    picture.box(die.left, die.bottom, die.right, die.top, INK, fill=False)
    for edge, found in edges.items():
        found.sort()
        clusters = [[found[0]]]
        for position, name in found[1:]:
            if position - clusters[-1][-1][0] > 10.0 or (name in ("clk", "rst_n")) != (clusters[-1][-1][1] in ("clk", "rst_n")):
                clusters.append([])
            clusters[-1].append((position, name))
        ends = {}
        for cluster in clusters:
            groups = []
            for _, name in cluster:
                group = name.split("[")[0] if name in ("clk", "rst_n") else name.split("_")[0] + "_"
                if group not in groups:
                    groups.append(group)
            if len(cluster) == 1 and groups[0].endswith("_"):
                continue
            label = " ".join(groups) + (f" ({len(cluster)})" if len(cluster) > 2 else "")
            length = ADVANCE * size * len(label)
            middle = (cluster[0][0] + cluster[-1][0]) / 2
            middle = min(max(middle, die.left + length / 2 - margin + 1), die.right + margin - 1 - length / 2) \
                if edge in ("south", "north") else middle
            line = 0
            while ends.get(line, -1e9) > middle - length / 2 - 2:
                line += 1
            ends[line] = middle + length / 2
            away = 4 + line * (size + 1.5)
            if edge == "west":
                picture.text(label, die.left - away, middle, size, rotate=True, align=CENTRE)
            elif edge == "east":
                picture.text(label, die.right + away + size, middle, size, rotate=True, align=CENTRE)
            elif edge == "south":
                picture.text(label, middle, die.bottom - away - size, size, align=CENTRE)
            else:
                picture.text(label, middle, die.top + away, size, align=CENTRE)

    # LEGEND
    counts = collections.Counter(cell["unit"] for cell in cells)
    entries = [(colour, f"{unit} {words} ({counts[unit]:,})") for unit, (colour, words) in UNITS.items()]
    entries += [(UNKNOWN, f"no unit found ({counts[None]:,})"), (MACRO, "SRAM macro"),
                (CLOCK, f"clock tree buffer ({counts['clock']:,})"), (INK, "clock trunk, port to clk_root")]
    size = 3.4
    rows = -(-len(entries) // 3)
    columns = (0, 0.37 * die.width(), 0.74 * die.width())
    left = die.left - margin + 3
    top = die.bottom - margin - 2
    for index, (colour, label) in enumerate(entries):
        x = left + columns[index // rows]
        y = top - 6 * (index % rows + 1)
        picture.box(x, y, x + 5, y + size, colour)
        picture.box(x, y, x + 5, y + size, INK, fill=False)
        picture.text(label, x + 7, y, size)
    bottom = top - 6 * rows - 12
    picture.text(f"Run {run}, {os.path.basename(database)}, {len(cells):,} cells: the unit of a cell is the one in "
                 "its name, or else", left, bottom + 6, size)
    picture.text(f"the majority unit of the cells on its nets, up to {HOPS} hops. Pins by edge with prefix and count.",
                 left, bottom, size)
    frame = db.DBox(die.left - margin, bottom - 3, die.right + margin, die.top + margin)
    height = picture.save(path, 1200, frame)
    print(f"layout_picture: {path}, 1200 x {height} pixels, {len(cells)} cells ({named} named, "
          f"{unknown} without a unit), {len(macros)} macros, {len(pins)} pins")


if __name__ == "__main__":
    main()
