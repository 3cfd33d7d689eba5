Run 021: drivers upsized for capacitance, and the trunks that the ECO's route leaves open
======================================================================================

Run 021 took run 020's layout (run 019 with the ECO's slow session) and ran the slow session once more with
a new step: the driver of each pin over its capacitance limit at slow takes the next drive strength of its
own function. Buffering those nets on the routed layout had broken setup in run 016. It then ran the antenna
session, the final stage and five of sign-off's check groups. It is not a release run.

Capacitance
-----------

The step upsized four drivers (``_50046_`` and ``_50038_`` from ``sg13g2_mux2_1`` to ``sg13g2_mux2_2``,
``fanout4465`` and ``fanout4439`` from ``sg13g2_buf_1`` to ``sg13g2_buf_2``), and 15 nets were routed again
(500 s). The flow's report lists fewer misses than sign-off, whose flop outputs at 324 to 343 fF the step did
not see, so it left those.

.. list-table::
   :header-rows: 1

   * - capacitance misses
     - run 020
     - run 021
   * - slow
     - 13, worst 392.1 fF at ``_50046_/X``
     - 9, worst 342.5 fF at ``u_line2.u_ptmtc.op_data[11]``
   * - typical / fast
     - 2 / 1
     - 1 / 0

Open trunks
-----------

Its antenna session found no antenna net, so it routed nothing, and sign-off's parasitics check failed on 9
clock trunk nets with partial parasitics (``core_clk_core``, ``clk_core_sram_root_out``, the SRAM hub chain
and others). The out_clk divider's clock then read 1.376 ns, and hold missed by 0.127 ns at fast. In runs 019
and 020 the first antenna round had stopped on DRT-0206 and routed all 18 trunks again from scratch, which is
what closed them there. The repair session's incremental route therefore can leave the trunks open without an
error, and the cure recorded in run 018 worked through that retry.

The antenna session now routes every clock trunk again from scratch before its first round. On the same
repair session's database it routed 18 trunks (296 s), found no antenna net, and sign-off passed parasitics
(3 of 3) with setup met (+0.026 ns), hold met (+0.049 ns) and the capacitance figures above
(``runs/021-eco-capacitance-signoff.txt``).

Not done
--------

Both changes came after the release run, so run 019's layout has neither; its parasitics check passed because
its antenna session had routed the trunks through the retry. No full run has been made with them. The
capacitance step sees only the flow's own capacitance misses and left 9 at slow.
