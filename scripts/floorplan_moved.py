# Bad inputs for the floorplan check: a copy of a placed database with the die 2 um wider, the core box one
# site east, phy_valid's pad 2 um east or revision bit 3's tie-high cell one site off its pair.
# Usage: openroad -python scripts/floorplan_moved.py IN.odb OUT.odb die|core|pad|revision
import sys

import odb

database, output, kind = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
site = int(0.48 * unit)


def move(inst, distance):
    # A fixed cell's origin cannot change (ODB-0359), so it is released for the move and fixed again
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    x, y = inst.getLocation()
    inst.setLocation(x + distance, y)
    inst.setPlacementStatus(status)


# Move the one thing named
if kind == "die":
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + 2 * unit, die.yMax()))
elif kind == "core":
    core = block.getCoreArea()
    block.setCoreArea(odb.Rect(core.xMin() + site, core.yMin(), core.xMax() + site, core.yMax()))
elif kind == "pad":
    pad = block.findInst("u_pad_phy_valid")
    if pad is None:
        sys.exit("floorplan_moved: no pad u_pad_phy_valid")
    move(pad, 2 * unit)
elif kind == "revision":
    cell = block.findInst("u_core.u_regs.u_revision_bit3_high")
    if cell is None:
        sys.exit("floorplan_moved: no cell u_core.u_regs.u_revision_bit3_high")
    move(cell, site)
else:
    sys.exit(f"floorplan_moved: unknown kind {kind}")
odb.write_db(db, output)
print(f"floorplan_moved: {kind} moved in {output}")
