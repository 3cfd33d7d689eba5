Run 038: the SRAM clock branch's middle buffer back on its planned point, signed off
===================================================================================

Status: **signed off**. Sign-off printed SIGNOFF PASS on the final layout, and every own check passed on it.

What ran
--------

``make signoff SIGNOFF_FLAGS=--record`` at commit 20f72e1, in a copy of run 037's second build folder
(``/var/cache/windflower/build038``, copied from ``build037b``). Commit 20f72e1 adds the ECO's clock session
(``flow/eco_clock.tcl``) between the setup session and the final stage. The content stamps of every stage up
to the setup session matched, so the flow resumed at the new session: the clock session 439 s, its antenna
session 903 s (22 clock trunks routed again in 386 s, one antenna round on one net in 450 s), final 88 s, GDS
313 s, then the hand-off views, the sign-off run and the own checks. The RTL is that of commit 4f58f44, and
every stage before the clock session is run 037's.

Cause
-----

In run 037 ``make clock-check`` failed on the SRAM clock spread, 0.178 ns against 0.15 ns. Line 0's reorder
SRAMs came at 2.018 ns, against 1.840 ns for the earliest SRAM. The tree stage plans each west middle buffer on
a spine 10 um east of the SRAM column's halo, halfway between two lines' leaves. The PHY crossing's fence is
centred on the gap between line 0's and line 1's SRAMs and starts at the column's halo, so the planned point
of ``clk_core_sram_west_mid_0`` (1177, 970 um) lies inside it. The buffer joins no group, and the legalizer
moved it to the fence's top edge, 180 um from its planned point, with about 925 um of wire to line 0's leaf
against 566 um to line 1's.

Fix
---

The clock session puts each SRAM middle buffer that stands more than 20 um from its planned point back on
it. A buffer whose point lies in an exclusive region joins the region's group. Every other cell is locked
while it is legalized, and the nets whose pins moved are routed again. Its antenna session then routes every
clock trunk again from scratch, as after the other ECO sessions. On run 037's database it printed:

::

   eco_clock: clk_core_sram_west_mid_0 at 1179.4,1149.1 um, planned 1177.4,969.6 um, 181.6 um off
   eco_clock: clk_core_sram_west_mid_1 at 1177.4,2222.6 um, planned 1177.4,2224.5 um, 2.0 um off
   eco_clock: clk_core_sram_north_mid_0 at 1760.2,2506.1 um, planned 1757.0,2508.0 um, 5.0 um off
   eco_clock: clk_core_sram_north_mid_1 at 2485.9,2509.9 um, planned 2481.6,2509.9 um, 4.3 um off
   eco_clock: clk_core_sram_west_mid_0 joins the group phy_cdc_entries of region phy_cdc_entries
   eco_clock: clk_core_sram_west_mid_0 now at 1177.4,971.5 um, 2.0 um from its planned point
   eco_clock: 2 nets to route again

Before commit 20f72e1 the session ran alone on a copy of the setup session's database. Its incremental route
left 8 clock trunks partly unrouted (``scripts/spef_open_nets.py`` on its extraction: ``core_clk_core``,
``clk_core_sram_root_out`` and 6 more), and every SRAM read about 0.22 ns early on that extraction. That is
why the antenna session follows it in the stage. Its extraction after the trunk route had no partial net.

Clock tree
----------

``make clock-check`` on the final layout (slow parasitics, ``runs/038-clock-tree.txt``):

::

   clk_core   slow        register   11428    2.322    2.896    3.150    0.828
   clk_core   slow        sram          16    1.840    1.874    1.942    0.102
   clk_core   slow        late insertion 3.334 ns
   clk_core   slow        SRAM lead 1.022 ns
   clk_core   slow        SRAM spread 0.102 ns
   clk_phy    slow        late insertion 3.084 ns
   clock check: pass

.. list-table:: SRAM clock arrivals at slow, ns (``scripts/sram_clock_arrivals.tcl``)
   :header-rows: 1

   * - SRAMs
     - run 037
     - run 038
   * - frame FIFOs (north)
     - 1.840 to 1.844
     - 1.840 to 1.844
   * - line 0 reorder buffer
     - 2.018
     - 1.885
   * - line 1 reorder buffer
     - 1.925
     - 1.884
   * - line 2 reorder buffer
     - 1.873
     - 1.910
   * - line 3 reorder buffer
     - 1.863
     - 1.942
   * - spread
     - 0.178
     - 0.102

Lines 0 and 1 now come together. Lines 2 and 3 came 0.037 and 0.079 ns later than in run 037. The west top
buffer now drives 179 um more wire, and the antenna session routed every trunk again; which of the two moved
line 3 was not measured. The register tree did not change: late insertion 3.334 ns against 3.335 ns, and the
lead rose from 1.015 to 1.022 ns as the SRAMs' mean came 0.007 ns earlier.

Sign-off
--------

``make signoff-run SIGNOFF_FLAGS=--record`` inside ``make signoff`` (8 threads), verdict lines in
``runs/038-signoff-full.txt``:

::

   PASS  slack        57 of 57 items passed, 747 s
   PASS  drc          3 of 3 items passed, 1683 s
   PASS  lvs          25 of 25 items passed, 2872 s
   SIGNOFF PASS windflower: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

- Setup +0.018 ns (``u_line0.u_reorder.next_sid[4]`` to ``rel_ts[2]`` at slow, the same path as run 037's)
  and hold +0.047 ns at fast, in every mode and corner (``runs/038-worst-paths.txt``).
- Bench 17 of 17 items, 34.5 s of RTL simulation. Gatesim 24 of 24. Coverage 99.3% of lines and 99.0% of
  branches. Mutants 29 of 30 (96.7%) and 18 of 20 control (90.0%), with run 037's survivors (26, 96 and 100).
- Size: 48,834 cells at synthesis. Die 10,188,864 um2. Power 130.39 mW in the workload's peak window.
- ``runs/signoff.csv`` holds this run's recorded figures.

Own checks
----------

In the same ``make signoff``, after the sign-off run, every own check passed, and ``make signoff`` ended with
``signoff: every step passed``:

- Floorplan check: passed (53.5%). ``make clock-check``: passed, as above.
- ``make em-check``: passed, VDD Metal1 at 87.4% of the check's limit (0.524 mA/um at 1.25 times the peak),
  IR drop 8.03 mV (0.67%) on VDD and 5.94 mV (0.50%) on VSS (``runs/038-em.txt``). The overlay check of the
  maps on the layout picture (``scripts/map_overlay.py``, the command of ``make em-overlay``, run by hand on
  the same build) passed (``runs/038-map-overlay.txt``).
- ``make bist-power``: 97.52 mW against the workload's 138.28 mW (ratio 0.705), passed; ``make
  bist-power-bad`` failed as it must (165.31 mW).
- Scan shift of the final netlist: 1,719 bits over 8 chains, passed. Four-state reset: passed.
- ``make gds-repro``: the same SHA-256 on a second stream,
  b7d764d26dbb3546a7bb845a14635067492e66ab9e63831cf5d3511a2c364077, and the same 20,472,829 records.
  ``make gds-records-bad`` passed.

After ``make signoff``, ``make drc-extra`` ran the kit's extra DRC rules on the same GDS in the same build
folder (4 threads): 3 of 3 items passed in 4,568 s (``runs/038-drc-extra.txt``).

What was not run
----------------

No single ``make signoff`` has run from an empty build folder at commit 20f72e1. The stages before the clock
session are run 037's: its first pass started from an empty build folder on the inputs of commit 596ba5e, and
its second pass resumed at the setup session at commit 12e5d17. Each stage's content stamp matched main's
inputs, but that an uninterrupted run repeats this layout is not shown.
