# Spare cell and decap check
import math
import os
import re
import sys

import odb

# Take the database, as in: openroad -python -exit scripts/check_spares.py DATABASE
database = sys.argv[1]
failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print(f"check_spares: FAIL {message}")
    return condition


def finish():
    if failures:
        print(f"check_spares: FAILED with {len(failures)} failures")
        sys.exit(1)
    print("check_spares: passed")
    sys.exit(0)


# Read the flow's figures and the island table
settings = {}
try:
    for match in re.finditer(r"^set (spare_reach|spare_tie_fanout|decap_target_ff|decap_8_ff)\s+([\d.]+)",
                             open("flow/settings.tcl").read(), re.M):
        settings[match.group(1)] = float(match.group(2))
except OSError:
    pass
if not check(len(settings) == 4, "cannot read the spare and decap figures from flow/settings.tcl"):
    finish()
table_islands = {}
table_cells = {}
try:
    for line in open("flow/spares-1.1.txt"):
        words = line.split()
        if words and words[0] == "island":
            table_islands[words[1]] = (float(words[2]), float(words[3]))
        elif words and words[0] == "cell":
            table_cells[words[1]] = (words[2], float(words[3]), float(words[4]), words[5])
except (OSError, ValueError, IndexError):
    pass
if not check(table_islands and table_cells, "cannot read the spare islands from flow/spares-1.1.txt"):
    finish()
print(f"check_spares: table holds {len(table_islands)} islands of {len(table_cells)} cells")

print(f"check_spares: reading {database}")
if not check(os.path.isfile(database), f"no database {database}"):
    finish()
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()


def um(value):
    return value / unit


def island_of(name):
    match = re.match(r"^(spare_r\d+c\d+[a-z]?)_", name)
    return match.group(1) if match else None


def is_tie(name):
    return re.match(r"^spare_r\d+c\d+[a-z]?_tie_\d+$", name) is not None


# Count and places against the table
print("check_spares: count and places")
spares = {inst.getName(): inst for inst in block.getInsts() if island_of(inst.getName())}
missing = sorted(set(table_cells) - set(spares))
extra = sorted(set(spares) - set(table_cells))
check(not missing, f"{len(missing)} spare cells of the table are missing, such as {missing[:3]}")
check(not extra, f"{len(extra)} spare cells are not in the table, such as {extra[:3]}")
moved = []
for name, (master, x, y, orient) in table_cells.items():
    inst = spares.get(name)
    if inst is None:
        continue
    place_x, place_y = inst.getLocation()
    if inst.getMaster().getName() != master or abs(um(place_x) - x) >= 0.005 or abs(um(place_y) - y) >= 0.005 \
            or inst.getOrient() != orient:
        moved.append(name)
check(not moved, f"{len(moved)} spare cells differ from the table in master, place or orientation, such as {moved[:3]}")
mixes = {}
for name in table_cells:
    mixes.setdefault(island_of(name), []).append(re.sub(r"^spare_r\d+c\d+[a-z]?_", "", name))
kinds = {tuple(sorted(mix)) for mix in mixes.values()}
check(len(kinds) == 1, f"the islands hold {len(kinds)} different mixes")
unfixed = [name for name, inst in spares.items() if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "FIXED")]
check(not unfixed, f"{len(unfixed)} spare cells are not fixed, such as {unfixed[:3]}")
touchable = [name for name, inst in spares.items() if not inst.isDoNotTouch()]
check(not touchable, f"{len(touchable)} spare cells are not dont-touch, such as {touchable[:3]}")
unpowered = [f"{name}/{iterm.getMTerm().getName()}" for name, inst in spares.items() for iterm in inst.getITerms()
             if iterm.getMTerm().getSigType() in ("POWER", "GROUND")
             and (iterm.getNet() is None or iterm.getNet().getName() != iterm.getMTerm().getName())]
check(not unpowered, f"{len(unpowered)} spare supply pins are not on VDD and VSS, such as {unpowered[:3]}")
spare_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in spares.values())
print(f"check_spares: {len(mixes)} islands, {len(spares)} spare cells, {spare_area:.0f} um2")

# Inputs tied within the island, clocks on a clk_core leaf
print("check_spares: inputs and clocks")


def pad_net(port, pin):
    for iterm in block.findBTerm(port).getNet().getITerms():
        if iterm.getInst().getMaster().getName().startswith("sg13g2_IOPad"):
            return iterm.getInst().findITerm(pin).getNet()
    return None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def reaches(net, target, depth=0):
    # Follow the clock back through buffers and delay cells
    if net.getId() == target.getId():
        return True
    inst = driver(net)
    if inst is None or depth > 40 or not re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()):
        return False
    source = inst.findITerm("A").getNet()
    return source is not None and reaches(source, target, depth + 1)


core_net = pad_net("clk_core", "p2c")
floating = []
untied = []
clocks = []
leaves = {}
for name, inst in spares.items():
    if is_tie(name):
        continue
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if not iterm.isInputSignal() or mterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if net is None:
            floating.append(f"{name}/{mterm.getName()}")
        elif mterm.getName() == "CLK":
            if core_net is None or not reaches(net, core_net):
                clocks.append(name)
            leaves[net.getName()] = sum(1 for load in net.getITerms() if load.isInputSignal())
        else:
            tie = driver(net)
            if tie is None or not is_tie(tie.getName()) or island_of(tie.getName()) != island_of(name):
                untied.append(f"{name}/{mterm.getName()}")
check(not floating, f"{len(floating)} spare inputs float, such as {floating[:3]}")
check(not untied, f"{len(untied)} spare inputs are not on a tie cell of their island, such as {untied[:3]}")
check(not clocks, f"{len(clocks)} spare flops are not clocked from clk_core, such as {clocks[:3]}")
full = sorted(f"{net} ({count})" for net, count in leaves.items() if count > 8)
check(not full, f"{len(full)} clock leaves of spare flops drive more than 8 pins: {full[:3]}")
print(f"check_spares: spare flops on {len(leaves)} clock nets, largest fanout {max(leaves.values(), default=0)}")

# Outputs free and no logic on a spare
print("check_spares: outputs")
used = []
for name, inst in spares.items():
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal():
            continue
        net = iterm.getNet()
        if net is None:
            continue
        others = [load.getInst().getName() for load in net.getITerms() if load.getInst().getName() != name]
        if not others and not list(net.getBTerms()):
            continue
        if not is_tie(name) or any(island_of(other) != island_of(name) or is_tie(other) for other in others) \
                or list(net.getBTerms()):
            used.append(f"{name}/{iterm.getMTerm().getName()}")
        elif len(others) > settings["spare_tie_fanout"]:
            used.append(f"{name}/{iterm.getMTerm().getName()} ({len(others)} loads)")
check(not used, f"{len(used)} spare outputs drive logic or a port, such as {used[:3]}")

# Spread: every logic cell within reach of an island
print("check_spares: spread")
centres = []
for island in mixes:
    boxes = [spares[name].getBBox() for name in table_cells if island_of(name) == island and name in spares]
    if boxes:
        centres.append((um(min(b.xMin() for b in boxes) + max(b.xMax() for b in boxes)) / 2,
                        um(min(b.yMin() for b in boxes) + max(b.yMax() for b in boxes)) / 2))
logic_area = 0.0
worst = (0.0, None)
logic_cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or not master.getType().startswith("CORE") \
            or island_of(inst.getName()):
        continue
    logic_cells += 1
    logic_area += um(master.getWidth()) * um(master.getHeight())
    box = inst.getBBox()
    x, y = um(box.xMin() + box.xMax()) / 2, um(box.yMin() + box.yMax()) / 2
    nearest = min((math.hypot(x - cx, y - cy) for cx, cy in centres), default=float("inf"))
    if nearest > worst[0]:
        worst = (nearest, inst.getName())
print(f"check_spares: spare area {spare_area:.0f} um2, {100 * spare_area / max(logic_area, 1):.2f}% of "
      f"{logic_area:.0f} um2 of {logic_cells} logic cells")
print(f"check_spares: worst distance from a logic cell to an island {worst[0]:.1f} um ({worst[1]})")
check(worst[0] <= settings["spare_reach"],
      f"{worst[1]} is {worst[0]:.1f} um from the nearest island, over {settings['spare_reach']:.0f} um")

# Decap amount and lock
print("check_spares: decap")
decaps = [inst for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_decap_8"]
others = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_decap_")
          and inst.getMaster().getName() != "sg13g2_decap_8"]
capacitance = len(decaps) * settings["decap_8_ff"]
print(f"check_spares: {len(decaps)} sg13g2_decap_8 cells, {capacitance:.0f} fF against "
      f"{settings['decap_target_ff']:.0f} fF")
check(not others, f"{len(others)} decap cells of another size, which the amount does not count")
check(capacitance >= settings["decap_target_ff"],
      f"decap {capacitance:.0f} fF is below the specification's {settings['decap_target_ff']:.0f} fF")
unpowered = [inst.getName() for inst in decaps if any(
    iterm.getNet() is None or iterm.getNet().getName() != iterm.getMTerm().getName()
    for iterm in inst.getITerms() if iterm.getMTerm().getSigType() in ("POWER", "GROUND"))]
check(not unpowered, f"{len(unpowered)} decap cells are not on VDD and VSS, such as {unpowered[:3]}")
unlocked = [inst.getName() for inst in decaps if inst.getPlacementStatus() != "LOCKED"]
check(not unlocked, f"{len(unlocked)} decap cells are not locked, so filler removal deletes them")

finish()
