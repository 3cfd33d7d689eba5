Run 024: release run with the clock fixes of issue 9's clock class
=================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a new worktree with an empty build folder, at first on commit
7ef3b29. During the tree stage it was stopped by its process group, commit 2e63c04 (the clock gate move, a
change to ``flow/cts.tcl`` only) was merged in, and the same command was started again in the same folder. The
content stamps of synthesis, floorplan, scan, power grid and placement were unchanged between the two commits,
so those stages were kept, and every stage from the tree stage on ran at commit 2e63c04. The run is therefore
the flow of commit 2e63c04 from an empty build folder. ``ECO_FINAL`` stayed at its default of 0.

What changed against run 023 (all in ``flow/cts.tcl``):

- the 21 ``clk_phy`` port registers sit behind a ``sg13g2_dlygate4sd2_1`` and a ``sg13g2_buf_8`` per group of
  registers after their leaves (5 groups);
- a second delay cell (``sg13g2_dlygate4sd2_1``) on the out_clk divider's clock;
- top-tree buffers more than 250 um from their loads move to them (10 buffers, ``clkbuf_8_253__f`` among them);
- a ``sg13g2_dlygate4sd1_1`` ahead of the north SRAM group's chain;
- clock gates hang on the nearest sibling leaf when their own is more than 100 um further (22 gates).

The tree-stage experiments behind these, and those that did not help, are in ``runs/024-tree-experiments.txt``.

Sign-off
--------

Sign-off gave **SIGNOFF FAIL**: 25 checks passed; drc, clocks and electrical failed, and slack is open
(``runs/024-signoff-full.txt``). Among the passes are LVS 25/25, parasitics, routing, antenna, crossings,
exceptions, grid, gatesim 24/24, bench 17/17, mutants (29 of 30, control 19 of 20), coverage (99.3% of lines,
98.9% of branches), power at 103.43 mW, ir and the goals (die 10,188,864 um2). The run was made with
``--record``, so ``runs/signoff.csv`` holds run 024's figures (setup +0.093515 ns, hold -0.195351 ns).

- slack (open): setup met at every corner, worst +0.094 ns at slow; hold met in func and bist (worst +0.043 ns
  at fast); in shift mode hold misses at all three corners on the ``phy_data[7:0]`` paths, below.
- clocks (fail): the clock pin slew passes at 114.26 ps at typical, so the slew pending row, under which nothing
  fails, had to go; the ``clk_phy`` port skew passes in function and BIST mode (0.251 ns at slow); the shift-mode
  ``clk_core`` port skew fails at slow, 1.694 ns against 1.2 ns (typical 1.141 ns and fast 0.806 ns pass).
- electrical (fail): 10 slew pins at slow and one capacitance pin at every corner, below.
- drc (fail): one Metal5 density window, M5Fil.h, at 24.976% against 25% ((1200, 1200) to (2000, 2000) um, 156 um2
  short). ``flow/gds.py`` keeps the Metal5 gap fill to stripes 1.2 um high every 3.6 um, so that the die stays
  under the 60% maximum of M5.k; run 023's GDS passed the same rule.

What closed
-----------

- **Hold in function and BIST mode**: met at every corner, worst +0.043 ns at fast. The divider's second
  delay cell gave the scan path from ``u_sched.out_clk_reg`` its hold (-0.011 ns in run 023), and the ECO's fast
  session repaired the one output hold miss that the later forwarded clock brought (``out_data[11]``, -0.022 ns
  on the routed layout, one delay cell).
- **Setup**: met, worst +0.094 ns at slow (run 023: +0.026 ns). The ``clk_phy`` input setup at slow went from
  0.026 to 0.209 ns on the flow's timing of the final layout.
- **Clock pin slew**: nothing over 150 ps at typical; sign-off reports that nothing fails under the slew
  pending row, so the row is removed.
- **``clk_phy`` port skew in function and BIST mode**: passes, 0.251 ns at slow (run 023: 0.642 ns); the port
  register stands 0.251, 0.155 and 0.100 ns from the mean at slow, typical and fast.
- **Divider port skew in shift mode**: the divider's clock comes at 2.321 ns at slow in shift mode
  (``scripts/clock_paths.tcl`` with ``FLOW_MODE=shift`` on the final layout and its slow parasitics), 1.002 ns
  before the ``clk_core`` port registers' mean of 3.323 ns that sign-off gives, within 1.2 ns (run 023: 1.372
  ns). The shift-mode item now fails on the ``clk_phy`` input registers, below.

What opened or stays open
-------------------------

- **Hold in shift mode**: -0.195 ns at fast (6 endpoints), -0.176 ns at typical, -0.055 ns at slow, all on the
  paths from the scan inputs ``phy_data[7:0]`` to the D pins of ``u_phy_cdc.input_word`` (``runs/024-shift-hold.txt``).
  In shift mode those inputs count from the ``clk_core`` pin edge with a minimum input delay of 0, and the kit's
  scan flops check hold at D in every mode. Their clock then comes through ``clk_core``'s register delay cell,
  the register tree, the PHY clock mux and the ``clk_phy`` tree, and now through the port delay as well (about
  0.2 ns at fast). The hold stage repaired these paths on the placement estimate. Neither the global-route hold
  repair nor the ECO time shift mode, and the extracted layout misses. Adding the missing delay would cost
  function mode's setup on the same paths (0.209 ns at slow against about 0.42 ns at slow for 0.195 ns at fast),
  so an ECO alone cannot close it.
- **Port skew in shift mode**: 1.694 ns at slow against 1.2 ns. In shift mode the ``clk_phy`` input registers are
  ``clk_core`` port registers (the scan inputs), clocked through the same long path: ``u_phy_cdc.input_word[2]``
  at 5.017 ns against the ``clk_core`` port registers' mean of 3.323 ns, 8 of 57 over. The port delay added about
  0.45 ns at slow to a path that was already late. Both shift-mode misses have one cause, the PHY clock mux's
  ``clk_core`` input taken from the register tree behind the register delay cell; feeding that input from the
  pad net ahead of the delay cell would clock the ``clk_phy`` registers near ``clk_core``'s mean in shift mode
  and give these hold paths about 0.4 ns at fast. That change has not been made or run.
- **Electrical**: new misses (run 023 passed). At slow, the net driven by ``_67024_/Y`` reads 2.643 ns of slew
  against 2.507 ns at ``_67025_/C`` and at four antenna diodes on it (``ANTENNA_28`` to ``ANTENNA_31``, put in
  by the route stage's antenna repair), 10 pins in all; and ``_66798_/Y`` drives 385.1 fF against 300 fF at
  every corner. The ECO's slow session upsizes capacitance drivers only, and found no larger cell than
  ``sg13g2_nor2_2`` for ``_66798_`` (its log); slew is left to the stages before routing, since
  ``repair_design`` on the routed layout broke setup in run 016. Both nets went through the global-route
  estimate; their figures there were not read. Not fixed.
- **Clock check**: ``make clock-check`` (below). On the flow's clock report of the final layout, ``clk_core``'s
  latest register is at 3.854 ns at slow (run 023: 3.935 ns), and the SRAM clock pins spread over 0.238 ns
  (run 023: 0.259 ns). The north SRAMs' delay cell took 0.30 ns on the extracted layout, not the 0.22 ns of its
  Liberty at a light load, so the north SRAMs now come 0.12 to 0.24 ns after the west ones
  (``runs/024-clk-core-paths.txt``); a cell of about 0.12 ns would have put them inside the west ones' range.

The project's own checks after the sign-off run:

- the floorplan check passed, 53.0% at the floorplan (die 3,192 um);
- ``make clock-check`` failed: ``clk_core`` insertion 3.854 ns, SRAM spread 0.238 ns, lead 1.212 ns
  (``runs/024-clock-tree.txt``);
- ``make em-check`` passed: VDD Metal1 at 82.2% of its limit, IR drop 0.67% on VDD and 0.47% on VSS
  (``runs/024-em.txt``; maps ``runs/024-vdd-ir.png``, ``runs/024-vdd-em.png``, ``runs/024-vss-ir.png``,
  ``runs/024-vss-em.png``), and the maps lay over the layout picture (``scripts/map_overlay.py`` run by hand on
  the build, ``runs/024-map-overlay.txt``);
- ``make bist-power`` passed (BIST 95.96 mW against the workload's 109.96 mW, ratio 0.873) and its bad case
  failed as it must (163.75 mW);
- the scan shift of the final netlist (1,883 bits over 8 chains) and its four-state reset simulation passed.

``make signoff`` failed on the sign-off run and on ``make clock-check``.

Run times
---------

place 474 s (synthesis's time was in the first invocation's log, which the restart overwrote), cts 98 s,
hold 318 s (four sessions), global route 1,252 s (four sessions), route 3,774 s, ECO fast session 1,042 s and
its antenna session 1,903 s, slow session 947 s and its antenna session 689 s, final 78 s, GDS 439 s.
In the sign-off run the longest checks were rtl (3,550 s), lvs (3,425 s) and drc (3,134 s).
