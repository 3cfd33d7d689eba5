Run 035: third attempt at clk_core's late insertion, setup missed by 0.004 ns
=============================================================================

What ran
--------

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder. The run started at commit d3f97db. During
synthesis its worktree moved to commit 63cbb00, which changes only ``signoff/pending``, and during routing
to commit bb6f0a9, which changes only the ECO script (a split buffer's name, runs/033-release.rst). No stage
had read either file by then, so every stage ran on the inputs of commit bb6f0a9. Stage times (s):
synthesis 273, placement 333, tree 185, routing 1,802, ECO fast 311 + 578, ECO slow 291 + 540, ECO shift
320 + 281, final 53, GDS 226. Runs 032 and 033 ran beside it.

The tree stage is the third attempt at the late bound (runs/035-tree-experiments.txt,
runs/034-tree-experiments.txt): run 033's tree (buffers hung on the nearest driver of their level), the
gates' chain ``sg13g2_dlygate4sd1_1`` and ``sg13g2_buf_16`` (0.23 ns faster for the gated registers), and
the SRAM hub moved along its route on global-route parasitics until the two SRAM groups' means met. The
stage read the groups at 2.139 ns (west) and 2.068 ns (north), moved the hub 146 um and then 252 um more toward the west top, and ended at 2.184 and 2.199 ns (global route read both
groups later after the second move than before it).

Sign-off
--------

The sign-off run did not finish. After 26 of its checks had printed, among them ``drc`` (main rules), the
kernel's out-of-memory killer ended it (exit 137) while it compared the layout with the netlist. Run 032's
second sign-off run, a run of the kit's extra DRC rules on run 032's GDS, and ``scripts/bist_power.sh`` on
this run's final netlist (started by hand as soon as the final stage had written it, so that the make loop
later reused its model and activity) ran beside it on the same machine. ``lvs``, ``rtl`` and ``goals`` therefore did not run
on this layout, and no verdict line was printed; ``runs/signoff.csv`` was not renewed from it.

Of the checks that did print, 25 passed (lock, design, size, structure, crossings, equiv, grid, placement,
antenna, bench, parasitics, electrical, corners, coverage, power, constrained, clocks, sdc, exceptions,
macros, gatesim, routing, ir, mutants, drc) and one failed:

::

   FAIL  slack        55 of 57 items passed, 493 s
           fail setup/func/slow_1p08V_125C: -0.004392 ns (at least 0), u_core.u_line3.u_delin.wr_good$_DFF_PN0_/Q to u_core.u_line3.u_rbuf.ram0_addr[0]$_DFF_PN0_/D; 1 of 25339 endpoints miss, by 0.004392 ns in all
           fail setup/bist/slow_1p08V_125C: -0.004392 ns (at least 0), the same path

Hold was met in every mode and corner of the flow's final reports.

The one failing endpoint:

::

   Startpoint: u_core.u_line3.u_delin.wr_good$_DFF_PN0_      clock network delay 3.193 ns
   Endpoint:   u_core.u_line3.u_rbuf.ram0_addr[0]$_DFF_PN0_  clock network delay 2.903 ns
   _65312_/Y (sg13g2_a21oi_2)   0.131 pF   slew 0.862 ns   delay 0.699 ns
   slack -0.004 ns (the flow's final report at slow; sign-off -0.004392 ns)

The path takes 7.65 ns of logic with its capture register clocked 0.29 ns before its launch register, and
its last gate drives 0.131 pF. The ECO's slow session met setup on its own extraction; the antenna sessions
after it route nets again, and the final extraction read this endpoint 0.004 ns short. No session ran after
that.

Clock tree
----------

``make clock-check`` on the final layout (slow parasitics):

::

   clk_core   slow        register   11280    2.352    2.950    3.355    1.004
   clk_core   slow        sram          16    1.921    1.948    2.047    0.125
   clk_core   slow        late insertion 3.550 ns
   clk_core   slow        SRAM lead 1.002 ns
   clk_core   slow        SRAM spread 0.125 ns
   clk_phy    slow        late insertion 3.167 ns
   miss: clk_core late insertion 3.5502741751348004 ns at slow is over 3.5 ns

(``runs/035-clock-tree.txt``)

- The SRAM spread (0.125 ns) and the lead (1.002 ns) meet. The west SRAMs of lines 1 to 3 now come within
  0.035 ns of the north ones; line 0's come 0.12 ns after them, as in every run: their middle buffer stands at
  the PHY crossing's fence, 184 um above the midpoint of its two leaves.
- The gated registers end at 3.201 ns on the mean (3.459 ns in run 033), and the ungated tree at 3.355 ns.
  Its latest registers (179 over 3.2 ns on the routed layout before the ECO) sit in the north-east behind
  ``clkbuf_4_15_0_core_clk_core_regs`` and ``clkbuf_6_61_0_core_clk_core_regs``, whose last-level buffers
  stand up to 300 um from the leaves that they drive.
- Late insertion less the lead is 2.548 ns; for both bounds to hold it must be at most 2.5 ns. Moving a
  register tree as a whole trades one for the other; only a narrower register spread or an earlier SRAM branch
  gains on both.

Three tree stages were laid out and judged on their extracted layouts: run 031's (3.867 ns late on its own
placement, 3.552 ns on run 032's), run 033's (3.659 ns) and this one (3.550 ns). On the placement of runs
032, 033 and 035, which is the same, the first tree's late insertion (3.552 ns) and this one's differ by
0.002 ns; this tree closes the SRAM spread (0.224 to 0.125 ns) at a lead of 1.002 ns (1.100 ns).

Own checks
----------

- Floorplan check: passed. ``make clock-check``: failed on the late insertion alone, as above.
- ``make em-check``: passed, VDD Metal1 at 84.8% of the check's limit, IR drop 8.13 mV (0.68%) on VDD and
  5.83 mV (0.49%) on VSS. It read the grid solution of the ``ir`` check, which had finished.
- ``make bist-power``: 96.29 mW against the workload's 137.00 mW, passed; ``make bist-power-bad`` failed as it
  must (164.08 mW).
- Scan shift of the final netlist: 1,867 bits over 8 chains, passed. Four-state reset: passed.
- ``make gds-repro``: the same SHA-256 on a second stream,
  8d3b3a5c7f48bbf3c5bfc794e5084192918c7b8b464f5ce3421a4ee90add4937. ``make gds-records-bad`` passed.

``make signoff`` exited with status 2, naming the sign-off run and the clock check. ``make drc-extra`` was
started on this GDS and stopped after a few minutes, to run it on run 032's GDS instead.
