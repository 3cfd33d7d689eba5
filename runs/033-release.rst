Run 033: second attempt at clk_core's late insertion, stopped in the ECO
========================================================================

What ran
--------

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at commit 255270e, whose tree stage hangs
each tree buffer on the nearest driver of its level after the far buffers move and the trees are
legalized, gives the gates' chain ``sg13g2_dlygate4sd2_1`` and keeps the PHY clock mux's delay cell clear of
the fence (runs/033-tree-experiments.txt). Before the sign-off run started, the worktree moved to commit
4c08512, which changes only ``signoff/pending``. Stage times (s): synthesis 308, placement 287, tree 78,
routing 1,908, ECO fast 26 + 428, ECO slow 544 + 637. Runs 032 and 035 ran beside it.

The tree stage moved 48 buffers to a nearer driver of their level. The routed layout missed setup at slow by
0.331 ns (17 endpoints) before the ECO; the ECO's fast and slow sessions met setup and hold in function mode.

The ECO's shift-mode session then stopped on its first step, in every attempt of the make loop:

::

   [ERROR ODB-0440] Attempt to connect iterm ANTENNA_239/A to a null net
   Error: eco.tcl, 249 ODB-0440

The session found a slew miss and split its net with a buffer named ``eco_split_1``, but the slow session
had already used the names ``eco_split_1`` to ``eco_split_3`` on the same database, so the net could not be
created. Commit bb6f0a9 gives each split the next free number. Its shift session, run by hand on this run's
ECO database (``eco/repair.odb`` and its shift parasitics), split the net as ``eco_split_4`` and finished.
No later stage of run 033 ran: no final stage, GDS or sign-off.

Clock tree
----------

``scripts/clock_check.tcl`` on the ECO fast session's database (``eco/func_fast.odb``) with its slow
parasitics. The ECO adds hold and split buffers on data nets only, so these are the tree's figures on the
extracted layout:

::

   clk_core   slow        register   11280    2.343    3.064    3.459    1.115
   clk_core   slow        sram          16    1.870    1.935    2.071    0.201
   clk_core   slow        late insertion 3.659 ns
   clk_core   slow        SRAM lead 1.129 ns
   clk_core   slow        SRAM spread 0.201 ns
   miss: clk_core late insertion 3.6590502774502927 ns at slow is over 3.5 ns
   miss: clk_core SRAM clock pins spread over 0.20059221518254455 ns at slow, more than 0.15 ns

- The ungated registers end at 3.280 ns on the mean. Run 031's tail behind buffers in line 1's channel that
  drove leaves back in line 0's channel is gone.
- The gated registers end last, at 3.459 ns: 636 of the latest 700 sit behind four leaves of the gates'
  tree. On the latest path the gates' tree's buffer ``clkbuf_3_0_0_core_clk_core`` (1040, 1209) drives
  ``clkbuf_leaf_51_core_clk_core`` in line 0's channel (1059, 653) over 556 um across two west SRAMs, 0.23 ns
  of wire; the gates' chain takes 0.79 ns.
- The west SRAMs come 0.09 to 0.20 ns after the north ones (north 1.870 to 1.874 ns; west lines 1 to 3
  1.961 to 1.988 ns, line 0 2.071 ns).

This is the second attempt at the late bound (first: run 031, 3.867 ns). Run 035 takes the gates' chain
0.23 ns faster and balances the SRAM groups on global route (runs/035-tree-experiments.txt,
runs/034-tree-experiments.txt).

Run 034
-------

Run 034 (commit daadadb, run 033's tree stage with the SRAM groups balanced on global route) was stopped
during routing, to give its cores to run 035, which carries the same SRAM change.
