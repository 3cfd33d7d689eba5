Run 039: main's layout with the core ring's lines 5 um apart, not signed off
============================================================================

Status: **not signed off**. The core ring no longer breaks the kit's rule TM2.bR (``make tm2-wide-space``
passed on its GDS), but ``make clock-check`` failed on ``clk_core``'s SRAM lead, 0.933 ns against the lower
bound of 1.0 ns, and the sign-off run was ended by the kernel's out-of-memory killer before its drc, lvs, rtl,
levels, goals, faults and record checks reported, so it printed no verdict.

What ran
--------

``make signoff SIGNOFF_FLAGS=--record`` at commit 046b916 from an empty build folder (8 threads), on a
replaced machine. Commit 046b916 is main with release 1.1's work (``REVISION``, the fixed floorplan, spare
islands and locked decap) and the core ring's two lines 5 um apart instead of 4 um. Commits fd344a1 and
5a39c36, which add ``make tm2-wide-space`` and change no flow input, landed while it ran; since ``make
signoff`` reads its list of own checks when it starts, the TopMetal2 check ran on its GDS by its command,
outside ``make signoff``.

Stage times (s): synth 316, place 380, tree 230, hold sessions 227, global route sessions 529, route 2,812,
ECO sessions 6,133 (of which the antenna sessions 4,108 and the clock session 686), final 73, GDS 342.

The sign-off run shared the machine with run 040's flow and sign-off run and with ``make drc-extra`` on
run 040's GDS, and the kernel ended it (exit 137) after about 2,900 s. That was too many runs side by side on
48 GB. ``make signoff`` then went on with the own checks. It was paused (SIGSTOP) during ``make
bist-power`` while run 040's sign-off run checked DRC and LVS, resumed, and then ended by hand during ``make
bist-power`` to free the machine for run 040's second sign-off run. ``bist-power``, ``bist-power-bad``,
``scan-shift-final``, ``reset-x-final``, ``gds-repro`` and ``gds-records-bad`` were therefore not run on this
layout, and the GDS was streamed once.

Results
-------

- ``make tm2-wide-space`` on the final GDS: 6,319 TopMetal2 shapes, 486 wide parts, no marker of TM2.bR.
- The sign-off run's groups that reported before it was ended all passed: lock, design, size, structure,
  placement, antenna, equiv, crossings, coverage (99.3% of lines, 99.0% of branches), grid, bench (17 of 17),
  parasitics, electrical, slack (57 of 57), macros, corners, power, exceptions, clocks, constrained, sdc,
  routing, gatesim (24 of 24), ir and mutants (29 of 30 and 18 of 20). Drc, lvs, rtl, goals and the record
  did not report. Worst setup +0.081 ns and worst hold +0.070 ns over every mode and corner
  (``runs/039-worst-paths.txt``, from its timing reports).
- ``make clock-check`` (``runs/039-clock-tree.txt``): **failed** on the SRAM lead, 0.933 ns against 1.0 ns.
  Late insertion 3.417 ns and SRAM spread 0.073 ns pass. The lead is the registers' mean arrival less the
  SRAMs' (2.903 less 1.970 ns). Against run 038 the registers' mean is about the same (2.896 ns there) and the
  SRAMs' mean is 0.096 ns later (1.874 ns there); what in release 1.1's layout delays the SRAM branch was not
  traced. At global route the tree had estimated the lead at 0.853 ns.
- The floorplan check passed (53.5%, 8 of 8 revision pairs in place); ``make check-spares`` passed (95
  islands, 2,185 spare cells, 27,062 um2, 36,915 decap cells, 1.309 nF) and its bad copies failed as they
  must.
- ``make em-check`` passed (``runs/039-em.txt``): worst VDD Metal1 rail at 87.0% of the check's limit, IR
  drop 8.79 mV (0.73%) on VDD and 5.97 mV (0.50%) on VSS.
- The GDS has the SHA-256 0a1ea421f16a1486363e11700aa9da167b6bcdc95fc4c65723f7ec88e31b74d8.
