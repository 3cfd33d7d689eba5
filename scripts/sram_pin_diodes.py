# SRAM input pins and their antenna diodes
# Usage: openroad -python -exit scripts/sram_pin_diodes.py DATABASE
import sys
import openroad
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
srams = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("RM_IHPSG13")]
pins = 0
with_diode = 0
for inst in srams:
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or not iterm.isInputSignal():
            continue
        net = iterm.getNet()
        if net is None:
            continue
        pins += 1
        if any(other.getInst().getMaster().getName().startswith("sg13g2_antenna") for other in net.getITerms()):
            with_diode += 1
print(f"sram pin diodes: {len(srams)} SRAMs, {pins} connected input pins, {with_diode} of them on a net with an antenna diode")
