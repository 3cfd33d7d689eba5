Run 019: the release run
========================

Run 019 is ``make signoff SIGNOFF_CORES=12`` on a clean checkout of commit 0cd48e6 with an empty build
folder: synthesis to GDS, the hand-off views and their read-back, the full sign-off run and the project's own
checks. It is the first run of the whole flow with the PHY crossing fence and the routed-database ECO (run
018's record), and the third antenna round of the routing stage.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - result
   * - synthesis, floorplan, scan, power grid
     - 296 s
     - 53.0% utilization at the floorplan
   * - placement
     - 256 s
     - 336 entry cells fenced in 359 x 359 um
   * - clock trees, hold (four sessions)
     - 220 s
     -
   * - global route (four sessions)
     - 632 s
     - no overflow, setup and hold met at slow (``runs/019-congestion.txt``)
   * - detailed route, three antenna rounds
     - 1,781 s
     - 0 violations, antenna nets 3 after the second round, none after the third
   * - ECO at fast, antenna session
     - 444 s, 582 s
     - hold from -0.026 ns to met at fast, a delay cell ahead of ``out_data[28]``'s pad, 4 antenna nets then none
   * - final stage, GDS
     - 55 s, 248 s
     -
   * - sign-off run (``-j 12``)
     - about 36 minutes
     - below

The global-route stage gave the same clock report as run 018's, line for line, since the placement inputs
were the same.

``make signoff`` took 135 minutes 52 seconds and ended with exit 2, naming the sign-off run and the clock
check as the failed steps. Every other step passed.

Sign-off
--------

The release sign-off run (``build/signoff/windflower``, excerpt ``runs/019-signoff-full.txt``) ended in
SIGNOFF FAIL with 25 checks passed, among them DRC, LVS (25 of 25), parasitics, routing, the die area goal,
bench, coverage, mutants and gatesim. It read run 016's pending rows. Antenna, slack and electrical failed
partly on rows under which nothing failed any more: no antenna net, hold and removal met in every mode and
corner, output hold met, and no slew miss. The misses that remain:

.. list-table::
   :header-rows: 1

   * - item
     - run 016
     - run 019
   * - setup, slow
     - -0.187 ns, 19 endpoints
     - -0.155 ns, 2 endpoints (``phy_data[4]``, ``phy_data[7]`` into ``u_phy_cdc.input_word``)
   * - hold, slow / typical / fast
     - -0.412 / -0.215 / -0.145 ns
     - met / met / met
   * - removal, fast; output hold, fast
     - -0.124 ns; -0.065 ns
     - met; met
   * - slew / capacitance pins, slow
     - 34 / 23
     - 0 / 13 (worst ``_50046_/X``, 392.1 fF)
   * - antenna nets
     - 1
     - 0
   * - clock pins over 150 ps, typical
     - 72, worst 497 ps
     - 2, worst 248.2 ps
   * - clk_phy port skew, slow
     - 0.959 ns
     - 0.640 ns
   * - shift-mode clk_core port skew, slow
     - 2.58 ns (a crossing register)
     - 1.304 ns (the out_clk divider register)
   * - power, workload, typical
     - 105.16 mW
     - 103.57 mW

The setup miss is hold repair gone too far on two PHY data inputs. Each path carries seven
``sg13g2_dlygate4sd3_1`` cells (five from global route's hold sessions at fast and typical, two from the
placement stage's shift-mode session), 6.4 ns at slow against 4.5 ns of input delay in a 10 ns period:

::

   4.5000    4.5000 v input external delay
   0.7843    5.5306 v g_pad_phy_data[4].u_pad/p2c (sg13g2_IOPadIn)
   0.6770    6.2076 v hold18407/X (sg13g2_dlygate4sd3_1)
   ...
   0.6461   11.1327 v hold_shift_fast_phy_data_4__3/X (sg13g2_dlygate4sd3_1)
  -0.1554   slack (VIOLATED)

The ECO's slow session, which met setup on run 016's layout (run 018's record), is opt-in and was not part of
this run.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan check
     - PASS, 53.0% at the floorplan
   * - ``make clock-check``
     - FAIL: ``clk_core`` insertion 3.935 ns at slow (3.5 ns bound); SRAM spread 0.222 ns (0.15 ns bound). ``clk_phy`` 2.779 ns (run 016: 4.086 ns), SRAM lead 1.326 ns
   * - ``make em-check``
     - PASS: worst VDD Metal1 0.498 mA/um, 83.0% of the check's limit; IR drop 0.67% on VDD (8.07 mV), 0.48% on VSS (5.70 mV) (``runs/019-em.txt``)
   * - ``make bist-power``, ``bist-power-bad``
     - PASS: BIST 96.06 mW against the workload's 110.10 mW at typical on the final netlist (ratio 0.872); the bad case, every SRAM under test at once, fails as it must (163.85 mW)
   * - ``make scan-shift-final``, ``reset-x-final``
     - PASS: 1,883 bits compared over the 8 chains of the final netlist; no control output unknown after reset
   * - ``make handoff``, ``handoff-check``
     - PASS. The views named their run by the build folder, so they were built and read back again from the same build with ``HANDOFF_RUN=019``; that manifest names the checkout it was built from (commit 0d03852 with the flow files of 0cd48e6, marked dirty)

On run 018's global-route parasitics, the latest ``clk_core`` registers sat behind a clock gate
(``u_line1.u_rbuf.u_buffer_gate``, 4.26 ns), and the ungated registers reached up to 4.09 ns, against 3.64 ns
for all registers in run 016. The fence's effect on the
register tree was not separated from the tree builder's own variation.

Not done
--------

The ECO's slow session was not run. A second sign-off run, ``signoff run --record`` on the same build with
the pending rows rewritten to these misses (commit 0d03852), ended in SIGNOFF OPEN: 26 checks passed, the
antenna check among them, and slack, clocks and electrical are open with every miss under its row
(``runs/019-signoff-record.txt``). It wrote ``runs/signoff.csv``.
