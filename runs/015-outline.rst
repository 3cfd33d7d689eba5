Run 015: the 53% outline
========================

Run 015 ran the flow of commit 9846d52 on an empty build folder (synthesis reused, its inputs unchanged),
the first run on the outline that the specification's starting utilization of 53% gives. It stopped in
global routing with a crash of OpenROAD, and its fixes went into run 016.

Outline
-------

The floorplan stage now sizes the die from the utilization alone and spreads the pads with whole 2 um
gaps, where it had stepped the die by the pad pitch (31 x 2 um a step) and landed on 3,248 um at 50.7%.

.. list-table::
   :header-rows: 1

   * - figure
     - run 014
     - run 015
   * - die
     - 3,248 um square
     - 3,192 um square
   * - die area
     - 10,549,504 um2
     - 10,188,864 um2 (goal 10,190,000)
   * - core box
     - 2,521.92 x 2,521.26 um
     - 2,466.24 x 2,464.56 um
   * - utilization at the floorplan
     - 50.7%
     - 53.0%
   * - pad gaps a side
     - 32 x 4 um
     - 72 um in 2 um and 4 um gaps

The floorplan check now holds the floorplan's utilization to 53% within half a point. On run 014's
placed database and floorplan report it fails as it must (``runs/015-check-floorplan-old-outline.txt``):

::

   check_floorplan: FAIL floorplan utilization 50.7% is not within half a point of 53%

On run 015's placed database it passes.

Placement and congestion
------------------------

The placement picture showed the logic packed in the core's middle column and along the line channels, with
the notch and the SRAM halos empty, as before. The congestion estimate at the end of placement and the first
global route both ended without overflow (17.1% and 19.2% of the routing resources).

::

   place: clk_core  WNS   -0.247 ns  TNS     -2.586 ns  failing endpoints 36     (run 014: -0.032 ns)
   Total          3616099        617542           17.08%             0 /  0 /  0

The worst asynchronous path of the placed design showed how repair had built the reset distribution: from
the chip reset synchroniser's OR gate through a buffer and nine ``sg13g2_buf_1`` fanout buffers, with slews
up to 1.566 ns, to a frame FIFO register's reset pin 7.767 ns later (0.148 ns of recovery slack). This is the
same kind of chain that missed the slew limit at sign-off in run 014 (2.83 ns at ``fanout6340``).

Clock tree and hold
-------------------

The tree stage met setup at slow. On placement estimates the SRAM branch spread over 0.331 ns at slow and
led the registers by 1.474 ns, with the latest register at 3.786 ns. Hold repair put 0, 14, 16 and 33 delay
cells on port paths in its four sessions and met hold in every session.

Global routing
--------------

Global routing ended without overflow. The repair that follows it then stopped OpenROAD:

::

   2# grt::GlobalRouter::removeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
   3# odb::dbNet::destroy(odb::dbNet*) in /usr/local/bin/openroad.bin
   4# odb::dbNet::mergeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
   5# rsz::UnbufferMove::removeBuffer(sta::Instance*) in /usr/local/bin/openroad.bin
   Command terminated by signal 11

The crash is in ``remove_buffers``, called by the removal of rebuffer chains after the repair on the global
route. In run 016 the chains are removed at the start of a later session, before its global route.

What went unchecked
-------------------

Run 015 has no routed layout, so no sign-off run, extraction or own check beyond the floorplan check was
made on it.
