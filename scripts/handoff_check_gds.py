# Hand-off GDS read-back
import collections
import re
import sys
import time

import pya

start = time.time()

# Take the GDS, the die abstract and the netlist from klayout's -rd options, as in:
# klayout -b -r scripts/handoff_check_gds.py -rd gds=windflower.gds -rd lef=windflower.lef -rd netlist=windflower.v
gds_path = globals()["gds"]
lef_path = globals()["lef"]
netlist_path = globals()["netlist"]
failures = []


def progress(message):
    print(f"check_gds: {message} ({time.time() - start:.0f} s)", flush=True)


def check(condition, message):
    if not condition:
        failures.append(message)
        print(f"check_gds: FAIL {message}", flush=True)
    return condition


# Read the die and the bond pad pins from the abstract
macro = None
size = None
pins = collections.defaultdict(list)
pin = None
with open(lef_path) as lef:
    for line in lef:
        words = line.replace(";", " ").split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and words[1:2] == [pin]:
            pin = None
        elif pin and words[:1] == ["RECT"]:
            pins[pin].append(pya.DBox(*(float(word) for word in words[1:5])))
if macro is None or size is None or not pins:
    print(f"check_gds: FAILED, no macro, size or pins in {lef_path}")
    sys.exit(1)
progress(f"abstract: {macro}, {size[0]:.3f} x {size[1]:.3f} um, {len(pins)} pins")

# Count the netlist's instances by cell
instance_line = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(")
netlist_cells = collections.Counter()
with open(netlist_path) as netlist:
    for line in netlist:
        match = instance_line.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire"):
            netlist_cells[match.group(1)] += 1
progress(f"netlist: {sum(netlist_cells.values())} instances of {len(netlist_cells)} cells")

# Read the stream
layout = pya.Layout()
try:
    layout.read(gds_path)
except Exception as error:
    print(f"check_gds: FAILED, cannot read {gds_path}: {error}")
    sys.exit(1)
tops = layout.top_cells()
progress(f"read {gds_path}: {layout.cells()} cells, top cells {[cell.name for cell in tops]}")

# Check the top cell and the die
if not check(len(tops) == 1, f"{len(tops)} top cells"):
    tops = [cell for cell in tops if cell.name == macro] or tops[:1]
top = tops[0]
check(top.name == macro, f"top cell {top.name}, the abstract names {macro}")
box = top.dbbox()
check(abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3 and abs(box.width() - size[0]) < 1e-3
      and abs(box.height() - size[1]) < 1e-3, f"top cell spans {box}, the die is {size[0]} x {size[1]} um")
progress(f"top cell {top.name} spans {box}")

# Count the instances against the netlist
streamed = collections.Counter()
for instance in top.each_inst():
    name = instance.cell.name
    streamed[name] += instance.na * instance.nb if instance.is_regular_array() else 1
placed = collections.Counter({name: streamed[name] for name in netlist_cells})
missing = {name: netlist_cells[name] - placed[name] for name in netlist_cells if placed[name] != netlist_cells[name]}
check(not missing, f"instances short of the netlist by cell: {dict(list(missing.items())[:10])}")
empty = [name for name in netlist_cells if layout.has_cell(name) and layout.cell(name).bbox().empty()]
check(not empty, f"cells without shapes: {empty[:10]}")
progress(f"{sum(placed.values())} instances of {len(placed)} netlist cells, {sum(streamed.values())} in all")

# Check each pin's bond pad metal and label
# The pins' labels lie on the pads' Metal5 pins for signals and on TopMetal2 for supplies.
top_metal = layout.find_layer(134, 0)
check(top_metal is not None, "no TopMetal2 drawing layer")
labels = set()
for info in layout.layer_infos():
    if info.datatype in (2, 25):
        for shape in top.shapes(layout.layer(info)).each(pya.Shapes.STexts):
            labels.add(shape.text_string)
bare = []
for name, boxes in pins.items():
    for pin_box in boxes:
        dbu_box = pin_box.to_itype(layout.dbu)
        metal = pya.Region(top.begin_shapes_rec_touching(top_metal, dbu_box)) if top_metal is not None else pya.Region()
        if not (pya.Region(dbu_box) - metal).is_empty():
            bare.append(name)
check(not bare, f"pins without TopMetal2 over their bond pad: {sorted(set(bare))[:10]}")
unlabelled = sorted(set(pins) - labels)
check(not unlabelled, f"pins without a label: {unlabelled[:10]}")
progress(f"{sum(len(boxes) for boxes in pins.values())} bond pads under TopMetal2, {len(set(pins) & labels)} pins labelled")

if failures:
    print(f"check_gds: FAILED with {len(failures)} failures")
    sys.exit(1)
print(f"check_gds: pass, {gds_path}")
