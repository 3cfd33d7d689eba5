# A small layout (a top cell holding a child cell with one box), streamed with KLayout's write-time stamps
# (-rd stamps=1, the default options) or without them (-rd stamps=0), as flow/gds.py writes the chip.
import pya

stamps = globals()["stamps"]
if stamps not in ("0", "1"):
    raise SystemExit(f"write.py: stamps must be 0 or 1, not {stamps}")
layout = pya.Layout()
layout.dbu = 0.001
child = layout.create_cell("child")
child.shapes(layout.layer(8, 0)).insert(pya.Box(0, 0, 1000, 500))
top = layout.create_cell("top")
top.insert(pya.CellInstArray(child.cell_index(), pya.Trans(pya.Point(2000, 0))))
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = stamps == "1"
layout.write(globals()["out"], options)
