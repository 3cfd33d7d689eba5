Run 023: release run, the ECO's last session, and the clk_phy port skew
======================================================================

``make signoff ECO_FINAL=0 SIGNOFF_FLAGS=--record`` ran on a checkout of commit e54fd29 with an empty build
folder (``make route`` first, then the ECO's two sessions with ``make build/flow/eco/repair.odb``, then
``make signoff``; each later step found the earlier stages' stamps unchanged and did not run them again).
``ECO_FINAL=0`` left out the ECO's last session, which was still being tested when the run had to go on (below).
The flow is therefore the flow of run 022, and every stage repeated run 022's figures: the tree stage's clock
report, the ECO's hold of -0.011 ns at fast, and the sign-off figures.

Sign-off gave **SIGNOFF OPEN** with 27 checks passed: every failed item is on the pending list
(``runs/023-signoff-full.txt``). Among the passes are DRC, LVS 25/25, parasitics, routing, antenna, electrical,
gatesim 24/24 (the first full run whose gate-level bench holds the relock step of ``crc_error``), mutants
(29 of 30, control 19 of 20), coverage, power at 103.57 mW and ir. The open items are the same as run 022's:

- hold at fast, -0.011 ns on the scan path from ``u_sched.out_clk_reg`` to ``u_line0.u_rbuf.u_ram1.rdata[9]``
  (SCD) in func, shift and bist;
- clock pin slew, 2 pins at 248.2 ps at typical;
- ``clk_phy`` port skew of 0.642 ns at slow, and the divider's port skew of 1.372 ns in shift mode.

The run was made with ``--record``, so ``runs/signoff.csv`` now holds run 023's figures (setup +0.026233 ns,
hold -0.011171 ns) in place of run 019's, and the record check is N/A in this run (figures written, not
compared).

The project's own checks after the sign-off run: ``make clock-check`` fails as in run 022 (``clk_core``
insertion 3.935 ns, SRAM spread 0.259 ns; ``runs/023-clock-tree.txt``), and ``make em-check`` passed (VDD
Metal1 at 83.0% of its limit, IR drop 0.67% on VDD and 0.48% on VSS; ``runs/023-em.txt``, maps
``runs/023-vdd-ir.png``, ``runs/023-vdd-em.png``, ``runs/023-vss-ir.png``, ``runs/023-vss-em.png``). The
floorplan check passed at 53.0%, ``make em-overlay`` passed on the maps (``runs/023-map-overlay.txt``), and
``make bist-power`` passed (BIST 96.06 mW against the workload's 110.10 mW, ratio 0.872) with its bad case
failing as it must (163.85 mW, every SRAM under test at once). The scan shift of the final netlist
(1,883 bits over 8 chains) and its four-state reset simulation passed. ``make signoff`` failed, on
``make clock-check`` alone.

The ECO's last session
----------------------

Commit 653166f adds a last ECO session (``flow/eco_final.sh``). After the slow session it repairs hold at fast
once more with ``flow/eco.tcl``. It then extracts the result in a session of its own, lists every net whose
parasitics leave a pin unconnected (``scripts/spef_open_nets.py``), routes only those nets again with
``flow/eco_finish.tcl`` (which also repairs antennas), and checks again, up to three times. The stage fails if a
net is still open after that. ``make check-spef-open`` runs the open-net check on a connected case and an open
case (``tests/cases/spef_open``), in CI too; it must report the open case's trunk, and it does.

A first version (commit e54fd29, one pass that checked its result in the same session) was tried on run 023's
routed database with 6 threads (``runs/023-eco-final-test.txt``). The routed database had no open net. After
the hold repair's incremental route, 7 of the 18 clock trunks were open. After those 7 had been routed again
and one antenna round had run, 2 other trunks were open. The session's check caught them and failed, which is
why the session now checks in a session of its own and repeats.

The version of commit 653166f then ran, with 6 threads, on run 023's database after the slow session
(``eco/repair.odb``), beside the sign-off run. Hold at fast there read -0.011 ns on 1 endpoint, as in sign-off,
and the repair put in one hold buffer and routed 2 nets again. After that route, 9 trunks were open. Routing
those 9 again left another trunk (``clk_core_sram_north_mid_0_out``) open. Routing that one again, with an
antenna round after it, left 5 trunks open. The open trunks did not converge, so the test was stopped during
its third pass, and no timing of its result exists (``runs/023-eco-final-test.txt``). The Makefile now leaves
the session out unless ``ECO_FINAL=1``.

So the ECO's routes do not leave the trunks alone: every detailed route in these tests that ran after the
trunks were in place, in a repair session or not, left some of them open. The one route that has left none
open in runs 022 and 023 is the antenna sessions' route of all 18 trunks from scratch, with no other route after
it. ``flow/eco_finish.tcl`` therefore now routes every trunk from scratch when any is open; that form has not
run yet. Whether the clock arrivals then stay close enough to those that the hold repair was timed on, and
hold at fast holds, is not known from this run.

The clk_phy port skew
---------------------

Sign-off measures each port register against the mean of **all** registers of its clock, 2.383 ns for
``clk_phy`` at slow, not against the port registers' own mean. On that reading the cause is not late in the
flow, as the earlier record had it: on the tree stage's placement estimate the 21 input registers
(``u_phy_cdc.input_word`` and ``input_valid``) already stand 0.37 to 0.55 ns before the mean of all 369
``clk_phy`` registers (2.695 ns), since they hang directly on four shallow leaves of the tree
(``runs/023-clk-phy-ports.txt``). On run 023's routed database they read 1.733 to 1.977 ns, and the final
layout's mean is 2.383 ns.

An experiment on run 023's placed database, outside the flow, put one ``sg13g2_dlygate4sd2_1`` after each of
those four leaves, at the centre of its port registers. On the tree stage's estimate the port registers then
stand -0.177 to +0.342 ns from the mean (2.726 ns), within the 0.5 ns limit. It has not run through routing
or sign-off, and the later hold repair at the PHY inputs, whose minimum input delay counts from that mean, will
have to make up the later capture clock.

Clock gates
-----------

Moving the clock input of the large clock gates up one level of the top tree, where that level had fewer than 8
loads (3 gates of 40 or 64 registers), made the tree stage's latest ``clk_core`` register later, 4.080 against
4.040 ns (``runs/023-clock-gate-move.txt``). That idea is dropped. ``clk_core``'s insertion and the SRAM
spread stay open.

Run times
---------

synth 546 s, place 492 s, cts 125 s, hold 315 s, route 4,892 s (slower than run 022's 3,991 s, with a CI run and
experiments beside it), ECO fast session 1,189 s and antenna 1,664 s, slow session 1,132 s and antenna 774 s,
final 87 s; in the sign-off run the longest check, rtl, took 3,803 s.
