import collections
import glob
import os
import re
import struct
import zlib

import pya

WIDTH = 1200

# UNITS
# Instance-name prefix under the top, legend text and colour
UNITS = [
    ("u_ingress", "ingress packer", "#e6194b"),
    ("g_bank", "bank ports", "#f58231"),
    ("u_desc", "descriptor store", "#ffd700"),
    ("u_frame_engine", "frame engine", "#3cb44b"),
    ("u_mgmt", "management inserter", "#911eb4"),
    ("u_map_buffer", "MAP buffer", "#f032e6"),
    ("g_port[0]", "staging and TS port 0", "#4363d8"),
    ("g_port[1]", "staging and TS port 1", "#42d4f4"),
    ("u_regs", "AXI4-Lite slave and registers", "#9a6324"),
    ("u_clock_reset", "clock and reset", "#000075"),
    ("top", "top level and crossings", "#a9a9a9"),
    ("clock", "clock tree buffers", "#505050"),
]
# Cells that a functional ECO added, one name a line, in a colour of their own
HIGHLIGHT = globals().get("highlight", "")
if HIGHLIGHT:
    UNITS.insert(0, ("eco", "release 1.1 ECO cells", "#ff0000"))
UNIT_KEYS = {key for key, _, _ in UNITS}
UNIT_OF_PREFIX = {"u_axil": "u_regs", "u_read_hold": "u_regs"}

MACRO_LABELS = [
    (r"g_bank\[(\d)\]\.", "bank {0}"),
    (r"u_desc\.", "descriptor store"),
    (r"u_map_buffer\.", "MAP buffer"),
]

PIN_GROUPS = [
    ("fwd_", r"fwd_"),
    ("axil_", r"axil_"),
    ("map_", r"map_"),
    ("timestamp", r"timestamp"),
    ("ts0_", r"ts0_"),
    ("ts1_", r"ts1_"),
    ("clocks", r"clk_core$|scan_clk$"),
    ("scan", r"scan_(en|mode|in|out)"),
    ("resets", r"rst_"),
]

PHYSICAL = re.compile(r"sg13g2_(fill|decap|tap)")
CLOCK_CELL = re.compile(r"(clkbuf|clkload|delaybuf|clock_)")


def unit_of(name):
    match = re.match(r"(g_port\[\d\]|g_bank|u_\w+?)(\[\d+\])?\.", name)
    if match:
        prefix = UNIT_OF_PREFIX.get(match[1], match[1])
        return prefix if prefix in UNIT_KEYS else "top"
    if CLOCK_CELL.match(name):
        return "clock"
    if re.match(r"[a-z][a-z0-9_]*(\[\d+\])?\$_", name):
        return "top"
    return None


def cell_sizes():
    sizes = {}
    lefs = [os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")]
    lefs += glob.glob(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef"))
    for lef in lefs:
        master = None
        for line in open(lef):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                master = match[1]
            match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
            if match and master:
                sizes[master] = (float(match[1]), float(match[2]))
    return sizes


# DEF
def read_def(path):
    die = None
    scale = 1000.0
    components = {}
    pins = []
    nets = []
    section = None
    pin = None
    connections = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = [value / scale for value in numbers[:4]]
        elif re.match(r"(COMPONENTS|PINS|NETS) ", line):
            section = line.split()[0]
        elif line.startswith("END "):
            if section == "NETS" and connections is not None:
                nets.append(connections)
            section = None
        elif section == "COMPONENTS" and line.lstrip().startswith("- "):
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                components[match[1].replace("\\", "")] = (
                    match[2], int(match[3]) / scale, int(match[4]) / scale, match[5])
        elif section == "PINS":
            match = re.match(r"\s*- (\S+) ", line)
            if match:
                pin = match[1]
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match and pin and "USE POWER" not in line:
                pins.append((pin, int(match[1]) / scale, int(match[2]) / scale))
        elif section == "NETS":
            # Connections come first in a net, before any routing.
            if line.lstrip().startswith("- "):
                if connections is not None:
                    nets.append(connections)
                connections = []
                reading = True
            if connections is not None and reading:
                head = line.split("+")[0]
                connections += [name.replace("\\", "") for name, _ in re.findall(r"\( (\S+) (\S+) \)", head)
                                if name != "PIN"]
                if "+" in line or ";" in line:
                    reading = False
    return die, components, pins, nets


die, components, pins, nets = read_def(layout_def)
sizes = cell_sizes()
highlighted = set()
if HIGHLIGHT:
    highlighted = {line.strip().replace("\\", "") for line in open(HIGHLIGHT) if line.strip()}
    if not highlighted & set(components):
        raise RuntimeError(f"none of the cells in {HIGHLIGHT} is in {layout_def}")

# UNIT OF EVERY CELL
# Synthesis flattens the design, so repair buffers and most gates carry no
# unit name. Each takes the unit of most of its neighbours on small nets.
unit = {}
for name, (master, x, y, orient) in components.items():
    if PHYSICAL.match(master) or master.startswith("RM_IHPSG13"):
        continue
    unit[name] = "eco" if name in highlighted else unit_of(name)
neighbours = collections.defaultdict(list)
for connections in nets:
    members = [name for name in connections if name in unit]
    if 2 <= len(members) <= 16:
        for name in members:
            neighbours[name].extend(members)
for sweep in range(6):
    assigned = {}
    for name, found in unit.items():
        if found is None:
            votes = collections.Counter(unit[other] for other in neighbours[name]
                                        if other != name and unit[other] not in (None, "clock", "eco"))
            if votes:
                assigned[name] = votes.most_common(1)[0][0]
    unit.update(assigned)
    if not assigned:
        break

# LAYOUT
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layer_of = {key: layout.layer(index + 1, 0) for index, (key, _, _) in enumerate(UNITS)}
macro_layer = layout.layer(100, 0)
text_layer = layout.layer(101, 0)
pin_layer = layout.layer(102, 0)
die_layer = layout.layer(103, 0)
missing = collections.Counter()


def box(layer, x0, y0, x1, y1):
    top.shapes(layer).insert(pya.DBox(x0, y0, x1, y1))


def text(label, x, y, halign=pya.HAlign.HAlignCenter, valign=pya.VAlign.VAlignCenter):
    shape = pya.DText(label, pya.DTrans(x, y))
    shape.halign = halign
    shape.valign = valign
    top.shapes(text_layer).insert(shape)


box(die_layer, *die)
for name, (master, x, y, orient) in components.items():
    if PHYSICAL.match(master):
        continue
    width, height = sizes.get(master, (0, 0))
    if not width:
        missing[master] += 1
        continue
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master.startswith("RM_IHPSG13"):
        box(macro_layer, x, y, x + width, y + height)
        for pattern, label in MACRO_LABELS:
            match = re.match(pattern, name)
            if match:
                text(label.format(*match.groups()), x + width / 2, y + height / 2)
        continue
    found = unit.get(name) or "top"
    box(layer_of[found], x, y, x + width, y + height)
if missing:
    raise SystemExit(f"picture: no LEF size for {dict(missing)}")

# PIN GROUPS
# Each group is marked by a bar along the die edge, spanning its pins, and
# labelled beyond it. Groups whose bars or labels would overlap (ts0_ and ts1_
# pins alternate on the east edge) go out in tiers.
x0, y0, x1, y1 = die
span = x1 - x0
scale = span * 1.14 / WIDTH  # um a pixel, roughly
char_width = 8 * scale
text_height = 14 * scale
bar = 4 * scale
extent = [x0, y0, x1, y1]


def grow(x, y):
    extent[0] = min(extent[0], x)
    extent[1] = min(extent[1], y)
    extent[2] = max(extent[2], x)
    extent[3] = max(extent[3], y)


groups = []
for label, pattern in PIN_GROUPS:
    places = [(x, y) for name, x, y in pins if re.match(pattern, name)]
    if not places:
        raise SystemExit(f"picture: no pin of group {label}")
    sides = collections.defaultdict(list)
    for x, y in places:
        side = min((abs(y - y1), "north"), (abs(y - y0), "south"), (abs(x - x0), "west"), (abs(x - x1), "east"))[1]
        sides[side].append((x, y))
    for side, group in sides.items():
        along = [x if side in ("north", "south") else y for x, y in group]
        centre = (min(along) + max(along)) / 2
        half = len(label) * char_width / 2 if side in ("north", "south") else text_height / 2
        low = min(min(along) - bar, centre - half)
        high = max(max(along) + bar, centre + half)
        groups.append((side, low, high, min(along), max(along), centre, label))

tiers = collections.defaultdict(list)
for side, low, high, first, last, centre, label in sorted(groups):
    tier = 0
    while any(low < other_high + bar and high > other_low - bar for other_low, other_high in tiers[side, tier]):
        tier += 1
    tiers[side, tier].append((low, high))
    if side in ("north", "south"):
        outward = 1 if side == "north" else -1
        edge = y1 if side == "north" else y0
        near = edge + outward * tier * (bar + text_height + bar)
        far = near + outward * bar
        box(pin_layer, first - bar / 2, min(near, far), last + bar / 2, max(near, far))
        label_y = far + outward * (bar / 2)
        text(label, centre, label_y,
             valign=pya.VAlign.VAlignBottom if side == "north" else pya.VAlign.VAlignTop)
        grow(centre - len(label) * char_width / 2, label_y + outward * text_height)
        grow(centre + len(label) * char_width / 2, label_y + outward * text_height)
    else:
        outward = 1 if side == "east" else -1
        edge = x1 if side == "east" else x0
        near = edge + outward * tier * (2 * bar + 6 * char_width)
        far = near + outward * bar
        box(pin_layer, min(near, far), first - bar / 2, max(near, far), last + bar / 2)
        label_x = far + outward * bar
        text(label, label_x, centre,
             halign=pya.HAlign.HAlignLeft if side == "east" else pya.HAlign.HAlignRight)
        grow(label_x + outward * len(label) * char_width, centre)

# LEGEND
# Rows of swatches under the die
columns = 4
step_x = span / columns
row_height = text_height * 1.4
for index, (key, label, colour) in enumerate(UNITS):
    column = index % columns
    row = index // columns
    left = x0 + column * step_x
    bottom = extent[1] - row_height * (row + 1.5)
    box(layer_of[key], left, bottom, left + text_height, bottom + text_height)
    text(label, left + text_height * 1.5, bottom + text_height / 2, halign=pya.HAlign.HAlignLeft)
extent[1] = extent[1] - row_height * (len(UNITS) // columns + 2)

# VIEW
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "1")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"


def show(layer_index, fill, frame, width=0, dither=0):
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer_index)
    properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
    properties.fill_color = int(fill.lstrip("#"), 16)
    properties.frame_color = int(frame.lstrip("#"), 16)
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


show(die_layer, "#f4f4f4", "#000000", width=1)
for key, _, colour in UNITS:
    show(layer_of[key], colour, colour)
show(macro_layer, "#dfe4ea", "#000000", width=2)
show(pin_layer, "#000000", "#000000")
show(text_layer, "#000000", "#000000")

view.max_hier()
margin = 2 * bar
frame = pya.DBox(extent[0] - margin, extent[1] - margin, extent[2] + margin, extent[3] + margin)
height = int(WIDTH * frame.height() / frame.width())
view.zoom_box(frame)
view.save_image(out, WIDTH, height)
print(f"picture: {out}, {WIDTH} x {height} px, {len(components)} components, "
      + ", ".join(f"{key} {sum(1 for value in unit.values() if value == key)}" for key, _, _ in UNITS)
      + f", unassigned {sum(1 for value in unit.values() if value is None)}")

# The PNG carries its generator in a text chunk after the header.
with open(out, "rb") as stream:
    image = stream.read()
note = b"Comment\0Generated by flow/prescot_dsf/picture.py from " + os.path.basename(layout_def).encode()
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
header_end = 8 + 4 + 4 + 13 + 4
with open(out, "wb") as stream:
    stream.write(image[:header_end] + chunk + image[header_end:])
