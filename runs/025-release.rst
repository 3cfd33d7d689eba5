Run 025: release run with the shift-mode clock, SRAM delay, ECO split buffer and Metal5 fill changes
=====================================================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a new worktree of commit 6e3f40d with an empty build folder,
in one invocation from synthesis through the routed-database ECO to the GDS, the hand-off views, the full
sign-off run and the project's own checks. ``ECO_FINAL`` stayed at its default of 0.

What changed against run 024:

- ``flow/cts.tcl``: the PHY clock mux's ``clk_core`` input hangs on a chain from ``clk_core_sram_root`` and a
  ``sg13g2_dlygate4sd1_1`` (``clk_core_phy_mux_delay``) instead of a leaf of the register tree; the north SRAM
  group's delay cell is a ``sg13g2_buf_2`` instead of a ``sg13g2_dlygate4sd1_1`` (``runs/025-north-delay.txt``);
- ``flow/eco.tcl``: the slow session puts one ``sg13g2_buf_8`` halfway along each net that still misses slew or
  capacitance after driver upsizing (two nets in this run, ``_05309_`` and ``_31703_``);
- ``flow/gds.py``: Metal5 gap-fill stripes every 3.0 um instead of 3.6 um (``runs/025-metal5-density.txt``).

Sign-off
--------

Sign-off printed **SIGNOFF FAIL**. 25 checks passed; drc, slack, clocks and electrical failed
(``runs/025-signoff-full.txt``). In each of those four, every failing item was a pending row from run 024
under which nothing failed any more: ``slack:hold/*``, ``clocks:port_skew/*``, ``electrical:slew/*``,
``electrical:capacitance/*`` and ``drc:rule/M5Fil.h``. The tool asks for each such row to be removed. No
design item failed in this run. The rows are now removed from ``signoff/pending``, in a commit made after the
run. Sign-off has not been run again with the narrowed list: the session had no time left for another
63-minute run. So SIGNOFF PASS has not been printed, and the design is not signed off.

The run was made with ``--record``, so ``runs/signoff.csv`` holds run 025's figures: setup +0.050 ns, hold
+0.018 ns, power 103.48 mW and wire length 5,226,920 um. Among the passes are LVS, gatesim 24/24, bench 17/17,
mutants, coverage (99.3% of lines, 98.9% of branches), antenna, routing, ir and goals.

What closed
-----------

- **Hold in shift mode** (run 024: -0.195 ns at fast). Sign-off finds no hold miss in any mode or corner, and
  the worst hold slack is +0.018 ns. In shift mode the ``clk_phy`` registers are now clocked from the SRAM
  root's chain. ``u_phy_cdc.input_word[1]`` and ``[2]`` come at 2.901 and 3.085 ns at slow, against
  ``clk_core``'s register mean of 3.261 ns (``runs/025-clock-tree.txt``). In run 024 they came at up to
  5.017 ns.
- **Shift-mode port skew** (run 024: 1.694 ns): passes.
- **Electrical** (run 024: 10 slew pins and 1 capacitance pin at slow): passes. The ECO's slow session split
  two nets halfway and upsized 11 drivers.
- **Metal5 density, M5Fil.h** (run 024: 24.976%): DRC passes.
- **SRAM clock spread**: 0.075 ns at slow against the clock check's bound of 0.15 ns (run 024: 0.238 ns). The
  SRAM lead is 1.281 ns.

Still open
----------

- **clk_core insertion**: ``make clock-check`` fails. The latest register comes 3.713 ns after the pad at slow,
  against the 3.5 ns target (run 024: 3.854 ns). The tree-stage attempts are listed in
  ``runs/024-tree-experiments.txt`` and ``runs/025-tree-experiments.txt``. The best of them is the gates' tree
  on a delay of its own: 3.629 ns on the estimate, but with the lead at 1.002 ns. None meets 3.5 ns while
  keeping the lead. The register tree runs through the register delay cell (0.83 ns at slow, which the SRAM
  lead needs) and 12 to 13 levels of ``sg13g2_buf_16``.
- **Weakness seen in this run, not a check failure**: in function mode the latest ``clk_phy`` registers,
  ``u_phy_cdc.g_entry[1].word``, come at 3.186 ns at slow (run 024: 2.764 ns at most). Their clock gate takes
  0.78 ns to drive its root buffer about 180 um away (``runs/025-clock-tree.txt``). That is within 3.5 ns, and
  sign-off's clocks check passes. The cause of the gate's placement was not analysed.

The project's own checks in the same ``make signoff``
------------------------------------------------------

- the floorplan check passed (53.0% at the floorplan);
- ``make clock-check`` failed, on clk_core insertion only;
- ``make em-check`` passed: VDD Metal1 at 82.2% of its judged limit, IR drop 0.67% on VDD and 0.47% on VSS
  (``runs/025-em.txt``; maps in ``runs/025-{vdd,vss}-{ir,em}.png``). The map overlay on the layout picture
  was not run for this run;
- ``make bist-power`` passed (BIST 96.02 mW against the workload's 110.01 mW), and its bad case failed as it
  must (163.81 mW);
- the scan shift of the final netlist (1,883 bits over 8 chains) and the four-state reset simulation passed.

``make signoff`` ended with ``signoff: failed: signoff-run clock-check``.

Run times
---------

synthesis 408 s, place 461 s, cts 99 s, hold 322 s (four sessions), global route 533 s (four sessions),
route 3,126 s, ECO fast session 699 s and its antenna session 2,517 s, slow session 661 s and its antenna
session 664 s, final 77 s, GDS 476 s.
