Run 016: closure on the 53% outline
===================================

Run 016 is the whole flow on the 53% outline with the closure changes of this round: the sign-off Liberty
and scaled parasitics in the flow, a balanced SRAM clock branch, buffers at the SRAM pins, placed reset and
``test_mode`` trees, hold repair on global-route parasitics, wider repair margins, a larger divider delay,
and work on the routed-database ECO. Its final layout is the routed database without the ECO (``make gds
ECO=0``), because the ECO's output had open clock trunks (below). The sign-off run on that layout and the
project's own checks are given at the end.

Stages and their commits
------------------------

Every stage ran under ``make gds`` in one build folder, except one. The global-route stage was stopped in
its second session: ``repair_timing -hold`` on global-route parasitics routed again after each buffer and had
spent 27 minutes on 50 endpoints (the stack showed ``RepairHold::makeHoldDelay`` inside
``GlobalRouter::updateDirtyRoutes``). The hold sessions were rewritten to buffer every short endpoint in a
round and route once a round, and the stage's three remaining sessions were run by hand with the Makefile's
command lines from its first session's database; the stage's content stamp was then brought up to date. The
final stage and the GDS were built with ``make gds ECO=0`` at commit 2b2f826. At that commit make ran
synthesis again, whose stamp had changed form, and it gave the same netlist, so the stamps of every later
stage matched and nothing else was rebuilt. A rerun from an empty folder has not been made.

Timing correlation
------------------

On run 014's final layout the flow's own fast-corner report read -0.252 ns of hold on 124 endpoints, where
sign-off read -0.165 ns on 27. The same database was timed in function mode at fast with each of the two
differences between the sessions taken out in turn (SDC, derates and pessimism removal are the same in
both, since both read the committed SDC in OpenSTA):

.. list-table::
   :header-rows: 1

   * - standard cell Liberty
     - capacitance
     - worst hold
     - failing endpoints
     - total
   * - kit, revision 0.1.4 (the flow's)
     - nominal (the flow's)
     - -0.252 ns
     - 124
     - -7.49 ns
   * - kit, revision 0.1.4
     - x0.88
     - -0.198 ns
     - 68
     - -3.93 ns
   * - flow platform, revision 0.1.3 (sign-off's)
     - nominal
     - -0.219 ns
     - 54
     - -4.21 ns
   * - flow platform, revision 0.1.3
     - x0.88 (sign-off's)
     - -0.165 ns
     - 27
     - -2.47 ns

Both causes count about equally. Sign-off reads the flow platform's copy of the standard cell Liberty
(revision 0.1.3), whose tables differ from the kit's revision 0.1.4 for the a21oi, a22oi, o21ai, nand4 and
nor4 cells and the scan flops with both outputs, and it scales the extracted capacitance by 1.12 at slow and
0.88 at fast through the SPEF's unit. The SRAMs' fast Liberty, characterized at -55 C for the -40 C corner,
is the same file in both, so it adds no difference. With both taken over, the flow reads sign-off's figure
to the picosecond, and every stage now does (Liberty in the settings, scaled SPEF in the ECO and final
stages). The ECO's first session read -0.165 ns on the same layout.

Global-route estimates against extraction
-----------------------------------------

Run 014's global-route database and its extracted final layout were compared net by net at slow. Over all
72,901 nets the estimate was the larger (1,945.7 pF against 1,756.5 pF extracted). For the 1,670 nets over
100 fF at global route the extracted capacitance was 0.954 times the estimate at the median, 1.252 at the
90th percentile and 1.757 at the 99th. The 44 pins that missed slew or capacitance at sign-off were in the
tail, up to 3.13 times (the reset net of ``fanout6341``, which routed around the frame FIFO SRAMs), so the
global-route repair now keeps 25% of slew and capacitance margin, and the reset nets and SRAM pins are built
by intent in placement.

The SRAM clock branch
---------------------

The branch is now a tree built to be balanced: a root at the pad, a hub, equal chains to a west and a north
subtree, a middle level and a leaf for each channel or SRAM, six buffers to every SRAM clock pin, with the
hub placed where both subtrees see the same wire length (1,471 um west, 478 um north, chains of 433 um and
1,425 um). The clock check now bounds the spread of the 16 clock pins to 0.15 ns at slow.

.. list-table::
   :header-rows: 1

   * - SRAM clock pins, slow
     - run 014
     - run 016
   * - tree stage, placement estimates
     - 0.331 ns spread (run 015)
     - 0.080 ns spread, lead 1.242 ns
   * - global route
     - 0.758 ns
     - 0.385 ns
   * - final layout, extracted
     - 0.609 ns
     - 0.270 ns, lead 1.235 ns

The spread comes from the west subtree's second middle buffer: on global-route parasitics its net to the
leaves of lines 2 and 3 took 0.45 ns where the first took 0.14 ns, because its global route ran 2,513 um
(1,850 um on Metal3) against 1,670 um for the other, around the crowded mouths of those channels. The bound
of 0.15 ns is not met. A figure of 0.096 ns that the flow printed on the ECO's layout does not stand: that
layout had open trunks on this branch.

Placement changes
-----------------

::

   place: 1664 SRAM input pins and 154 SRAM data outputs buffered at the pin
   place: test_mode tree, 3 buffers
   place: reset net u_core.u_line0.line_rst_n from _43675_, 2244 pins, 393 tree buffers
   place: clk_core  WNS   -0.104 ns  TNS     -0.898 ns  failing endpoints 23

The reset recovery paths that had run through nine ``sg13g2_buf_1`` in run 015 (7.77 ns of arrival) run
through four placed levels (6.88 ns at the tree stage, 3.2 ns of recovery slack). The ``test_mode`` pad drives
one buffer. The SRAM input pins no longer appear among the slew misses.

Hold on global-route parasitics
-------------------------------

::

   grt: hold round 1, 48 endpoints under 0.08 ns
   grt: hold round 4, 0 endpoints under 0.08 ns
   grt: 68 hold buffers at fast
   grt: 8 hold buffers at typ

The clock slew pass in the typical session found clock pins up to 0.704 ns at typical, all behind buffers
that cannot grow (``sg13g2_buf_16``) in the PHY crossing's gated trees, whose entries the placer had split
between two line channels (run 017 has the cause and a fence for it). A first version of that pass read the
pin slew in the wrong unit and upsized eight clock buffers; it was corrected and the typical and finish
sessions were run again.

Global routing ended without overflow (19.70% of the resources); setup at slow read -0.167 ns at one
endpoint on global-route parasitics. The first global-route attempt of run 015 had crashed in
``remove_buffers`` after the global route; the rebuffer chains (108 buffers) now go first.

The ECO
-------

The ECO's incremental detailed route had stopped with DRT-1010 in run 010. On run 014's routed layout the
ECO reproduced it (87 nets, among them ``core_out_line[0]`` at a pad pin), and with the extraction moved into
a session of its own (``flow/extract.tcl``) the same ECO routed its 196 nets without it: the extraction had
rewritten the wires at patched pins in the session that routed again.

In run 016 the fast session brought hold at fast from -0.145 ns (39 endpoints) to -0.037 ns (1) and put delay
cells in front of two output pads. Its antenna rounds put diodes on seven clock trunks, the slow session's
route then stopped with DRT-0206 (``checkConnectivity break, net core_clk_core`` and on
``clk_core_sram_west_mid_*_out``), and a sign-off run on the fast session's layout failed its parasitics check
on the same 7 nets (partial parasitics: open routes) before it was stopped. Three changes followed:

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - extraction moved to a session of its own
     - no more DRT-1010 (run 014's and run 016's layouts)
   * - the slow session routes every trunk again after DRT-0206
     - the slow session finished, but its slew repair left fanout buffers driving up to 0.64 pF with 4 ns of
       slew after legalization, and setup fell to -4.06 ns at slow; the slow session is now opt-in
   * - the antenna rounds route every net that got a diode again from scratch
     - hold at fast -0.037 ns (1 endpoint), antenna clean, and still the same 7 trunks with partial
       parasitics in ``signoff run --only parasitics,slack,clocks,electrical,antenna``

The cause of the open trunks is not found; they all carry the double-width rule and were routed again by the
ECO's incremental detailed route. The ECO is therefore left out by default (``ECO=1`` runs it), and run 016's
final layout is the routed database (``make gds ECO=0``, the default).

Final layout, flow reports
--------------------------

.. list-table::
   :header-rows: 1

   * - extracted, flow's own report
     - setup
     - hold
   * - func slow
     - -0.187 ns (19 endpoints, 16 in ``u_line2.u_delin``)
     - -0.412 ns (39, all in ``u_phy_cdc``)
   * - func typical
     - met
     - -0.215 ns (41)
   * - func fast
     - met
     - -0.145 ns (39)

Every hold miss is inside the PHY crossing (``u_phy_cdc``), where ``clk_phy`` spreads over 2.287 ns at slow
(latest register 4.086 ns). No SRAM input misses hold. ``clk_core``: latest register 3.381 ns, SRAM lead
1.235 ns. Design area 3,737,550 um2, 61% of the core.

Sign-off
--------

``signoff run signoff/windflower.toml --record`` on the final layout ran from 21:49 to 22:33
(``runs/016-signoff-full.txt``), with the pending rows of run 014 in place:

::

   SIGNOFF FAIL windflower (not signed off): 25 passed; failed: slack; open: antenna, clocks, electrical

DRC (3 of 3), LVS (25 of 25), routing, parasitics, rtl, equiv, gatesim (24 of 24), bench, coverage, mutants,
crossings, grid, ir, power and goals (the die area among them) passed. The pending rows were then rewritten
to run 016's misses, and ``signoff run --only slack,electrical,antenna,clocks`` on the same layout gave the
result below (``runs/016-pending-check.txt``).

::

   SIGNOFF PARTIAL windflower (not signed off): 0 passed; open: antenna, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - sign-off
     - run 014 (3,248 um die)
     - run 016 (3,192 um die)
   * - setup, worst
     - met (+0.325 ns)
     - -0.187 ns at slow (19 endpoints)
   * - hold at the SRAM inputs
     - -0.165 ns at fast (27), -0.114 ns at typical
     - met at every corner
   * - hold elsewhere
     - met
     - inside ``u_phy_cdc``: -0.412 ns slow, -0.215 ns typical, -0.145 ns fast; ``out_data[9]`` -0.065 ns fast
   * - slew / capacitance misses at slow
     - 20 / 26
     - 34 / 23
   * - antenna
     - 1 net (200.55)
     - 1 net (522.57)
   * - clock pin slew at typical
     - 152.85 ps (1 pin)
     - 497 ps (72 pins, 70 in ``u_phy_cdc``)
   * - ``out_clk`` divider port skew in shift, slow
     - 1.432 ns (limit 1.2)
     - 1.129 ns (clock pin at 1.994 ns, mean 3.123 ns)
   * - DRC, LVS
     - clean, clean
     - clean, clean
   * - die area
     - 10,549,504 um2
     - 10,188,864 um2 (goal met)
   * - power at the workload
     - 102.29 mW
     - 105.16 mW

Own checks on the final results
-------------------------------

- ``make clock-check``: fails, as listed: ``clk_phy insertion 4.086 ns at slow is over 3.5 ns`` and ``SRAM
  clock pins spread over 0.270 ns at slow, more than 0.15 ns``; ``clk_core`` insertion 3.381 ns and the
  SRAM lead of 1.235 ns meet.
- ``make scan-shift-final``: ``PASS, 1883 bits compared over 8 chains``.
- ``make reset-x-final``: ``PASS, no control output unknown after reset``.
- ``make bist-power``: BIST 97.49 mW against the workload's 111.65 mW (ratio 0.873), pass;
  ``make bist-power-bad``: 165.28 mW, fails as it must.
- ``make em-check`` on the sign-off grid currents: pass, worst VDD Metal1 rail 0.503 mA/um (83.9% of the
  check's 0.6 mA/um), IR drop 0.65% on VDD and 0.48% on VSS at peak (``runs/016-em.txt``, maps
  ``runs/016-*.png``); ``make em-overlay`` passes on the maps.
- ``make handoff`` and ``make handoff-check``: the views of run 016 built and every one read back.
- ``make pinout RUN=016``: 92 pads held to the interface document's pin table, pass; ``doc/pinout.rst`` and
  the notch figures are generated from this layout.
- The floorplan check on the placed database: pass, 53.0% at the floorplan.
