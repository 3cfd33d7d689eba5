Run 037: the gap-skip mend laid out, SIGNOFF PASS with the clock check failing on the SRAM spread
=================================================================================================

Status: **not signed off**. Sign-off printed SIGNOFF PASS on the final layout, and ``make clock-check``, one
of the project's own checks, failed on it.

What ran
--------

1. ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder (``/var/cache/windflower/build037``).
   The run started at commit 78f9d5a; during synthesis its worktree moved to commit 596ba5e, which changes
   only ``signoff/pending`` and the run records, which no stage reads. Every stage therefore ran on the
   inputs of commit 596ba5e: the RTL of commit 4f58f44 (the reorder's one-cycle gap skip), routability-driven
   placement (commit f830f7d) and the divider load buffer beside the divider flop (commit 78f9d5a). Stage
   times (s): synthesis 354, placement 412, tree 281, hold 292, global route 473, routing 2,215, ECO fast
   31 + 403, ECO slow 377 + 747, ECO shift 385 + 388, final 74, GDS 357.
2. That layout missed setup at slow by 0.196 ns at one endpoint (below), and its sign-off run printed
   SIGNOFF FAIL on ``slack`` alone. Commit 12e5d17 adds the ECO's setup session (``flow/eco_setup.tcl``).
   The build folder was copied (``/var/cache/windflower/build037b``), and ``make signoff
   SIGNOFF_FLAGS=--record`` ran there at commit 12e5d17. The content stamps of every stage up to the
   shift-mode ECO session matched, so the flow resumed at the new session: setup session 521 + 1,026 s
   (with its antenna session), final 88 s, then the GDS, hand-off, sign-off and own checks.

Synthesis gave 48,865 cells (48,761 logic cells without buffers and ties in sign-off's size check) and the
floorplan 53.5% utilization of the core box less the notch, which the floorplan check passes (53% within half
a point).

The first layout
----------------

Placement read WNS -0.042 ns at slow before repair. The tree stage moved the SRAM hub twice along its route
(281 um, then 124 um from the west top) until the west and north SRAM groups read 2.131 and 2.126 ns on
placement parasitics; its own estimate gave late insertion 3.530 ns, lead 0.876 ns and spread 0.092 ns. The
tree stage placed ``divider_load_buffer9269`` beside the divider flop ``u_sched.out_clk_reg`` and its global
route finished in 281 s of stage time, with no GRT-0116 error (its log prints no congestion report), and the global route at the routing stage's input had no overflow on any layer (``runs/037-congestion.txt``),
with WNS -0.055 ns at one endpoint.

Detailed routing left 0 antenna violations. On the routed layout's extraction setup at slow read -0.614 ns
at three endpoints: ``_46274_`` (``sg13g2_a221oi_1``) on the path from ``u_line1.u_ffifo.line_active`` to
``u_line1.u_ffifo.fifo_full`` drove 262 um of wire to its one load, the repeater ``wire19571``
(``sg13g2_buf_8``), with 1.695 ns of slew. The ECO's fast session found nothing to repair. The slow session
upsized 11 drivers, split 5 nets and repaired setup with ``repair_timing``, which reported +0.050 ns at
``fifo_full``; after its reroute of 218 nets and its antenna session, the extraction read -0.196 ns there,
with ``_46274_`` unchanged. The shift-mode session split one net and routed 32 again. The final stage read
setup -0.196 ns at slow at that endpoint alone.

Its sign-off run, verdict line as printed:

::

   FAIL  slack        55 of 57 items passed, 575 s
           fail setup/func/slow_1p08V_125C: -0.19615 ns (at least 0), u_core.u_line1.u_ffifo.line_active$_DFF_PN0_/Q to u_core.u_line1.u_ffifo.fifo_full$_DFF_PN0_/D; 1 of 25635 endpoints miss, by 0.1962 ns in all
           fail setup/bist/slow_1p08V_125C: -0.19615 ns (at least 0), the same path
   SIGNOFF FAIL windflower (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed on it, DRC (main rules), LVS (25 of 25), bench (17 of 17), gatesim (24 of 24),
coverage (99.3% / 99.0%) and mutants (29 of 30, 18 of 20) among them; power 130.40 mW, hold +0.047 ns. Of
its own checks, the floorplan check and ``make em-check`` passed, and ``make clock-check`` failed on the SRAM
spread alone: late insertion 3.335 ns, lead 1.015 ns, spread 0.178 ns. The rest of that ``make signoff``
(``make bist-power`` onwards) was stopped, since the setup session changes the layout that they judge.

The setup session
-----------------

``flow/eco_setup.tcl`` times the extracted layout at slow in function mode and, on each path below 0.03 ns of
setup slack, mends each stage whose output slew exceeds 1.0 ns: a net with one load that is a buffer has the
buffer moved beside its driver, and any other net gets an ``sg13g2_buf_8`` beside its driver that takes
every load. On run 037 it found two paths below the guard (``fifo_full`` at -0.196 ns and
``u_line0.u_reorder.rel_ts[2]`` at +0.018 ns) and two stages over the slew limit, both on the first:

::

   eco_setup: wire19571 moved from 1502,2461 beside _46274_ at 1763,2442
   eco_setup: _15419_ buffered by eco_setup_1 beside _46246_ (6 loads)
   eco_setup: 1 repeaters moved beside their drivers, 1 nets buffered at their drivers

It routed 22 nets again, and its antenna session needed one round (one net). Before commit 12e5d17 the same
session ran on a copy of the shift-mode session's database in a build folder of its own, with the same edits,
and its antenna session's extraction read setup and hold met at slow (worst setup +0.018 ns).

Sign-off of the final layout
----------------------------

``make signoff-run SIGNOFF_FLAGS=--record`` inside ``make signoff`` at commit 12e5d17 (8 threads), verdict lines
in ``runs/037-signoff-full.txt``:

::

   PASS  slack        57 of 57 items passed, 966 s
   PASS  drc          3 of 3 items passed, 2387 s
   PASS  lvs          25 of 25 items passed
   SIGNOFF PASS windflower: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

- Setup +0.018 ns (``u_line0.u_reorder.next_sid[4]`` to ``rel_ts[2]`` at slow) and hold +0.047 ns (fast),
  in every mode and corner (``runs/037-worst-paths.txt``). ``u_line1.u_ffifo.fifo_full`` no longer appears
  among the worst paths.
- Bench 17 of 17 items, the slots run's skip-run test among them, 37.2 s of RTL simulation. Gatesim 24 of 24.
  Coverage 99.3% of lines and 99.0% of branches. Mutants 29 of 30 (96.7%) and 18 of 20 control (90%); the
  survivors are 26 (``wf_ptmtc.sv:329``), 96 (``wf_bist.sv:78``, ``access_men`` stuck at 1) and 100
  (``wf_reorder.sv:224``, ``!lock`` stuck at 1), which the README's weak items discuss.
- Size: 48,761 cells without buffers and ties. Die 10,188,864 um2 against at most 10,190,000 um2. Power
  130.40 mW in the workload's peak window (38.11 mW in the pad cells), IR drop 8.04 mV (0.67%).
- ``runs/signoff.csv`` holds this run's recorded figures.

Clock tree
----------

``make clock-check`` on the final layout (slow parasitics, ``runs/037-clock-tree.txt``):

::

   clk_core   slow        register   11428    2.322    2.896    3.150    0.828
   clk_core   slow        sram          16    1.840    1.881    2.018    0.178
   clk_core   slow        late insertion 3.335 ns
   clk_core   slow        SRAM lead 1.015 ns
   clk_core   slow        SRAM spread 0.178 ns
   clk_phy    slow        late insertion 3.084 ns
   miss: clk_core SRAM clock pins spread over 0.1784451525940527 ns at slow, more than 0.15 ns
   clock check: FAIL, 1 targets missed

The same figures came from the first layout: the setup session did not touch the clock tree, and its antenna
session routed the trunks again without changing these arrivals at the printed precision.

- The late insertion (3.335 ns) and the lead (1.015 ns) meet their bounds; late insertion less the lead is
  2.320 ns.
- The SRAM spread misses. ``scripts/sram_clock_arrivals.tcl`` lists each SRAM clock pin: the north frame FIFO
  SRAMs at 1.840 to 1.844 ns, the west reorder buffer SRAMs of lines 3, 2 and 1 at 1.863, 1.873 and 1.925 ns,
  and line 0's pair at 2.018 ns. Line 0's leaf ``clk_core_sram_west_leaf_0`` (``sg13g2_buf_16`` at
  (749, 654) um) and line 1's leaf (749, 1285) hang on ``clk_core_sram_west_mid_0`` at (1179, 1149) um, on
  the top edge of the PHY crossing's fence (1167 to 1526 um by 789 to 1148 um), which keeps the middle
  buffer out of the fence: the leaves' midpoint lies at y 970 um, and the wire to line 0's leaf is about
  925 um against 566 um to line 1's.
- The tree stage's own estimate (placement parasitics) had read the spread at 0.092 ns and the lead at
  0.876 ns, and the clock report at the routing stage's input (global-route parasitics) read the late
  insertion at 4.001 ns, the lead at 1.080 ns and the spread at 0.231 ns; the extracted layout differs from
  both.

Own checks
----------

In the same ``make signoff``, after the sign-off run:

- Floorplan check: passed (53.5%). ``make clock-check``: failed on the SRAM spread alone, as above.
- ``make em-check``: passed, VDD Metal1 at 87.4% of the check's limit (0.524 mA/um at 1.25 times the peak),
  IR drop 8.04 mV (0.67%) on VDD and 5.94 mV (0.50%) on VSS (``runs/037-em.txt``). The overlay check of the
  maps on the layout picture (``scripts/map_overlay.py``, the command of ``make em-overlay``, run by hand on
  the same build) passed (``runs/037-map-overlay.txt``).
- ``make bist-power``: 97.53 mW against the workload's 138.29 mW (ratio 0.705), passed; ``make
  bist-power-bad`` failed as it must (165.32 mW).
- Scan shift of the final netlist: 1,719 bits over 8 chains, passed. Four-state reset: passed.
- ``make gds-repro``: the same SHA-256 on a second stream,
  9d98aaac21971d1d0ed5deefbaa98fde3c29f0a3d27a794131b37c6da950ea92, and the same 20,471,911 records.
  ``make gds-records-bad`` passed.

``make signoff`` exited with ``signoff: failed: clock-check``. ``make drc-extra`` (the kit's extra DRC rules)
did not run on this GDS.

CI on a clean clone at commit 12e5d17 passed (2 passed, 0 failed).
