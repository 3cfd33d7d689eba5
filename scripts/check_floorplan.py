# Floorplan and scan check
import glob
import os
import re
import sys

import odb

# Take the placed database and, optionally, the floorplan stage's size report, as in:
# openroad -python -exit scripts/check_floorplan.py DATABASE [REPORT]
database = sys.argv[1]
failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print(f"check_floorplan: FAIL {message}")
    return condition


print(f"check_floorplan: reading {database}")
if not os.path.isfile(database):
    print(f"check_floorplan: FAILED, no database {database}")
    sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()


def um(value):
    return value / unit


# Core box and notch
# The notch is the lower right of the core box, 35% of its width by 40% of its height, within a row
# height or a site of rounding.
core = block.getCoreArea()
core_x0, core_y0, core_x1, core_y1 = um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax())
core_width = core_x1 - core_x0
core_height = core_y1 - core_y0
notch_x0 = core_x1 - 0.35 * core_width
notch_y1 = core_y0 + 0.40 * core_height
print(f"check_floorplan: core box {core_width:.2f} x {core_height:.2f} um, notch from x {notch_x0:.2f}, "
      f"up to y {notch_y1:.2f}")

die = block.getDieArea()
die_width = um(die.xMax() - die.xMin())
check(die_width >= 2840 + 2 * 140, f"die {die_width:.0f} um is below the 2,840 um ring and its seal ring")


# Release 1.0's die, core box and pad ring
# Every release from 1.1 on drops in where release 1.0 sits, so the die, the core box and each pad ring
# cell's origin and orientation must equal release 1.0's, which flow/floorplan-1.0.txt holds.
print("check_floorplan: die, core box and pads against release 1.0")
release_die = release_core = None
release_pads = {}
try:
    for line in open("flow/floorplan-1.0.txt"):
        words = line.split()
        if words and words[0] == "die":
            release_die = tuple(float(word) for word in words[1:5])
        elif words and words[0] == "core":
            release_core = tuple(float(word) for word in words[1:5])
        elif words and words[0] == "pad":
            release_pads[words[1]] = (float(words[2]), float(words[3]), words[4])
except (OSError, ValueError, IndexError):
    pass
if check(release_die and release_core and release_pads, "cannot read release 1.0's floorplan from flow/floorplan-1.0.txt"):
    die_box = (um(die.xMin()), um(die.yMin()), um(die.xMax()), um(die.yMax()))
    check(all(abs(a - b) < 0.005 for a, b in zip(die_box, release_die)),
          f"die {die_box} is not release 1.0's {release_die}")
    check(all(abs(a - b) < 0.005 for a, b in zip((core_x0, core_y0, core_x1, core_y1), release_core)),
          f"core box {(core_x0, core_y0, core_x1, core_y1)} is not release 1.0's {release_core}")
    ring = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_IOPad") or master == "sg13g2_Corner":
            x, y = inst.getLocation()
            ring[inst.getName().replace("\\", "")] = (um(x), um(y), inst.getOrient())
    moved = []
    for name, (x, y, orient) in sorted(release_pads.items()):
        place = ring.get(name)
        if place is None:
            moved.append(f"{name} is missing")
        elif abs(place[0] - x) >= 0.005 or abs(place[1] - y) >= 0.005 or place[2] != orient:
            moved.append(f"{name} at ({place[0]:.2f}, {place[1]:.2f}) {place[2]}, not ({x:.2f}, {y:.2f}) {orient}")
    moved += [f"{name} is not in release 1.0" for name in sorted(ring) if name not in release_pads]
    for line in moved[:5]:
        print(f"check_floorplan: pad {line}")
    check(not moved, f"pad ring cells differ from release 1.0: {len(moved)}")
    print(f"check_floorplan: {len(ring)} pad ring cells, {len(moved)} differ from release 1.0")


def in_notch(box, margin=4.0):
    return um(box.xMax()) > notch_x0 + margin and um(box.yMin()) < notch_y1 - margin


# Utilization as the plan defines it
print("check_floorplan: utilization")
cell_area = 0.0
sram_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = um(master.getWidth()) * um(master.getHeight())
    if master.getType() == "CORE":
        cell_area += area
    elif master.getName().startswith("RM_IHPSG13"):
        sram_area += area
notch_area = (core_x1 - notch_x0) * (notch_y1 - core_y0)
utilization = 100.0 * (cell_area + sram_area) / (core_width * core_height - notch_area)
print(f"check_floorplan: cells {cell_area:.0f} um2, SRAMs {sram_area:.0f} um2, "
      f"utilization {utilization:.1f}% of the core box less the notch")
check(sram_area > 0, "no SRAMs in the design")
check(utilization <= 70.0, f"placed utilization {utilization:.1f}% leaves no room for the clock tree and repair")

# Utilization at the floorplan
# At the floorplan the netlist has no scan flops or repair buffers. The specification's starting
# utilization is 53%: the floorplan stage sizes the die to it, and the check holds the figure that the
# stage reports to within half a point, so that a die that is too large or too small fails.
size_report = sys.argv[2] if len(sys.argv) > 2 else "build/flow/reports/floorplan_size.txt"
try:
    text = open(size_report).read()
    floorplan_utilization = float(re.search(r"^utilization\s+([\d.]+)%", text, re.M).group(1))
    reported_die = float(re.search(r"^die\s+([\d.]+) um square", text, re.M).group(1))
    print(f"check_floorplan: {size_report}: floorplan utilization {floorplan_utilization:.1f}%, "
          f"die {reported_die:.2f} um")
    check(abs(floorplan_utilization - 53.0) <= 0.5,
          f"floorplan utilization {floorplan_utilization:.1f}% is not within half a point of 53%")
    check(abs(reported_die - die_width) < 0.01,
          f"the floorplan report's die {reported_die:.2f} um is not the database's {die_width:.2f} um")
except (OSError, AttributeError):
    check(False, f"cannot read the utilization and die from {size_report}")

# Pads by side
print("check_floorplan: pads")
die_x0, die_y0, die_x1, die_y1 = um(die.xMin()), um(die.yMin()), um(die.xMax()), um(die.yMax())
supply_masters = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
                  "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
sides = {"west": [], "south": [], "east": [], "north": []}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if not master.startswith("sg13g2_IOPad"):
        continue
    if master in supply_masters:
        name = supply_masters[master]
    else:
        net = inst.findITerm("pad").getNet()
        bterms = list(net.getBTerms()) if net else []
        check(len(bterms) == 1, f"pad {inst.getName()} has no port")
        name = bterms[0].getName() if bterms else "?"
    box = inst.getBBox()
    x = (um(box.xMin()) + um(box.xMax())) / 2
    y = (um(box.yMin()) + um(box.yMax())) / 2
    if um(box.xMin()) < die_x0 + 400 and die_y0 + 320 < y < die_y1 - 320:
        sides["west"].append((y, name, box))
    elif um(box.xMax()) > die_x1 - 400 and die_y0 + 320 < y < die_y1 - 320:
        sides["east"].append((y, name, box))
    elif um(box.yMin()) < die_y0 + 400:
        sides["south"].append((x, name, box))
    else:
        sides["north"].append((x, name, box))
for side in sides:
    sides[side].sort(key=lambda entry: entry[0])
    print(f"check_floorplan: {side}: {len(sides[side])} pads")

phy = ["phy_clk", "phy_valid", "phy_cw_start", "phy_uncorr"] + [f"phy_data[{i}]" for i in range(16)] + \
      [f"phy_line[{i}]" for i in range(2)]
output_group = ["out_clk", "out_valid", "out_ready", "out_sof", "out_eof"] + \
               [f"out_data[{i}]" for i in range(32)] + [f"out_line[{i}]" for i in range(2)] + \
               [f"out_bytes[{i}]" for i in range(2)]
control = ["clk_core", "rst_n", "test_mode", "scan_en"]
spi = ["spi_sclk", "spi_csn", "spi_mosi", "spi_miso"]
analog = ["ana_vbg", "ana_rext", "ana_atest"]


def names(side, kinds=None):
    return [name for _, name, _ in sides[side] if kinds is None or name in kinds]


def counts(side):
    found = {}
    for name in names(side):
        kind = name if name in supply_masters.values() else "signal"
        found[kind] = found.get(kind, 0) + 1
    return found


check(sum(len(entries) for entries in sides.values()) == 92, "the ring does not hold 92 pads")

# West: 16 PHY pins with phy_clk in the middle, two core supply pairs and one I/O pair, in that order
west = names("west")
west_phy = names("west", phy)
check(len(west_phy) == 16, f"west edge has {len(west_phy)} PHY pins, not 16")
check(counts("west").get("VDD") == 2 and counts("west").get("VSS") == 2 and counts("west").get("IOVDD") == 1
      and counts("west").get("IOVSS") == 1, f"west supplies {counts('west')}")
check(len(west) == 22 and west[:16] == west_phy, "west edge does not start with its PHY group")
if "phy_clk" in west_phy:
    check(abs(west_phy.index("phy_clk") - 7.5) <= 1, "phy_clk is not in the middle of the west PHY group")

# South: the other six PHY pins at the west end, one supply set, control, SPI, nothing beside the notch
south = names("south")
check(len(south) == 18, f"south edge has {len(south)} pads, not 18")
check(set(south[:6]) <= set(phy) and len(names("south", phy)) == 6, "south edge does not start with six PHY pins")
check(sorted(south[6:10]) == ["IOVDD", "IOVSS", "VDD", "VSS"], "south supplies do not follow the PHY pins")
check(set(south[10:]) == set(control + spi), "south edge lacks its control and SPI pins after the supplies")
check(all(um(box.xMax()) <= notch_x0 for _, _, box in sides["south"]), "a south pad stands beside the notch")

# East: analog pads and fillers beside the notch, then 14 output pins and one supply set above it
east_beside = [name for y, name, box in sides["east"] if um(box.yMin()) < notch_y1]
east_above = [name for y, name, box in sides["east"] if um(box.yMin()) >= notch_y1]
check(sorted(east_beside) == sorted(analog), f"east pads beside the notch are {east_beside}")
check(len([n for n in east_above if n in output_group]) == 14, "east edge does not hold 14 output pins above the notch")
check(sorted(east_above[14:]) == ["IOVDD", "IOVSS", "VDD", "VSS"] and len(east_above) == 18,
      "east supplies are not at the top of the east edge")

# North: 27 output pins with out_clk in the middle, then one supply set
north = names("north")
north_outputs = names("north", output_group)
check(len(north_outputs) == 27 and north[:27] == north_outputs, "north edge does not hold 27 output pins first")
check(sorted(north[27:]) == ["IOVDD", "IOVSS", "VDD", "VSS"], "north supplies do not follow the output pins")
if "out_clk" in north_outputs:
    check(abs(north_outputs.index("out_clk") - 13) <= 1, "out_clk is not in the middle of the north output group")
check(set(names("west") + south + names("east") + north) >= set(phy + output_group + control + spi + analog),
      "some signal pins have no pad")

# Notch keep-out
print("check_floorplan: notch")
rows_in_notch = [row.getName() for row in block.getRows() if in_notch(row.getBBox(), 0.1)]
check(not rows_in_notch, f"{len(rows_in_notch)} rows reach into the notch")
cells_in_notch = [inst.getName() for inst in block.getInsts()
                  if inst.getMaster().getType() == "CORE" and inst.isPlaced() and in_notch(inst.getBBox(), 0.1)]
check(not cells_in_notch, f"{len(cells_in_notch)} cells in the notch, such as {cells_in_notch[:3]}")
ana = block.findInst("u_ana")
check(ana is not None and in_notch(ana.getBBox(), 0.0), "wf_ana is not in the notch")
blocked = {}
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    layer = box.getTechLayer().getName()
    blocked[layer] = blocked.get(layer, 0.0) + um(box.xMax() - box.xMin()) * um(box.yMax() - box.yMin())
ana_box = ana.getBBox() if ana else None
free_notch = notch_area - (um(ana_box.xMax() - ana_box.xMin()) * um(ana_box.yMax() - ana_box.yMin()) if ana else 0)
for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]:
    check(blocked.get(layer, 0.0) >= 0.98 * free_notch, f"{layer} routing is not blocked over the notch")
signal_wires = 0
for net in block.getNets():
    if net.getSigType() not in ("SIGNAL", "CLOCK") or net.getWire() is None:
        continue
    for box in net.getWire().getGeometry():
        if in_notch(box, 0.0) and not (ana_box and box.xMin() >= ana_box.xMax() - 2 * unit):
            signal_wires += 1
check(signal_wires == 0, f"{signal_wires} signal wire shapes in the notch")

# Macros: orientation toward their channels, halos and channel widths
print("check_floorplan: macros")
macros = {}
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("RM_IHPSG13"):
        macros[inst.getName()] = inst
check(len(macros) == 12, f"{len(macros)} SRAMs placed, not 12")
for line in range(4):
    upper = macros.get(f"u_core.u_line{line}.u_rbuf.u_ram0.u_macro")
    lower = macros.get(f"u_core.u_line{line}.u_rbuf.u_ram1.u_macro")
    if not (check(upper and lower, f"line {line} lacks a reorder SRAM")):
        continue
    check(upper.getOrient() == "R0", f"line {line} upper SRAM is {upper.getOrient()}, not R0 with pins down")
    check(lower.getOrient() == "MX", f"line {line} lower SRAM is {lower.getOrient()}, not MX with pins up")
    channel = um(upper.getBBox().yMin() - lower.getBBox().yMax())
    check(channel >= 40 + 2 * 20, f"line {line} channel is {channel:.1f} um, below 40 um between halos")
    check(abs(um(upper.getBBox().xMin()) - core_x0) < 0.5, f"line {line} SRAMs are not flush with the west edge")
fifo = [macros.get(f"u_core.u_line{line}.u_ffifo.u_ram.u_macro") for line in range(4)]
if check(all(fifo), "a frame FIFO SRAM is missing"):
    tops = sorted(fifo, key=lambda inst: -inst.getBBox().yMin())
    for inst in tops[:2]:
        check(inst.getOrient() == "R0", f"{inst.getName()} in the upper FIFO row is not R0 with pins down")
        check(abs(um(inst.getBBox().yMax()) - core_y1) < 0.5, f"{inst.getName()} is not flush with the core top")
    for inst in tops[2:]:
        check(inst.getOrient() == "MX", f"{inst.getName()} in the lower FIFO row is not MX with pins up")
    channel = um(tops[0].getBBox().yMin() - tops[2].getBBox().yMax())
    check(channel >= 40 + 2 * 20, f"scheduler channel is {channel:.1f} um, below 40 um between halos")
halo = 20.0 * unit
crowded = 0
boxes = [inst.getBBox() for inst in list(macros.values()) + ([ana] if ana else [])]
for inst in block.getInsts():
    if inst.getMaster().getType() != "CORE" or not inst.isPlaced():
        continue
    box = inst.getBBox()
    for macro in boxes:
        if box.xMax() > macro.xMin() - halo + 1 and box.xMin() < macro.xMax() + halo - 1 and \
                box.yMax() > macro.yMin() - halo + 1 and box.yMin() < macro.yMax() + halo - 1:
            crowded += 1
            break
check(crowded == 0, f"{crowded} cells inside a 20 um macro halo")

# Forwarded clock divider beside its pad
out_clk_net = block.findBTerm("out_clk").getNet()
out_clk_pad = [iterm.getInst() for iterm in out_clk_net.getITerms()
               if iterm.getInst().getMaster().getName().startswith("sg13g2_IOPad")][0]
c2p = out_clk_pad.findITerm("c2p")
drivers = [iterm.getInst() for iterm in c2p.getNet().getITerms() if iterm.isOutputSignal()]
if check(drivers and drivers[0].getMaster().getName().startswith("sg13g2_sdf"),
         "out_clk is not driven straight from a flop"):
    flop = drivers[0].getBBox()
    pin = c2p.getBBox()
    gap = um(abs(flop.xMin() - pin.xMin()) + abs(flop.yMax() - pin.yMin()))
    print(f"check_floorplan: out_clk divider {drivers[0].getName()} {gap:.1f} um from its pad pin")
    check(gap < 100, f"out_clk divider is {gap:.0f} um from its pad")

# Scan chains
print("check_floorplan: scan chains")
scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")}


def pad_net(port, pin):
    for iterm in block.findBTerm(port).getNet().getITerms():
        if iterm.getInst().getMaster().getName().startswith("sg13g2_IOPad"):
            return iterm.getInst().findITerm(pin).getNet()
    return None


def driver(net):
    # Look through repair buffers to the cell that drives a net
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith("sg13g2_buf_"):
                return driver(inst.findITerm("A").getNet())
            return inst
    return None


def root(net):
    # Look back through repair buffers to the net that the logic drives
    for iterm in net.getITerms():
        if iterm.isOutputSignal() and iterm.getInst().getMaster().getName().startswith("sg13g2_buf_"):
            return root(iterm.getInst().findITerm("A").getNet())
    return net


def same(net, other):
    return net is not None and other is not None and root(net).getId() == root(other).getId()


scan_en = pad_net("scan_en", "p2c")
lengths = []
seen = set()
for index in range(8):
    mux = driver(pad_net(f"out_data[{index}]", "c2p"))
    if not check(mux and mux.findITerm("S") and same(mux.findITerm("S").getNet(), scan_en),
                 f"out_data[{index}] has no scan output mux on scan_en"):
        continue
    scan_in = pad_net(f"phy_data[{index}]", "p2c")
    # The chain starts behind a scan-in gate: an AND of the phy_data pad's net with scan_en
    scan_in_gate = None
    flop = driver(mux.findITerm("A1").getNet())
    last = flop
    length = 0
    while flop and flop.getName() in scan_flops and flop.getName() not in seen:
        seen.add(flop.getName())
        length += 1
        net = flop.findITerm("SCD").getNet()
        gate = driver(net) if net else None
        if gate and gate.getMaster().getName().startswith("sg13g2_and2_") and \
                same(gate.findITerm("A").getNet(), scan_in) and same(gate.findITerm("B").getNet(), scan_en):
            scan_in_gate = gate
            break
        flop = driver(net) if net else None
    check(flop is not None and scan_in_gate is not None,
          f"chain {index} does not start at phy_data[{index}] through a scan-in gate on scan_en")
    check(last and "first_stage[" not in last.getName(), f"chain {index} ends on a synchroniser's first stage")
    lengths.append(length)
    print(f"check_floorplan: chain {index}: {length} flops")
check(len(lengths) == 8 and max(lengths) - min(lengths) <= 1, f"chains are not balanced within one flop: {lengths}")
check(seen == scan_flops, f"{len(scan_flops - seen)} scan flops are on no chain")

# Metal revision cells
# Each revision bit's tie-low cell drives the bit, and its tie-high cell abuts it in the same row with no
# load, fixed and dont-touch, so that a metal revision can move the bit's net from one to the other.
print("check_floorplan: metal revision cells")
pairs = 0
for bit in range(8):
    low = block.findInst(f"u_core.u_regs.u_revision_bit{bit}_low")
    high = block.findInst(f"u_core.u_regs.u_revision_bit{bit}_high")
    if not check(low is not None and high is not None, f"revision bit {bit} has lost a cell of its pair"):
        continue
    check(low.getMaster().getName() == "sg13g2_tielo" and high.getMaster().getName() == "sg13g2_tiehi",
          f"revision bit {bit}'s cells are {low.getMaster().getName()} and {high.getMaster().getName()}")
    low_box, high_box = low.getBBox(), high.getBBox()
    if check(low_box.yMin() == high_box.yMin() and low_box.xMax() == high_box.xMin(),
             f"revision bit {bit}'s cells do not abut in one row"):
        pairs += 1
    check(low.getPlacementStatus() == "FIRM" and high.getPlacementStatus() == "FIRM",
          f"revision bit {bit}'s cells are not fixed")
    check(low.isDoNotTouch() and high.isDoNotTouch(), f"revision bit {bit}'s cells are not dont-touch")
    net = low.findITerm("L_LO").getNet()
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()] if net else []
    check(net is not None and net.isDoNotTouch() and loads,
          f"revision bit {bit}'s net is missing, not dont-touch or without a load")
    check(high.findITerm("L_HI").getNet() is None, f"revision bit {bit}'s tie-high cell drives a net")
print(f"check_floorplan: {pairs} of 8 revision pairs abut in one row")

# Routing layers in the flow's settings and in the design
print("check_floorplan: routing layers")
layer_order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
settings = []
for path in sorted(glob.glob("flow/*.tcl")):
    for match in re.finditer(r"set_routing_layers\s+-signal\s+(\w+)-(\w+)", open(path).read()):
        settings.append((path, match.group(2)))
check(settings, "no flow script sets the signal routing layers")
for path, top in settings:
    check(layer_order.index(top) <= layer_order.index("Metal5"), f"{path} routes signals up to {top}")
high_wires = 0
for net in block.getNets():
    if net.getSigType() in ("SIGNAL", "CLOCK") and net.getWire() is not None:
        high_wires += sum(1 for box in net.getWire().getGeometry()
                          if box.getTechLayer() and box.getTechLayer().getName().startswith("TopMetal"))
check(high_wires == 0, f"{high_wires} signal wire shapes above Metal5")
high_pins = sorted(bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() == "SIGNAL"
                   for bpin in bterm.getBPins() for box in bpin.getBoxes()
                   if box.getTechLayer() and box.getTechLayer().getName().startswith("TopMetal"))
check(not high_pins, f"{len(high_pins)} signal port pins above Metal5: {high_pins[:5]}")

if failures:
    print(f"check_floorplan: FAILED with {len(failures)} failures")
    sys.exit(1)
print("check_floorplan: passed")
