Design review
=============

The plan was reviewed against the requirements before design work started, and again later from the
requirements and the plan alone. Each finding below was worked through as a concrete case. The fix is in the
specification, and the last column names the bench run, assertion or flow check that covers it. Bench runs are
named by their ``+test`` value, and the extra benches by their ``NSLOTS``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An odd ``NSLOTS`` overflows one reorder SRAM. At 29 slots of 35 words, one SRAM would get 15 slots
       (525 words of 512), and the last slot would overwrite a held DTU.
     - high
     - The SRAM pair is one 1,024-word space at slot x W + offset, and address bit 0 selects the SRAM.
     - extra benches at ``NSLOTS`` 16, 29 and 64
   * - R2
     - Counting alone never regains DTU alignment, because the PHY marks codeword starts only. A reset at
       codeword 1 of 4, a late ``cw_per_dtu`` change or a lost codeword-start word cuts every later DTU wrongly.
     - high
     - ``wf_delin`` hunts and locks on consecutive headers whose SIDs follow, and returns to hunt on reset
       release, configuration write, lost PHY words and a misplaced codeword start.
     - ``delineation``
   * - R3
     - The SPI reset released on ``spi_sclk`` misreads the first transfer after reset, and a transfer cut short
       leaves the bit counter wrong.
     - high
     - The shift register and bit counter are reset while ``spi_csn`` is high, and a request is raised only
       at the last bit of a complete transfer.
     - ``spi_regs``
   * - R4
     - A frame longer than the frame FIFO fills it uncommitted, and the extractor stalls for good.
     - high
     - Frames over ``MAX_FRAME`` (1,526 bytes with TC-CRC by default, at most 2,048) are aborted, counted and
       discarded to the next start.
     - ``frame_length``
   * - R5
     - BIST on all 12 SRAMs at once draws about 11 times the functional SRAM power on a grid sized for the
       functional peak.
     - high
     - ``wf_bist_seq`` tests one SRAM at a time.
     - ``bist`` and ``bist_stuck``; the BIST run's power on the final netlist against the workload's (``make
       bist-power``): in run 038, 97.52 mW against 138.28 mW in the workload's peak window at the typical corner
       (ratio 0.705). With every SRAM under test at once (``make bist-power-bad``) the same netlist draws
       165.31 mW and the check fails, as it must
   * - R6
     - ``out_clk`` from a divider far from the output registers reaches its pin about 1 ns after the data.
     - high
     - The divider flop sits beside the ``out_clk`` pad in the output register group, and data paths are kept
       at least as long as the clock path.
     - sign-off output setup and hold on ``out_*``: in run 030 (``make release`` at commit a3beb60 from an
       empty build folder) output setup and hold are met at every corner, hold by at least 0.139 ns at fast on
       ``out_data[14]``. Run 016, without the ECO, had missed by 0.065 ns at fast on ``out_data[9]``
   * - R7
     - A codeword of odd length puts a DTU boundary inside a word, and every second DTU is offset by a byte.
     - medium
     - Each codeword starts on a word boundary and an odd codeword ends with a pad byte that ``wf_delin``
       drops.
     - ``frame_length`` (odd K)
   * - R8
     - The pad plan put 19 pads above the notch on a 31-slot edge that holds 18.
     - medium
     - One output pin moves to the north edge (27 outputs and 4 supplies).
     - the floorplan check of pad sides and counts
   * - R9
     - ``spi_miso`` launched on the falling edge has 4.75 ns where about 7.8 ns are needed at slow.
     - high
     - MISO changes on the rising edge just after the master samples, which leaves 30 ns.
     - sign-off output timing on ``spi_miso``: in run 030, setup slack 22.985 ns at slow and hold slack
       2.105 ns at fast
   * - R10
     - The 5 pF board load exceeds every output pad's Liberty capacitance limit at slow.
     - medium
     - The pads' outside pins are listed under ``[[timing.macro_pin]]`` and held to their tables (15 pF).
     - sign-off electrical check: in run 030 the check passes 28 of 28 items, with no pin over its slew or
       capacitance limit in any mode or corner. The 42 listed pad pins are held to their tables' range, and
       their slew is not judged, as the check's note says
   * - R11
     - A 1.0 ns SRAM clock lead leaves -0.06 to +0.02 ns of hold at the SRAM inputs at slow.
     - medium
     - The lead is 1.0 to 1.5 ns at slow, with delay cells only where it falls short.
     - sign-off hold at the SRAM inputs and the clock-lead report: in run 030 the lead is 1.074 ns at slow with
       extracted parasitics and the SRAM clock pins spread over 0.097 ns (``make clock-check``, whose bound is
       0.15 ns), and every SRAM input meets hold at every corner. The lead at fast was not measured in run 030,
       since the clock check runs at slow only. Run 014 had missed by 0.165 ns at fast at
       ``u_line0.u_rbuf.u_ram0``, the SRAM branch's latest clock pin then
   * - R12
     - The 10-cycle release limit was counted from the steering register, one cycle late.
     - low
     - The count starts at the pop.
     - the release-latency assertion in ``wf_line``, in every bench run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With 31 of 32 slots held after a missing SID 10, the retransmitted DTU 10 takes the last slot. The full
       table then forced a skip of SID 10 while it was being received, and DTU 10 was lost. A maximum-delay
       expiry during its reception did the same.
     - high
     - A SID that is being received is never skipped. A DTU whose SID a skip has passed while it was received
       is freed at its end and counted as a duplicate.
     - ``gap_skip``; the reorder models
   * - S2
     - A locked line that loses one whole codeword stays locked on the wrong codeword, because the next
       codeword starts at the expected byte count.
     - high
     - Four consecutive headers outside the reorder window, and every PHY-side reset, return the line to hunt.
     - ``delineation``
   * - S3
     - ``next_sid`` was not set on lock, so a sender that restarts its SIDs from 0 had all its DTUs dropped as
       already released.
     - high
     - After reset and after each lock, the first accepted DTU sets ``next_sid``, held DTUs are discarded and a
       discontinuity is marked.
     - ``delineation``; the reorder models
   * - S4
     - A reset of the scheduler or of one line in mid-frame left the frame FIFO and the scheduler out of step,
       so later frames were cut at wrong places.
     - high
     - A scheduler reset discards the rest of the frame in progress from its frame FIFO. A line reset lets the
       frame being sent finish, then discards the line's other frames. The receiver discards a frame that has
       no end.
     - ``resets``
   * - S5
     - A skip notice reached a stalled extractor before the rest of the DTU it was reading, so a good frame was
       aborted and the next frame joined across the gap.
     - medium
     - The discontinuity travels with the first DTU released after the gap and acts at that DTU's first byte.
     - ``gap_skip``; the reorder models
   * - S6
     - BIST overwrote committed frames and held DTUs, which were then sent as good, and traffic did not give the
       idle cycles that the SRAMs need around ``*_BIST_EN``.
     - high
     - ``wf_bist_seq`` stops the scheduler at a frame boundary and holds the PHY side, the lines and the
       scheduler in reset for the whole test. Stored traffic is lost.
     - ``bist``

Release review
--------------

This finding came from comparing the outputs of two release runs, not from the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Two streams of one final database differ, so a GDS hash cannot name a release. Runs 028 and 029 wrote
       final databases that are equal byte for byte and GDS files that differ in 411 of 20,195,445 records,
       all of them the write time that KLayout stamps into the library header (BGNLIB) and each structure
       header (BGNSTR).
     - medium
     - ``flow/gds.py`` writes the stream without the time stamps, so the GDS depends only on the database and
       the committed files.
     - ``make gds-repro``, which streams the final database a second time and compares both streams record by
       record (``scripts/gds_records.py``): in run 030 both streams have the same SHA-256. ``make
       gds-records-bad`` writes a small layout twice, 2 s apart, and the comparison must fail on the stamped
       pair and pass on the plain one (``runs/030-gds-records.txt``)

Release 1.1 review
------------------

These findings came from planning release 1.1's spare cells, decap and fixed die.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Decap placed once is gone from the final database. The kit's decap cells are core spacer cells, and
       ``remove_fillers`` deletes every one that is not locked. The routing stage's antenna rounds and every
       ECO session call it and then fill with plain filler cells only.
     - high
     - The global routing stage places each decap cell locked, before the filler cells and detailed routing.
     - ``make check-spares`` counts the decap on the final database against the specification's amount, and
       ``make check-spares-bad`` must fail on a copy without it. ``make check-decap-refill`` removes and
       refills the fill on the global routing stage's database as the ECO sessions do and fails if a decap
       cell is lost, and fails as it must with the decap released. In a build of commit 9343d96 through the
       global routing stage, 36,915 decap cells (1.309 nF) stood before and after the removal and refill, and
       0 of 36,915 were left with the decap released. No final database of release 1.1 has been built
   * - M2
     - Spare flops can fail the project's own checks or be unusable by a metal change. A spare scan flop is on
       no chain, and the floorplan check fails. A spare flop with its clock tied off has an unclocked register
       pin, and the placed-design checks fail in every mode. A spare flop hung on a leaf later would exceed
       the leaf's 8 sinks and sign-off's clock fanout of 8, and a metal change cannot add a buffer.
     - high
     - Spare flops are non-scan ``sg13g2_dfrbpq_1`` cells with data and reset tied, connected to the
       ``clk_core`` pad's net before the tree stage, so that the tree builder clusters them into leaves of at
       most 8 sinks. They become dont-touch only after the tree is built, since the tree builder stops on a
       dont-touch sink.
     - ``make flow-ci``: the floorplan check found no scan flop off the 8 chains, and the placed-design checks
       passed in func, bist and shift with no unconstrained endpoint. In a build of commit 9343d96 the tree
       stage put the 190 spare flops on 104 leaves of 3 to 8 sinks, and no clock net drove more than 8 pins.
       ``make check-spares`` checks the spare flops' leaves on the final database
   * - M3
     - Resynthesis changes the cell area, so a die sized to 53% at the floorplan moves by a 2 um step of the
       pad gaps and release 1.1 no longer drops in where release 1.0 sits.
     - high
     - The floorplan keeps release 1.0's die, core box and pad ring (``flow/floorplan-1.0.txt``).
     - ``make check-floorplan`` compares them with the table, and ``make check-floorplan-moved`` must fail on
       copies with the die, the core box, a pad or a revision cell moved. With the spares in place, both
       passed as they must in ``make flow-ci`` (53.5% at the floorplan)
   * - M4
     - The spare flops add sinks to ``clk_core``'s tree, which can push the SRAM lead out of 1.0 to 1.5 ns or
       the late insertion over 3.5 ns at slow.
     - medium
     - Open. On run 039's extracted layout the lead misses its bound.
     - ``make clock-check`` on run 039's final layout (release 1.1's work, commit 046b916): late insertion
       3.417 ns, which passes, and lead 0.933 ns, which fails. Its global routing stage had estimated 3.755 ns
       and 0.853 ns. Run 040, release 1.0's design without spares on the same machine, also fails the lead, at
       0.956 ns, so how much of run 039's miss the spare flops cause is not shown
   * - M5
     - The core ring's VDD and VSS lines, 10 um wide on TopMetal2, ran 4 um apart along the south and north
       core edges, over 2,498 um. The kit's rule TM2.bR asks 5 um beside a TopMetal2 line wider than 5 um over
       a run of more than 50 um. The kit's deck, which the sign-off DRC runs, gives no marker between two wide
       lines, so every layout up to run 038 passed with the fault.
     - high
     - The ring's lines are 5 um apart on TopMetal1 and TopMetal2 (``flow/pdn.tcl``; specification, Power
       grid).
     - ``make tm2-wide-space`` checks the rule as the kit's rule table states it, in ``make signoff``, and
       ``make tm2-wide-space-bad`` must give its two markers on a bad set (CI). It gave the two markers at
       (1596.00, 344.88) and (1596.00, 2845.44) on the power grid stage of commit 4d636f0 and none on that of
       commit 046b916 and on the final GDS of runs 039 and 040
