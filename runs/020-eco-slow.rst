Run 020: the ECO's slow session on the release layout
=====================================================

Run 020 took run 019's build after its ECO at the fast corner and ran the ECO's slow session once more, in
the version that repairs setup and hold only (``ECO_SLOW=1`` from commit 0d03852 on), followed by its antenna
session and the final stage. It answers whether the remaining setup miss of run 019 closes on the routed
layout without a new placement.

Cause
-----

Run 019 missed setup by 0.155 ns at slow on ``phy_data[4]`` and ``phy_data[7]`` into
``u_phy_cdc.input_word``. Hold repair had stacked seven ``sg13g2_dlygate4sd3_1`` cells on each input, 6.4 ns
at slow. The slow session was left out of run 019 because its ``repair_design`` had broken setup in run 016.

Result
------

``repair_timing`` resized two cells on those paths, and 6 nets were routed again (563 s, mostly the
detailed router's pin access). The antenna session cleared one net in one round (811 s). On sign-off
(``runs/020-eco-slow-signoff.txt``):

.. list-table::
   :header-rows: 1

   * - item
     - run 019
     - run 020
   * - setup, slow
     - -0.155 ns, 2 endpoints
     - met, +0.026 ns (the pending row has nothing under it)
   * - hold, every mode and corner
     - met, +0.034 ns
     - met, +0.049 ns
   * - shift-mode port skew of the out_clk divider
     - 1.304 ns
     - 1.263 ns (limit 1.2 ns)
   * - capacitance, clock pin slew, clk_phy port skew
     - 13 pins, 2 pins, 0.640 ns
     - unchanged
   * - parasitics, antenna
     - pass, pass
     - pass, pass

Not done
--------

Run 020 is not a release run. It was not built from an empty folder, no GDS was streamed from it, and DRC,
LVS and the other sign-off groups were not run on it. The slow session stays opt-in. The next full run should
take it by default, since it closed setup on both layouts that it was tried on.
