Run 010: first full pass, RTL to GDS and a full sign-off run
=============================================================

The whole flow ran from an empty build folder, stage by stage while its later scripts were being written:
each stage's inputs, by content stamp, equal those of commit b340128, so that ``make gds`` at that commit
rebuilds nothing (the RTL is that of commit 50dffa1). The routed-database ECO was left out (``ECO=0``). Then
``signoff run signoff/windflower.toml --record`` ran in full on the final database and GDS, with the
configuration of commit 530f37e, which had no crossing entries yet (see below). OpenROAD stages ran on 8
threads, detailed routing on 12; other runs shared the 15 cores at times, so the times are indications.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - result
   * - synth
     - 594.9 s
     - synthesized netlist
   * - floorplan, scan, pdn
     - 7.5 s, 3.3 s, 49.9 s
     - die, pads, macros, scan flops, power grid
   * - place
     - 849.1 s
     - placed, stitched into eight chains of 1,464 or 1,465 flops, repaired at the slow corner
   * - cts
     - 204.3 s
     - register trees, the SRAM branch (a leaf buffer per SRAM), the divider branch, the register-tree delay cell
   * - hold (func slow, func fast, shift fast)
     - 94.5 s, 118.4 s, 66.3 s
     - hold repair, one session a scene
   * - grt
     - 641.6 s
     - no overflow (``010-congestion.txt``); repair, antenna diodes (193 violations to 0), filler cells
   * - route
     - 2006.6 s
     - detailed route, 0 violations after 6 iterations
   * - eco
     - left out
     - the routed database is passed on (see below)
   * - final
     - 197.3 s, then about 6 minutes of scene reports
     - final database, netlist, SPEF, reports
   * - gds
     - 393.4 s
     - stream, seal ring and fill

The flow's own timing of the final layout with extracted parasitics, one OpenSTA session a scene
(``010-timing.txt``): function mode at slow meets setup and hold; hold misses by 0.150 ns at fast in function
mode (41 endpoints), 0.197 ns at slow in shift mode (3) and 0.103 ns at fast in shift mode (36). The worst
function-mode hold path at fast is in ``010-hold-paths.txt``.

Clock trees at the slow corner with extracted parasitics (``make clock-check``, ``010-clock-tree.txt``):
``clk_core`` registers 1.359 / 2.606 / 2.918 ns from the pad (min / mean / max), the SRAM clock pins 1.484 /
1.605 / 1.731 ns, an SRAM lead of 1.001 ns; ``clk_phy`` 1.576 / 1.911 / 2.011 ns, ``clk_spi`` 1.498 / 1.568 /
1.721 ns. The trunk rule is twice the width and spacing on Metal2 to Metal5, and the ``clk_core`` and
``out_clk`` pad nets carry it. The check passes.

The ECO
-------

The ECO (``make eco ECO=1``) split the single tie-high cell (1,562 loads) and tie-low cell (272), inserted 46
hold buffers and 11 delay cells ahead of ``out_data`` pads, and then had 2,162 nets to route again. Its
detailed route stopped with DRT-1010 on non-orthogonal wire pieces at SRAM and pad pins of nets it had not
touched: 54 nets on the first attempt, 36 others on the second, after the first set's wiring was destroyed.
With the session's time running out, the ECO was stopped and left out, so the tie cells, the hold misses and
the 17 antenna nets of the routed layout stand in the final layout.

The project's own checks on the final results
---------------------------------------------

- ``make clock-check``: pass (figures above).
- ``scripts/scan_shift_sim.sh`` on the final netlist: ``PASS, 1883 bits compared over 8 chains``.
- ``scripts/reset_x_sim.sh`` on the final netlist: ``PASS, no control output unknown after reset``.
- ``make bist-power`` on the final netlist and SPEF, typical corner: BIST 94.82 mW against the workload's
  108.24 mW (ratio 0.876), pass. ``make bist-power-bad``, with every SRAM under test at once: 162.61 mW against 108.24 mW, and the
  check fails, as it must.
- ``make em-check`` on the sign-off run's grid currents: run on the currents of ``signoff run --only grid,ir`` after the final
  stage's supply tie (``EM_RUN=build/signoff/ir``): every grid wire and via within 60% of its LEF limit at 1.25
  times peak; the worst is a VDD Metal1 rail at 0.322 mA/um, 53.6% of the 0.6 mA/um that the check allows
  (``010-em.txt``; maps ``010-vdd-ir.png``, ``010-vdd-em.png``, ``010-vss-ir.png``, ``010-vss-em.png``).
  Static IR drop 0.59% on VDD and 0.52% on VSS at peak, 0.73% and 0.65% at 1.25 times peak.

Sign-off
--------

The full run's results, in its own order (``build/signoff/windflower/report.json``):

- pass: lock, design, size, structure, bench (16 of 16 items), coverage (98.9% of lines, 98.6% of branches),
  parasitics, placement, corners, equiv, exceptions, macros, power, gatesim (22 of 22), constrained, mutants.
- fail: crossings (568 crossings without an entry), electrical (1 of 28 items), slack (46 of 57 items),
  antenna (17 nets), grid (the delay cell's supply pins), clocks (23 of 27), sdc (28 of 34), routing (74 pad
  nets counted above Metal5 at their TopMetal2 pins).
- error: ir, which could not count the current of the delay cell with unconnected supply pins.
- rebuilt and frozen: not applicable (nothing listed).
- lvs: pass, 25 of 25 items (after 4,854 s of the run); the analog block, the SRAMs, the bond pads and the
  kit's pad cells are black boxes, whose pins alone are compared.
- rtl: pass, 6 of 6 items.
- not finished when this record was written: drc, goals, faults, record and levels.

The slack items, each the worst over its mode and corner:

.. list-table::
   :header-rows: 1

   * - item
     - worst slack
     - endpoints missing
   * - setup, func and bist, slow
     - -0.225 ns
     - 18 of 37,266 (1.77 ns in all)
   * - hold, func and bist, fast
     - -0.047 ns
     - 8 of 25,099
   * - output hold, func and bist, fast
     - -0.112 ns
     - 8 of 40
   * - output hold, func and bist, typical
     - -0.016 ns
     - 2 of 40
   * - hold, shift, slow / typical / fast
     - -0.119 / -0.089 / -0.073 ns
     - 2 / 3 / 11 of 25,305

Setup is met at typical and fast, and in shift mode; hold is met at slow and typical in func and bist mode.

After the run, with the crossing entries of commit 4ba912c, ``signoff run --only crossings`` passed; with the
final stage's supply tie (commit after 4ba912c), ``signoff run --only grid,ir`` passed ir (0.59% on VDD,
0.52% on VSS against 1.6%) and failed grid only on the pending row that the tie made void, which was then
removed.

A second full run
-----------------

Because the first run's DRC had not finished, ``signoff run signoff/windflower.toml --record`` ran again in
full on the same final layout (the database and GDS of the final stage after the supply tie, inputs of
commit b340128) with the configuration of commit 32a6c2a, from 06:19 to 09:08 on 2026-12-21, beside other
runs. Its status lines are in ``010-signoff-full.txt``, and it wrote ``signoff.csv``. Verdict: **SIGNOFF
FAIL**, 22 checks passed; failed: routing, drc; open (every miss under a pending row): antenna, slack,
clocks, electrical, sdc; not applicable: frozen, rebuilt, levels, faults, record.

- crossings (12 of 12), grid (11 of 11) and ir (2 of 2) passed, as in the single-check runs above; lvs passed
  again (25 of 25); goals passed (2 of 2).
- drc failed (3 of 11 items, after 10,125 s, of which the extra rules' longest deck took 8,261 s): the global
  Metal2 density (rule M2.j, 35%), the 800 um window density of Metal2 to Metal5 (M2Fil.h 13 windows, M3Fil.h
  9, M4Fil.h 7, M5Fil.h 4, 25% each), and 279,832 fill shapes off the 5 nm grid on Metal1, TopMetal1 and
  TopMetal2 (fill steps truncated rather than rounded to the database unit in ``flow/gds.py``). The other
  main-rule, wells and extra-rule decks reported nothing. 1,108 Pad.fR markers where a bond pad meets its I/O
  cell were noted and not counted by the command.
- routing failed on the 74 port pins at the bond pads' TopMetal2, which no pending row covered.
