# Bad inputs for the spare check
# used: a logic cell's input moved onto a spare NAND2's output. floating: a spare NOR2's input left open.
# missing: a spare flop removed. far: the islands around the middle one removed, so that logic lies beyond
# reach. decap: the decap cells unlocked and deleted, as remove_fillers deletes unlocked spacer cells.
# Usage: openroad -python scripts/spares_bad.py IN.odb OUT.odb used|floating|missing|far|decap
import sys

import odb

database, output, kind = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
spares = sorted((inst for inst in block.getInsts() if inst.getName().startswith("spare_r")),
                key=lambda inst: inst.getName())
if not spares:
    sys.exit("spares_bad: no spare cells")


def spare(suffix):
    for inst in spares:
        if inst.getName().endswith(suffix):
            return inst
    sys.exit(f"spares_bad: no spare cell ending in {suffix}")


def destroy(inst):
    # A fixed or dont-touch cell, or one on a dont-touch net, cannot be removed, so all are released first
    for iterm in inst.getITerms():
        if iterm.getNet() is not None:
            iterm.getNet().setDoNotTouch(False)
    inst.setDoNotTouch(False)
    inst.setPlacementStatus("PLACED")
    odb.dbInst.destroy(inst)


# Make the one defect named
if kind == "used":
    gate = spare("_nand2_0")
    load = None
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("sg13g2_inv_") and not inst.getName().startswith("spare_"):
            load = inst.findITerm("A")
            break
    # A dont-touch cell cannot be connected (ODB-0369), so the mark is lifted for the edit and set again
    net = odb.dbNet.create(block, "spare_used_net")
    gate.setDoNotTouch(False)
    gate.findITerm("Y").connect(net)
    gate.setDoNotTouch(True)
    load.disconnect()
    load.connect(net)
    print(f"spares_bad: {load.getInst().getName()}/A on {gate.getName()}/Y")
elif kind == "floating":
    gate = spare("_nor2_0")
    net = gate.findITerm("B").getNet()
    gate.setDoNotTouch(False)
    net.setDoNotTouch(False)
    gate.findITerm("B").disconnect()
    gate.setDoNotTouch(True)
    net.setDoNotTouch(True)
    print(f"spares_bad: {gate.getName()}/B left open")
elif kind == "missing":
    flop = spare("_flop_0")
    name = flop.getName()
    destroy(flop)
    print(f"spares_bad: {name} removed")
elif kind == "far":
    # Remove the island of the middle spare cell and every island whose corner lies within 250 um of it
    corners = {}
    for inst in spares:
        island = inst.getName().split("_")[1]
        x, y = inst.getLocation()
        corners[island] = min(corners.get(island, (x, y)), (x, y))
    middle = corners[spares[len(spares) // 2].getName().split("_")[1]]
    unit = block.getDbUnitsPerMicron()
    removed = {island for island, (x, y) in corners.items()
               if ((x - middle[0]) ** 2 + (y - middle[1]) ** 2) ** 0.5 <= 250 * unit}
    for inst in [inst for inst in spares if inst.getName().split("_")[1] in removed]:
        destroy(inst)
    print(f"spares_bad: islands {sorted(removed)} removed")
elif kind == "decap":
    decaps = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_decap_")]
    for inst in decaps:
        inst.setPlacementStatus("PLACED")
        odb.dbInst.destroy(inst)
    print(f"spares_bad: {len(decaps)} decap cells removed")
else:
    sys.exit(f"spares_bad: unknown kind {kind}")
odb.write_db(db, output)
print(f"spares_bad: wrote {output}")
