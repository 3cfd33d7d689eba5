Run 028: release run with the ECO slow session's capacitance margin and driver-side buffer
==========================================================================================

What ran
--------

``make signoff SIGNOFF_FLAGS=--record`` in one invocation, in a new worktree of commit 1d7d6de with an empty
build folder, from synthesis through the routed-database ECO to the GDS, the hand-off views, the full sign-off
run and the project's own checks. ``ECO_FINAL`` stayed at its default of 0. Threads are pinned per stage as in
run 027. Wall time 2 h 42 min 48 s (9,768 s) on this machine, which ran every stage about twice as fast as the
one of run 027.

Stage times (s): synthesis 251, floorplan 3, scan 2, power grid 22, placement 270, tree 51, hold repair
25 + 77 + 43 + 55, global route sessions 509 + 64 + 48 + 73, routing 1,490, ECO fast 26 + antenna 704, ECO slow
343 + antenna 1,043, final 53, GDS 278; the sign-off run's last check (lvs) ended 2,751 s after it started.

The tree stage's estimate (``build/flow/logs/cts.log``) read the same figures as run 027's on the same
placement: latest ``clk_core`` register 3.567 ns and SRAM lead 0.933 ns, so this empty-build run placed and
built the trees as run 027 did from run 025's copied placement.

What changed against run 027
----------------------------

Only ``flow/eco.tcl``, in the slow session (commit 1d7d6de):

- Margin: besides the drivers over their capacitance limit, every drive-1 driver at 90% of its limit or more
  (0.27 pF; every drive-1 cell of the slow Liberty has a 0.3 pF limit, the larger sizes 0.6 pF or more) takes
  the next size. In run 027 ``u_line2.u_ptmtc.op_data[22]`` was within the limit on the session's
  extraction, made before the session's reroute, and at 333.9 fF after it. The list comes from a design-wide
  limit of 0.27 pF that is set to 100 pF right after the report; that the timer takes the tighter of the
  design's and the Liberty limit, and that 100 pF leaves the Liberty limits in force, was seen on a three-cell
  netlist before the run.
- Driver-side buffer: a net that still misses slew or capacitance and has no point free of macros along the
  line from its driver to its loads gets its ``sg13g2_buf_8`` at the driver (a ``sg13g2_buf_8`` has a 2.4 pF
  limit at slow). Run 027 left two hold cells (``sg13g2_dlygate4sd3_1``, no larger size) that way.

The session's own lines are in ``runs/028-eco-slow.txt``. It found 12 drive-1 drivers at 90% or more, upsized
20 drivers in all (``u_line2.u_ptmtc.op_data[22]`` among them, sdfrbpq_1 to sdfrbpq_2), and buffered 6 nets,
the two hold-cell nets (``net16656`` and ``net18286``, run 027's ``hold16657/X`` and ``hold18287/X``) at their
drivers. Two other hold cells, ``hold15740`` and ``hold16661``, were at 90% or more and have no larger size;
they were left, and sign-off found them within the limit.

Sign-off
--------

Sign-off printed **SIGNOFF FAIL** (``runs/028-signoff-full.txt``): 28 checks passed and electrical failed on
one item only, ``pending/capacitance/*``: "nothing fails under the pending row ...: remove the row". No pin is
over its capacitance or slew limit in any mode or corner. The row was removed from ``signoff/pending`` in
commit 389fb66, which left the file with no row, so the file is gone; run 029 is the release run at that
commit.

Figures (``--record``): setup +0.205 ns, hold +0.053 ns, power 103.41 mW, wire length 5,216,350 um, die
10,188,864 um2. Among the passes: drc, lvs (25 of 25), antenna, parasitics, routing, slack (57 of 57), clocks
(27 of 27), gatesim (24 of 24), bench (17 of 17), coverage, mutants, ir and goals.

Own checks
----------

All passed:

- Floorplan check: 53.0% at the floorplan, die 3,192.00 um.
- ``make clock-check``: ``clk_core`` latest register 3.461 ns, SRAM lead 1.074 ns, SRAM spread 0.097 ns,
  ``clk_phy`` latest register 2.802 ns, at slow on the final extracted layout.
- ``make em-check``: VDD Metal1 at 82.9% of the check's limit, IR drop 8.05 mV on VDD.
- ``make bist-power``: 96.05 mW against the workload's 109.94 mW (ratio 0.874); ``bist-power-bad`` failed as
  it must (163.84 mW).
- Scan shift of the final netlist (1,883 bits over 8 chains) and the four-state reset simulation.

``make signoff`` exited with status 2 and named only signoff-run as failed.
