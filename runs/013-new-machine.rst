Run 013: the whole flow of commit d13c997 on an empty build folder
===================================================================

The build folder of the earlier runs was gone with the machine, so run 013 ran the flow from synthesis to
the GDS on an empty one: ``make place``, then ``make gds``, with the flow of commit 8ee9d56 (register tree
behind ``sg13g2_dlygate4sd3_1``, a larger hold target for port paths in shift mode, a second antenna round)
and the hold stage's pin lookup of commit d13c997. Thread counts as set in the flow (8, detailed routing 12).

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - result
   * - synth
     - 301 s
     - 46,389 cells
   * - floorplan, scan, pdn
     - 4 s, 2 s, 24 s
     -
   * - place
     - 361 s
     - tie cells split; the ``scan_en`` pad drives 3 pins
   * - cts
     - 72 s
     - on placement estimates: ``clk_core`` registers 1.959 / 3.362 / 3.805 ns from the pad, SRAM lead 1.383 ns
   * - hold (func slow, func fast, shift slow, shift fast)
     - 26, 103, 41, 59 s
     - 0, 14, 17 and 33 delay cells on port paths; hold met in each session's own view
   * - grt
     - 403 s
     - no overflow; setup -0.115 ns at slow (6 endpoints), hold -0.224 ns at slow (20 endpoints, address pins
       of ``u_line0.u_rbuf.u_ram0``); SRAM lead 1.052 ns
   * - route
     - 2,057 s (detailed route 1,068 s; antenna rounds 536 s and 442 s)
     - antenna nets 196 after detailed routing, 24 after the first round, 2 after the second
   * - final
     - 60 s
     -
   * - gds
     - 394 s
     -

The first attempt of ``make gds`` stopped in the shift-mode hold session: the name of a bus register read
back from the timing path (``rdata[16]``) did not match the database's escaped name. Commit d13c997 takes the
pin from the timing path itself, and ``make gds`` went on from the hold stage.

Flow's own timing and clock trees on the extracted layout
---------------------------------------------------------

Function mode at slow met setup and hold; at fast, hold missed by 0.052 ns (14 endpoints, the address and
data pins of ``u_line0.u_rbuf.u_ram0``). Shift mode met setup; hold missed by 0.926 ns at slow (8 endpoints)
and 0.570 ns at fast (23). Clock trees at slow (``flow/clock_report.tcl`` in the final stage): ``clk_core``
registers 1.495 / 2.919 / 3.270 ns from the pad, SRAM clock pins 1.453 / 1.646 / 1.846 ns, an SRAM lead of
1.273 ns (run 012: 0.973 ns). Area 3,639,463 um2, 57% of the core.

The worst shift-mode hold path runs from ``phy_data[4]`` into the scan data pin of chain 4's first flop.
Of the five delay cells that the hold stage had put on it (``sg13g2_dlygate4sd3_1``), three read as
``sg13g2_buf_1`` on the final database; the hold stage's own database still had all five, so the
global-route stage resized them. In function mode that pin is timed too, under the PHY crossing's 8.5 ns
bound from the PHY's 4.5 ns input delay: the kit's scan flops check setup and hold at SCD whatever their scan
enable holds (their Liberty's SCD checks carry no condition), so holding ``scan_en`` at 0 does not take the
path out. Function mode allows about 2.6 ns after the pad at slow on that path, and shift mode asks about
2.9 ns as hold (clock tree latency 3.41 ns at that flop): the two modes cannot both be met on it.

A first fix (commit 48c4c57) bounded these eight paths by 17 ns in function mode; the specification's limit
on every crossing bound is 8.5 ns, and sign-off's sdc check failed it (below). Commit 318c09c replaces it by
a scan-in gate on each chain: an AND of ``phy_data[i]`` with ``scan_en`` in front of the first flop's scan
data pin, which function mode's case analysis holds at 0. Commit 48c4c57 also raised the fast-corner hold
margin from 0.15 to 0.22 ns for the SRAM misses above.

Sign-off run on run 013's layout
--------------------------------

``signoff run signoff/windflower.toml --record`` started on run 013's final layout at 14:04. **The
constraint files were changed in the working tree while it ran** (commit 48c4c57 at 14:08, its bound taken
out again by commit 318c09c), so the checks that read the constraints after 14:08 read a changed file: the
sdc check failed on that file's 17 ns bound, and the exceptions check's line numbers point into it. The slack,
clocks, electrical and sdc figures below are therefore not a clean record of run 013's own constraints, and
this run does not stand as the full sign-off of the current flow.

``signoff run --only sdc,exceptions,constrained`` on run 013's layout with the constraints of commit 318c09c,
after the edits, passed all three (``runs/013-sdc-check.txt``: sdc 34 of 34, exceptions 3 of 3, constrained
26 of 26), where the full run had failed sdc and exceptions.

Results read from the full run's log (verdict lines and first detail lines), verdict **SIGNOFF FAIL**, 20
passed; failed routing, lvs, slack, electrical, sdc, exceptions; open antenna, drc, clocks:

- pass: lock, design, size, structure, crossings, equiv, bench, parasitics, corners, placement, grid,
  coverage, macros, gatesim, constrained, power, ir, mutants.
- antenna: 2 nets over the ratio (285.3 on ``u_line0.rbuf_bist_men``, 360.1 on ``net9019``).
- electrical: slew 18 pins over at slow (worst ``u_pad_out_eof/c2p`` 2.825 ns against 2.5, a delay cell in
  front of an output pad), capacitance 21 pins over at slow (worst ``u_sched.launch[36]`` Q, 416.3 fF against
  300 fF); 2 SRAM BIST address pins over their slew limit at typical and fast; fanout passed.
- slack: setup -0.255 ns at slow in func and bist (1 endpoint, ``u_line3.u_ptmtc`` ``segment_read`` to
  ``pack_room[11]``); shift-mode hold -0.930 ns at slow, -0.679 ns typical, -0.500 ns fast (the scan-input
  paths above); output hold passed.
- clocks: one clock pin at 187.4 ps of slew at typical against 150 ps (``u_line0.u_ptmtc.fw_bytes[8]``, the
  pin of run 010's finding); in shift mode at slow the ``out_clk`` divider is clocked 1.469 ns before the
  mean of ``clk_core``'s port registers (3.017 ns), against 1.2 ns: the register tree's later delay cell
  widened it from run 010's 1.29 ns.
- routing: 12 shorts on Metal5 between VDD, VSS and the analog ports ``ana_vbg``, ``ana_rext`` and
  ``ana_atest``: the floorplan's port pin is the pad pin's bounding box, which on the analog pads spans the
  whole pad over the pad cell's supply buses. Commit 6725dc3 trims those pins in the final stage to the pad
  pin's outer 3 um strip.
- drc: the metal density rules passed; 232,832 fill shapes broke the kit's 5 um maximum fill size on Metal2
  to Metal5 (MxFil.a2), the gap fill's 5.5 um pieces between 0.5 um slits every 6 um. Commit 0d309b4 cuts
  the slits every 5.4 um.
- lvs: 24 of 25 items passed; one short joins VDD, VSS and IOVDD (first points named at a standard cell's
  supply pins and at ``g_pad_out_bytes[0]``'s IOVDD). The analog port pins above cross the pad cells' supply
  buses on Metal5, the likely path; the trimmed pins of commit 6725dc3 are meant to remove it, which the next
  run's LVS shows.
