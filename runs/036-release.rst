Run 036: the gap-skip mend from an empty build folder, stopped twice before routing
===================================================================================

What ran
--------

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder, twice, each in a new worktree:

1. At commit c18661a, the first form of the one-cycle skip. Synthesis gave 52,187 cells and 1,024,316 um2 of
   standard cells (run 035's RTL: 47,085 and 972,246 um2), and the floorplan read 54.1% utilization against
   53% within half a point. The run was stopped in placement, since the floorplan check had to fail; CI at
   the same commit failed on it (``check_floorplan: FAIL floorplan utilization 54.1% is not within half a
   point of 53%``). ABC's estimate for ``wf_reorder`` alone was 13.4 ns, against 7.9 ns before the mend.
2. At commit 4f58f44, with the SID marks and the tree search. Synthesis: 48,865 cells, 994,133 um2, floorplan
   53.5%. Placement: WNS -0.072 ns at slow before repair (run 035: -0.283 ns), worst path
   ``u_core.u_spi.reg_addr[5]`` to ``u_core.u_regs.reg_rdata[2]``. The run was stopped in the tree stage.

The tree stage's global route
-----------------------------

The second run's placement-stage congestion estimate needed all 50 of its extra iterations (run 035's needed
7), for 6,520,608 um of global route (run 035: 6,178,176 um). Its tree stage then sat in the first global
route for over 40 minutes, after ``[WARNING GRT-0273] Disabled NDR (to reduce congestion) for net:
core_out_clk``, which run 035's tree stage never printed, and the run was stopped.

The same tree stage, run again with ``-verbose`` on the same placement, ended after 100 extra iterations:

::

   Total          3616099        728855           20.16%             4 /  4 / 40
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

A global route of each placed database with no extra iterations gave about the same overflow before
rip-up: 13,217 in run 035 and 13,008 here, most of it in the band at y 2,200 to 2,400 um over the north
frame FIFO SRAMs, where only Metal5 is free. The difference is in how far the router's iterations get,
not in a new hot spot.

Experiments on the same netlist
-------------------------------

- Routability-driven global placement (``-routability_driven``, all else the same): the congestion estimate
  needed 7 extra iterations and ended without overflow, at 6,417,079 um; placement WNS -0.042 ns. Commit
  f830f7d puts this into the flow; run 037 lays it out.
- A variant of the mend without the multiplexer that clears a bad DTU's mark (the duplicate answer from
  per-slot compares again): 53.6% at the floorplan, which the floorplan check would fail. It was not kept.

The cause
---------

The routability-driven placement's tree stage, run on its own, also ended its first global route with
``GRT-0116``, and every gcell over capacity lay on ``core_out_clk`` or ``divider_loads``. ``insert_buffer``
leaves ``divider_load_buffer`` at the centroid of its loads, and no placement step ran before that global
route. One load is a scan flop far to the south-west, and the centroid fell inside line 1's frame FIFO SRAM:
the buffer stood at (1802, 2342) um, within the macro, and both nets reached it only through gcells without
capacity. Commit 78f9d5a puts the buffer beside the divider flop, where the forwarded clock's trunk ends, and
legalizes it with a detailed placement before the global route. Run 037 lays out that commit.
