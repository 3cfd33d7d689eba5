Windflower-DTU release 1.0
==========================

Release 1.0 is the first hand-off of Windflower-DTU on the 53% outline: a 3,192 um square die with 92 pads,
46,285 cells at synthesis (buffers and ties aside) and 12 SRAMs in IHP SG13G2, at 117.5 MHz. Its layout is
that of run 019, the release run (``make signoff`` from a clean checkout of commit 0cd48e6), and it is **not
signed off**. The misses that keep it open are listed below and in ``signoff/pending``.

What the run met
----------------

Run 019's sign-off passed 25 checks: the function checks (design, bench, coverage, mutants, gate-level bench,
rtl and equivalence), the crossings, the constraints (sdc, exceptions, constrained), placement, routing,
parasitics, the power grid, IR drop and power, DRC, LVS and the die area goal. Hold and removal are met in
every mode and corner, output ports included, and no net breaks the antenna rule. The project's own checks
passed the floorplan check (53.0% at the floorplan), the supply EM check (worst rail at 83.0% of its limit at
1.25 times peak), the BIST power check (96.06 mW against the workload's 110.10 mW) and its bad case, the
scan shift through all 8 chains of the final netlist (1,883 bits), the four-state reset simulation of the
final netlist and the hand-off read-back. The clock check failed (below).

What is open
------------

- Setup at slow on two PHY data inputs (-0.155 ns), where hold repair stacked delay cells. The ECO's slow
  session met setup on this layout (run 020), but it is not part of this release.
- 13 capacitance misses at slow on logic nets, worst 392.1 fF against 300 fF.
- 2 clock pins over 150 ps at typical (248.2 ps), the ``clk_phy`` port skew (0.640 ns against 0.5 ns) and
  the out_clk divider's port skew in shift mode (1.304 ns against 1.2 ns).
- The clock check's ``clk_core`` insertion (3.935 ns against 3.5 ns) and SRAM clock spread (0.222 ns against
  0.15 ns).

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
