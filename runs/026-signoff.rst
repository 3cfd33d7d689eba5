Run 026: sign-off of run 025's layout on the narrowed pending list
==================================================================

What ran
--------

``make signoff SIGNOFF_FLAGS=--record`` in one invocation, in a worktree of commit f13e002, on a build
folder copied from run 025's (``cp -a``). Commit f13e002 differs from run 025's commit 6e3f40d only in run
records, the README and ``signoff/pending``, so no flow stage's content stamp changed and the log shows no
stage run again: the GDS, the final database and its parasitics are run 025's. The hand-off views, the hand-off
check, the full sign-off run and the project's own checks ran again. Wall time 4,621 s. This is not a run from
an empty build folder.

Results
-------

- Sign-off: **SIGNOFF PASS**, 29 checks passed; frozen, rebuilt, levels, faults and record not applicable
  (``runs/026-signoff-full.txt``). The pending list held only the clock-check row, which sign-off does not
  read. Figures equal run 025's: setup +0.050 ns, hold +0.018 ns, power 103.48 mW, die 10,188,864 um2, LVS 25
  of 25, DRC 3 of 3, mutants, coverage and gatesim 24 of 24. ``runs/signoff.csv`` written by this run is byte
  for byte the one that run 025 recorded.
- Own checks: the floorplan check (53.0%), ``make em-check``, ``make bist-power`` (and its bad input failing as
  it must), the scan shift (1,883 bits over 8 chains) and the four-state reset simulation of the final netlist
  passed. ``make clock-check`` failed on ``clk_core``'s insertion, 3.713 ns at slow against 3.5 ns, as in run 025.
  ``make signoff`` therefore exited with status 2.
- ``make em-overlay`` on this build passed (``runs/026-map-overlay.txt``); the maps that ``make em-check`` drew
  here are byte for byte run 025's (``cmp``), so ``runs/025-*-ir.png`` and ``runs/025-*-em.png`` stand.

What it shows
-------------

Run 025's layout meets every check that sign-off makes once the stale pending rows are gone. The design is still
not signed off by the project's terms, since ``make clock-check`` fails on the insertion bound.
