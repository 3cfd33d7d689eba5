# Windflower GDS stream
import collections
import os
import subprocess
import sys
import time

import pya

start = time.time()


def progress(message):
    print(f"gds: {message} ({time.time() - start:.0f} s)", flush=True)


def fail(message):
    print(f"gds: ERROR {message}", flush=True)
    sys.exit(1)


kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
kit_tech = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.tech/klayout"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
sram_1p = "RM_IHPSG13_1P_512x64_c2_bm_bist"
sram_2p = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Take the DEF, the GDS, the work folder and the analog block's layout from klayout's -rd options
def_path = globals()["def"]
gds_path = globals()["out"]
work = globals().get("work", "build/flow/gds")
ana_path = globals().get("ana", work + "/wf_ana.gds")
lef_files = [
    kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef",
    kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    kit + "/sg13g2_io/lef/sg13g2_io.lef",
    platform + "/lef/bondpad_70x70.lef",
    kit + f"/sg13g2_sram/lef/{sram_1p}.lef",
    kit + f"/sg13g2_sram/lef/{sram_2p}.lef",
    os.path.abspath("views/wf_ana.lef"),
]
stdcell_gds = kit + "/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
layouts = [
    stdcell_gds,
    kit + "/sg13g2_io/gds/sg13g2_io.gds",
    platform + "/gds/bondpad_70x70.gds",
    kit + f"/sg13g2_sram/gds/{sram_1p}.gds",
    kit + f"/sg13g2_sram/gds/{sram_2p}.gds",
    os.path.abspath(ana_path),
]

# Count the DEF's components, pins and vias from its text, to hold the stream to them
via_names = set()
for path in lef_files:
    with open(path) as lef:
        # The kit's technology LEF writes "Via  Via1_YY DEFAULT"
        via_names.update(line.split()[1] for line in lef if len(line.split()) > 1 and line.split()[0].upper() == "VIA")
components = collections.Counter()
pins = set()
def_vias = 0
def_units = 1000
row_ys = []
section = None
with open(def_path) as design:
    for line in design:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and len(words) > 3:
            def_units = int(words[3])
        elif words[0] == "ROW" and len(words) > 4:
            row_ys.append(int(words[4]))
        if words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS") and len(words) > 1:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "VIAS" and words[0] == "-":
            via_names.add(words[1])
        elif section == "COMPONENTS" and words[0] == "-":
            components[words[2]] += 1
        elif section == "PINS" and words[0] == "-":
            pins.add(words[1])
        elif section in ("SPECIALNETS", "NETS"):
            for index, word in enumerate(words):
                if word in via_names:
                    if index + 4 < len(words) and words[index + 1] == "DO" and words[index + 3] == "BY":
                        def_vias += int(words[index + 2]) * int(words[index + 4])
                    else:
                        def_vias += 1
progress(f"DEF has {sum(components.values())} components, {len(pins)} pins and {def_vias} vias")
if not row_ys:
    fail("the DEF has no rows")
row_origin = min(row_ys) / def_units
row_height = 3.78
progress(f"{len(row_ys)} rows from {row_origin:.2f} um, {row_height} um apart")

# Read the DEF with the kit's LEF and the platform's layer map
technology = pya.Technology()
technology.load(platform + "/sg13g2.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
# The technology's map file and LEF list count from the DEF's folder, where a missing technology LEF
# costs every generated via with no more than a warning, so both are given here in full.
lefdef.map_file = platform + "/sg13g2.map"
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
progress(f"read {def_path} into top cell {top.name}")

# Check the vias against the DEF
via_count = 0
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA_"):
        via_count += instance.na * instance.nb if instance.is_regular_array() else 1
cut_layers = [layout.layer(number, 0) for number in (19, 29, 49, 66, 125, 133)]
empty_vias = [cell.name for cell in layout.each_cell() if cell.name.startswith("VIA_")
              and all(cell.shapes(layer).is_empty() for layer in cut_layers)]
if via_count != def_vias or empty_vias:
    fail(f"{via_count} vias streamed of {def_vias} in the DEF, {len(empty_vias)} via cells without cuts")
progress(f"{via_count} vias streamed, as in the DEF")

# Replace each abstract by the kit's or the analog block's layout
sources = {}
row_cells = set()
for path in layouts:
    library = pya.Layout()
    library.read(path)
    mapping = pya.LayerMapping()
    mapping.create_full(layout, library)
    for cell in library.each_cell():
        sources.setdefault(cell.name, (library, mapping, cell))
        if path == stdcell_gds:
            row_cells.add(cell.name)
outline = layout.layer(189, 4)
copied = {}


def copy_cell(library, mapping, source, target):
    target.copy_shapes(source, mapping)
    for instance in source.each_inst():
        child = instance.cell
        # The two SRAM libraries share their leaf cells by name and layout, so each is copied once
        if child.name not in copied:
            copied[child.name] = layout.create_cell(child.name)
            copy_cell(library, mapping, child, copied[child.name])
        array = instance.cell_inst
        array.cell_index = copied[child.name].cell_index()
        target.insert(array)


macros = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index()
          and not cell.name.startswith("VIA_")]
for cell in macros:
    if cell.name not in sources:
        fail(f"no layout for {cell.name}")
    library, mapping, source = sources[cell.name]
    abstract = cell.bbox_per_layer(outline)
    boundary = source.bbox_per_layer(library.layer(189, 4))
    drawn = boundary if not boundary.empty() else source.bbox()
    if drawn != abstract:
        fail(f"{cell.name} is drawn at {drawn}, its LEF outline is {abstract}")
    cell.clear()
    copy_cell(library, mapping, source, cell)
    copied[cell.name] = cell
progress(f"replaced {len(macros)} abstracts with {len(copied) - len(macros)} cells below them")

# Check the instances against the DEF
streamed = collections.Counter(instance.cell.name for instance in top.each_inst()
                               if not instance.cell.name.startswith("VIA_"))
if streamed != components:
    fail(f"instances differ from the DEF: {(streamed - components) + (components - streamed)}")
progress(f"{sum(streamed.values())} instances of {len(streamed)} cells, as in the DEF")

# Copy the port labels onto the pin layers, where Magic takes them as ports
metals = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
labelled = set()
for number in metals.values():
    pin_shapes = top.shapes(layout.layer(number, 2))
    for shape in top.shapes(layout.layer(number, 25)).each(pya.Shapes.STexts):
        pin_shapes.insert(shape.text)
        labelled.add(shape.text_string)
if labelled != pins:
    fail(f"ports without a label: {sorted(pins - labelled)}, labels without a port: {sorted(labelled - pins)}")
progress(f"{len(labelled)} ports labelled on the pin and text layers")

# Draw the seal ring with the kit's script and copy its shapes into the top cell
# The script takes the kit's PCell library, which KLAYOUT_PATH and PDK point it to.
die = top.dbbox_per_layer(outline)
seal_path = os.path.abspath(work + "/sealring.gds")
run = subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", kit_tech + "/tech/scripts/sealring.py",
                      "-rd", f"width={die.width()}", "-rd", f"height={die.height()}",
                      "-rd", f"offset_x={die.left}", "-rd", f"offset_y={die.bottom}", "-rd", f"output={seal_path}"],
                     capture_output=True, text=True,
                     env=dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=kit_tech))
if run.returncode != 0:
    fail(f"sealring.py failed: {run.stdout}{run.stderr}")
seal = pya.Layout()
seal.read(seal_path)
seal_top = seal.top_cell()
seal_top.flatten(True)
mapping = pya.LayerMapping()
mapping.create_full(layout, seal)
top.copy_shapes(seal_top, mapping)
progress(f"added the seal ring around the die of {die.width():.0f} x {die.height():.0f} um")

# Sort the instance outlines into standard cells, SRAMs, bond pads and the rest (pads, analog block), in a
# layout of their own that is searched tile by tile
kind_of = {}
for cell in macros:
    kind_of[cell.cell_index()] = ("fillers" if cell.name.startswith("sg13g2_fill_")
                                  else "cells" if cell.name in row_cells else "srams" if cell.name in (sram_1p, sram_2p)
                                  else "pads" if cell.name == "bondpad_70x70" else "others")
outlines = pya.Layout()
outlines.dbu = layout.dbu
outline_cell = outlines.create_cell("outlines")
for instance in top.each_inst():
    if instance.cell_index in kind_of:
        outline_cell.shapes(outlines.layer(pya.LayerInfo(kind_of[instance.cell_index]))).insert(instance.bbox())

# Keep fill 5 um inside the seal ring, clear of its Activ and pSD by the kit's Seal.b space
seal_ring = pya.Region(top.shapes(layout.layer(39, 0)))
inside = seal_ring.merged().holes().sized(-5000)

# Fill patterns after the kit's fill rules: shapes of one fill cell in um, its steps, the space to other
# shapes, the layers that block it, and the outlines it stays off
# The GatPoly share of the Activ and GatPoly cell is 23%: with 17.5% the placed and filled chip read a global
# GatPoly density of 14.9% against the rule's 15%. The analog block's layout carries the same fill inside.
fills = [
    ("Activ and GatPoly", [(1, 22, 0, 0, 4.0, 4.5), (5, 22, 4.5, 0, 6.5, 4.5)], (7.0, 5.5), 1.6, [],
     ["cells", "fillers", "srams", "pads", "others"]),
    ("Metal1", [(8, 22, 0, 0, 3.0, 3.0)], (4.2, 4.2), 1.0, [(8, 0), (8, 23), (160, 0), (26, 0)],
     ["cells", "fillers", "srams", "pads", "others"]),
    # Metal1 inside the filler cells' rows, between their rails: one 2 um square a row every 2.5 um, 0.5 um
    # off other Metal1 (the rule asks 0.42). Without it a window of the core read 23.1% Metal1 against 25%.
    ("Metal1 in filler rows", [(8, 22, 0, 0, 2.0, 2.0)], (2.5, row_height), 0.5, [(8, 0), (8, 23), (160, 0), (26, 0)],
     ["cells", "srams", "pads", "others"]),
    ("Metal2", [(10, 22, 0, 0, 3.0, 3.0)], (4.2, 4.2), 1.0, [(10, 0), (10, 23), (160, 0), (26, 0)],
     ["srams", "pads", "others"]),
    ("Metal3", [(30, 22, 0, 0, 3.0, 3.0)], (4.2, 4.2), 1.0, [(30, 0), (30, 23), (160, 0), (26, 0)],
     ["srams", "pads", "others"]),
    ("Metal4", [(50, 22, 0, 0, 3.0, 3.0)], (4.2, 4.2), 1.0, [(50, 0), (50, 23), (160, 0), (26, 0)],
     ["srams", "pads", "others"]),
    ("Metal5", [(67, 22, 0, 0, 3.0, 3.0)], (4.2, 4.2), 1.0, [(67, 0), (67, 23), (160, 0), (26, 0)],
     ["pads", "others"]),
    ("TopMetal1", [(126, 22, 0, 0, 5.0, 10.0)], (8.1, 13.1), 3.1, [(126, 0), (126, 23), (160, 0), (26, 0)],
     ["pads", "others"]),
    ("TopMetal2", [(134, 22, 0, 0, 5.0, 10.0)], (8.1, 13.1), 3.1, [(134, 0), (134, 23), (160, 0), (26, 0)],
     ["pads", "others"]),
]

# Fill each layer tile by tile on one grid from the die's origin, so that fill in neighbouring tiles keeps its
# step, then flatten the fill into the top cell
die_box = top.bbox_per_layer(outline)
placed = layout.create_cell("fill_placed")
tile = 250000
for name, shapes, steps, space, blocking, kinds in fills:
    # The filler-row pattern lies only inside the filler cells, on the rows' grid, centred between the rails
    in_fillers = name == "Metal1 in filler rows"
    origin = pya.Point(0, int(round((row_origin + (row_height - 2.0) / 2) / layout.dbu))) if in_fillers else pya.Point(0, 0)
    filler_layer = outlines.layer(pya.LayerInfo("fillers"))
    fill_cell = layout.create_cell("fill_" + name.replace(" ", "_"))
    for number, datatype, *box in shapes:
        fill_cell.shapes(layout.layer(number, datatype)).insert(pya.DBox(*box))
    footprint = fill_cell.bbox()
    # Steps are rounded to the database unit: int() of 3.78 / 0.001 gave 3779 and put run 010's filler-row
    # and top-metal fill off the kit's 5 nm grid (the DRC's *_filler_Offgrid rules)
    row_step = pya.Vector(int(round(steps[0] / layout.dbu)), 0)
    column_step = pya.Vector(0, int(round(steps[1] / layout.dbu)))
    margin = int(round(space / layout.dbu))
    layers = [layout.find_layer(number, datatype) for number, datatype in blocking]
    layers = [layer for layer in layers if layer is not None]
    kind_layers = [outlines.layer(pya.LayerInfo(kind)) for kind in kinds]

    # Search a cell for blocking shapes only if the fill may enter its outline and it draws on the layer
    skipped = [index for index, kind in kind_of.items()
               if kind in kinds or all(layout.cell(index).bbox_per_layer(layer).empty() for layer in layers)]

    for x in range(die_box.left, die_box.right, tile):
        for y in range(die_box.bottom, die_box.top, tile):
            window = pya.Box(x, y, min(x + tile, die_box.right), min(y + tile, die_box.top))
            search = window.enlarged(margin, margin)
            blocked = pya.Region()
            for layer in kind_layers:
                blocked += pya.Region(outline_cell.begin_shapes_rec_touching(layer, search))
            for layer in layers:
                found = top.begin_shapes_rec_touching(layer, search)
                found.unselect_cells(skipped)
                blocked += pya.Region(found)
            region = (inside & pya.Region(window)) - blocked.sized(margin)
            if in_fillers:
                region &= pya.Region(outline_cell.begin_shapes_rec_touching(filler_layer, search))
            placed.fill_region(region, fill_cell.cell_index(), footprint, row_step, column_step, origin)
    count = sum(instance.na * instance.nb if instance.is_regular_array() else 1 for instance in placed.each_inst()
                if instance.cell_index == fill_cell.cell_index())
    progress(f"{name} fill: {count} cells")

# Fill the gaps between the routed wires on Metal2 to Metal5
# The square patterns need 5 um of free metal, which the routed core seldom leaves: run 010's GDS read
# 11.3% Metal2 in the core's worst 800 um window (the kit's rule asks 25%) and 28.5% over the die (35%).
# Here the free metal, 0.5 um off other shapes on the layer and 1 um off TRANS, is opened to the kit's
# minimum fill width of 1 um and cut by 0.5 um slits every 5.4 um, so that no piece grows into a plate, then
# opened again; pieces that then break the fill width or space rules are dropped. The slits' pitch keeps
# each piece within 4.9 um: the kit's rules MxFil.a2 hold every fill polygon's bounding box to 5 um, and
# slits every 6 um left 5.5 um pieces, 232,832 of them flagged on Metal2 to Metal5 in run 013's sign-off. Each tile is worked on an enlarged window and clipped, so that pieces on a tile's edge
# join their neighbours' exactly.
gap_space = int(round(0.5 / layout.dbu))
gap_half_width = int(round(0.5 / layout.dbu))
slit_pitch = int(round(5.4 / layout.dbu))
slit_width = int(round(0.5 / layout.dbu))
fill_space = int(round(0.42 / layout.dbu))
# Metal5 carries the power grid's straps and reached 61.2% over the die with a full gap fill, over the
# kit's maximum of 60% (M5.k), while its emptiest core window had 20.2% without it: there the gap fill is
# kept only in stripes 1.2 um high. Stripes every 3.6 um left run 024's window at (1200, 1200) to (2000, 2000)
# at 24.976% (5.938% wires, 19.037% fill) against M5Fil.h's 25%, with 47.663% over the die (27.689% wires,
# 19.974% fill; runs/025-metal5-density.txt). Every 3.0 um scales the fill by 1.2: about 28.8% in that
# window and 51.7% over the die.
gap_fills = [("Metal2", 10, ["srams", "pads", "others"], None), ("Metal3", 30, ["srams", "pads", "others"], None),
             ("Metal4", 50, ["srams", "pads", "others"], None), ("Metal5", 67, ["pads", "others"], (1.2, 3.0))]
gap_cell = layout.create_cell("fill_gaps")
for name, number, kinds, stripes in gap_fills:
    layers = [layout.find_layer(number, datatype) for datatype in (0, 23)]
    layers = [layer for layer in layers if layer is not None]
    no_fill = [layout.find_layer(160, 0)]
    no_fill = [layer for layer in no_fill if layer is not None]
    trans = layout.find_layer(26, 0)
    placed_fill = layout.find_layer(number, 22)
    kind_layers = [outlines.layer(pya.LayerInfo(kind)) for kind in kinds]
    skipped = [index for index, kind in kind_of.items()
               if kind in kinds or all(layout.cell(index).bbox_per_layer(layer).empty() for layer in layers)]
    target = gap_cell.shapes(layout.layer(number, 22))
    area = 0
    for x in range(die_box.left, die_box.right, tile):
        for y in range(die_box.bottom, die_box.top, tile):
            window = pya.Box(x, y, min(x + tile, die_box.right), min(y + tile, die_box.top))
            work_box = window.enlarged(slit_pitch, slit_pitch)
            search = work_box.enlarged(2 * gap_space, 2 * gap_space)
            blocked = pya.Region()
            for layer in kind_layers:
                blocked += pya.Region(outline_cell.begin_shapes_rec_touching(layer, search))
            for layer in layers + no_fill:
                found = top.begin_shapes_rec_touching(layer, search)
                found.unselect_cells(skipped)
                blocked += pya.Region(found)
            if placed_fill is not None:
                blocked += pya.Region(placed.begin_shapes_rec_touching(placed_fill, search))
                blocked += pya.Region(top.begin_shapes_rec_touching(placed_fill, search))
            keep_off = blocked.sized(gap_space)
            if trans is not None:
                keep_off += pya.Region(top.begin_shapes_rec_touching(trans, search)).sized(int(round(1.0 / layout.dbu)))
            free = (inside & pya.Region(work_box)) - keep_off
            free = free.sized(-gap_half_width).sized(gap_half_width)
            slits = pya.Region()
            first_x = (work_box.left // slit_pitch) * slit_pitch
            first_y = (work_box.bottom // slit_pitch) * slit_pitch
            for slit_x in range(first_x, work_box.right + slit_pitch, slit_pitch):
                slits.insert(pya.Box(slit_x, work_box.bottom, slit_x + slit_width, work_box.top))
            for slit_y in range(first_y, work_box.top + slit_pitch, slit_pitch):
                slits.insert(pya.Box(work_box.left, slit_y, work_box.right, slit_y + slit_width))
            pieces = (free - slits).sized(-gap_half_width).sized(gap_half_width)
            if stripes is not None:
                stripe_height, stripe_pitch = (int(round(value / layout.dbu)) for value in stripes)
                kept = pya.Region()
                for stripe_y in range((work_box.bottom // stripe_pitch) * stripe_pitch, work_box.top, stripe_pitch):
                    kept.insert(pya.Box(work_box.left, stripe_y, work_box.right, stripe_y + stripe_height))
                pieces = (pieces & kept).sized(-gap_half_width).sized(gap_half_width)
            # Opening leaves pieces that meet at a corner: drop every piece that breaks the kit's fill width
            # (1 um) or fill space (0.42 um), before clipping, so that neighbouring tiles drop the same ones
            markers = pieces.width_check(2 * gap_half_width).polygons(1) + pieces.space_check(fill_space).polygons(1)
            pieces = pieces - pieces.interacting(markers)
            pieces = pieces & pya.Region(window)
            area += pieces.area()
            target.insert(pieces)
    progress(f"{name} gap fill: {area * layout.dbu * layout.dbu / 1e6:.2f} mm2")

placed.flatten(True)
top.copy_shapes(placed)
placed.delete()
top.copy_shapes(gap_cell)
gap_cell.delete()

# Check that no device layer fill lies over an instance and no fill over a bond pad or the seal ring
device_fill = pya.Region(top.shapes(layout.layer(1, 22))) + pya.Region(top.shapes(layout.layer(5, 22)))
metal_fill = pya.Region()
for number in metals.values():
    metal_fill += pya.Region(top.shapes(layout.layer(number, 22)))
instances = pya.Region(outline_cell.begin_shapes_rec(outlines.layer(pya.LayerInfo("cells"))))
for kind in ("srams", "pads", "others"):
    instances += pya.Region(outline_cell.begin_shapes_rec(outlines.layer(pya.LayerInfo(kind))))
bond_pads = pya.Region(outline_cell.begin_shapes_rec(outlines.layer(pya.LayerInfo("pads"))))
misplaced = device_fill.overlapping(instances).count() + (device_fill + metal_fill).overlapping(bond_pads).count()
misplaced += (device_fill + metal_fill).not_inside(inside).count()
if misplaced:
    fail(f"{misplaced} fill shapes over instances, bond pads or the seal ring")
progress("no device fill over an instance, no fill over a bond pad or the seal ring")

# Write the stream
# KLayout's default options stamp the write time into the library's and every structure's header (BGNLIB
# and BGNSTR), so two streams of one database differed. Without the stamps the stream depends only on the
# database and the committed files, and scripts/gds_records.py compares two streams record by record.
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(gds_path, options)
progress(f"wrote {gds_path}")
