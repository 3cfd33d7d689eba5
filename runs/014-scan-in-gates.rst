Run 014: scan-in gates, trimmed analog port pins and 5.4 um fill slits
======================================================================

Run 014 ran the flow from placement on (synthesis, floorplan, scan swap and power grid taken over from run
013, whose inputs they share) with the scan-in gates of commit 318c09c and the fast-corner hold margin of
0.22 ns of commit 48c4c57; its final stage is that of commit 6725dc3 (analog port pins trimmed) and its GDS
that of commit 0d309b4 (fill slits every 5.4 um). Commit 0d309b4 holds the flow that made every stage of
this layout. Thread counts as set in the flow (8, detailed routing 12); placement, the clock tree and the
first hold sessions ran beside an unplanned second run of the same stages in another build folder, so
their times are longer than alone.

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - result
   * - place
     - 490 s
     - chains of 1,464 and 1,465 flops, each behind its scan-in gate; ``make check-floorplan`` passed and the
       scan shift simulation of the placed netlist passed (1,883 bits)
   * - cts
     - 107 s
     - on placement estimates, SRAM lead 1.383 ns
   * - hold (func slow, func fast, shift slow, shift fast)
     - 30, 220, 54, 93 s
     - 0, 19, 19 and 39 delay cells on port paths
   * - grt
     - 253 s
     - no overflow (``014-congestion.txt``); setup -0.103 ns at slow (3 endpoints), hold -0.214 ns at slow (17
       endpoints); SRAM lead 1.077 ns; 3,729,000 um2, 59% of the core
   * - route
     - 2,091 s (detailed route 1,066 s; antenna rounds 549 s and 462 s)
     - antenna nets 208 after detailed routing, 21 after the first round, 1 after the second
   * - final
     - 70 s
     - 3 analog port pins trimmed to their pad pin's outer strip
   * - gds
     - 362 s
     - gap fill 1.09, 0.89, 1.15 and 0.31 mm2 on Metal2 to Metal5

Flow's own timing and clock trees on the extracted layout
---------------------------------------------------------

``014-timing.txt``: function mode at slow and shift mode at slow meet setup and hold; the shift-mode scan
inputs, which missed by 0.926 ns at slow in run 013, now hold. At fast, hold misses by 0.252 ns in function
mode and in shift mode (124 endpoints each), all at the address and data pins of ``u_line0.u_rbuf.u_ram0``:
that SRAM's clock pin reaches 1.283 ns at fast, after the registers that drive it (1.227 ns), and the paths
have no hold buffer. The SRAM branch's spread grew from placement estimates to the extracted layout: its
clock pins read 1.745 / 1.979 / 2.082 ns at slow after the clock tree stage and 1.453 / 1.694 / 2.062 ns
on the final layout, so the mean moved 0.28 ns earlier and the latest SRAM did not. Hold repair, on
placement estimates, saw that SRAM still ahead of its registers.

Clock trees at slow (``014-clock-tree.txt``, ``make clock-check``: pass): ``clk_core`` registers 1.552 /
2.940 / 3.304 ns from the pad, SRAM lead 1.247 ns, trunk rule twice width and spacing. Area 3,731,461 um2,
59% of the core (run 013: 3,639,463 um2), the difference mostly the hold buffers of the larger fast margin.

The project's own checks on the final results: ``make clock-check`` passed (above); the scan shift
simulation of the final netlist passed (1,883 bits through 8 chains); the four-state reset simulation of the
final netlist passed; ``make bist-power`` passed (BIST 94.86 mW against the workload's 108.82 mW, ratio
0.872); ``make em-check`` on the sign-off run's grid currents passed (``014-em.txt``: worst VDD Metal1 rail
at 52.9% of the check's limit, IR drop 0.59% on VDD and 0.52% on VSS at peak), with the maps
``014-vdd-ir.png``, ``014-vdd-em.png``, ``014-vss-ir.png`` and ``014-vss-em.png``.

Full sign-off run
-----------------

``signoff run signoff/windflower.toml --record`` on run 014's final layout, from 15:41 to 16:41 on 8 jobs
(``014-signoff-full.txt``): **SIGNOFF FAIL**, 23 checks passed, failed routing, drc, slack and electrical,
open antenna and clocks; ``runs/signoff.csv`` holds its figures (setup slack +0.325 ns, hold slack -0.165 ns,
power 102.29 mW, 46,358 synthesized cells by sign-off's count, 99,461 timed endpoints).

- lvs passed 25 of 25 items: the short of VDD, VSS and IOVDD of run 013 is gone with the trimmed analog pins.
- drc: every rule the run judged passed (the metal density rules and the fill size rules among them); the
  check failed only on the pending row of run 010 that nothing failed under any more. The kit's extra rules
  were not run (``extra_rules = false``).
- routing passed every item but the pending row of run 010 (port pins on TopMetal2) that nothing failed under.
- slack: setup met in every mode at every corner, output hold met; hold -0.165 ns at fast and -0.114 ns at
  typical in func, bist and shift at the inputs of ``u_line0.u_rbuf.u_ram0``; slow met. The check also
  failed on the pending rows of run 010 for setup and output hold, which nothing failed under.
- electrical: slew 20 pins over at slow, capacitance 26 at slow, 11 at typical and 2 at fast; fanout passed,
  and the pending row of run 010 for it failed for having nothing under it.
- antenna: one net at a ratio of 200.55 against 200.
- clocks: one clock pin at 152.85 ps of slew at typical against 150 ps; the ``out_clk`` divider's port skew
  in shift mode at slow, 1.432 ns against 1.2 ns.

The pending rows are rewritten from these figures in the commit that records this run: the run 010 rows
that nothing fails under are removed, and one row stands for each open miss.

With those rows, ``signoff run --only routing,drc,slack,electrical,antenna,clocks`` on the same layout
(16:42 to 17:19, ``014-pending-check.txt``) passed routing (6 of 6) and drc (3 of 3) and left antenna,
slack, clocks and electrical open, each miss under its row.
