Run 022: release run with the ECO's slow session
================================================

``make signoff`` ran on a clean checkout of commit 45322f9 with an empty build folder. The ECO's slow
session now runs by default, and its capacitance step finds instances whose names hold brackets. The target
exited with code 2: the sign-off run and ``make clock-check`` failed, and every other step passed (floorplan
check 53.0%, ``make em-check``, ``make bist-power`` at 96.06 mW against 110.10 mW and its bad case, the scan
shift of 1,883 bits over 8 chains and the four-state reset simulation of the final netlist).

Sign-off gave SIGNOFF FAIL with 26 checks passed, among them DRC, LVS 25/25, parasitics, routing, goals,
bench, coverage, mutants, gatesim 24/24, ir and power at 103.57 mW (``runs/022-signoff-full.txt``). The
sign-off run read run 019's pending rows.

.. list-table::
   :header-rows: 1

   * - class
     - run 019
     - run 022
   * - setup at slow
     - -0.155 ns, 2 endpoints
     - +0.026 ns, met
   * - hold at fast
     - +0.034 ns
     - -0.011 ns, 1 endpoint
   * - capacitance
     - 13 pins at slow, 2 typical, 1 fast
     - 0 pins
   * - clock pin slew at typical
     - 2 pins, 248.2 ps
     - 2 pins, 248.2 ps
   * - clk_phy port skew
     - 0.640 ns
     - 0.642 ns
   * - divider port skew, shift
     - 1.304 ns
     - 1.372 ns
   * - clk_core insertion, SRAM spread
     - 3.935 ns, 0.222 ns
     - 3.935 ns, 0.259 ns

Hold
----

The one hold miss is the scan path from the divider register to ``u_line0.u_rbuf.u_ram1.rdata[9]`` (SCD), at
fast in every mode. The flow's own final report shows the same -0.011 ns. The ECO's fast session repaired
hold first. The slow session then upsized 13 drivers, met setup and routed the 18 clock trunks again from
scratch in its antenna session, which moved the divider's clock and the capturing register's. No session
checks hold at fast after that route. The next run needs a fast-corner hold pass after the trunk route.

Capacitance
-----------

The slow session upsized 13 drivers (two ``sg13g2_mux2_1``, two ``sg13g2_buf_1`` and nine scan flops to
``sg13g2_sdfrbpq_2``). In run 021 the step had passed over the flops, whose names hold brackets. Sign-off found
no capacitance miss, so that row is closed, and the setup row is closed too.

Clock gates
-----------

The tree stage was run again on run 022's placed database up to its first clock report
(``runs/022-clock-gates.txt``). The clk_core registers at 3.65 ns or later all sit behind the 64-register clock
gates of the PTM-TC queues and the reorder buffers. Each gated subtree adds a root buffer, a split level
and its leaves after the gate, and the top tree does not start those gates any earlier. One gate
(``u_line1.u_rbuf.u_buffer_gate``) hangs on a leaf 650 um away, shared with two gates of line 0. The tree
builder's ``-balance_levels`` is obsolete in this OpenROAD and changed nothing. No fix has been tried yet.

Not done
--------

``signoff run --record`` was not run on this build, so ``runs/signoff.csv`` still holds run 019's figures and
sign-off's record check failed on setup slack, which moved from -0.155 to +0.026 ns. The IR and EM maps in
``runs/`` are run 019's. The clk_phy port skew opens after the tree step (its 21 input registers read 2.147 to
2.329 ns on the placement estimate) and was not analysed further.
