# makes the top's design and clock tree pictures for the documents
# usage: $PYTHON_EXE scripts/design_picture.py DUMP DESIGN_PICTURE CLOCK_PICTURE RUN
# DUMP is written by scripts/design_dump.py. RUN names the run in the titles.
import json
import os
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 1200

dump_file, design_picture, clock_picture, run = sys.argv[1:]
with open(dump_file) as stream:
    dump = json.load(stream)
design = dump["design"]
die = db.DBox(*dump["die"])
partitions = dump["partitions"]
macros = dump["macros"]
nodes = dump["clock"]["nodes"]
sinks = dump["clock"]["sinks"]
partition_pins = [sink for sink in sinks if sink["block"]]
register_pins = [sink for sink in sinks if not sink["block"]]


def count(value):
    return f"{value:,}"


def square(x, y, size):
    return db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2)


def diamond(x, y, size):
    half = size / 2
    return db.DPolygon([db.DPoint(x - half, y), db.DPoint(x, y + half), db.DPoint(x + half, y),
                        db.DPoint(x, y - half)])


def location(driver):
    return dump["clock"]["source"] if driver < 0 else nodes[driver]["at"]


def connection(driver, point):
    return db.DEdge(*location(driver), *point)


# frame
# The title runs above the die and the legend in three columns below it.
LEGEND_HEIGHT = 64.0
column_starts = (0.0, 0.29, 0.62)
frame = db.DBox(die.left - 3.0, die.bottom - LEGEND_HEIGHT, die.right + 3.0, die.top + 12.0)


class Picture:
    def __init__(self, title):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("picture")
        self.styles = []
        self.layer(0xffffff, 0x808080).insert(die)
        self.text(self.labels(), title, die.left, die.top + 4.0, 5.2)

    # Layers are drawn in the order they are made, each over the ones before.
    def layer(self, fill, frame=None, width=1):
        number = len(self.styles) + 1
        self.styles.append((number, fill, fill if frame is None else frame, width))
        return self.cell.shapes(self.layout.layer(number, 0))

    # Every text is black, and its layer is white, because the view marks
    # each text's origin with a dot in the layer's colour.
    def labels(self):
        return self.layer(0xffffff, 0xffffff, 2)

    def text(self, shapes, string, x, y, height, align="left"):
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.size = height
        text.halign = db.HAlign.HAlignCenter if align == "centre" else db.HAlign.HAlignLeft
        text.valign = db.VAlign.VAlignBottom
        shapes.insert(text)

    def save(self, picture):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        for number, fill, frame_colour, width in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame_colour
            properties.width = width
            properties.dither_pattern = 0
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("cell-box-visible", "false")

        # The polygon font has no lower case, so labels use the view's
        # scalable sans font.
        view.set_config("text-visible", "true")
        view.set_config("text-font", "2")
        view.set_config("text-color", "#000000")
        height = round(WIDTH * frame.height() / frame.width())
        os.makedirs(os.path.dirname(os.path.abspath(picture)), exist_ok=True)
        view.save_image_with_options(picture, WIDTH, height, 0, 1, 0, frame, False)


class Legend:
    def __init__(self, picture):
        self.picture = picture
        self.shapes = picture.labels()

    def column(self, index, heading):
        self.x = die.left + column_starts[index] * die.width() + 2.0
        self.y = die.bottom - 10.0
        self.picture.text(self.shapes, heading, self.x, self.y, 4.0)
        self.y -= 6.0

    def row(self, label, draw):
        draw(self.x + 2.5, self.y + 1.8)
        self.picture.text(self.shapes, label, self.x + 6.0, self.y, 3.5)
        self.y -= 5.0

    def note(self, label):
        self.picture.text(self.shapes, label, self.x, self.y, 3.2)
        self.y -= 4.4


def partitions_drawn(picture, fill):
    outlines = picture.layer(fill, 0x202020, 2)
    for partition in partitions:
        outlines.insert(db.DBox(*partition["box"]))
    return outlines


def partition_names_drawn(picture):
    shapes = picture.labels()
    for partition in partitions:
        centre = db.DBox(*partition["box"]).center()
        picture.text(shapes, partition["name"], centre.x, centre.y + 1.0, 9.0, "centre")
        picture.text(shapes, partition["master"], centre.x, centre.y - 7.0, 6.0, "centre")


# clock tree
# Tree cells are listed breadth first from the PLL output, each after its
# driver, so a walk back up the list sums every cell's sinks.
registers_below = [0] * len(nodes)
partition_below = [False] * len(nodes)
for sink in sinks:
    if sink["driver"] >= 0:
        registers_below[sink["driver"]] += 0 if sink["block"] else 1
        partition_below[sink["driver"]] |= sink["block"]
for position in range(len(nodes) - 1, -1, -1):
    driver = nodes[position]["driver"]
    if driver >= 0:
        registers_below[driver] += registers_below[position]
        partition_below[driver] |= partition_below[position]

# The trunk is every tree cell that leads to a partition's clock pin or to
# more registers of the top than a few leaf clusters hold.
TRUNK_REGISTERS = 250
trunk = [position for position in range(len(nodes))
         if partition_below[position] or registers_below[position] > TRUNK_REGISTERS]


# design picture
units = [
    ("u_stats", ["u_stats"], 0x4e79a7),
    ("u_distributor", ["u_distributor"], 0xf28e2b),
    ("u_ring_node", ["u_ring_node"], 0x59a14f),
    ("u_drain_arbiter", ["u_drain_arbiter"], 0xe15759),
    ("u_scale_register", ["u_scale_register"], 0xb07aa1),
    ("u_clocking", ["u_clocking"], 0xff9da7),
    ("gen_broadcast[*]", ["gen_broadcast"], 0xedc948),
    ("gen_error_bus[*]", ["gen_error_bus"], 0x76b7b2),
    ("gen_drain_bus[*]", ["gen_drain_bus"], 0x9c755f),
    ("u_spine_*, u_end_*, gen_release", ["u_spine_", "u_end_", "gen_release"], 0x8cd17d),
    ("u_scan_ports", ["u_scan_ports"], 0x17becf),
    ("hold buffers", ["hold buffers"], 0xd2d2d2),
    ("port and repair buffers", ["other buffers"], 0x8f8f8f),
    ("clock tree cells", ["clock tree"], 0x202020),
]
macro_styles = {
    "fakeram_256x64": ("SRAM 256 x 64", 0x6f8fb8),
    "fakeram7_256x32": ("SRAM 256 x 32", 0x9b7fc0),
    "fakeregfile_128x64": ("register file 128 x 64", 0xd9a05b),
    "npu_pll": ("PLL", 0xc44e52),
}


def unit_of(name):
    for position, (_, prefixes, _) in enumerate(units):
        if any(name.startswith(prefix) for prefix in prefixes):
            return position
    raise SystemExit(f"no legend entry for the cells of {name}")


picture = Picture(f"{design}, run {run}: partitions, macros, top cells by unit, core clock trunk")
partition_fill = partitions_drawn(picture, 0xeeeeee)

unit_shapes = [picture.layer(colour) for _, _, colour in units]
unit_counts = [0] * len(units)
for unit, *box in dump["cells"]:
    position = unit_of(unit)
    unit_shapes[position].insert(db.DBox(*box))
    unit_counts[position] += 1

macro_shapes = {master: picture.layer(colour, 0x202020) for master, (_, colour) in macro_styles.items()}
macro_counts = dict.fromkeys(macro_styles, 0)
for macro in macros:
    if macro["master"] not in macro_shapes:
        raise SystemExit(f"no legend entry for the macro {macro['master']}")
    macro_shapes[macro["master"]].insert(db.DBox(*macro["box"]))
    macro_counts[macro["master"]] += 1
partition_names_drawn(picture)
macro_labels = picture.labels()
for macro in macros:
    if macro["master"] == "npu_pll":
        centre = db.DBox(*macro["box"]).center()
        picture.text(macro_labels, macro["name"], centre.x, centre.y - 2.5, 6.0, "centre")

trunk_lines = picture.layer(0xd00000, 0xd00000, 2)
trunk_cells = picture.layer(0xffffff, 0xd00000, 2)
trunk_pins = picture.layer(0xd00000, 0x000000)
for position in trunk:
    trunk_lines.insert(connection(nodes[position]["driver"], nodes[position]["at"]))
    trunk_cells.insert(square(*nodes[position]["at"], 2.2))
for sink in partition_pins:
    trunk_lines.insert(connection(sink["driver"], sink["at"]))
    trunk_pins.insert(square(*sink["at"], 3.6))

legend = Legend(picture)
legend.column(0, "Partitions, macros, trunk")
legend.row("partition", lambda x, y: partition_fill.insert(square(x, y, 3.6)))
for master, (label, _) in macro_styles.items():
    legend.row(f"{label} ({macro_counts[master]})", lambda x, y, m=master: macro_shapes[m].insert(square(x, y, 3.6)))
legend.row(f"clock trunk cell ({len(trunk)})", lambda x, y: trunk_cells.insert(square(x, y, 2.2)))
legend.row("partition clock pin", lambda x, y: trunk_pins.insert(square(x, y, 3.6)))
legend.note(f"trunk: PLL output to every partition clock pin")
legend.note(f"and top tree cells over {TRUNK_REGISTERS} registers, joined")
legend.note("from cell centre to cell centre")
legend.column(1, f"Top cells ({count(sum(unit_counts))}) by unit")
for position, (label, _, _) in enumerate(units):
    if position == 7:
        legend.column(2, "")
    legend.row(f"{label} ({count(unit_counts[position])})",
               lambda x, y, p=position: unit_shapes[p].insert(square(x, y, 3.6)))
picture.save(design_picture)


# clock picture
# Colours are bins of 50 ps of clock arrival from the PLL output.
BIN = 50.0
arrivals = [node["arrival"] for node in nodes] + [sink["arrival"] for sink in partition_pins]
if any(value is None for value in arrivals):
    raise SystemExit("a clock tree cell has no arrival")
bins = int(max(arrivals) // BIN) + 1
ramp = [(0.0, 0x30123b), (0.2, 0x456be3), (0.4, 0x1ae4b6), (0.6, 0xa2fc3c), (0.8, 0xfaba39), (1.0, 0xc41e0a)]


def ramp_colour(fraction):
    for (low, start), (high, end) in zip(ramp, ramp[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            channels = [round((start >> shift & 255) * (1 - weight) + (end >> shift & 255) * weight)
                        for shift in (16, 8, 0)]
            return channels[0] << 16 | channels[1] << 8 | channels[2]
    return ramp[-1][1]


colours = [ramp_colour(index / max(bins - 1, 1)) for index in range(bins)]

picture = Picture(f"{design}, run {run}: core clock tree, arrival at SS from the PLL output")
partitions_drawn(picture, 0xf4f4f4)
macro_outlines = picture.layer(0xe4e4e4, 0xa8a8a8)
for macro in macros:
    macro_outlines.insert(db.DBox(*macro["box"]))
partition_names_drawn(picture)
register_dots = picture.layer(0xc4c4c4)
for sink in register_pins:
    register_dots.insert(square(*sink["at"], 0.7))

connections = picture.layer(0x7a7a7a, 0x7a7a7a)
for node in nodes:
    connections.insert(connection(node["driver"], node["at"]))
for sink in partition_pins:
    connections.insert(connection(sink["driver"], sink["at"]))

# A tree cell whose output drives nothing is a dummy load that the tree
# builder added for balance.
kinds = {"load": [], "buffer": [], "gate": []}
for node in nodes:
    if node["loads"] == 0:
        kinds["load"].append(node)
    elif node["master"].startswith(("BUF", "INV", "CKINV")):
        kinds["buffer"].append(node)
    else:
        kinds["gate"].append(node)
marks = {"load": (square, 1.4), "buffer": (square, 2.2), "gate": (diamond, 3.8)}
kind_shapes = {}
for kind, (shape, size) in marks.items():
    kind_shapes[kind] = [picture.layer(colour, colour if kind == "load" else 0x000000) for colour in colours]
    for node in kinds[kind]:
        kind_shapes[kind][int(node["arrival"] // BIN)].insert(shape(*node["at"], size))

# Each partition's label goes inside it, on the side of its clock pin.
pin_shapes = [picture.layer(colour, 0x000000, 2) for colour in colours]
pin_labels = picture.labels()
for sink in partition_pins:
    x, y = sink["at"]
    pin_shapes[int(sink["arrival"] // BIN)].insert(square(x, y, 4.4))
    partition = next(p for p in partitions if sink["pin"].startswith(p["name"] + "/"))
    box = db.DBox(*partition["box"])
    label = f"{sink['pin']} {sink['arrival']:.1f} ps"
    if abs(y - box.bottom) < 2.0:
        picture.text(pin_labels, label, x, y + 4.0, 4.4, "centre")
    elif abs(y - box.top) < 2.0:
        picture.text(pin_labels, label, x, y - 8.5, 4.4, "centre")
    else:
        picture.text(pin_labels, label, x + 4.0, y - 2.0, 4.4)

legend = Legend(picture)
legend.column(0, "Clock arrival (ps)")
bar = [picture.layer(colour) for colour in colours]
step = (column_starts[1] * die.width() - 16.0) / bins
for index in range(bins + 1):
    x = legend.x + index * step
    if index < bins:
        bar[index].insert(db.DBox(x, legend.y - 1.0, x + step, legend.y + 5.0))
    if index % 2 == 0:
        picture.text(legend.shapes, f"{index * BIN:.0f}", x, legend.y - 6.0, 3.2, "centre")
legend.y -= 12.0
legend.note("mean of the early and late arrival")
legend.note("at SS, with the top's SPEF and")
legend.note("the partitions' Liberty views")
middle = bins // 2
legend.column(1, "Clock tree cells of the top")
legend.row(f"clock buffer or inverter ({count(len(kinds['buffer']))})",
           lambda x, y: kind_shapes["buffer"][middle].insert(square(x, y, 2.2)))
legend.row(f"clock gate or clock mux ({len(kinds['gate'])})",
           lambda x, y: kind_shapes["gate"][middle].insert(diamond(x, y, 3.8)))
legend.row(f"dummy load ({len(kinds['load'])})", lambda x, y: kind_shapes["load"][middle].insert(square(x, y, 1.4)))
legend.row("partition clock pin", lambda x, y: pin_shapes[middle].insert(square(x, y, 4.4)))
legend.column(2, "Connections")
legend.row("driver to load", lambda x, y: connections.insert(db.DEdge(x - 2.5, y, x + 2.5, y)))
legend.row(f"register clock pin ({count(len(register_pins))})",
           lambda x, y: register_dots.insert(square(x, y, 1.4)))
legend.note("drawn from cell centre to cell centre;")
legend.note("leaf buffers to registers are not drawn")
picture.save(clock_picture)
print(f"design_picture: {design_picture} ({len(trunk)} trunk cells), {clock_picture} ({len(nodes)} tree cells, "
      f"arrival {min(arrivals):.1f} to {max(arrivals):.1f} ps)")
