# Bad input for the floorplan check: a copy of a placed database with phy_valid's port pin moved to
# TopMetal2, above the signal layers. Usage: openroad -python scripts/port_pin_to_topmetal.py IN.odb OUT.odb
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
bterm = block.findBTerm("phy_valid")
rect = None
for bpin in bterm.getBPins():
    box = bpin.getBoxes()[0]
    rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    odb.dbBPin.destroy(bpin)
if rect is None:
    sys.exit("port_pin_to_topmetal: phy_valid has no pin")
bpin = odb.dbBPin.create(bterm)
odb.dbBox.create(bpin, db.getTech().findLayer("TopMetal2"), *rect)
bpin.setPlacementStatus("FIRM")
odb.write_db(db, sys.argv[2])
print("port_pin_to_topmetal: phy_valid's pin moved to TopMetal2")
