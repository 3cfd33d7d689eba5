Run 011: root causes of run 010's misses, and a second full pass
================================================================

Run 011 took the whole chip through the flow again from the floorplan (the synthesized netlist of run 010
was reused; the RTL is unchanged since commit 50dffa1), with changes aimed at the causes of run 010's
sign-off misses, each read from that run's reports:

.. list-table::
   :header-rows: 1

   * - run 010 miss
     - cause found
     - change in run 011
   * - sdc: port budgets out of range against the pin edge
     - the SDC added the registers' mean clock arrival to every port delay once the tree was built, while
       the specification counts budgets from the clock's pin edge
     - plain ``-clock`` budgets; the clocks are propagated from the SDC once the tree is built; hold repair
       then lengthens the input paths (RSZ took an input from -3.4 ns of hold slack to met in shift mode)
   * - shift-mode hold from ``phy_valid`` and conflicting budgets
     - with pin-edge budgets, ``out_ready`` needs about 1.8 ns more delay at slow to hold at the output
       launch registers' D pins in shift mode, where function mode leaves it 0.5 ns of setup at the same
       pins; the kit's scan flops check hold at D in every mode
     - in shift mode the tester holds the non-scan inputs at 0 (case analysis), and the scan inputs and all
       outputs keep their budgets; ``scan_en`` is held at 0 in function mode, which untimes the scan inputs
       there (a timed path from ``phy_data[i]`` to chain i's first flop had 4 ns after the PHY's input delay,
       while shift asks it for more than the tree latency as hold)
   * - electrical: 1,563 loads on one tie-high cell, 272 on one tie-low cell
     - synthesis's ``hilomap -singleton`` and no split afterwards
     - placement splits the tie cells (``repair_tie_fanout``), one per load
   * - electrical: 150 ns slew and 6 pF at the analog ports
     - the SDC gave the analog ports the digital drive and 5 pF board load
     - the analog ports get neither
   * - electrical: 19 clock roots with 16 loads
     - the tree builder leaves small gated trees with one root buffer of 16 sinks
     - tree nets with more than 8 loads are split by position behind buffers of their own
   * - clocks: ``out_clk`` divider 1.29 ns before the mean of the port registers in shift mode
     - the divider sits on an early branch
     - a delay cell (``sg13g2_dlygate4sd1_1``) ahead of the divider
   * - setup at slow, -0.225 ns
     - sign-off's max RC is the extraction's capacitance times 1.12, which the flow did not apply
     - every estimate scales the capacitance by 1.12 at slow and 0.88 at fast (``flow/rc.tcl``)
   * - hold at fast and on ``out_data``
     - 0.05 ns margin on placement estimates; repair does not buffer ahead of output pads
     - four hold sessions (function and shift, slow and fast) with 0.10 / 0.15 ns margins, and delay cells
       ahead of the pads of output ports that repair leaves short
   * - routing: 74 port pins on TopMetal2
     - ``place_bondpad`` puts the port pins on the bond pads
     - the floorplan puts each signal port's pin on Metal5, on its pad cell's pad pin
   * - antenna: 17 nets after detailed routing
     - repair only at global route
     - the detailed-route stage checks the routed wires and repairs them, with the fillers taken out and
       put back
   * - drc: metal density and off-grid fill
     - fill steps truncated to the database unit; square fill cannot enter the gaps between routed wires
     - steps rounded; a gap fill on Metal2 to Metal5

Those changes are in commits 9639745 to fd77723. ``signoff run --only sdc,electrical`` on run 010's layout
with the pin-edge budgets (before the shift-mode case analysis) passed every sdc item and dropped the analog
ports from the electrical misses; ``--only sdc,constrained,exceptions`` with scan-port-only budgets in shift
mode failed ``constrained`` (15 inputs and 33 outputs without a delay, ``out_clk`` unconstrained), which is
why the other shift-mode inputs are held by case analysis instead and every output keeps its budget. The
floorplan check's new rule on port pins is seen to fail on a bad copy (``011-check-floorplan-bad.txt``).

What the flow showed
--------------------

Stage by stage on 8 threads (detailed routing on 12), with other runs on the machine at times:

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - result
   * - floorplan, scan, pdn
     - 7.9 s, 4.2 s, 58.7 s
     - 74 signal port pins on Metal5 at their pads
   * - place
     - 1,308 s
     - 1,562 tie-high and 272 tie-low cells, one per load
   * - cts
     - 216 s
     - 19 tree nets split to at most 8 loads; ``clk_core`` registers 1.959 / 3.036 / 3.479 ns from the pad at
       slow on placement estimates (capacitance x1.12), SRAM lead 1.057 ns; setup -0.160 ns
   * - hold (func slow, func fast, shift slow, shift fast)
     - 48.8, 172.7, 43.6, 41.0 s
     - 300, 4,973, 106 and 110 hold buffers; 8 and 25 delay cells ahead of output pads (func slow, func
       fast); hold met in each session's own view
   * - grt
     - 802 s (third attempt)
     - no overflow (Metal2 34.7%, Metal3 29.1% of capacity); setup -0.109 ns at slow (9 endpoints, the
       ``out_ready`` paths into the output launch registers), hold -0.132 ns at slow (26 endpoints);
       register insertion 3.389 ns at most, SRAM lead 0.801 ns
   * - route
     - 2,946 s
     - 0 violations after the stubborn-tile iterations; then stopped (below)

Two global-route attempts were stopped before the third: with 20% slew and capacitance margins, repair's
own incremental global route stopped on congestion (GRT-0232); then the antenna repair ran over 30 minutes on
one thread inside the antenna checker. After detailed routing the antenna check stalled the same way. The
routed database showed why: the ``scan_en`` pad drove 11,960 pins through one unbuffered net. Function mode
now holds ``scan_en`` at 0, and repair leaves a constant net alone; run 010's constraints had timed
``scan_en`` and so had its buffer tree built. The antenna repair was therefore moved to the detailed-route
stage, and placement now frees ``scan_en`` for repair and fails if its pad still drives more than 8 pins
(commit fd77723). Run 011 was stopped after detailed routing and has no final layout and no sign-off run.

Other findings
--------------

- The ``out_clk`` divider's delay cell costs ``out_ready`` its margin: at global route the nine failing
  setup endpoints are the output launch registers that capture ``out_ready``, 0.109 ns short at slow.
  ``out_ready`` counts from the ``out_clk`` pin, which the delay cell moves 0.26 ns later.
- The SRAM clock lead fell from 1.057 ns after the tree to 0.801 ns at global route (check: 1.0 to 1.5 ns).
- Run 010's GDS, filled again by the new ``flow/gds.py`` (commit cba19c1) from its final DEF, read 39.9%
  Metal2 over the die and 32.0% in the worst 800 um window (own measurement), and no gap-fill piece under
  1 um wide or 0.42 um apart in three 400 um windows checked with KLayout's width and space checks.
- ``signoff run --only drc`` (configuration of commit 06ecace, extra rules included) on run 010's final
  database with that refilled GDS: the kit's density deck reported one marker, M5.k (Metal5 at 61.2% of
  the die, maximum 60%); no minimum-density rule and no off-grid rule fired in the decks finished by
  12:20. By the project's own count Metal5 held 26.9% drawn, 17.9% square fill and 16.4% gap fill. Metal5's
  gap fill is since kept only in stripes 1.2 um high every 3.6 um (commit d95e467): refilled so, run
  010's layout reads 48.3% Metal5 over the die and 27.1% in its emptiest 800 um window (minimum 25%), with
  no Metal5 fill piece under 1 um wide or 0.42 um apart in the three windows checked.
