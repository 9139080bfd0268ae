# Picture of the slice for the README, drawn by KLayout from a DEF without the power grid
import argparse
import os
import re
import struct
import zlib
from collections import deque

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("tracker_bank", r"g_bank\[\d+\]\.u_bank\.", "#4e79a7"),
    ("bank_dispatch", r"u_bank_dispatch\.", "#f28e2b"),
    ("hold_queue", r"u_hold_queue\.", "#e15759"),
    ("result_merge", r"u_result_merge\.", "#76b7b2"),
    ("recall_check", r"u_recall_check\.", "#59a14f"),
    ("recall_table", r"g_head\[\d+\]\.u_recall_table\.", "#edc948"),
    ("snoop_queue", r"g_head\[\d+\]\.u_snoop_queue\.", "#b07aa1"),
    ("host_ingress", r"u_host_ingress\.", "#ff9da7"),
    ("device_port", r"u_device_port\.", "#9c755f"),
    ("reg_block, resets", r"u_(reg_block|core_regs|rst_sync_\w+)\.", "#17becf"),
]
CLOCK_COLOUR = "#000000"
OTHER_COLOUR = "#bdbdbd"

# Pin groups: edge, label, name pattern, colour, tick length and label shift (um)
PIN_GROUPS = [
    ("west", "head 0", r"(snp|rsp)0_", "#b07aa1", 4.0, 0.0),
    ("west", "head 1", r"(snp|rsp)1_", "#dcb8d4", 4.0, 0.0),
    ("west", "head 2", r"(snp|rsp)2_", "#b07aa1", 4.0, 0.0),
    ("west", "head 3", r"(snp|rsp)3_", "#dcb8d4", 4.0, 0.0),
    ("west", "host requests", r"host_", "#ff9da7", 4.0, 4.0),
    ("west", "clk, rst_n, test", r"(clk|rst_n|scan_en|test_mode)$", CLOCK_COLOUR, 8.0, -3.0),
    ("west", "scan 0 to 15", r"scan_(in|out)\[\d+\]$", "#707070", 6.0, 0.0),
    ("east", "DRAM side", r"dram_", "#76b7b2", 4.0, 0.0),
    ("east", "device reads", r"dev_", "#9c755f", 4.0, 0.0),
    ("north", "register port and chain 16", r"(reg_|clk_reg|rst_reg_n|scan_(in|out)\[16\])", "#17becf", 4.0,
     0.0),
]

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--height", type=int, default=1000)
args = parser.parse_args()

# Cells, macros and pins, without routing
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.macro_resolution_mode = 1
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_pins = True
config.produce_labels = True
options.lefdef_config = config
source = db.Layout()
source.read(args.def_file, options)
top = source.top_cell()
dbu = source.dbu
outline_layer = source.find_layer(db.LayerInfo(31, 0))
die = next(top.shapes(outline_layer).each()).dbbox()

cells = {}
macros = []
clock_buffers = []
for inst in top.each_inst():
    name = inst.property(1)
    if name is None or name.startswith(("FILLER", "TAP", "PHY_EDGE")):
        continue
    box = inst.cell.dbbox_per_layer(outline_layer).transformed(inst.dcplx_trans)
    if inst.cell.name in ("fakeram_256x128", "fakeregfile_32x46", "thermal_sensor"):
        macros.append((name, inst.cell.name, box))
    elif name.startswith("clkbuf"):
        clock_buffers.append(box)
    else:
        cells[name] = box

pins = []
for layer_index in source.layer_indexes():
    if not source.get_info(layer_index).name.endswith(".LABEL"):
        continue
    for shape in top.shapes(layer_index).each():
        pins.append((shape.text_string, shape.dtext.position()))

# Units: registers by their names, other cells from the nearest register
unit_of = {}
for name in cells:
    for index, (_, pattern, _) in enumerate(UNITS):
        if re.match(pattern, name):
            unit_of[name] = index
            break
named = len(unit_of)

# Scan inputs, clock nets and wide nets (scan enable, resets) would join
# every unit, so the search does not cross them.
neighbours = {}
connection = re.compile(r"\( (\S+) (\S+) \)")
with open(args.def_file) as def_text:
    in_nets = False
    for line in def_text:
        if not in_nets:
            in_nets = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        line = line.lstrip()
        if not line.startswith("- ") or "+ USE CLOCK" in line:
            continue
        members = [instance.replace("\\", "") for instance, pin in connection.findall(line.split(" + ", 1)[0])
                   if pin not in ("SI", "SE")]
        members = [instance for instance in members if instance in cells]
        if len(members) > 32:
            continue
        for member in members:
            neighbours.setdefault(member, []).extend(other for other in members if other != member)

queue = deque(sorted(unit_of))
while queue:
    name = queue.popleft()
    for other in neighbours.get(name, ()):
        if other not in unit_of:
            unit_of[other] = unit_of[name]
            queue.append(other)

# Drawing
picture = db.Layout()
picture.dbu = dbu
canvas = picture.create_cell("ackee_dir")
layer_properties = []
layers = {}


def layer(fill, frame=None, width=1, style=None, hollow=False):
    key = (fill, frame, width, style, hollow)
    if key in layers:
        return layers[key]
    number = len(layer_properties) + 1
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int((frame or fill)[1:], 16)
    properties.dither_pattern = 1 if hollow else 0
    properties.width = width
    if style is not None:
        properties.line_style = style
    layer_properties.append(properties)
    layers[key] = canvas.shapes(picture.layer(number, 0))
    return layers[key]


LEFT, CENTRE, RIGHT = db.HAlign.HAlignLeft, db.HAlign.HAlignCenter, db.HAlign.HAlignRight
BOTTOM, MIDDLE = db.VAlign.VAlignBottom, db.VAlign.VAlignCenter


def label(shapes, string, x, y, size, halign=CENTRE, valign=MIDDLE, vertical=False):
    item = db.DText(string, db.DTrans(1 if vertical else 0, False, x, y))
    item.size = size
    item.halign = halign
    item.valign = valign
    shapes.insert(item)


layer("#f7f7f7", frame="#000000").insert(die)

other_shapes = layer(OTHER_COLOUR)
unit_shapes = [layer(colour) for _, _, colour in UNITS]
for name, box in cells.items():
    index = unit_of.get(name)
    (other_shapes if index is None else unit_shapes[index]).insert(box)
clock_shapes = layer(CLOCK_COLOUR)
for box in clock_buffers:
    clock_shapes.insert(box)

macro_shapes = layer("#ffffff", frame="#404040", width=2)
halo_shapes = layer("#d62728", width=2, style=2, hollow=True)
# Texts take the text colour; the frame colour only paints their origin.
text = layer("#ffffff", frame="#ffffff")
for name, master, box in macros:
    macro_shapes.insert(box)
    centre = box.center()
    if master == "fakeram_256x128":
        bank = re.match(r"g_bank\[(\d+)\]", name).group(1)
        label(text, f"bank {bank}", centre.x, centre.y, 6.0, vertical=True)
    elif master == "fakeregfile_32x46":
        head = re.match(r"g_head\[(\d+)\]", name).group(1)
        label(text, f"SQ{head}", centre.x, centre.y, 3.5, vertical=True)
    else:
        halo = box.enlarged(5.0, 5.0)
        halo_shapes.insert(halo)
        label(text, "sensor", centre.x, centre.y, 4.5)
        label(text, "5 um halo", centre.x, box.bottom - 2.5, 3.0)

# Pins: a tick outward from the die at each pin, coloured by interface
spans = {}
for name, position in pins:
    if name in ("VDD", "VSS"):
        continue
    distances = {"west": position.x - die.left, "east": die.right - position.x,
                 "south": position.y - die.bottom, "north": die.top - position.y}
    edge = min(distances, key=distances.get)
    group = next((group for group in PIN_GROUPS if group[0] == edge and re.match(group[2], name)), None)
    if group is None:
        raise SystemExit(f"picture: pin {name} on the {edge} edge is in no group")
    _, group_label, _, colour, length, shift = group
    if edge == "west":
        tick = db.DBox(die.left - length, position.y - 0.15, die.left, position.y + 0.15)
    elif edge == "east":
        tick = db.DBox(die.right, position.y - 0.15, die.right + length, position.y + 0.15)
    else:
        tick = db.DBox(position.x - 0.15, die.top, position.x + 0.15, die.top + length)
    layer(colour).insert(tick)
    if group_label:
        spans.setdefault((edge, group_label, shift), []).append(position)

for (edge, group_label, shift), positions in spans.items():
    if edge == "north":
        middle = sum(position.x for position in positions) / len(positions)
        label(text, group_label, middle, die.top + 5.0, 4.5, valign=BOTTOM)
        continue
    if group_label.startswith("scan"):
        middle = sorted(position.y for position in positions)[6]
    else:
        middle = (min(position.y for position in positions) + max(position.y for position in positions)) / 2 + shift
    if edge == "west":
        label(text, group_label, die.left - 10.0, middle, 4.5, halign=RIGHT)
    else:
        label(text, group_label, die.right + 6.0, middle, 4.5, halign=LEFT)

# Legend, right of the die below the east pins
legend_x = die.right + 8.0
legend_y = die.bottom + 150.0
step = 7.0
entries = [(name, colour, False) for name, _, colour in UNITS]
entries += [("clock tree", CLOCK_COLOUR, False), ("other buffers", OTHER_COLOUR, False),
            ("SRAM or sensor", "#ffffff", False), ("sensor halo", "#d62728", True)]
for row, (name, colour, hollow) in enumerate(entries):
    y = legend_y - row * step
    swatch = db.DBox(legend_x, y - 2.2, legend_x + 4.4, y + 2.2)
    if hollow:
        halo_shapes.insert(swatch)
    elif colour == "#ffffff":
        macro_shapes.insert(swatch)
    else:
        layer(colour, frame="#404040").insert(swatch)
    label(text, name, legend_x + 7.0, y, 4.5, halign=LEFT)
label(text, "cells by unit", legend_x, legend_y + step, 4.5, halign=LEFT)
label(text, "SQ: snoop queue", legend_x, legend_y - len(entries) * step, 4.5, halign=LEFT)
label(text, f"die {die.width():.1f} x {die.height():.1f} um", legend_x, legend_y - (len(entries) + 1) * step, 4.5,
      halign=LEFT)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.show_layout(picture, False)
for properties in layer_properties:
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

frame = db.DBox(die.left - 66.0, die.bottom - 4.0, die.right + 90.0, die.top + 14.0)
width = round(args.height * frame.width() / frame.height())
view.save_image_with_options(args.out, width, args.height, 0, 1, 0, frame, False)

# The PNG says what made it, in a text chunk ahead of IEND.
with open(args.out, "rb") as png:
    data = png.read()
note = f"Comment\0Generated by flow/picture.py (make picture) from {os.path.basename(args.def_file)}".encode()
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
end = data.rindex(b"IEND") - 4
with open(args.out, "wb") as png:
    png.write(data[:end] + chunk + data[end:])

print(f"picture: {args.out}, {width} x {args.height} px; {len(cells)} cells, {named} by name and "
      f"{len(unit_of) - named} by the netlist in units, {len(clock_buffers)} clock buffers, "
      f"{len(macros)} macros, {len(pins)} pins")
