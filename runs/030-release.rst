Run 030: release 1.0, SIGNOFF PASS with the release bars
========================================================

Status: **not signed off** by the rule that the project now applies. Every check below passed when it ran,
but ``make clock-check`` judged insertion then on each register's mean arrival (3.461 ns against 3.5 ns).
The check now judges the late, derated arrival at slow, and that figure was not measured on this layout;
run 032's layout, which has release 1.0's repairs and a later tree stage, reads 3.552 ns late against
3.357 ns on the mean. Release 1.0 is therefore not signed off while the late insertion misses.

What ran
--------

``make release RUN=030`` in one invocation, in a new worktree of commit a3beb60 with an empty build folder.
It ran ``make signoff SIGNOFF_FLAGS=--record`` (synthesis through the routed-database ECO to the GDS, the
hand-off views and their read-back, the full sign-off run, the worst paths and the project's own checks),
then ``signoff run --release`` on the same build into ``build/signoff/release``. ``ECO_FINAL`` stayed at its
default of 0. Wall time 3 h 52 min 11 s (13,931 s), of which 3 h 11 min (11,473 s) for ``make signoff`` and 41 min for the
release bars; ``make signoff`` printed "every step passed", and ``make release`` printed "make signoff and
the release bars passed" and exited with status 0.

Commit a3beb60 differs from run 029's commit 389fb66 in the GDS stream's options, new make targets and
scripts, and ``signoff/windflower.toml``, which no longer sets ``[decks] extra_rules``. No input of a flow
stage before the GDS changed, and the flow gave run 029's results again: the placed, routed and final
databases are byte for byte run 029's (``cmp``), and the figures that ``--record`` wrote equal run 029's.
Without ``extra_rules`` in the configuration, sign-off took its default and ran the kit's extra DRC rules in
the full run (863 rules, against 591 in run 029), which made its drc check about an hour longer.

Stage times (s): synthesis 250, floorplan 4, scan 2, power grid 23, placement 258, tree 44, hold repair 23 +
82 + 44 + 40, global route sessions 470 + 50 + 49 + 70 (0 overflow on every layer, ``runs/030-congestion.txt``),
routing 1,495, ECO fast 23 + antenna 639, ECO slow 346 + antenna 1,033, final 63, GDS 288. The drc
check with the kit's extra rules alone (``make drc-extra``, 4 threads) ran beside the flow's first hour,
and CI ran beside synthesis and placement, so the stage times are not those of a quiet machine. The sign-off run's last check (drc, with the extra rules) ended 4,397 s after it started, and the own checks followed.

GDS
---

The release commit writes the stream without KLayout's write-time stamps (``flow/gds.py``). The GDS has the
SHA-256 7b61d09e5e61688cdb72e111539abba9a1bdc3ce9e6b308e1c2118b75027e00b, the same as two streams of run 029's
database written with the release commit's script before the run. In the run, ``make gds-repro`` streamed the
final database a second time and compared both streams record by record, and ``make gds-records-bad`` showed
the comparison failing on two stamped streams of a small layout (``runs/030-gds-records.txt``).

Sign-off
--------

``make signoff``'s sign-off run printed **SIGNOFF PASS**: 29 checks passed, none failed, and no pending row is
listed; frozen, rebuilt, levels, faults and record are not applicable (``runs/030-signoff-full.txt``).
Electrical passes 28 of 28 items, slack 57 of 57, clocks 27 of 27, LVS 25 of 25, gatesim 24 of 24, bench 17 of
17; DRC (the kit's main, well, density and extra rules), antenna, parasitics, routing, ir, power, coverage
(99.3% of lines, 98.9% of branches), mutants (29 of 30 of all modules, 19 of 20 of control) and goals (die
10,188,864 um2 within 10,190,000 um2) pass.

Figures (``--record``, ``runs/signoff.csv``): setup +0.205 ns, hold +0.053 ns, power 103.41 mW, wire length
5,216,350 um, synthesized cells 46,358, die 10,188,864 um2; the final layout has 3,730,209 um2 of cells and
macros (61% of the core). The worst path of each mode at slow and fast is in ``runs/030-worst-paths.txt``.

Release bars
------------

``signoff run --release`` then ran on the same build, with its own output folder, and printed **SIGNOFF
PASS**: 30 checks passed, none failed, nothing open; frozen, rebuilt, levels and faults are not applicable
(``runs/030-release-bars.txt``). At a release the record check compares the figures with
``runs/signoff.csv`` and passed 20 of 20 items, the extra benches do not count, and the drc check left the
kit's extra rules out, since the design has over 10,000 cells (591 rules, clean). Those rules ran in the
sign-off run above and on their own (below).

::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS windflower: 30 passed; not applicable: frozen, rebuilt, levels, faults

A second ``signoff run --release`` of the same configuration ran on the build beside ``make signoff``'s own
checks, once its sign-off run had written the layout's reports (output folder ``build/signoff/release-early``,
6 threads), to give the verdict early. It also printed SIGNOFF PASS with 30 checks; it is not the release's
record, which is the run after ``make signoff`` above.

Extra DRC rules
---------------

Before the run, ``make drc-extra`` (``signoff/windflower-extra-drc.toml``, ``--only drc``) ran the drc check
with the kit's extra rules on a stream of run 029's final database with the release commit's ``flow/gds.py``.
That stream has the release GDS's SHA-256, as the check's report records for its input. It ran 863 rules in
4,001 s with 4 threads, beside this run, and printed PASS (3 of 3 items) with no marker. The 1,108 markers
where a bond pad meets its I/O cell (Pad.fR) lie inside the kit's black boxes and are not counted.

::

   PASS  drc          3 of 3 items passed, 4001 s
           note: not counted: 1108 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2,
           Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   SIGNOFF PARTIAL windflower-extra-drc (not signed off): 1 passed; not run: lock, design, ...

Own checks
----------

All passed, in the same ``make signoff`` invocation, with the same figures as run 029:

- Floorplan check: 53.0% at the floorplan, die 3,192.00 um.
- ``make clock-check`` (``runs/030-clock-tree.txt``): at slow on the final extracted layout, ``clk_core``'s
  latest register at 3.461 ns (bound 3.5 ns), the SRAM lead 1.074 ns (1.0 to 1.5 ns), the SRAM spread 0.097 ns
  (at most 0.15 ns) and ``clk_phy``'s latest register at 2.802 ns.
- ``make em-check`` (``runs/030-em.txt``): every judged grid wire and via within 60% of its LEF limit at 1.25
  times peak; the worst is VDD Metal1 at 82.9% of that limit; IR drop 8.05 mV (0.67%) on VDD and 5.70 mV
  (0.47%) on VSS.
- ``make bist-power``: 96.05 mW against the workload's 109.94 mW (ratio 0.874); ``bist-power-bad`` failed as
  it must (163.84 mW).
- Scan shift of the final netlist: 1,883 bits compared over 8 chains.
- Four-state reset simulation of the final netlist: no control output unknown after reset.
- ``make gds-repro``: the second stream of the final database had the GDS's SHA-256 and the same 20,195,445
  records; ``make gds-records-bad`` found 3 of 20 records differing between the stamped streams and none
  between the plain ones (``runs/030-gds-records.txt``).

Run by hand on the build afterwards: ``make em-overlay`` passed, the four maps lying over the layout picture
(``runs/030-map-overlay.txt``), and the commands of ``make cap-margin`` (added after the release commit)
listed one standard-cell pin at 90% or more of its capacitance limit, ``hold16661/X`` at 92.3%, and
``scripts/sram_pin_diodes.py`` found 0 of 3,520 SRAM input pins on a net with an antenna diode
(``runs/030-cap-margin.txt``). The layout picture and the four maps are equal byte for byte to run 029's.

Hand-off
--------

``make handoff`` and ``make handoff-check`` passed in the run, and ``make handoff-readback-bad``, run by hand
on the build afterwards, failed every check on its damaged copies as it must
(``runs/030-handoff-readback-bad.txt``). ``make pinout RUN=030`` wrote ``doc/pinout.rst`` and the notch
tables from the final database and passed against the interface document's pin table, and ``make
pinout-bad`` failed on its changed table as it must.

Records of this run: ``runs/030-signoff-full.txt``, ``runs/030-release-bars.txt``,
``runs/030-worst-paths.txt``, ``runs/030-clock-tree.txt``, ``runs/030-em.txt``, ``runs/030-map-overlay.txt``,
``runs/030-cap-margin.txt``, ``runs/030-congestion.txt``, ``runs/030-gds-records.txt``,
``runs/030-handoff-readback-bad.txt``, the layout picture ``runs/030-final.png`` and the maps
``runs/030-{vdd,vss}-{ir,em}.png``.
