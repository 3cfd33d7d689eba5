Run 017: a fence for the PHY crossing's entries
===============================================

Run 017 took run 016's floorplan and power grid and placed again with one change, a fence for the 16 entries
of the PHY crossing (``u_phy_cdc``), to test a cure for the ``clk_phy`` skew and clock slew that run 016's
global route showed. It ran through the first detailed route and its first antenna round, and was stopped
there to free the machine for run 016's sign-off. The change stands on its own branch and is not part of
the flow of run 016's commit.

Cause
-----

On the 53% outline the PHY pads stand beside the first two line channels, and the placer put the crossing's
entries in both channels. One entry's 20 registers spread over 700 um in run 016 (x 398 to 537 um,
y 662 to 1,346 um), where run 014 had kept each entry within about 120 um. Each entry has its own clock gate,
and its tree's leaves then drove up to 285 fF of wire:

::

   grt: clock pin u_core.u_phy_cdc.g_entry[14].word[7]$_DFF_PN0_/CLK slew 0.704 ns      (typical, run 016)
   clk_phy    slow        register     369    2.240    3.075    4.139    1.898            (run 016, global route)

Change
------

Before global placement, the entries' 336 cells go into an exclusive region of 300 x 427 um east of the
reorder column, between the first two channels. Each entry then spans about 200 x 250 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - global route, slow unless named
     - run 016
     - run 017
   * - clk_phy latest register / skew
     - 4.139 ns / 1.898 ns
     - 2.142 ns / 0.676 ns
   * - worst clock pin slew, typical
     - 0.704 ns (a PHY crossing entry)
     - 0.316 ns (``u_line0.u_delin``, a clk_core leaf)
   * - clk_core latest register / skew
     - 3.642 ns / 1.389 ns
     - 4.474 ns / 2.384 ns
   * - SRAM clock spread
     - 0.385 ns
     - 0.377 ns
   * - setup / hold, func
     - -0.167 ns (1 endpoint) / met
     - met / met
   * - hold buffers at global route, fast / typical
     - 68 / 8
     - 125 / 0

The fence takes the ``clk_phy`` spread away, which run 016's final layout still carries (hold misses inside
the crossing at slow and the latest ``clk_phy`` register at 4.086 ns, over the clock check's 3.5 ns). It moved
the worst ``clk_core`` clock pin to a leaf of ``u_line0.u_delin`` at 0.316 ns of slew, and the latest
``clk_core`` register to 4.474 ns on global-route parasitics, so the fence alone does not close the clock
check. The first detailed route ended with no violations (1,315 s, 225 antenna nets); the run was stopped
during the first antenna round's route. No extraction or sign-off run was made on run 017.
