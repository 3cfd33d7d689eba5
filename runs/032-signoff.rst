Run 032: release 1.0's repairs on the 3,192 um die, SIGNOFF PASS with the clock check failing
==============================================================================================

Status: **not signed off**. Sign-off printed SIGNOFF PASS (below), but ``make clock-check``, one of the
project's own checks that the requirements count in a sign-off, failed on this layout: ``clk_core``'s latest
register at 3.552 ns at its late, derated arrival against 3.5 ns, and the SRAM spread at 0.224 ns against
0.15 ns (``runs/032-clock-tree.txt``).

What ran
--------

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at commit d1d2d1f, the first run with the
floorplan's fixed 3,192 um die (commit 0061d9e). The tree stage is run 031's (commit 0e0f599). Stage times
(s): synthesis 313, placement 274, tree 54, routing 1,418, ECO fast 24 + 330, ECO slow 350 + 703, ECO shift
490 + 359, final 65, GDS 281. Tree-stage experiments and runs 033 and 034 ran beside it.

Sign-off
--------

The first sign-off run, inside ``make signoff``, printed **SIGNOFF FAIL**, with 28 checks passed and ``goals``
failed on one item:

::

   FAIL  goals        3 of 4 items passed, 0 s
           fail pending/die_area_um2: nothing fails under the pending row windflower:goals:die_area_um2: remove the row
   SIGNOFF FAIL windflower (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

The die area goal itself was met: 10,188,864 um2 (3,192 um square) against at most 10,190,000 um2. The
failed item is the pending row that listed run 031's miss, which sign-off requires to be removed once nothing
fails under it.

Commit 2d61d45 (on commit d1d2d1f) removes that row and changes nothing else. ``make signoff-run
SIGNOFF_FLAGS=--record`` at that commit, on the same build (no flow stage reran, by the content stamps),
printed **SIGNOFF PASS** (``runs/032-signoff-full.txt``):

::

   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS windflower: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

- slack 57 of 57: setup +0.061 ns (``u_spi.reg_addr[5]`` to ``u_regs.reg_rdata[11]`` at slow), hold +0.038 ns
  (clk_core at fast) (``runs/032-worst-paths.txt``);
- clocks 27 of 27, electrical 28 of 28, antenna, routing, macros, grid;
- DRC on the main rules and LVS 25 of 25;
- bench 17 of 17, gatesim 24 of 24, coverage, mutants (96.7% of all, 95% of control), equiv, crossings, rtl;
- power 129.33 mW over the peak window (92.304 to 122.304 us), of which 38.11 mW in the 92 pad cells, and ir.

``runs/signoff.csv`` holds the figures that this run recorded. Global route at the routing stage's input had
no overflow (Metal2 38.4%, Metal3 31.9% of the capacity, ``runs/032-congestion.txt``).

Own checks
----------

- Floorplan check: passed (53.1% at the floorplan, die 3,192.00 um).
- ``make clock-check``: **failed** on two targets:

  ::

     clk_core   slow        register   11280    2.450    2.966    3.357    0.907
     clk_core   slow        sram          16    1.797    1.866    2.021    0.224
     clk_core   slow        late insertion 3.552 ns
     clk_core   slow        SRAM lead 1.100 ns
     clk_core   slow        SRAM spread 0.224 ns

  (``runs/032-clock-tree.txt``). The same tree stage gave 3.867 ns late on run 031's placement (3,194 um
  die): the latest register moves by 0.3 ns with the placement alone.
- ``make em-check``: passed, VDD Metal1 at 84.9% of the check's limit, IR drop 8.12 mV (0.68%) on VDD and
  5.86 mV (0.49%) on VSS at the peak, on both sign-off runs' grid solutions (``runs/032-em.txt`` and the maps
  ``runs/032-{vdd,vss}-{ir,em}.png`` from the second). ``make em-overlay`` passed on those maps
  (``runs/032-map-overlay.txt``).
- ``make bist-power``: 96.41 mW against the workload's 137.17 mW in the same window, passed;
  ``make bist-power-bad`` failed as it must (164.20 mW).
- Scan shift of the final netlist: 1,867 bits over 8 chains, passed. Four-state reset: passed.
- ``make gds-repro``: the GDS streamed again to the same SHA-256,
  792a55db479c59104e58c8f02b2f7a77fd014c0bdc8abcb79c27406f679196c2. ``make gds-records-bad`` passed.

``make signoff`` exited with status 2, naming the sign-off run and the clock check.

Not run
-------

``signoff run --release``. The kit's extra DRC rules (``signoff run signoff/windflower-extra-drc.toml --only drc``, the command of ``make drc-extra``, run by hand with its own output folder) passed on run 032's GDS in 3,907 s, with no marker.
