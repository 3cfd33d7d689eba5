Run 031: release 1.0's repairs laid out, not signed off
======================================================

What ran
--------

Run 031 lays out the four repairs that follow release 1.0: the reorder table's spare slots at a full-table
skip (RTL, commit 51c240c), the workload's power window at the defined peak (bench, commit d066d7f), clock
insertion judged at the late, derated arrival (commit 2c055ce) and the tree stage changed for that bound.

The run did not go from an empty build folder in one invocation. It ran in steps in one build folder, and
each stage reran only where its inputs' content changed:

1. ``make gds`` from an empty build folder, with ``rtl/wf_reorder.sv`` as committed later in 51c240c and the
   tree stage of commit 98ba29b. The tree stage left the chains 300 um from the tree builder's wire buffer
   (latest register 4.068 ns on the estimate), so the run was stopped during global routing.
2. ``make gds`` again with the tree stage of commit 0e0f599, from the tree stage on, through routing, the ECO
   and the final stage. Shift-mode hold at slow then missed by 0.603 ns on the extracted layout.
3. ``make gds`` at commit 642a08e, which adds the ECO's shift-mode session. Only that session, the final
   stage and the GDS ran.
4. ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` at commit 642a08e, whose flow stages were all up to
   date, and ``make drc-extra`` beside it.

``make signoff`` took 4,716 s and exited with status 2, printing "signoff: failed: gds signoff-run
clock-check". Its gds step failed on a race. ``make drc-extra``, started beside it in the same build folder,
wrote the same content stamp at the same moment, and the step lost its temporary file
(``rm: cannot remove 'build/flow/eco/final_inputs.sha.new'``). No stage reran. A ``make gds`` afterwards
exited 0 with nothing to rebuild, and the GDS kept its time and its SHA-256,
1cd9954b99e14855d6cfab786113eb7c205dbe4a68f7b40956702ee190a136a8. ``make gds-repro`` streamed the final
database again to the same hash, and ``make gds-records-bad``, ``make handoff`` and ``make handoff-check``
passed.

Every stage's inputs at the end equal those of commit 642a08e, as the content stamps show, but a single
``make signoff`` from an empty build folder at that commit was not run. Stage times (s): synthesis 317,
routing 1,941, ECO fast 32 + 408, ECO slow 412 + 740, ECO shift 387 + antenna 668, final 65,
GDS 298. CI and the benches of other work ran beside the first steps.

Sign-off
--------

The sign-off run printed **SIGNOFF FAIL**. 28 checks passed and one failed, ``goals``, on the die area
(``runs/031-signoff-full.txt``):

::

   FAIL  goals        2 of 3 items passed, 0 s
   SIGNOFF FAIL windflower (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

The floorplan sizes the die from the 53% outline of the synthesized netlist, rounded up to 2 um. This netlist
(47,054 cells, 972,246 um2 of standard cells) needed 3,193.48 um and got a 3,194 um die, 10,201,636 um2
against the goal of at most 10,190,000 um2. Commit 0061d9e keeps release 1.0's 3,192 um die in
``flow/floorplan.tcl``. On this netlist that gives 53.1% at the floorplan, but it has not run through the
layout.

Everything else passed:

- slack 57 of 57, setup +0.077 ns and hold +0.004 ns;
- clocks 27 of 27 and electrical 28 of 28;
- DRC on the main rules (the full run now leaves the extra rules out) and LVS 25 of 25;
- gatesim 24 of 24, bench 17 of 17, coverage and mutants;
- power and ir.

The worst setup path runs from ``u_line1.u_reorder.next_sid`` to ``rel_ts`` (``runs/031-worst-paths.txt``).

.. list-table:: Release 1.0 (run 030) against run 031
   :header-rows: 1

   * - figure
     - run 030
     - run 031
   * - synthesized cells
     - 46,358
     - 47,054
   * - die
     - 3,192 um, 10,188,864 um2
     - 3,194 um, 10,201,636 um2 (over the goal)
   * - setup / hold, worst
     - +0.205 / +0.053 ns
     - +0.077 / +0.004 ns
   * - power, workload window, typical
     - 103.41 mW (13.3 to 117.3 us)
     - 129.00 mW (92.304 to 122.304 us, the peak window)
   * - IR drop VDD / VSS at peak
     - 0.67% / 0.47%
     - 0.65% / 0.48%
   * - worst EM (VDD Metal1 at 1.25 x peak)
     - 82.9% of the limit
     - 83.0% of the limit
   * - ``clk_core`` latest register, slow
     - 3.461 ns (mean)
     - 3.657 ns mean, 3.867 ns late
   * - SRAM lead / spread
     - 1.074 / 0.097 ns
     - 1.045 / 0.180 ns

Power window
------------

The workload run's power window opens at 92,304 ns and closes at 122,304 ns (30 us). In it every line is
locked and retransmitting, a PHY word comes on every ``phy_clk`` edge and the output takes a word on every
``out_clk`` edge while a backlog drains. The bench checks each of these in every cycle of the window. Sign-off
averaged 129.00 mW over it, against 103.41 mW over run 030's longer window, in which more than half of the time
was not at the peak. ``make em-check`` judged the grid at 1.25 times the currents of that solution and passed
(``runs/031-em.txt``, maps ``runs/031-{vdd,vss}-{ir,em}.png``). Static IR drop was 7.76 mV (0.65%) on VDD
and 5.81 mV (0.48%) on VSS, and the worst rail was VDD Metal1 at 83.0% of the check's limit. That rail's
figure hardly moved with the power. Its worst segment lies near the core's north-east corner, at
(2830.5, 2581.7) um.

Clock tree
----------

``make clock-check`` now judges insertion at each register's late, derated arrival, and failed on two targets
(``runs/031-clock-tree.txt``):

::

   clk_core   slow        late insertion 3.867 ns
   clk_core   slow        SRAM lead 1.045 ns
   clk_core   slow        SRAM spread 0.180 ns
   miss: clk_core late insertion 3.8667616869572883 ns at slow is over 3.5 ns
   miss: clk_core SRAM clock pins spread over 0.1797177457720207 ns at slow, more than 0.15 ns

This was the first attempt at the late bound (``runs/031-tree-experiments.txt``). The west SRAM leaves became
``sg13g2_buf_16`` in place of the north group's delay buffer, and both register chains got the smaller delay
cell. On the tree stage's estimate of this placement the latest register was at 3.501 ns on the mean with a
lead of 0.886 ns and a spread of 0.061 ns. On the extracted layout it came out at 3.657 ns, and the spread at
0.180 ns:

- The west SRAMs come 0.09 to 0.18 ns after the north ones, on the wire into their leaves, which the estimate
  put at 0.03 ns.
- On the final layout before the shift-mode session (latest register 3.603 ns), 34 registers were over
  3.4 ns. The latest sat behind ``clkbuf_8_6__f_core_clk_core_regs``, 480 um from its leaf beside the west
  SRAM column (``runs/031-clock-paths.txt``). After the session it was at 3.657 ns.

The first step's tree stage also showed a fault of its own. The tree builder's wire buffer on the pad net stood
inside the PHY crossing's fence, and legalization moved it and the two chains apart. Commit 0e0f599 moves
the chains and that buffer together out of any exclusive region.

Shift-mode hold
---------------

The second step's extracted layout missed hold in shift mode at slow by 0.603 ns, at the PHY FIFO's scan
inputs (13 endpoints, and 7 at typical). The PHY clock mux's delay cell ``clk_core_phy_mux_delay`` stood
370 um from the mux after legalization (the mux sits just below the fence). It drove that wire with a
0.74 ns edge, and the mux added 0.79 ns on it. In shift mode the clk_phy registers therefore came 1.0 to
1.3 ns after the clk_core registers. The hold stage had met these paths on its placement estimate. The ECO's
new shift-mode session (commit 642a08e) inserted 11 hold buffers on the extracted layout, and every mode and
corner met hold in the final stage's reports and at sign-off. The delay cell's place is not repaired.

Own checks
----------

- Floorplan check: passed (53.1% at the floorplan, die 3,194.00 um).
- ``make clock-check``: failed, as above.
- ``make em-check``: passed.
- ``make bist-power``: 96.01 mW against the workload's 136.83 mW in the same window (ratio 0.702), passed;
  ``make bist-power-bad`` failed as it must (163.80 mW).

- Scan shift of the final netlist: 1,867 bits compared over 8 chains, passed.
- Four-state reset of the final netlist: no control output unknown after reset, passed.

``make drc-extra`` ran beside them, with the kit's extra rules on run 031's GDS (863 rules, 4 threads). It
printed PASS (3 of 3 items) in 4,490 s, with no marker. The 1,108 Pad.fR markers inside the kit's black boxes
are not counted, as in every run.

Not run
-------

- ``signoff run --release``, since sign-off failed.
- The map overlay check.
- ``runs/signoff.csv`` keeps run 030's figures, the signed-off release's. Run 031's ``--record`` figures are
  the ones in the table above.
