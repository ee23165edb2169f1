import os
import re
import struct
import zlib
from collections import Counter, defaultdict

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_path = os.environ["PICTURE_DEF"]
png_path = os.environ["PICTURE_PNG"]
width_px = int(os.environ.get("PICTURE_WIDTH", "900"))

# units and their colours, in legend order
units = [
    ("lane0", "lane 0 (g_lane[0])", 0x1f4fb4),
    ("lane1", "lane 1 (g_lane[1])", 0x5d8fe8),
    ("lane2", "lane 2 (g_lane[2])", 0x6a3fb0),
    ("lane3", "lane 3 (g_lane[3])", 0xa98ddc),
    ("lane4", "lane 4 (g_lane[4])", 0x138d8d),
    ("lane5", "lane 5 (g_lane[5])", 0x72d0c6),
    ("lane6", "lane 6 (g_lane[6])", 0x8c5a2b),
    ("lane7", "lane 7 (g_lane[7])", 0xc9a57a),
    ("writer", "writer, feed (u_writer, u_feed, g_bank)", 0xf08a24),
    ("level", "level collector, output (u_level)", 0x2e9e44),
    ("output", "reconstruction, cost (u_rec_out, u_cost)", 0xd8b000),
    ("control", "register slave, tables (u_axil, u_tables)", 0xd6336c),
    ("other", "engine, line history, buffer trees", 0xa8a8a8),
    ("spare", "spare cells (spare_*)", 0x000000),
]
prefixes = [
    (re.compile(r"g_lane\[(\d)\]\."), None),
    (re.compile(r"(u_writer|u_feed|u_feed_gate|g_bank\[\d\])\."), "writer"),
    (re.compile(r"u_level\."), "level"),
    (re.compile(r"(u_rec_out|u_cost)\."), "output"),
    (re.compile(r"(u_axil|u_tables)\."), "control"),
    (re.compile(r"(u_engine|u_history)\."), "other"),
    (re.compile(r"spare_"), "spare"),
]
clock_cell = re.compile(r"(clkbuf_|lite_clk_delay)")
filler_master = re.compile(r"(DECAP|FILLER|TAPCELL)")
pin_groups = [
    ("res_", "res_"),
    ("lvl_", "lvl_ rec_ cost_"),
    ("rec_", "lvl_ rec_ cost_"),
    ("cost_", "lvl_ rec_ cost_"),
    ("axil_", "axil_ lite_clk lite_rst_n"),
    ("lite_", "axil_ lite_clk lite_rst_n"),
    ("", "clk rst_n scan_"),
]


def unit_of(name):
    for pattern, unit in prefixes:
        match = pattern.match(name)
        if match:
            return unit or f"lane{match.group(1)}"
    return None


# cell sizes, and the signal pin edge of each SRAM
sizes = {}
pin_edges = {}
lef_dir = os.path.join(platform, "lef")
for lef in ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef", "fakeram7_64x256.lef"):
    macro = None
    signal = False
    with open(os.path.join(lef_dir, lef)) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                signal = True
            elif words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                signal = False
            elif words[0] == "RECT" and signal and lef.startswith("fake"):
                box = pya.DBox(*[float(value) for value in words[1:5]])
                pin_edges[macro] = pin_edges[macro] + box if macro in pin_edges else box
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                signal = False

# components, pins, placement blockages and connections of the layout
components = {}
pins = []
blockages = []
nets = []
section = None
net = None
with open(def_path) as text:
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu = float(words[3])
        elif words[0] == "DIEAREA":
            die = pya.DBox(float(words[2]) / dbu, float(words[3]) / dbu, float(words[6]) / dbu, float(words[7]) / dbu)
        elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS") and section is None:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            place = words.index("(")
            components[words[1].replace("\\", "")] = (words[2], float(words[place + 1]) / dbu,
                                                      float(words[place + 2]) / dbu, words[place + 4])
        elif section == "PINS":
            if words[0] == "-":
                pins.append([words[1].replace("\\", ""), None, None])
            elif words[0] == "+" and words[1] == "LAYER":
                pins[-1][1] = pya.DBox(*[float(words[i]) / dbu for i in (4, 5, 8, 9)])
            elif words[0] == "+" and words[1] in ("PLACED", "FIXED"):
                pins[-1][2] = pya.DVector(float(words[3]) / dbu, float(words[4]) / dbu)
        elif section == "BLOCKAGES" and words[:3] == ["-", "PLACEMENT", "RECT"]:
            blockages.append(pya.DBox(*[float(words[i]) / dbu for i in (4, 5, 8, 9)]))
        elif section == "NETS":
            if words[0] == "-":
                net = [words[1], [], False]
                nets.append(net)
            if net is None:
                continue
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line.split("+")[0]):
                net[1].append((inst.replace("\\", ""), pin))
            if "+ USE CLOCK" in line:
                net[2] = True
            if "+" in line or line.rstrip().endswith(";"):
                net = None

# synthesis names only registers and tie cells, so each other cell takes the unit that most of its neighbours on
# data nets have, ring by ring. Scan, clock and wide control nets are left out, because they join units.
label = {}
neighbours = defaultdict(set)
for name, (master, _, _, _) in components.items():
    if filler_master.match(master) or master.startswith("fake") or clock_cell.match(name):
        continue
    unit = unit_of(name)
    if unit:
        label[name] = unit
for name, connections, clock in nets:
    members = [inst for inst, pin in connections if inst != "PIN" and pin not in ("SI", "SE")]
    if clock or len(members) > 24:
        continue
    for inst in members:
        neighbours[inst].update(members)
open_cells = {name for name, (master, _, _, _) in components.items() if name not in label
              and not filler_master.match(master) and not master.startswith("fake") and not clock_cell.match(name)}
while open_cells:
    found = {}
    for name in open_cells:
        votes = Counter(label[other] for other in neighbours[name] if other in label)
        if votes:
            found[name] = max(sorted(votes), key=votes.get)
    if not found:
        break
    label.update(found)
    open_cells -= found.keys()
for name in open_cells:
    label[name] = "other"

# klayout ends with status 0 on SystemExit, so a failure is raised as an error
if not label:
    raise RuntimeError(f"floorplan picture: {def_path} holds no placed cells")

# each unit's area and centre, for comparing the placed units with the floorplan plan
area = Counter()
moment = defaultdict(lambda: [0.0, 0.0])
for name, unit in label.items():
    master, x, y, _ = components[name]
    size = sizes.get(master)
    if size:
        area[unit] += size[0] * size[1]
        moment[unit][0] += (x + size[0] / 2) * size[0] * size[1]
        moment[unit][1] += (y + size[1] / 2) * size[0] * size[1]
for unit in sorted(area):
    print(f"floorplan picture: {unit} {area[unit]:.1f} um2 centred at ({moment[unit][0] / area[unit]:.1f}, "
          f"{moment[unit][1] / area[unit]:.1f}) um")

# lanes that the design does not have stay out of the legend
present = set(label.values())
units = [unit for unit in units if not unit[0].startswith("lane") or unit[0] in present]
print(f"floorplan picture: {len(components)} components, {len(label)} cells drawn, {len(open_cells)} without a unit")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
layers = {}
regions = defaultdict(pya.Region)


def draw(key, shape):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    regions[key].insert(shape if isinstance(shape, pya.Region) else shape.to_itype(layout.dbu))


def text(key, string, x, y, height, rotate=False):
    glyphs = pya.TextGenerator.default_generator().text(string, layout.dbu, height / 0.8)
    if rotate:
        glyphs.transform(pya.Trans(pya.Trans.R90))
    glyphs.move(int(x / layout.dbu), int(y / layout.dbu))
    draw(key, glyphs)


# die outline, placement blockages and cells by unit
outline = pya.Region(pya.DBox(die).to_itype(layout.dbu))
draw("die", outline.sized(300) - outline)
for box in blockages:
    draw("blockage", box)
for name, unit in label.items():
    master, x, y, _ = components[name]
    size = sizes.get(master)
    if size:
        draw(unit, pya.DBox(x, y, x + size[0], y + size[1]))

# macros with their signal pin edge
for name, (master, x, y, orient) in components.items():
    if not master.startswith("fake"):
        continue
    w, h = sizes[master]
    kind = "bank" if "regfile" in master else "level bank"
    draw("macro", pya.DBox(x, y, x + w, y + h))
    edge = pin_edges[master]
    if orient in ("FN", "S"):
        edge = pya.DBox(w - edge.right, edge.bottom, w - edge.left, edge.top)
    draw("pin edge", pya.DBox(x + edge.left, y + edge.bottom, x + edge.right, y + edge.top).enlarged(0.35, 0))
    index = re.search(r"\[(\d)\]|bank(\d)", name)
    number = index.group(1) or index.group(2)
    label_text = number if kind == "bank" else f"level bank {number}"
    height = 3.6 if kind == "bank" else 3.0
    glyph = pya.TextGenerator.default_generator().text(label_text, layout.dbu, height / 0.8).bbox()
    text("macro text", label_text, x + w / 2 - glyph.width() * layout.dbu / 2,
         y + h / 2 - glyph.height() * layout.dbu / 2, height)

# pins, drawn out of the die so that they show, and the name of each side's group
tick = 2.5
sides = defaultdict(list)
for name, shape, place in pins:
    if shape is None or place is None or name in ("VDD", "VSS"):
        continue
    centre = shape.center() + place
    side = min(("west", centre.x - die.left), ("east", die.right - centre.x), ("north", die.top - centre.y),
               ("south", centre.y - die.bottom), key=lambda item: item[1])[0]
    if side == "west":
        box = pya.DBox(die.left - tick, centre.y - 0.15, die.left, centre.y + 0.15)
    elif side == "east":
        box = pya.DBox(die.right, centre.y - 0.15, die.right + tick, centre.y + 0.15)
    elif side == "north":
        box = pya.DBox(centre.x - 0.15, die.top, centre.x + 0.15, die.top + tick)
    else:
        box = pya.DBox(centre.x - 0.15, die.bottom - tick, centre.x + 0.15, die.bottom)
    draw("pin", box)
    group = next(title for start, title in pin_groups if name.startswith(start))
    sides[(side, group)].append(centre)
for (side, group), places in sides.items():
    spread = pya.DBox(min(p.x for p in places), min(p.y for p in places), max(p.x for p in places),
                      max(p.y for p in places))
    glyph = pya.TextGenerator.default_generator().text(group, layout.dbu, 3.0 / 0.8).bbox()
    length = glyph.width() * layout.dbu
    if side == "west":
        text("text", group, die.left - tick - 1.0, spread.center().y - length / 2, 3.0, rotate=True)
    elif side == "east":
        text("text", group, die.right + tick + 4.2, spread.center().y - length / 2, 3.0, rotate=True)
    elif side == "north":
        text("text", group, spread.center().x - length / 2, die.top + tick + 1.0, 3.0)
    else:
        text("text", group, spread.center().x - length / 2, die.bottom - tick - 4.2, 3.0)

# with PICTURE_PATCH, a functional ECO's patch over the cells: the spares it uses, enlarged, and a straight line
# from each patch net's driver to each of its loads
patch_path = os.environ.get("PICTURE_PATCH")
if patch_path:
    rows = [line.rstrip("\n").split("\t") for line in open(patch_path) if not line.startswith("#")]
    used = [row[1] for row in rows if row[0] == "use"]
    patch_nets = {row[3] for row in rows if row[0] in ("connect", "cut") and row[3].startswith("eco_")}
    centres = {}
    for name, (master, x, y, _) in components.items():
        size = sizes.get(master)
        if size:
            centres[name] = pya.DPoint(x + size[0] / 2, y + size[1] / 2)
    for name in used:
        master, x, y, _ = components[name]
        draw("patch", pya.DBox(x, y, x + sizes[master][0], y + sizes[master][1]).enlarged(0.8, 0.8))
    drawn = 0
    for name, connections, _ in nets:
        if name not in patch_nets:
            continue
        ends = [centres[inst] for inst, pin in connections if inst in centres]
        for end in ends[1:]:
            draw("patch", pya.DPath([ends[0], end], 0.35).polygon())
        drawn += 1
    if not used or not drawn:
        raise RuntimeError(f"floorplan picture: {patch_path} names no spare or {def_path} has no patch net")
    units.append(("patch", f"patch: {len(used)} spares in use, {drawn} nets", 0xe00000))

# legend under the die, two columns
colours = {key: colour for key, _, colour in units}
colours.update({"die": 0x000000, "blockage": 0x707070, "macro": 0xdcdcdc, "pin edge": 0x303030,
                "macro text": 0x303030, "pin": 0x000000, "text": 0x000000})
entries = [(key, title) for key, title, _ in units] + [
    ("macro", "SRAM macro (bank number)"), ("pin edge", "macro pin edge (M4)"),
    ("blockage", "placement blockage"), ("pin", "port pin")]
rows = (len(entries) + 1) // 2
column = (die.width() + 20) / 2
top_y = die.bottom - 12
for index, (key, title) in enumerate(entries):
    x = die.left - 10 + (index // rows) * column
    y = top_y - (index % rows) * 6.0
    swatch = pya.DBox(x, y - 4.0, x + 6.0, y)
    if key == "pin edge":
        draw("macro", swatch)
        draw(key, pya.DBox(x + 4.8, y - 4.0, x + 6.0, y))
    else:
        draw(key, swatch)
    text("text", title, x + 8.0, y - 3.6, 2.8)
text("text", f"die {die.width():.2f} x {die.height():.2f} um", die.left - 10 + column, top_y - rows * 6.0 - 3.6,
     2.8)

for key, region in regions.items():
    top.shapes(layers[key]).insert(region.merged())

# drawing order: fills first, outlines and text last
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
order = [key for key, _, _ in units if key != "patch"] + ["blockage", "macro", "pin edge", "macro text", "pin", "die",
                                                          "patch", "text"]
for key in order:
    if key not in layers:
        continue
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[key]).layer}/0@1"
    node.fill_color = colours[key]
    node.frame_color = 0x707070 if key in ("macro", "blockage") else colours[key]
    node.dither_pattern = 5 if key == "blockage" else 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
frame = top.dbbox().enlarged(3, 3)
height_px = int(round(width_px * frame.height() / frame.width()))
view.save_image_with_options(png_path, width_px, height_px, 0, 2, 0, frame, False)

# a text chunk after the header names the generator, since a picture has no first line to do it
with open(png_path, "rb") as picture:
    data = picture.read()
note = b"Comment\0generated by make floorplan-picture (flow/floorplan_picture.py) from " + \
    def_path.encode()
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
header_end = 8 + 8 + 13 + 4
with open(png_path, "wb") as picture:
    picture.write(data[:header_end] + chunk + data[header_end:])
print(f"floorplan picture: wrote {png_path}, {width_px} x {height_px} px")
