Windflower-DTU release 1.0
==========================

Release 1.0 is the first hand-off of Windflower-DTU on the 53% outline: a 3,192 um square die with 92 pads,
46,389 cells at synthesis and 12 SRAMs in IHP SG13G2, at 117.5 MHz. Its layout is run 016's, and it is
**not signed off**. The release run's verdict was SIGNOFF FAIL, and the misses that keep it open are listed
below and in ``signoff/pending``.

What the run met
----------------

Run 016's sign-off passed the function checks (design, bench, coverage, mutants, gate-level bench, rtl and
equivalence), the crossings, the constraints (sdc, exceptions, constrained), placement, routing, the power
grid, IR drop and power, DRC and LVS. The project's own checks passed the scan shift through all 8 chains of the
final netlist (1,883 bits), the four-state reset simulation, the BIST power check (97.49 mW against the
workload's 111.65 mW) and its bad case, the supply EM check (worst rail at 83.9% of its limit at 1.25 times
peak) and the hand-off read-back. The die is within the goal of 10,190,000 um2 (10,188,864 um2).

What is open
------------

- Hold and removal inside the PHY crossing at every corner, its clock pin slew (up to 497 ps at typical)
  and port skew, and ``clk_phy``'s insertion of 4.086 ns at slow: the crossing's FIFO entries were placed
  split between two line channels.
- Setup at slow in ``u_line2.u_delin`` (-0.187 ns), output hold at ``out_data[9]`` at fast (-0.065 ns),
  34 slew and 23 capacitance misses at slow, one antenna net, and the SRAM clock spread of 0.270 ns against
  the clock check's 0.15 ns.
The README gives each with its cause and what has been tried.

Hand-off views
--------------

``make handoff`` builds the views from the final database into ``build/handoff/``, and ``make
handoff-check`` reads each back with a tool that uses it. ``make signoff`` runs both after the GDS.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the final layout with seal ring and fill
   * - LEF
     - the die abstract: outline, bond pad pins on TopMetal2 with their labels, obstruction
   * - Liberty
     - timing models of the chip in function mode at slow, typical and fast, one session per corner
   * - Verilog
     - the final netlist, with and without supply pins
   * - SPEF
     - the extracted parasitics at each corner, scaled as sign-off scales them
   * - SDC
     - the function, shift and BIST constraints as sign-off reads them, each in one file
   * - manifest
     - each file with its kind, corner or mode, size, hash, and the commit and run that built it

The pinout (``doc/pinout.rst``) and the notch figures of the integration notes are generated from the final
database by ``make pinout RUN=...``, which holds the pads to the interface document's pin table. The
integration notes give power-up and reset, the clocks, the board loads, the forwarded clock as the receiver
sees it, SPI timing, the scan and BIST procedures and the analog view.
