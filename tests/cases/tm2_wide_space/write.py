# TopMetal2 (134/0) lines for the wide-line space check, each pair 200 um long unless stated.
# -rd set=bad: two 10 um lines 4 um apart (as the core ring's lines were), and a 10 um line 4 um from a
#   3 um line; each is one marker of TM2.bR.
# -rd set=good: two 10 um lines 5 um apart; two 3 um lines 2.5 um apart (neither is wide); two 10 um lines
#   4 um apart over a run of 40 um only; two 3 um lines 4 um apart whose ends join a 20 um wide block, which
#   is wide but not beside them. None is a marker.
import pya

which = globals()["set"]
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_cases")
tm2 = layout.layer(134, 0)


def box(x1, y1, x2, y2):
    top.shapes(tm2).insert(pya.DBox(x1, y1, x2, y2))


if which == "bad":
    box(0, 0, 200, 10); box(0, 14, 200, 24)
    box(300, 0, 500, 10); box(300, 14, 500, 17)
elif which == "good":
    box(0, 0, 200, 10); box(0, 15, 200, 25)
    box(300, 0, 500, 3); box(300, 5.5, 500, 8.5)
    box(600, 0, 640, 10); box(600, 14, 640, 24)
    box(700, 0, 900, 3); box(700, 7, 900, 10); box(900, -20, 920, 30)
else:
    raise SystemExit(f"write.py: set must be bad or good, not {which}")
layout.write(globals()["out"])
