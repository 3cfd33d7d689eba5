Run 018: a sized fence for the PHY crossing, and the routed-database ECO without open trunks
============================================================================================

Run 018 is two experiments on the flow of commit f2b90de. The first placed run 016's floorplan again with a
fence for the PHY crossing's FIFO entries and ran to the end of global routing. The second ran the ECO, with
its antenna rounds moved to a session of their own, on run 016's routed layout and took its result through
the final stage and four of sign-off's check groups. Both changes are in the flow from commit 0cd48e6 on,
whose release run is run 019.

The fence
---------

Cause, from run 016: the placer put the crossing's 16 entries, 20 registers each behind their own clock
gate, in both of the first two line channels next to the PHY pads (y 635 to 1,353 um), and their gated
clock pins reached 0.70 ns of slew at typical on global-route parasitics. Run 017 fenced them in 300 x
427 um and was not run to sign-off.

A fence sized to the entries' area at the placement density (192 um sides) stopped the global placer: it
counts 61,334 um2 of fixed area in any region on this floorplan, whatever the region's size or place
(GPL-0017 in its log), although no cell or blockage lies there at the power grid stage. With 192 um sides it
diverged (GPL-0305), with 271 um it stopped on 164% utilization (GPL-0301), and with 360 um it placed. The
fence's area is now the entries' area at the placement density plus one and a half times that count, about
359 um sides, east of the reorder column and centred between the two channels' SRAMs. A region of the
INCLUSIVE type, which would have let other cells share it, gave the placer the same fixed area for the
rest of the core as an exclusive one.

At global route, slow corner unless named (flow/clock_report.tcl and the global-route stage's logs):

.. list-table::
   :header-rows: 1

   * -
     - run 016
     - run 017 (300 x 427 um)
     - run 018 (359 x 359 um)
   * - clk_phy latest register / skew
     - 4.139 / 1.898 ns
     - 2.142 / 0.676 ns
     - 3.119 / 1.102 ns
   * - clk_core latest register / skew
     - 3.642 / 1.389 ns
     - 4.474 / 2.384 ns
     - 4.315 / 2.130 ns
   * - worst clock pin slew, typical
     - 0.704 ns (PHY crossing)
     - 0.316 ns
     - 0.432 ns (``u_line2.u_ffifo``)
   * - clock pins over 0.15 ns, typical (the stage lists ten at most)
     - ten listed, up to 0.704 ns
     - not counted
     - 3
   * - SRAM clock spread / lead
     - 0.385 / 1.128 ns
     - 0.377 ns / not kept
     - 0.389 / 1.284 ns
   * - setup / hold, func
     - -0.167 ns / met
     - met / met
     - met / met

The latest ``clk_core`` registers in run 018 are the 64 of ``u_line1.u_rbuf.buffer_data``, at 4.25 ns on
global-route parasitics. They sit behind the clock gate ``u_line1.u_rbuf.u_buffer_gate``, whose leaf buffer
in the gates' tree (``clkbuf_leaf_54_core_clk_core``) drives 0.29 pF and takes 0.491 ns, and the gate and
its own tree add another 1.0 ns. The tree of ungated registers reaches its leaves by about 3.8 ns. Whether the
fence causes that leaf's length was not established; in both fenced runs the latest ``clk_core`` register is
behind a clock gate, and the clock check's 3.5 ns bound on insertion is expected to fail on the final layout.

The ECO
-------

Cause: in run 016 the ECO's antenna rounds ran in the session that had run the incremental global router
(``global_route -start_incremental`` and ``-end_incremental`` around the repair). The nets that got diodes
there, the clock trunks among them, were left open after detailed routing, both when routed onto their old
wires and when routed from scratch; sign-off's parasitics check then failed on 7 nets (``core_clk_core``, the
SRAM branch's west chain and middle nets). The routing stage's antenna rounds, which leave no open net, run in
a session that reads the database and has not run the global router. The ECO's sessions also routed with the
tool's default capacities and let clock nets onto Metal2, unlike the stages whose layout they edit.

Change: the antenna rounds run in a session of their own (flow/eco_antenna.tcl) from the database that the
repair session wrote, and every session that routes reads flow/layers.tcl.
Run 021 later showed that the repair session's route itself can leave the trunks open, and that this
change closed them through the antenna session's retry after DRT-0206; that session now routes the trunks
again every time.

Result on run 016's routed layout (logs of the two sessions; sign-off excerpt runs/018-eco-on-016-signoff.txt):

- Repair session, 341 s: hold at fast from -0.145 ns (39 endpoints) to met in the flow's report, delay cells
  ahead of the out_data[9] and out_eof pads, 312 nets routed again, with no DRT-1010 or DRT-0206 stop.
- Antenna session, 916 s: 3 nets, then 2, then none. The first round's route stopped on DRT-0206 at the 18
  clock trunks; their wires were taken off and they were routed again.
- Sign-off on the final stage's database: parasitics 3 of 3 (no open net). Antenna: no net breaks the rule.
  Slack: removal and output hold met everywhere. Hold inside the PHY crossing went from -0.412 to -0.159 ns at
  slow (6 endpoints), -0.030 ns at typical, and at fast only shift mode misses (-0.014 ns, 1 endpoint).
  Setup is unchanged at -0.187 ns (the fast session does not repair setup). Electrical and clocks are
  unchanged.

The ECO runs by default from commit 0cd48e6 (ECO=0 leaves it out).

The slow session was then run after the fast one on the same layout, without its slew and capacitance repair
(``repair_design``), whose buffers had broken setup in run 016. It repaired setup and hold at slow and routed
205 nets again (877 s on 4 threads), and its antenna session cleared one net (1,555 s). Sign-off on the
result: setup met at every corner (+0.013 ns at slow), parasitics 3 of 3, and hold misses only in shift mode
(-0.009 ns at typical, -0.026 ns at fast, at one scan input of the PHY crossing). Electrical is unchanged
(36 slew and 22 capacitance misses at slow). The slow session now leaves ``repair_design`` out and stays
opt-in (ECO_SLOW=1), since no full run has been made with it.

Not done
--------

Run 018's fenced placement was not routed or signed off; run 019 is the whole flow with both changes. The
sign-off runs of the ECO on run 016's layout covered only the parasitics, antenna, slack, electrical and
clocks groups. The slow session ran while run 019 routed, so its run times are not comparable with the
stages'.
