Run 040: release 1.0's design with the core ring's lines 5 um apart, not signed off
===================================================================================

Status: **not signed off**. The core ring meets the kit's rule TM2.bR (``make tm2-wide-space`` passed on
the GDS), and ``make clock-check`` failed on ``clk_core``'s SRAM lead, 0.956 ns against the lower bound of
1.0 ns. The first sign-off run failed on LVS, whose Magic extraction passed its time-out; the second is
described below.

What ran
--------

Branch ``release-1.0-ring``: run 038's commit 86ac519, with the core ring's VDD and VSS lines 5 um apart
(commit 6c27787), ``make tm2-wide-space`` (commits 5cdbaf7 and b318f03), and the ECO clock session's mend
(commit 202efda). It lays out the RTL of commit 4f58f44, without release 1.1's work, on a replaced machine.

- ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at commit b318f03 (8 threads). It
  stopped at the ECO's clock session: the antenna session had put the diode ``ANTENNA_415`` on
  ``clk_core_sram_west_mid_1_out``, and the session stopped on 'drives 3 cells, not two leaves'. Every later
  step failed for want of the final database.
- Commit 202efda has the session pass over antenna diodes. ``make signoff SIGNOFF_FLAGS=--record`` again in
  the same build folder: every stage's content stamp up to the setup session matched, so the flow resumed at
  the clock session. It printed the same moves as in run 038 (``clk_core_sram_west_mid_0`` 181.6 um off, put
  back 2.0 um from its planned point in the PHY fence's group).

Stage times (s): synth 337, place 360, tree 214, hold sessions 201, global route sessions 1,316, route 2,558,
ECO sessions 5,212 (the clock session 378 and its antenna session 463), final 74, GDS 544. Run 039 shared the
machine until its sign-off run.

Clock tree
----------

``make clock-check`` on the final layout (slow parasitics, ``runs/040-clock-tree.txt``):

::

   clk_core   slow        register   11428    2.235    2.868    3.136    0.901
   clk_core   slow        sram          16    1.882    1.912    1.959    0.077
   clk_core   slow        late insertion 3.320 ns
   clk_core   slow        SRAM lead 0.956 ns
   clk_core   slow        SRAM spread 0.077 ns
   miss: clk_core SRAM lead 0.9558083176280945 ns at slow is outside 1.0 to 1.5 ns
   clock check: FAIL, 1 targets missed

Against run 038 (``runs/038-clock-tree.txt``) the registers' mean arrival is 0.028 ns earlier (2.868 against
2.896 ns) and the SRAMs' 0.038 ns later (1.912 against 1.874 ns), so the lead fell from 1.022 to 0.956 ns.
Run 040 does not repeat run 038's layout: its worst setup and hold slacks differ too (+0.100 and +0.017 ns
against +0.018 and +0.047 ns). Where the two layouts part was not traced: the ring lies outside the core rows,
and run 038's stages came from run 037's two resumed passes on the machine before this one.

Own checks
----------

- ``make tm2-wide-space`` (its command by hand on the final GDS, ``runs/040-tm2-wide-space.txt``): 6,319
  TopMetal2 shapes, 486 wide parts, no marker of TM2.bR.
- Floorplan check: passed (53.5%).
- The GDS has the SHA-256 f89b455bc3269762917906bd39b8493844ad0f04cceba96db649ece1ca0ccd36.
- ``make em-check``: passed (``runs/040-em.txt``), VDD Metal1 at 86.5% of the check's limit (0.519 mA/um at
  1.25 times the peak), IR drop 8.04 mV (0.67%) on VDD and 5.88 mV (0.49%) on VSS, on the first sign-off
  run's grid solution.
- ``make bist-power``: 97.50 mW against the workload's 138.24 mW (ratio 0.705), passed; ``make
  bist-power-bad`` failed as it must (165.29 mW).
- The scan shift and four-state reset of the final netlist, ``make gds-repro``, ``make gds-records-bad`` and
  the TopMetal2 checks within ``make signoff`` were still running when this record was written, and have no
  result here; ``make drc-extra`` on the GDS, started beside the first sign-off run, had not finished either.
- Worst setup +0.100 ns and worst hold +0.017 ns over every mode and corner (``runs/040-worst-paths.txt``,
  from the first sign-off run's timing reports).

Sign-off
--------

The first sign-off run (``make signoff-run SIGNOFF_FLAGS=--record`` inside ``make signoff``, 8 threads,
``runs/040-signoff-first.txt``) printed SIGNOFF FAIL: 28 checks passed and LVS failed with an error, not a
mismatch: 'magic had not finished after 60 minutes'. Run 039's flow and sign-off run, ``make drc-extra`` on
run 040's GDS and a probe shared the machine with it. Among the passed checks: setup +0.099 ns and hold
+0.017 ns in every mode and corner, DRC on the main rules clean, bench 17 of 17, gatesim 24 of 24, coverage
99.3% and 99.0%, mutants 29 of 30 and 18 of 20 (survivors 26, 96 and 100), power 130.36 mW.

Commit ae87017 sets sign-off's patience to 6, which doubles every tool's time-out. The second sign-off run,
``signoff run signoff/windflower.toml --out build/signoff/windflower-b -j 8 --record`` at that commit on the
same build folder, had not finished when this record was written. ``make signoff``'s own checks after
``em-check`` read the first sign-off run's folder.

Added later: the second sign-off run, the own checks of ``make signoff`` that had not yet run, and ``make
drc-extra`` were all stopped unfinished. The second run's folder holds no report.json and its log no verdict
line, so none of them has a result.

