Run 029: release run at the narrowed pending list, signed off
=============================================================

What ran
--------

``make signoff SIGNOFF_FLAGS=--record`` in one invocation, in a new worktree of commit 389fb66 with an empty
build folder, from synthesis through the routed-database ECO to the GDS, the hand-off views, the full sign-off
run and the project's own checks. ``ECO_FINAL`` stayed at its default of 0. Wall time 2 h 51 min 10 s (10,270
s); ``make signoff`` printed "every step passed" and exited with status 0.

Commit 389fb66 differs from run 028's commit 1d7d6de only in ``signoff/pending``, which it removes: run 028's
sign-off had failed only on that file's capacitance row, under which nothing failed any more. No flow input
changed, and the flow gave run 028's results again: the placed database is byte for byte run 028's
(``cmp``), the detailed route the same wire length (5,218,212 um), the final database again byte for byte
run 028's (the GDS files differ, which was not analysed further), and the figures that ``--record`` wrote are
equal to run 028's.

Stage times (s): synthesis 318, floorplan 3, scan 1, power grid 23, placement 289, tree 56, hold repair 27 +
91 + 43 + 49, global route sessions 579 + 66 + 61 + 74 (0 overflow on every layer), routing 1,529, ECO fast 26
+ antenna 799, ECO slow 349 + antenna 1,023, final 64, GDS 295; the sign-off run's last check (lvs) ended
2,851 s after it started, and the own checks followed. Run 028 ran beside parts of this run and CI ran beside
its ECO, so these times are longer than run 028's.

Sign-off
--------

Sign-off printed **SIGNOFF PASS**: 29 checks passed, none failed, and no pending row is listed; frozen,
rebuilt, levels, faults and record are not applicable. Electrical passes 28 of 28 items (no pin over its slew
or capacitance limit in any mode or corner; the 42 output pad pins face the 5 pF board load and are held to
their delay tables' range, as sign-off notes). Slack passes 57 of 57, clocks 27 of 27, LVS 25 of 25, gatesim
24 of 24, bench 17 of 17; DRC (the kit's extra rules left out above 10,000 cells), antenna, parasitics,
routing, ir, power, coverage (99.3% of lines, 98.9% of branches), mutants (29 of 30 of all modules, 19 of 20
of control) and goals (die 10,188,864 um2 within 10,190,000 um2) pass (``runs/029-signoff-full.txt``).

Figures (``--record``, ``runs/signoff.csv``): setup +0.205 ns, hold +0.053 ns, power 103.41 mW, wire length
5,216,350 um, synthesized cells 46,358, die 10,188,864 um2; the final layout has 3,730,209 um2 of cells and
macros (61% of the core).

Own checks
----------

All passed, in the same ``make signoff`` invocation:

- Floorplan check: 53.0% at the floorplan, die 3,192.00 um.
- ``make clock-check`` (``runs/029-clock-tree.txt``): at slow on the final extracted layout, ``clk_core``'s
  latest register at 3.461 ns (bound 3.5 ns), the SRAM lead 1.074 ns (1.0 to 1.5 ns), the SRAM spread 0.097 ns
  (at most 0.15 ns) and ``clk_phy``'s latest register at 2.802 ns.
- ``make em-check`` (``runs/029-em.txt``): every judged grid wire and via within 60% of its LEF limit at 1.25
  times peak; the worst is VDD Metal1 at 82.9% of that limit; IR drop 8.05 mV (0.67%) on VDD and 5.70 mV
  (0.47%) on VSS.
- ``make bist-power``: 96.05 mW against the workload's 109.94 mW (ratio 0.874); ``bist-power-bad`` failed as
  it must (163.84 mW).
- Scan shift of the final netlist: 1,883 bits compared over 8 chains.
- Four-state reset simulation of the final netlist: no control output unknown after reset.

``make em-overlay``, run by hand on this run's build after it ended, passed: the four maps lay over the layout
picture (``runs/029-map-overlay.txt``).

Records of this run: ``runs/029-signoff-full.txt``, ``runs/029-clock-tree.txt``, ``runs/029-em.txt``,
``runs/029-map-overlay.txt``, the layout picture ``runs/029-final.png`` and the maps
``runs/029-{vdd,vss}-{ir,em}.png``.
