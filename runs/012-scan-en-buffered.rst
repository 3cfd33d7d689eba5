Run 012: the flow of commit fd77723 from placement on
=====================================================

Run 012 ran the flow again from placement with ``scan_en`` freed for repair (commit fd77723; floorplan, scan
and power grid as in run 011, flow scripts otherwise as in commit 19ccc1f), on 8 threads, detailed routing
on 12, beside other runs.

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - result
   * - place
     - 885 s
     - the ``scan_en`` pad drives 3 pins (run 011: 11,960); tie cells one per load
   * - cts
     - 177 s
     - 19 tree nets split to at most 8 loads; ``clk_core`` registers 1.959 / 3.036 / 3.479 ns from the pad at
       slow on placement estimates, SRAM lead 1.057 ns
   * - hold (func slow, func fast, shift slow, shift fast)
     - 58, 174, 34, 32 s
     - 300, 4,972, 106 and 110 hold buffers; 8 and 25 delay cells ahead of output pads; hold met in each
       session's own view
   * - grt
     - 438 s (global route 104 s, against 441 to 528 s with the unbuffered ``scan_en`` net)
     - no overflow; setup -0.567 ns at slow (31 endpoints), hold -0.126 ns at slow (23 endpoints); SRAM lead
       0.802 ns; 3,639,267 um2, 57% of the core

The worst setup paths at global route run from ``out_ready`` into the output launch registers
(``u_sched.launch[*]``): after the input pad, setup repair had strung 19 single-fanout ``rebuffer`` buffers
(2.4 ns) between two gates of the path, and the ``out_clk`` pin's clock latency, from which ``out_ready``
counts, was 6.73 ns at slow on these estimates. Neither is repaired in this run.

On a copy of run 012's global-route database (placement estimates, slow, function mode), removing every
single-fanout ``rebuffer`` buffer that feeds or is fed by another took out 123 buffers; the worst slack went
from -0.260 to -0.258 ns (TNS -3.550 ns after), and the ``out_ready`` path into ``u_sched.launch[3]`` read
+0.073 ns, its clock ``clk_out`` arriving at the ``out_clk`` pin 6.785 ns after the core clock's edge. This
removal is in the global-route stage from commit 4cfe2ad on; run 012 itself ran without it.

Detailed routing, final stage and GDS
-------------------------------------

Run 012 went on from global route to the GDS with the flow of commit fd77723 (the rebuffer-chain removal
left out, as above) and the GDS script of commit d95e467 (Metal5 gap fill in stripes).

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - result
   * - route
     - 3,561 s (detailed route 2,528 s; one antenna round 1,016 s)
     - antenna nets 217 after detailed routing, 20 after the round
   * - final
     - 72 s
     - no supply pin left untied
   * - gds
     - 452 s
     -

The project's own checks on the final database: ``make clock-check`` **failed**, the SRAM lead being
0.973 ns at slow against the check's 1.0 ns (latest register 2.980 ns from the pad, within 3.5 ns); the scan
shift simulation passed (1,883 bits through 8 chains); the four-state reset simulation passed.

A partial sign-off run, ``signoff run --only slack,electrical,clocks,routing,antenna,sdc,grid``, read the
final layout. Its reports stood in the build folder and were lost with the machine before they were
copied; the figures below were written down from them while the run was read, and the results of clocks,
routing and sdc were not read before that.

- antenna: 20 nets over the ratio, worst 249.9.
- grid: 11 of 11 items passed.
- electrical: fanout passed; slew 23 pins over at slow (worst 4.0 ns); capacitance 28 pins over at slow
  (worst 409 fF).
- slack: setup -0.095 ns at slow (one endpoint, ``u_line1.u_ffifo`` from ``desc_read`` to ``frame_ptr``);
  hold -0.008 ns at fast (2 endpoints); output hold passed; shift-mode hold -0.939 ns at slow, -0.682 ns at
  typical and -0.494 ns at fast, from the scan inputs on ``phy_data`` to the scan data pins of each chain's
  first flop (8 to 10 endpoints).

These led to the changes of commit 8ee9d56: the register tree behind ``sg13g2_dlygate4sd3_1`` for the SRAM
lead, a larger hold target for port paths in shift mode, and a second antenna round.
