Run 027: the clock trees on chains of their own, from the tree stage to sign-off
================================================================================

What ran
--------

``make signoff SIGNOFF_FLAGS=--record`` in one invocation, in a worktree of commit 716f9c8. The build folder
held a copy of run 025's synthesis, floorplan, scan, power grid and placement results (``cp -a``), whose
inputs are the same at commit 716f9c8; the content stamps therefore started the run at the tree stage, the
first stage whose inputs changed (``flow/cts.tcl``). Run 025's placed database, made from an empty build
folder, is byte for byte run 024's (``sha256sum``). This is not a run from an empty build folder. Threads are
pinned at 8 per stage (``flow/settings.tcl``).

Stage times (s): tree 88, hold repair 35 + 119 + 56 + 81, global route and its repair sessions (setup, hold at
fast and typical, finish) about 520, routing 3,033, ECO fast 34 + antenna 1,367, ECO slow 690 + antenna 1,990,
final 94, GDS 452; then the hand-off, the sign-off run (its last check, lvs, ended 3,359 s after it started) and the own checks. Wall time 14,466 s.

What changed
------------

The tree stage (commit 716f9c8, ``runs/027-tree-experiments.txt``):

- The clock gates' tree (``clkbuf_0_core_clk_core``) and the ungated registers' tree each hang on a chain of
  their own from the pad net, where one ``sg13g2_dlygate4sd3_1`` (0.82 ns at slow) fed both: the ungated tree
  behind ``sg13g2_dlygate4sd2_1`` and ``sg13g2_buf_1``, the gates' tree behind ``sg13g2_dlygate4sd2_1``,
  ``sg13g2_buf_1`` and a ``sg13g2_buf_16``.
- The 20 gated trees of 64 registers (the PTM-TC queue entries and the reorder buffers' buffer gates) are
  rebuilt as the gate's root buffer and up to 8 leaves of at most 8 registers, split by recursive bisection,
  which takes out the fanout split's ``sg13g2_buf_8`` level: two buffers after the gate where there were three.

Results
-------

Clock check on the final layout at slow (``runs/027-clock-tree.txt``):

====================================  ==============  ==============  ==============
figure                                 run 025         run 027         target
====================================  ==============  ==============  ==============
``clk_core`` latest register           3.713 ns        3.461 ns        at most 3.5 ns
``clk_core`` register mean             3.261 ns        3.051 ns
SRAM lead                              1.281 ns        1.075 ns        1.0 to 1.5 ns
SRAM spread                            0.075 ns        0.098 ns        at most 0.15 ns
``clk_phy`` latest register            3.186 ns        2.802 ns        at most 3.5 ns
====================================  ==============  ==============  ==============

The latest ``clk_core`` registers are now gated (``u_line0.u_rbuf.buffer_data``, 3.461 ns); the ungated tree
ends at 3.367 ns. On the routed database before the ECO the same check read 3.468 ns and a lead of 1.046 ns.

Sign-off (``runs/027-signoff-full.txt``): **SIGNOFF FAIL**, 28 checks passed and electrical failed; frozen,
rebuilt, levels, faults and record not applicable. Every other check passed: lock, design, size, structure,
crossings, equiv, bench (17 of 17), antenna, placement, grid, parasitics, corners, slack (57 of 57), coverage,
exceptions, constrained, clocks (27 of 27), sdc, gatesim (24 of 24), macros, power, routing, ir, mutants, drc,
rtl, lvs (25 of 25) and goals.

Electrical: three pins over the 300 fF capacitance limit at slow, in every mode:

- ``u_core.u_line2.u_ptmtc.op_data[22]$_DFFE_PN0P_/Q`` (``sg13g2_sdfrbpq_1``) at 333.9 fF. It drives four
  loads, two beside it and two about 500 um away. The ECO's slow session upsized line 1's ``op_data[22]`` and
  line 2's ``op_data[31]`` but did not have this pin in its list: on its extraction, made before its reroute,
  the pin was within the limit. The flow's and sign-off's figures for this net were not compared further.
- ``hold16657/X`` at 317.8 fF and ``hold18287/X`` at 304.0 fF: hold-repair delay cells
  (``sg13g2_dlygate4sd3_1``, which has no larger size) that drive one load each about 270 um north. The ECO's
  slow session saw both and left them: "no larger cell" and "no free point between its driver and loads".

Figures: setup +0.205 ns, hold +0.053 ns, power 103.41 mW, die 10,188,864 um2, cells and macros 3,730,138 um2
(61% of the core). The flow's own final reports: setup met in every mode and corner, worst +0.205 ns at slow;
hold met, worst +0.053 ns in shift mode at fast.

Own checks (``make signoff``'s steps after the sign-off run):

- ``make clock-check``: passed, with the figures above.
- Floorplan check: failed, "cannot read the utilization and die from build/flow/reports/floorplan_size.txt".
  The copy of run 025's results took the stage folders and logs but not ``build/flow/reports/``, where the
  floorplan stage writes that report. With run 025's floorplan and placement reports copied in (its floorplan
  database is byte for byte this run's, ``cmp``), ``make check-floorplan`` run by hand passed at 53.0%
  (``runs/027-check-floorplan.txt``).
- ``make em-check``: passed; VDD Metal1 at 82.9% of the check's limit, IR drop 8.05 mV (0.67%) on VDD and
  5.70 mV (0.47%) on VSS (``runs/027-em.txt``). ``make em-overlay``, run by hand afterwards, passed
  (``runs/027-map-overlay.txt``); the maps are ``runs/027-{vdd,vss}-{ir,em}.png``.
- ``make bist-power``: passed, 96.05 mW against the workload's 109.95 mW (ratio 0.874); ``bist-power-bad``
  failed as it must (163.84 mW).
- The scan shift (1,883 bits over 8 chains) and the four-state reset simulation of the final netlist passed.

``make signoff`` exited with status 2 and named signoff-run and check-floorplan as its failed steps.

What it shows
-------------

The insertion bound, missed since run 019, is met on the extracted layout, with small margins (0.039 ns on
the insertion, 0.075 ns on the lead). Setup and hold margins grew against run 025 (+0.205 and +0.053 ns
against +0.050 and +0.018 ns). The design is not signed off: three capacitance pins opened that run 025 did
not have, and a release run from an empty build folder at this commit has not been made. ``signoff/pending``
now holds the capacitance row in place of the clock-check row.
