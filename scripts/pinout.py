# Pinout and notch figures
import argparse
import os
import re
import sys
import textwrap

import odb

parser = argparse.ArgumentParser(prog="pinout.py")
parser.add_argument("database")
parser.add_argument("output")
parser.add_argument("--run", default="")
parser.add_argument("--table", default="doc/interface.rst")
parser.add_argument("--gds", default="")
parser.add_argument("--notch", default="")
args = parser.parse_args()
failures = []


def fail(message):
    failures.append(message)
    print(f"pinout: FAIL {message}")


def stop(message):
    print(f"pinout: FAILED, {message}")
    sys.exit(1)


if not args.run:
    stop("no run named for the database (--run, or RUN= for make)")
gds_path = args.gds or os.path.splitext(args.database)[0] + ".gds"
for path in (args.database, gds_path, args.table):
    if not os.path.isfile(path):
        stop(f"no file {path}")

# Read the database
print(f"pinout: reading {args.database}")
db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()


def um(value):
    return value / unit


def corners(box):
    return (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))


die = block.getDieArea()
core = block.getCoreArea()
die_x0, die_y0, die_x1, die_y1 = corners(die)
print(f"pinout: die {die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um")

# Sort the pad cells by edge
supply_masters = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
                  "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
supply_pins = {"vdd": "VDD", "vss": "VSS", "iovdd": "IOVDD", "iovss": "IOVSS"}
directions = {"INPUT": "in", "OUTPUT": "out", "INOUT": "analog"}
bond_master = "bondpad_70x70"
pads = []
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if not master.startswith("sg13g2_IOPad"):
        continue
    name = inst.getName().replace("\\", "")
    for pin, net_name in supply_pins.items():
        iterm = inst.findITerm(pin)
        if iterm is None or iterm.getNet() is None or iterm.getNet().getName() != net_name:
            fail(f"pad {name}: its {pin} pin is not on {net_name}")
    x0, y0, x1, y1 = corners(inst.getBBox())
    gaps = {"west": x0 - die_x0, "east": die_x1 - x1, "south": y0 - die_y0, "north": die_y1 - y1}
    edge = min(gaps, key=gaps.get)
    pad = {"inst": inst, "name": name, "master": master, "edge": edge, "box": (x0, y0, x1, y1),
           "inset": gaps[edge], "along": (x0 + x1) / 2 if edge in ("south", "north") else (y0 + y1) / 2}
    if master in supply_masters:
        pad["signal"] = supply_masters[master]
        pad["net"] = block.findNet(pad["signal"])
        pad["direction"] = pad["net"].getSigType().lower() if pad["net"] else "?"
        pad["domain"] = "core" if pad["signal"] in ("VDD", "VSS") else "I/O"
    else:
        iterm = inst.findITerm("pad")
        net = iterm.getNet() if iterm else None
        bterms = list(net.getBTerms()) if net else []
        if len(bterms) != 1:
            fail(f"pad {name} has {len(bterms)} ports on its pad pin, not one")
            continue
        pad["signal"] = bterms[0].getName()
        pad["net"] = net
        pad["direction"] = directions.get(bterms[0].getIoType(), bterms[0].getIoType().lower())
        pad["domain"] = "I/O"
    pads.append(pad)
print(f"pinout: {len(pads)} pad cells")
if len(pads) != 92:
    fail(f"the ring holds {len(pads)} pads, not 92")

# Match each pad to its bond pad
# place_bondpad names each bond pad after its pad cell; the bond pad must also stand between that cell
# and the die edge, on the same net.
bonds = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()
         if inst.getMaster().getName() == bond_master}
print(f"pinout: {len(bonds)} bond pads")
used = set()
for pad in pads:
    bond = bonds.get("IO_BOND_" + pad["name"])
    if bond is None:
        fail(f"pad {pad['name']} has no bond pad")
        continue
    used.add(bond.getName().replace("\\", ""))
    bx0, by0, bx1, by1 = corners(bond.getBBox())
    x0, y0, x1, y1 = pad["box"]
    outside = {"west": bx1 <= x0, "east": bx0 >= x1, "south": by1 <= y0, "north": by0 >= y1}[pad["edge"]]
    centre_x, centre_y = (bx0 + bx1) / 2, (by0 + by1) / 2
    beside = x0 <= centre_x <= x1 if pad["edge"] in ("south", "north") else y0 <= centre_y <= y1
    if not (outside and beside):
        fail(f"bond pad of {pad['name']} at ({centre_x:.2f}, {centre_y:.2f}) is not outside its pad cell")
    bond_pin = bond.findITerm("pad")
    bond_net = bond_pin.getNet() if bond_pin else None
    if bond_net is None or pad["net"] is None or bond_net.getId() != pad["net"].getId():
        fail(f"bond pad of {pad['name']} is not on {pad['signal']}")
    pad["bond"] = (centre_x, centre_y)
    pad["bond_box"] = (bx0, by0, bx1, by1)
stray = sorted(set(bonds) - used)
if stray:
    fail(f"{len(stray)} bond pads belong to no pad cell, such as {stray[:3]}")

# Number counter-clockwise from the south-west corner
order = [("south", False), ("east", False), ("north", True), ("west", True)]
number = 0
for edge, reverse in order:
    members = sorted((pad for pad in pads if pad["edge"] == edge), key=lambda pad: pad["along"])
    for position, pad in enumerate(members, start=1):
        pad["position"] = position
    for pad in (reversed(members) if reverse else members):
        number += 1
        pad["number"] = number
    print(f"pinout: {edge}: {len(members)} pads")
numbered = sorted((pad for pad in pads if "number" in pad), key=lambda pad: pad["number"])


# Read the interface document's list tables
def list_tables(path):
    tables = []
    rows = None
    for line in open(path).read().splitlines():
        if line.startswith(".. list-table::"):
            rows = []
            tables.append(rows)
            continue
        if rows is None:
            continue
        if line and not line.startswith(" "):
            rows = None
            continue
        row_start = re.match(r"^\s*\* -(?: (.*))?$", line)
        cell_start = re.match(r"^\s+-(?: (.*))?$", line)
        if row_start:
            rows.append([(row_start.group(1) or "").strip()])
        elif cell_start and rows:
            rows[-1].append((cell_start.group(1) or "").strip())
        elif line.strip() and not line.strip().startswith(":") and rows:
            rows[-1][-1] = (rows[-1][-1] + " " + line.strip()).strip()
    return tables


def find_table(tables, header):
    for rows in tables:
        if rows and [cell.lower() for cell in rows[0]] == header:
            return rows[1:]
    stop(f"{args.table} has no table headed {', '.join(header)}")


def expand(name):
    name = name.strip("`")
    bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", name)
    if not bus:
        return [name]
    high, low = int(bus.group(2)), int(bus.group(3))
    return [f"{bus.group(1)}[{index}]" for index in range(min(high, low), max(high, low) + 1)]


print(f"pinout: comparing with {args.table}")
tables = list_tables(args.table)
pin_rows = find_table(tables, ["pin", "direction", "clock", "function"])
cell_rows = find_table(tables, ["pad cell", "pins", "pads"])

# Compare signals and directions
expected = {}
for row in pin_rows:
    if len(row) != 4 or not row[0].startswith("``"):
        stop(f"unparsed pin table row {row}")
    for name in expand(row[0]):
        expected[name] = row[1]
found = {pad["signal"]: pad for pad in pads if pad["master"] not in supply_masters}
for name in sorted(set(expected) - set(found)):
    fail(f"{name} is in the pin table but has no pad")
for name in sorted(set(found) - set(expected)):
    fail(f"{name} has a pad but is not in the pin table")
for name in sorted(set(expected) & set(found)):
    if expected[name] != found[name]["direction"]:
        fail(f"{name} is {found[name]['direction']} in the database and {expected[name]} in the pin table")
print(f"pinout: {len(expected)} pins in the pin table, {len(found)} signal pads")

# Compare pad cells and pad counts
listed = set()
for row in cell_rows:
    if len(row) != 3 or not row[2].isdigit():
        stop(f"unparsed pad cell table row {row}")
    master = row[0].strip("`")
    count = int(row[2])
    listed.add(master)
    kind = re.match(r"^every (input|output|analog pin)$", row[1])
    if kind:
        direction = {"input": "in", "output": "out", "analog pin": "analog"}[kind.group(1)]
        members = [pad for pad in found.values() if pad["direction"] == direction]
        wrong = sorted(pad["signal"] for pad in members if pad["master"] != master)
        if wrong:
            fail(f"{len(wrong)} {direction} pins are not on {master}, such as {wrong[:3]}")
    else:
        supply = row[1].split(",")[0].strip()
        if supply not in supply_pins.values():
            stop(f"unparsed pad cell table row {row}")
        members = [pad for pad in pads if pad["master"] in supply_masters and pad["signal"] == supply]
        wrong = sorted(pad["name"] for pad in members if pad["master"] != master)
        if wrong:
            fail(f"{len(wrong)} {supply} pads are not {master}, such as {wrong[:3]}")
    placed = len([pad for pad in pads if pad["master"] == master])
    if placed != count:
        fail(f"{placed} {master} pads in the database, {count} in the pad cell table")
for master in sorted(set(pad["master"] for pad in pads) - listed):
    fail(f"{master} is not in the pad cell table")

# Read the seal ring and the fill from the GDS
# Only these layers are read, which takes seconds on the full stream.
print(f"pinout: reading {gds_path}")
try:
    import klayout.db as kdb
except ImportError:
    stop("the klayout module cannot be imported")
gds_layers = {"outline": (189, 4), "EdgeSeal": (39, 0), "TopMetal1 drawn": (126, 0), "TopMetal2 drawn": (134, 0),
              "Activ fill": (1, 22), "GatPoly fill": (5, 22), "Metal1 fill": (8, 22), "Metal2 fill": (10, 22),
              "Metal3 fill": (30, 22), "Metal4 fill": (50, 22), "Metal5 fill": (67, 22),
              "TopMetal1 fill": (126, 22), "TopMetal2 fill": (134, 22)}
layer_map = kdb.LayerMap()
for index, (number, datatype) in enumerate(gds_layers.values()):
    layer_map.map(kdb.LayerInfo(number, datatype), index)
options = kdb.LoadLayoutOptions()
options.layer_map = layer_map
options.create_other_layers = False
layout = kdb.Layout()
layout.read(gds_path, options)
top = layout.top_cell()


def gds_layer(name):
    return layout.find_layer(*gds_layers[name])


def gds_box(x0, y0, x1, y1):
    return kdb.Region(kdb.DBox(x0, y0, x1, y1).to_itype(layout.dbu))


outline = top.dbbox_per_layer(gds_layer("outline")) if gds_layer("outline") is not None else None
if outline is None or outline.empty() or abs(outline.left - die_x0) > 0.001 or abs(outline.right - die_x1) > 0.001 \
        or abs(outline.bottom - die_y0) > 0.001 or abs(outline.top - die_y1) > 0.001:
    fail(f"the GDS's outline {outline} is not the database's die")

# Measure the seal ring's EdgeSeal band from each die edge
seal = kdb.Region(top.shapes(gds_layer("EdgeSeal"))).merged() if gds_layer("EdgeSeal") is not None else kdb.Region()
seal_band = None
if seal.count() != 1 or seal.holes().count() != 1:
    fail(f"the GDS's EdgeSeal layer is not one closed ring ({seal.count()} polygons)")
else:
    outer = seal.bbox().to_dtype(layout.dbu)
    inner = seal.holes().bbox().to_dtype(layout.dbu)
    outer_insets = {round(outer.left - die_x0, 3), round(die_x1 - outer.right, 3), round(outer.bottom - die_y0, 3),
                    round(die_y1 - outer.top, 3)}
    inner_insets = {round(inner.left - die_x0, 3), round(die_x1 - inner.right, 3), round(inner.bottom - die_y0, 3),
                    round(die_y1 - inner.top, 3)}
    if len(outer_insets) != 1 or len(inner_insets) != 1:
        fail(f"the seal ring is not the same on every edge: outer {outer_insets}, inner {inner_insets}")
    else:
        seal_band = (outer_insets.pop(), inner_insets.pop())
        print(f"pinout: seal ring from {seal_band[0]:.2f} to {seal_band[1]:.2f} um in from the die edge")

# Find the notch from its routing blockages and the analog block
analog_blocks = [inst for inst in block.getInsts() if inst.getMaster().getName() == "wf_ana"]
if len(analog_blocks) != 1:
    stop(f"{len(analog_blocks)} wf_ana instances in the database, not one")
ana = analog_blocks[0]
ana_box = corners(ana.getBBox())
blockages = {}
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    blockages.setdefault(corners(box), []).append(box.getTechLayer().getName())
if not blockages:
    stop("the database has no routing blockages, so the notch cannot be found")
boxes = list(blockages) + [ana_box]
notch = (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes),
         max(box[3] for box in boxes))
print(f"pinout: notch ({notch[0]:.2f}, {notch[1]:.2f}) to ({notch[2]:.2f}, {notch[3]:.2f})")


def inside_notch(box):
    return box[2] > notch[0] + 0.01 and box[0] < notch[2] - 0.01 and box[3] > notch[1] + 0.01 \
        and box[1] < notch[3] - 0.01


rows_in_notch = [row.getName() for row in block.getRows() if inside_notch(corners(row.getBBox()))]
if rows_in_notch:
    fail(f"{len(rows_in_notch)} rows reach into the notch")
cells_in_notch = [inst.getName() for inst in block.getInsts()
                  if inst.getMaster().getType() == "CORE" and inside_notch(corners(inst.getBBox()))]
if cells_in_notch:
    fail(f"{len(cells_in_notch)} standard cells in the notch, such as {cells_in_notch[:3]}")

# Collect the analog block's pins in chip coordinates
pins = []
for iterm in ana.getITerms():
    mterm = iterm.getMTerm()
    for layer, rect in iterm.getGeometries():
        pins.append({"name": mterm.getName(), "use": mterm.getSigType().lower(),
                     "direction": mterm.getIoType().lower(), "layer": layer.getName(), "box": corners(rect),
                     "net": iterm.getNet()})
kinds = {"signal": 0, "analog": 1, "power": 2, "ground": 3}
pins.sort(key=lambda pin: (kinds.get(pin["use"], 4), pin["box"][0] if pin["use"] == "signal" else pin["box"][1]))
print(f"pinout: wf_ana has {len(set(pin['name'] for pin in pins))} pins, {len(pins)} shapes")
if not pins:
    fail("wf_ana has no pin shapes")

# Follow each analog pin to its pad
pad_of_inst = {pad["inst"].getId(): pad for pad in pads}
layer_order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
wire_codes = odb.dbWireDecoder
connections = []
for pin in pins:
    if pin["use"] != "analog":
        continue
    net = pin["net"]
    ends = [iterm for iterm in net.getITerms() if iterm.getInst().getId() in pad_of_inst] if net else []
    if len(ends) != 1:
        fail(f"wf_ana pin {pin['name']} does not reach exactly one pad")
        continue
    pad = pad_of_inst[ends[0].getInst().getId()]
    layers = set()
    wire = net.getWire()
    if wire is None:
        fail(f"wf_ana pin {pin['name']} is not routed to its pad")
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        code = decoder.next()
        if code == wire_codes.END_DECODE:
            break
        if code in (wire_codes.PATH, wire_codes.JUNCTION, wire_codes.SHORT, wire_codes.VWIRE):
            layers.add(decoder.getLayer().getName())
    connections.append({"pin": pin["name"], "pad": pad, "pad_pin": ends[0].getMTerm().getName(),
                        "length": um(wire.getLength()), "layers": sorted(layers, key=layer_order.index)})

# Count the grid's straps and vias over the analog block
grid = {}
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    counts = {"TopMetal1": 0, "TopMetal2": 0, "Metal5 to TopMetal1": 0}
    for swire in net.getSWires() if net else []:
        for shape in swire.getWires():
            box = corners(shape)
            if not (box[2] > ana_box[0] and box[0] < ana_box[2] and box[3] > ana_box[1] and box[1] < ana_box[3]):
                continue
            if shape.isVia():
                via = shape.getTechVia() or shape.getBlockVia()
                if via and via.getBottomLayer().getName() == "Metal5" and via.getTopLayer().getName() == "TopMetal1":
                    counts["Metal5 to TopMetal1"] += 1
            elif shape.getTechLayer().getName() in counts:
                counts[shape.getTechLayer().getName()] += 1
    grid[net_name] = counts
    print(f"pinout: {net_name} over wf_ana: {counts}")
    if counts["Metal5 to TopMetal1"] == 0:
        fail(f"no via joins wf_ana's {net_name} stripes to the TopMetal1 straps")

# Measure the layers in and beside the analog block
ana_region = gds_box(*ana_box)
rest_region = gds_box(*notch) - ana_region
densities = []
for name in gds_layers:
    if name in ("outline", "EdgeSeal") or gds_layer(name) is None:
        continue
    shapes = kdb.Region(top.begin_shapes_rec(gds_layer(name)))
    densities.append((name, 100.0 * (shapes & ana_region).area() / ana_region.area(),
                      100.0 * (shapes & rest_region).area() / rest_region.area()))

if failures:
    print(f"pinout: FAILED with {len(failures)} failures")
    sys.exit(1)


# Write simple tables and wrapped paragraphs
def table(header, rows, caption=""):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    border = "  ".join("=" * width for width in widths)
    indent = "   " if caption else ""

    def line(cells):
        return (indent + "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths))).rstrip()

    lines = [f".. table:: {caption}", ""] if caption else []
    return lines + [indent + border, line(header), indent + border] + [line(row) for row in rows] + \
        [indent + border, ""]


def paragraph(text):
    return textwrap.wrap(text, width=110) + [""]


def point(x, y):
    return f"{x:.2f}, {y:.2f}"


def layer_range(layers):
    ordered = sorted(layers, key=layer_order.index)
    first, last = layer_order.index(ordered[0]), layer_order.index(ordered[-1])
    if last - first + 1 == len(ordered) and len(ordered) > 2:
        return f"{ordered[0]} to {ordered[-1]}"
    return ", ".join(ordered)


def span(box):
    return f"{box[2] - box[0]:.2f} x {box[3] - box[1]:.2f}"


source = f"the final database of run {args.run} (``{args.database}``) and its GDS"
header = [f".. Generated by scripts/pinout.py from {source}.", "   Regenerate it with make pinout, not by hand.", ""]

# Describe the die and the ring
bond_size = numbered[0]["bond_box"][2] - numbered[0]["bond_box"][0]
bond_inset = min(min(pad["bond_box"][0] - die_x0, die_x1 - pad["bond_box"][2], pad["bond_box"][1] - die_y0,
                     die_y1 - pad["bond_box"][3]) for pad in numbered)
pad_inset = min(pad["inset"] for pad in numbered)
pad_sizes = set()
for pad in numbered:
    width, height = pad["box"][2] - pad["box"][0], pad["box"][3] - pad["box"][1]
    pad_sizes.add((round(width, 3), round(height, 3)) if pad["edge"] in ("south", "north")
                  else (round(height, 3), round(width, 3)))
if len(pad_sizes) != 1:
    stop(f"pad cells of more than one size: {sorted(pad_sizes)}")
pad_width, pad_depth = pad_sizes.pop()
core_box = corners(core)
text = header + ["Windflower-DTU pinout", "=====================", ""]
text += paragraph(f"This pinout is generated by ``scripts/pinout.py`` from {source}. The script holds the pads to "
                  "the pin table and the pad cell table of the Windflower-DTU interface document, and stops on any "
                  "difference in the signals, their directions, their pad cells or the number of pads of each "
                  "kind. Coordinates are in um from the lower-left corner of the die.")
text += ["Die and ring", "------------", ""]
text += table(["item", "value"], [
    ["die", f"{die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um"],
    ["seal ring", f"EdgeSeal ring {seal_band[0]:.2f} to {seal_band[1]:.2f} um in from every die edge"],
    ["bond pads", f"{len(numbered)} {bond_master}, {bond_size:.2f} um square, {bond_inset:.2f} to "
                  f"{bond_inset + bond_size:.2f} um in from the die edge"],
    ["pad cells", f"{pad_width:.2f} um wide and {pad_depth:.2f} um deep, {pad_inset:.2f} to "
                  f"{pad_inset + pad_depth:.2f} um in from the die edge"],
    ["core box", f"({point(*core_box[:2])}) to ({point(*core_box[2:])}), {span(core_box)} um"],
    ["notch", f"({point(*notch[:2])}) to ({point(*notch[2:])}), {span(notch)} um, lower right of the core box"],
])
text += paragraph("The seal ring is drawn into the GDS by the kit's seal ring script, so the database does not "
                  "hold it. The notch holds the analog block ``wf_ana``, which the integration notes describe.")

# List the pads
supply_count = {name: len([pad for pad in pads if pad["master"] in supply_masters and pad["signal"] == name])
                for name in supply_pins.values()}
analog_pads = len([pad for pad in found.values() if pad["direction"] == "analog"])
text += ["Pads", "----", ""]
text += paragraph(f"The ring holds {len(numbered)} pads: {len(found) - analog_pads} digital and {analog_pads} "
                  f"analog signal pads, {supply_count['VDD']} VDD, {supply_count['VSS']} VSS, "
                  f"{supply_count['IOVDD']} IOVDD and {supply_count['IOVSS']} IOVSS. Pads are numbered "
                  "counter-clockwise from the south-west corner. Pad 1 is the westernmost pad of the south edge, "
                  "and the numbers run east along the south edge, north along the east edge, west along the north "
                  "edge and south along the west edge. The position counts the pads of one edge from its west or "
                  "south end, as the floorplan lists them.")
text += paragraph("The domain is the supply that a pad belongs to: core for the VDD and VSS pads, and I/O for the "
                  "IOVDD and IOVSS pads and every signal pad. Every pad cell's vdd, vss, iovdd and iovss pins are "
                  "on the VDD, VSS, IOVDD and IOVSS nets. The last two columns give the centre of the pad's bond "
                  "pad.")
text += table(["pad", "edge", "position", "pad cell", "signal", "direction", "domain", "bond pad x", "bond pad y"],
              [[pad["number"], pad["edge"], pad["position"], pad["master"], pad["signal"], pad["direction"],
                pad["domain"], f"{pad['bond'][0]:.2f}", f"{pad['bond'][1]:.2f}"] for pad in numbered])
print(f"pinout: writing {args.output}")
with open(args.output, "w") as output:
    output.write("\n".join(text))

# Write the notch figures for the integration notes
if args.notch:
    text = header + paragraph(f"The tables below are generated by ``scripts/pinout.py`` from {source}. "
                              "Coordinates are in um from the lower-left corner of the die.")
    outlines = [["die", point(die_x0, die_y0), point(die_x1, die_y1), span(corners(die))],
                ["core box", point(*core_box[:2]), point(*core_box[2:]), span(core_box)],
                ["notch", point(*notch[:2]), point(*notch[2:]), span(notch)],
                [f"wf_ana ({ana.getName()}, {ana.getOrient()})", point(*ana_box[:2]), point(*ana_box[2:]),
                 span(ana_box)]]
    outlines += [[f"routing blockage, {layer_range(layers)}", point(*box[:2]), point(*box[2:]), span(box)]
                 for box, layers in sorted(blockages.items())]
    text += table(["outline", "lower left", "upper right", "size"], outlines,
                  "Notch, analog block and routing blockages")
    text += table(["pin", "use", "direction", "layer", "lower left", "upper right"],
                  [[pin["name"], pin["use"], pin["direction"], pin["layer"], point(*pin["box"][:2]),
                    point(*pin["box"][2:])] for pin in pins], "Pins of wf_ana in chip coordinates")
    text += table(["wf_ana pin", "pad", "pad cell pin", "route", "layers"],
                  [[item["pin"], f"{item['pad']['signal']} (pad {item['pad']['number']}, {item['pad']['edge']})",
                    item["pad_pin"], f"{item['length']:.2f} um", ", ".join(item["layers"])] for item in connections],
                  "Analog pins and their pads")
    text += table(["net", "TopMetal1 straps", "TopMetal2 straps", "Metal5 to TopMetal1 vias"],
                  [[net, counts["TopMetal1"], counts["TopMetal2"], counts["Metal5 to TopMetal1"]]
                   for net, counts in grid.items()], "Supply straps over wf_ana and vias onto its stripes")
    text += table(["GDS layer", "inside wf_ana", "rest of the notch"],
                  [[name, f"{inside:.1f}%", f"{rest:.1f}%"] for name, inside, rest in densities],
                  "Layer density in the GDS")
    print(f"pinout: writing {args.notch}")
    with open(args.notch, "w") as output:
        output.write("\n".join(text))
print("pinout: passed")
