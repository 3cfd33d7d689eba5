Windflower-DTU release 1.0
==========================

Release 1.0 is the first hand-off of Windflower-DTU: a 3,192 um square die in IHP SG13G2 with 92 pads, 12
SRAMs and 46,358 cells at synthesis (46,285 without buffers and ties), running at 117.5 MHz. The release is commit a3beb60 and its layout is
that of run 030, which ran ``make release`` in a new worktree of that commit with an empty build folder.

It is **not signed off**: its clock check judged ``clk_core``'s insertion on each register's mean arrival
(3.461 ns against 3.5 ns), and the late, derated arrival at slow, which ``make clock-check`` judges, was not
measured on run 030's layout. Every verdict below passed when it ran.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``make signoff SIGNOFF_FLAGS=--record`` (the flow, the hand-off views, the full sign-off run and the
       project's own checks)
     - SIGNOFF PASS, 29 checks, no pending row; every own check passed
   * - ``signoff run --release`` on the same build (the release bars)
     - SIGNOFF PASS, 30 checks, nothing open
   * - the drc check with the kit's extra rules on the release GDS, in the sign-off run above and on its own
       (``make drc-extra``)
     - PASS in both, clean (0 markers)

Sign-off passed 29 checks with no pending row, and setup and hold are met in every mode and corner with
extracted parasitics. The figures of the run are these.

.. list-table::
   :header-rows: 1

   * - figure
     - run 030
   * - worst setup slack, every mode and corner
     - +0.205 ns (function and BIST mode at slow)
   * - worst hold slack, every mode and corner
     - +0.053 ns (shift mode at fast)
   * - power, workload window, typical corner
     - 103.41 mW
   * - die area, goal at most 10,190,000 um2
     - 10,188,864 um2
   * - cells and macros in the final layout
     - 3,730,209 um2, 61% of the core
   * - DRC, LVS, antenna
     - clean, 25 of 25 LVS items, 0 antenna nets
   * - gate-level bench, coverage, mutants
     - 24 of 24 items; 99.3% of lines and 98.9% of branches; 29 of 30 mutants caught (19 of 20 in control)
   * - ``clk_core`` latest register, SRAM lead and spread, slow (``make clock-check``)
     - 3.461 ns (bound 3.5 ns), 1.074 ns (1.0 to 1.5 ns), 0.097 ns (at most 0.15 ns)
   * - supply EM at 1.25 times peak and IR drop (``make em-check``)
     - worst VDD Metal1 rail at 82.9% of the limit; 0.67% on VDD, 0.47% on VSS
   * - BIST power against the workload's, final netlist (``make bist-power``)
     - 96.05 mW against 109.94 mW

Every own check of ``make signoff`` passed in the same run: the floorplan check, the clock check, the EM
check, the BIST power check and its bad case, the scan shift (1,883 bits over 8 chains) and four-state reset
simulation of the final netlist, and the two GDS checks below. ``runs/030-release.rst`` is the run's record,
with the sign-off and release logs, the worst path of each mode at slow and fast (``runs/030-worst-paths.txt``)
and the stage times.

Extra DRC rules
---------------

A release run of over 10,000 cells leaves the kit's extra DRC rules out, so they were run on the release GDS
in two other runs, and both found no marker:

- in ``make signoff``'s sign-off run, which runs them because the configuration leaves ``[decks]
  extra_rules`` at sign-off's default (863 KLayout rules against 591 without them, 4,397 s);
- on their own before the release run (``make drc-extra``, with ``signoff/windflower-extra-drc.toml``), on a
  stream of run 029's final database, which is byte for byte run 030's, written by the release commit's
  ``flow/gds.py``. Its SHA-256 is the release GDS's below. The drc check ran the same 863 rules in 4,001 s.

The 1,108 markers where a bond pad meets its I/O cell (Pad.fR) lie inside the kit's black boxes and are not
counted, as in every sign-off run.

GDS
---

The GDS is written without KLayout's write-time stamps, so it depends only on the database and the committed
files. In run 030, ``make gds-repro`` streamed the final database a second time and both streams were equal
record for record.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``build/flow/final/windflower.gds`` (231,527,386 bytes)
     - ``7b61d09e5e61688cdb72e111539abba9a1bdc3ce9e6b308e1c2118b75027e00b``
   * - ``build/flow/final/windflower.odb``
     - ``9387813f5f8e57cac1ba204bb89ae5c1f1f025b792f234e8381eabe355d34250``

Hand-off views
--------------

``make handoff`` builds the views from the final database into ``build/handoff/``, ``make handoff-check``
reads each back with a tool that uses it, and ``make signoff`` runs both after the GDS. In run 030 every view
read back, and ``make handoff-readback-bad`` failed every check on its damaged copies, as it must.
``manifest.csv`` lists each file with its size and hash, the commit a3beb60 with a clean tree, and the run.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - SHA-256
   * - layout with seal ring and fill
     - ``windflower.gds``
     - ``7b61d09e5e61688cdb72e111539abba9a1bdc3ce9e6b308e1c2118b75027e00b``
   * - die abstract
     - ``windflower.lef``
     - ``20fdf2271694b29eae948541a608f152c804a6df9f6b2d3927f669b3086e1cd1``
   * - netlist
     - ``windflower.v``
     - ``7ae3975e2eb61abac0afbde6d3d1f71dc40ec9b6aad1a842127759565d6e2984``
   * - netlist with supply pins
     - ``windflower_pg.v``
     - ``6b752eaa2df4b1290356f7ad3438888f2565b67fcdfe52fc60707994c46fbdd7``
   * - timing model, function mode, slow
     - ``windflower_slow_1p08V_125C.lib``
     - ``74f8764347ed0498e83be79130ca3b745910480f66a4203011eaa584bb006a09``
   * - timing model, function mode, typical
     - ``windflower_typ_1p20V_25C.lib``
     - ``32ea7f8009fb6911a23f8314c85e4071fdb2515801ea961cb0d53db008549e84``
   * - timing model, function mode, fast
     - ``windflower_fast_1p32V_m40C.lib``
     - ``8c56d48f6e7523db043126825e94bf26985bf380cdc773b69159a1aaf0bd4185``
   * - parasitics, slow
     - ``windflower_slow_1p08V_125C.spef``
     - ``8e531a7bf6f87e75c78bd3f34a3018370510c9f90e55e73161487a3a19b3c4f4``
   * - parasitics, typical
     - ``windflower_typ_1p20V_25C.spef``
     - ``e6367c25a31497a39f08e63e1e28a388907b51d22d8897e4871fd072fa0b95e5``
   * - parasitics, fast
     - ``windflower_fast_1p32V_m40C.spef``
     - ``5f41c59bd3765cf107b5b855dd6732093d1d9886c3de7027a3f93748aa39ded8``
   * - constraints, function mode
     - ``windflower_func.sdc``
     - ``bc70de26df7d23d55378759b110ef4934d72613f8d2d5ce874f772f1fe6c52c1``
   * - constraints, shift mode
     - ``windflower_shift.sdc``
     - ``e0451192887e772f39305e1445235b915b35b0e554545db64ea82f8f123f1900``
   * - constraints, BIST mode
     - ``windflower_bist.sdc``
     - ``a6de6d83a3e277b7b8a07742254db82d868f0761c02ab8471d9b9221af197685``

Only the GDS is checked for a reproducible hash. The other views were not compared between runs.

The pinout (``doc/pinout.rst``) and the notch figures of the integration notes were generated from run 030's
final database by ``make pinout RUN=030``, which holds the pads to the interface document's pin table, and
``make pinout-bad`` failed on its changed table, as it must. The integration notes give power-up and reset,
the clocks, the board loads, the forwarded clock as the receiver sees it, SPI timing, the scan and BIST
procedures and the analog view, with run 030's figures.

Rebuilding the release
----------------------

You need the tools that the README lists. Check out commit a3beb60, make ``build`` an empty folder or a link
to one, and run ``make release``. It runs ``make signoff SIGNOFF_FLAGS=--record`` and then ``signoff run
--release`` into ``build/signoff/release``. Run 030 took 3 h 52 min on a 15-core machine. ``make drc-extra``
runs the extra DRC rules on the GDS afterwards (4,001 s with 4 threads beside other runs). The GDS must come
out with the SHA-256 above. The flow pins its thread count, and runs 028, 029 and 030 gave the same placed and
final databases.

Weak items
----------

No check fails on these, and each stays listed in the README.

- The clock margins are small. ``clk_core``'s latest register is 0.039 ns under its 3.5 ns bound and the SRAM
  lead 0.074 ns over its 1.0 ns floor, at slow on the extracted layout.
- The ECO's 90% capacitance margin rests on one net of run 027. In run 030 one standard-cell pin stands at
  90% or more of its limit, ``hold16661/X`` at 92.3% (``make cap-margin``).
- The ``clk_phy`` entry trees' root and leaf buffers stand outside the PHY crossing's fence. ``clk_phy``'s
  latest register is at 2.802 ns, within its 3.5 ns bound.
- The ECO's last session (``ECO_FINAL=1``) has never run in a release run.
- No antenna diode sits at an SRAM input: 0 of the 3,520 connected SRAM input pins have one
  (``scripts/sram_pin_diodes.py``), because the SRAMs' LEF gives no antenna values to judge them by.
- The analog block is drawn as pins, outline and fill only. Its real layout is not part of this release.
