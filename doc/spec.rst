Windflower-DTU specification
============================

Windflower-DTU sits beside a four-line G.fast PHY in a fiber-to-the-building distribution point. It receives
the RS-decoded upstream bytes of the four lines, rebuilds each line's DTUs, releases them in sequence with
retransmitted DTUs put back in place, extracts the Ethernet frames of each line's PTM-TC stream and sends whole
frames on one 32-bit output port. The pins and registers are given in the Windflower-DTU interface document,
which this specification does not repeat.

The chip is built in IHP SG13G2. The core runs at 117.5 MHz (8.51 ns) and holds about 31,000 cells and 12
SRAMs inside a ring of 92 pads.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - function
   * - ``wf_clkrst``
     - 1
     - reset synchronisers, software and BIST reset hold, test-mode clock muxes
   * - ``wf_phy_cdc``
     - 1
     - PHY input registers, asynchronous FIFO of 16 x 20 bits, dropped-word count
   * - ``wf_line``
     - 4
     - one line: ``wf_delin``, ``wf_reorder``, ``wf_rbuf``, ``wf_ptmtc``, ``wf_ffifo``, ``wf_bist``
   * - ``wf_sched``
     - 1
     - round-robin frame scheduler, output registers and ``out_clk`` divider
   * - ``wf_spi``
     - 1
     - SPI slave on ``spi_sclk``
   * - ``wf_regs``
     - 1
     - register map and counters
   * - ``wf_bist_seq``
     - 1
     - memory BIST sequencer
   * - ``wf_ana``
     - 1
     - temperature sensor and bandgap, an analog black box in the notch

The pipeline of one word is as follows. ``wf_phy_cdc`` registers the PHY inputs on ``phy_clk`` and writes the
word into the CDC FIFO. The core side pops one word in every ``clk_core`` cycle in which the FIFO is not
empty, which is the pop cycle. One register stage then steers the word to its line. In the line,
``wf_delin`` counts bytes and codewords, reads the DTU header and streams the payload to ``wf_rbuf``, which
packs it into 64-bit words of the slot that ``wf_reorder`` allocated. ``wf_reorder`` releases complete DTUs in
SID order to ``wf_ptmtc``, which reads the slot back, decodes the PTM-TC stream and writes frames into the frame
FIFO of ``wf_ffifo``. ``wf_sched`` takes whole frames from the four frame FIFOs and sends them.

Throughput
~~~~~~~~~~

The PHY delivers at most one word per ``phy_clk`` cycle, 200 MB/s in all, which is 0.85 words per core cycle.
The core pops one word per cycle, so the CDC FIFO never fills while both clocks run at their nominal rates.
All of that can belong to one line, which then needs one 64-bit write every 4.7 core cycles. The extractor
reads 64 bits every two cycles (32 bits per cycle, 470 MB/s), more than twice the input rate, so a backlog
released after a gap drains. The output port carries 32 bits per ``out_clk`` cycle, 235 MB/s, which is above
the input rate less the 4-byte DTU headers, PTM-TC sync bytes and TC-CRCs.

Delineation (``wf_delin``)
--------------------------

Each line has two settings, the codeword size K (``cw_bytes``, 4 to 255) and the codewords per DTU Q
(``cw_per_dtu``, 1 to 16). The DTU is Q x K bytes, the header is 4 bytes and the payload P = Q x K - 4 bytes.
A codeword of odd K ends with a pad byte, which is dropped before counting.

The delineator has two states, hunt and lock.

Hunt
   The first codeword start seen in hunt is taken as a candidate DTU start, and its header SID is read. Q
   codewords later the next header is read. If both headers lie in correctable codewords and the second SID is
   the first plus one (modulo 2^16), the line locks, and the DTU of the second header is the first DTU handled
   in lock. Otherwise the candidate moves to the codeword start that follows the second header, so that every
   codeword offset is tried in turn. Each header read in hunt is counted in ``DTU_HUNT`` once its second word
   has been taken, and its DTU is dropped. Without retransmission, lock takes at most Q x (Q + 1) + Q codewords.
   While the codewords on the line are not of the configured size, the number of headers counted in
   ``DTU_HUNT`` is not defined.

Lock
   At each DTU start the header is read. A DTU whose header codeword is uncorrectable is dropped without a
   request. Otherwise the SID, time stamp and payload length are sent to ``wf_reorder``, which answers in the
   next cycle with a slot or a rejection. An accepted DTU's payload is written to its slot. At the DTU's end
   the delineator reports it good. A DTU is reported bad at its first uncorrectable codeword, and the rest
   of it is discarded, so that its slot is freed before the next request (a copy resent right after a bad
   one would otherwise be answered as a duplicate). Uncorrectable DTUs are counted in ``DTU_UNCORR``. A DTU
   whose payload P exceeds the slot size (8 x W bytes) is dropped and counted in ``DTU_REJECTED`` without a
   request. A DTU counted as a duplicate or rejected is not counted again.

The delineator returns to hunt, dropping the DTU in progress, on any of these:

- reset release of the line,
- a write to the line's ``CONFIG`` register,
- loss of PHY words at the CDC FIFO and the release of a PHY-side reset (both reach every line),
- in lock, a codeword start at a byte count other than a codeword boundary, or a codeword boundary without a
  codeword start,
- in lock, four consecutive headers whose SIDs ``wf_reorder`` answers as outside the window.

A header that gets no answer (one in an uncorrectable codeword, or of a DTU larger than a slot) neither counts
toward the four of the last rule nor breaks their run. The last rule makes a line relock by itself when the PHY
drops a whole codeword (the next codeword starts at the expected byte count, so no count rule fires) or when
the sender starts a new SID sequence. The lock event also tells ``wf_reorder`` to discard its held DTUs and to
take its next SID from the first DTU accepted after the lock.

A DTU dropped at any point that already has a slot is reported bad, so the slot is freed.

Reorder (``wf_reorder``)
------------------------

The reorder manager of a line keeps a table of ``NSLOTS`` slots and the SID that is to be released next,
``next_sid``. A slot is free, receiving (its DTU is being written), held (complete and good, waiting for
release) or releasing (being read by the extractor). For each slot it stores the SID, time stamp, payload
length and arrival time. The arrival time is a 16-bit count of 16-cycle ticks, taken when the DTU completes.

For a request with SID s, the distance is d = (s - ``next_sid``) mod 2^16, and the answer is one of:

.. list-table::
   :header-rows: 1

   * - condition, checked in this order
     - answer
     - counter
   * - no DTU has been accepted since the line's reset or last lock
     - accept, and ``next_sid`` is set to s
     - 
   * - s equals the SID of a receiving or held slot
     - duplicate
     - ``DTU_DUPLICATE``
   * - d >= 2^16 - 2 x ``NSLOTS`` (recently released)
     - duplicate
     - ``DTU_DUPLICATE``
   * - 2 x ``NSLOTS`` <= d < 2^16 - 2 x ``NSLOTS``
     - outside the window
     - ``DTU_REJECTED``
   * - no slot is free (this row also applies to the first DTU after reset or lock)
     - table full
     - ``DTU_REJECTED``
   * - otherwise
     - accept
     - 

The SID match over all slots and the choice of a free slot take one cycle. An accepted DTU's slot becomes
receiving. When the DTU completes, a bad DTU's slot is freed. A good DTU is counted in ``DTU_GOOD``, and its
slot becomes held. A releasing slot is not matched, because within one lock its SID lies behind ``next_sid``,
where the distance rule answers a copy as a duplicate, and after a relock it belongs to the old sequence.
A DTU older than the first DTU accepted after reset or lock is answered as a duplicate and lost.

Release
   When the slot holding ``next_sid`` is held and the extractor can take a DTU, the slot is released:
   ``next_sid`` advances by one and the slot becomes releasing. The extractor frees it after reading its last
   word. Release order is therefore SID order.

Gap skip
   While ``next_sid`` is neither held nor being received nor requested in the current cycle, it is skipped in
   any cycle in which some held DTU has waited more than the line's ``MAX_DELAY`` ticks, every slot is
   occupied, or a DTU is held and at most R slots are free. A skip passes the whole run of missing SIDs at
   once: ``next_sid`` advances to the nearest SID ahead of it that is held, being received or requested in the
   same cycle (by one if there is none), and ``SID_SKIPPED`` adds the number of SIDs passed. A request whose
   SID lies outside the window ends the skip early, at the SID ahead whose low ceil(log2(2 x ``NSLOTS``)) bits
   equal the request's, and the skip goes on in the next cycle. R, the number of spare slots, depends on the
   payload length P of the line's DTUs:

   .. list-table::
      :header-rows: 1

      * - P (bytes)
        - spare slots R
      * - 0
        - 4
      * - 1 to 2
        - 3
      * - 3 to 5
        - 2
      * - 6 to 18
        - 1
      * - 19 or more
        - 0

   A SID that is being received is never skipped, so a retransmitted DTU that arrives in time is released
   first, and every receiving DTU still lies inside the window when it completes. The wait is measured
   against a deadline stored per slot at completion (completion tick plus ``MAX_DELAY``), so a change of
   ``MAX_DELAY`` leaves held DTUs as they were.

   When P is at least 1, the spare slots let a line at full rate keep every DTU that follows a run of up to
   ``NSLOTS`` missing SIDs. A run that long still leaves every DTU behind it inside the window, and because one skip passes the
   whole run, the time to the first free slot does not depend on the run's length. The slot of the first DTU
   released after the skip can be allocated again L = 8 + ceil(P / 8) cycles after the accept that
   filled the table to its skip level (9 cycles for P = 0). That time covers the skip, the registered
   release offer, the extractor's read of the slot and the free when the last word returns. A line at one
   word per ``phy_clk`` asks for a slot every 0.5875 x (P + 4) cycles, because a PHY word carries 2 bytes
   and lasts 1.175 core cycles. R is the smallest number for which (R + 1) x 0.5875 x (P + 4) >= L + 2,
   which leaves 2 cycles of margin for a request that the CDC FIFO brings one cycle early. The pad byte of
   an odd K only lengthens the interval. The spare slots shorten the reorder depth for small DTUs to
   ``NSLOTS`` - R.

   After the skip, ``wf_reorder`` releases a DTU that follows a present SID 2 cycles after the release
   before it (take, ``next_sid`` advances, registered offer), and a DTU that follows a missing SID 3 cycles
   after it (take, skip in the next cycle, offer). From P = 1 on, a DTU lasts at least three PHY words
   (3.525 cycles), longer than either, so slots are freed faster than the line asks for them. At P = 0 a
   DTU lasts two PHY words (2.35 cycles). Over a stretch of n DTUs of which m follow a missing SID, the
   releases then take 2n + m cycles against 2.35n cycles of requests, so the held DTUs grow whenever m
   exceeds 0.35n, more than about one DTU in three. Once that growth outruns the 4 spare slots, a request is
   answered table full and the DTU is rejected. A rejected SID is skipped in its turn like a missing one, so
   the held DTUs spread over more SIDs than they fill, and later requests can be answered as outside the
   window. Four such answers in a row return the line to hunt (section Delineation). Hunt locks again only on
   two correctable headers with consecutive SIDs, so while every other SID is missing each DTU is dropped in
   hunt and counted in ``DTU_HUNT``, and at the lock the held DTUs are discarded (section Relock). A DTU with
   P = 0 carries no payload, so no frame data is lost, and the line's DTU counters and ``SID_SKIPPED`` are
   then not defined.

Discontinuity
   A skip or a relock marks a discontinuity. The mark travels with the next DTU released, and the extractor
   acts on it when it reads that DTU's first byte, not before. The extractor is told nothing of a skip while it
   is still reading earlier DTUs.

Relock
   When the delineator locks, every held slot is freed and counted in ``DTU_DISCARDED`` (one per cycle), and
   the next accepted DTU sets ``next_sid``. A releasing slot is finished first, and a slot taken by the
   extractor in the lock cycle is released. A slot that is still receiving is marked stale and freed when it
   completes, and a good stale DTU counts in both ``DTU_GOOD`` and ``DTU_DISCARDED``. The delineator sends
   its first request at least one cycle after the lock. ``next_sid`` in ``STATUS`` keeps its old value until
   the first DTU after the lock is accepted.

Release latency
   A DTU that closes a gap starts its release, which is the first read of its slot, at most 10 ``clk_core``
   cycles after its last word was popped from the CDC FIFO, when the extractor is idle. An assertion in
   ``wf_line`` checks this in every bench run.

Model checking
~~~~~~~~~~~~~~

The release rules were checked in Murphi before the RTL was written, in a message model and a cycle-by-cycle
model of the ``wf_reorder`` pipeline, both with 3 slots and a SID space of 16 (document Reorder manager
models). They check release order, single release, ownership of every slot, the discontinuity mark and
that the line can always drain. The models settled the rules above on a request in the skip cycle, the
duplicate match, stale slots at a relock and the first DTU after a lock. ``make model`` runs them.

Reorder buffer (``wf_rbuf``)
----------------------------

A slot holds W = floor(1024 / ``NSLOTS``) 64-bit words, which is 512 bytes at the chosen 16 slots. The two 512 x 64
SRAMs of a line form one space of 1,024 words, in which slot i, word j is at address i x W + j. Address bit 0
selects the SRAM and bits 9 to 1 the row. Consecutive words therefore alternate between the two SRAMs, and any
``NSLOTS`` from 16 to 64 fits. Payload bytes are packed with the first byte in bits 63 to 56.

Each SRAM does one access per cycle. The extractor reads at most one word every cycle, alternating between
the SRAMs, and the delineator writes at most one word every four cycles. A write waits in a one-word buffer
for a cycle in which its SRAM is not read. The DTU's completion is passed to ``wf_reorder`` only after its last
word is in the SRAM, so a release never reads a word that is not yet written.

PTM-TC extraction (``wf_ptmtc``)
--------------------------------

The payload bytes of a line's released DTUs, in release order, form a PTM-TC stream of 65-byte codewords, as
in the 64/65-octet encapsulation of IEEE 802.3 clause 61.3.3 used by ITU-T G.9701 clause 8.3 (Fast access to
subscriber terminals, PTM transmission convergence). Each codeword is one sync byte followed by 64 bytes.

.. list-table::
   :header-rows: 1

   * - byte
     - meaning
   * - sync 0x0F
     - the 64 bytes are data of the frame in progress
   * - sync 0xF0
     - the 64 bytes hold control bytes and data, as below
   * - 0x10 + k (k = 0 to 63), C\ :sub:`k`
     - end of frame, the next k bytes are the frame's last data bytes
   * - 0x00, Z
     - idle
   * - 0x50, S
     - start of frame, the following bytes up to the end of the codeword are frame data

In a codeword with sync 0xF0 the first byte is C\ :sub:`k` if a frame is in progress. After C\ :sub:`k` and its
k data bytes, or from the first byte if no frame is in progress, come idle bytes, optionally followed by S and
the data of a new frame. A byte other than C\ :sub:`k` where C\ :sub:`k` is expected aborts the frame in
progress, and bytes are discarded until the next S. The offending byte is discarded too, even if it is S.
Outside a frame, a C\ :sub:`k` at the start of a 0xF0 codeword, as right after sync is gained in the middle of
a frame, has its k bytes skipped, and any other byte except Z and S is discarded alone.
A frame aborted as too long is followed to its C\ :sub:`k` and counted once.

Every frame ends with a 4-byte TC-CRC. It is the Ethernet CRC-32 (generator 0x04C11DB7, bits reflected,
initial value and final complement 0xFFFF_FFFF) over the frame's data bytes, sent least significant byte first.
A frame with a good TC-CRC is committed without its TC-CRC. A frame with a bad TC-CRC, or of fewer than 5
bytes, is dropped and counted in ``FRAME_CRC_ERROR``. A frame whose length including the TC-CRC exceeds
``MAX_FRAME`` (at most 2,048, the frame FIFO's size) is aborted when it does so, counted in ``FRAME_ABORTED``,
and bytes are discarded until the next S.

Codeword sync
   In hunt, the first byte equal to 0x0F or 0xF0 is a candidate. If the bytes 65 and 130 bytes later are also
   sync values, the extractor is in sync, and decoding starts with the codeword at the third sync byte.
   If a check fails, hunt resumes with the byte after the failed check. In sync, a codeword whose sync byte is
   neither value is discarded and aborts the frame in progress. Two such codewords in a row return the
   extractor to hunt, from the byte after the second bad sync byte.

Discontinuity
   When the extractor reads the first byte of a DTU marked with a discontinuity, it aborts the frame in
   progress (``FRAME_ABORTED``) and returns to hunt before decoding that byte.

Every abort is counted once in ``FRAME_ABORTED``. The extractor handles up to four bytes per cycle. A full
frame FIFO stalls it, and the reorder buffer absorbs the stall.

Frame FIFO (``wf_ffifo``)
-------------------------

The frame FIFO of a line is one 512 x 32 two-port SRAM (2,048 bytes) with a descriptor FIFO of 8 entries in
flops. Port A writes from the extractor and port B reads for the scheduler. A frame is written from a word
boundary, first byte in bits 31 to 24. It is committed on a good TC-CRC, which makes its descriptor (its
length in bytes) visible, and rolled back otherwise, so only whole good frames are seen by the scheduler. The
extractor stalls while the next word has no room or, at a frame end, while the descriptor FIFO is full.

Scheduler (``wf_sched``)
------------------------

The scheduler serves the lines with a committed frame in round-robin order, whole frames only, one word per
``out_clk`` cycle. It takes the next frame, and so chooses its line, as soon as it has requested every word of
the frame before. Words are read ahead into a buffer of four words behind the output register, so that no idle
cycle falls between frames while another frame waits. ``out_clk`` comes from a divider flop beside the
``out_clk`` pad. Every output register is a ``clk_core`` flop that loads only on the ``clk_core`` edge on which
``out_clk`` rises, and ``out_ready`` is sampled only on that edge. The paths from these flops to the output pins
and from ``out_ready`` therefore have two ``clk_core`` periods, which the constraints state as a multicycle, and
an assertion in ``wf_sched`` checks in every bench run that the flops change only on that edge.

SPI and registers (``wf_spi``, ``wf_regs``)
-------------------------------------------

The SPI slave's shift register and bit counter are held in reset while ``spi_csn`` is high, so every transfer
starts clean even though ``spi_sclk`` runs only during transfers. A request is raised at the last bit of a
complete header (read) or transfer (write). It crosses to ``clk_core`` as a toggle through a two-flop
synchroniser. Read data is held in a ``clk_core`` register and taken by the SPI side, qualified by a toggle
returned through a two-flop synchroniser, at the end of the turnaround byte. If the answer has not arrived by
then, as while ``rst_n`` is low, the read returns 0xFFFF_FFFF.

Revision
~~~~~~~~

``REVISION`` tells software which revision of the chip it talks to. Its all-layer revision ([15:8]) is a
constant of ``wf_regs`` and is raised with each new set of base layers. Its metal revision ([7:0]) is 0 on the
base layers of each all-layer revision and is raised by each metal revision made on them. Release 1.1 reads
0x0000_1100.

A metal revision changes only Metal1 to TopMetal2 and the vias between them (Via1 to TopVia2). It adds, moves
and removes no cell, and every layer below Metal1, contacts included, stays as it was.

Each metal revision bit N comes from a pair of kit tie cells that abut in one row:
``u_core.u_regs.u_revision_bitN_low`` (``sg13g2_tielo``) and ``u_core.u_regs.u_revision_bitN_high``
(``sg13g2_tiehi``). In release 1.1 the tie-low cell drives every bit's net, and each tie-high cell has no load.
To flip bit N, you disconnect the bit's net from the cell that drives it and connect it to the other cell of
the pair, so that the net keeps its name and its loads. The cell left without a load stays in place. Because
all 16 cells share one name pattern, the frozen check of a metal revision can name them as
``u_core.u_regs.u_revision_bit*`` among its exceptions.

The flow keeps the 16 cells through every stage. Synthesis keeps them as instantiated, with a keep attribute
in the RTL and in ``flow/synth.ys``, and never merges them with the design's own tie cells. The placement stage
puts the eight pairs in one row, centred on the cells that read the bits, and fixes them there. It also marks
the cells and the bits' nets dont-touch, so that tie splitting, buffering, resizing and buffer removal leave
them alone in that stage and every later one. The floorplan check fails when a pair no longer abuts in one row,
or when a cell or net has lost its mark.

Resets
------

``rst_n`` asserts asynchronously and is released through two-flop synchronisers in ``clk_core`` and
``clk_phy``. Each unit's reset below asserts at once and releases on its own clock. In test mode every reset is
held inactive.

.. list-table::
   :header-rows: 1

   * - reset
     - source
     - clears
     - while in reset
   * - chip
     - ``rst_n``
     - everything, registers to their reset values
     - PHY words are lost uncounted, ``out_valid`` is low, SPI reads return 0xFFFF_FFFF
   * - PHY side
     - ``RESET_CONTROL`` [0], BIST
     - PHY input registers and the CDC FIFO, both pointers
     - PHY words are dropped and counted in ``PHY_DROPPED``; on release every line returns to hunt
   * - line n
     - ``RESET_CONTROL`` [n + 1], BIST
     - delineator, reorder table, reorder buffer state, extractor, the line's counters and status; the frame
       FIFO's committed frames, except one that the scheduler has started, which is sent to its end first
     - words of the line are dropped and counted in ``LINE_DROPPED``; the line's status and counters read
       0xFFFF_FFFF; the configuration is kept
   * - scheduler
     - ``RESET_CONTROL`` [5], BIST
     - scheduler state and output registers; the rest of every frame that the scheduler has taken is discarded
       from its frame FIFO (interface document, section Output port)
     - ``out_valid`` is low; committed frames wait
   * - SPI
     - ``spi_csn`` high
     - shift register and bit counter
     - 

A reset of a line in the middle of a frame that the scheduler is sending lets that frame finish, then discards
the line's other committed frames.

Memory BIST
-----------

A write of 1 to ``BIST_CONTROL`` starts BIST. ``wf_bist_seq`` first lets the scheduler finish the frame it is
sending (one whose first word has been transferred; a first word still waiting for ``out_ready`` is withdrawn)
and stops it at that frame boundary. It then holds the PHY side, the four lines and the scheduler in
reset, so that no traffic reaches the SRAMs and the idle cycles that the SRAM datasheet requires around each
change of ``*_BIST_EN`` are guaranteed. It tests one SRAM at a time with the line's ``wf_bist`` engine, in the
order line 0 to 3, and in each line ``u_rbuf.u_ram0``, ``u_rbuf.u_ram1``, ``u_ffifo.u_ram``. Each test runs
March C- over all 512 addresses with all-zero and all-one words, with ``*_BIST_EN`` raised one idle cycle before
the first access and lowered one idle cycle after the last. A 2P SRAM is written on port A and read on port B.
All 12 SRAMs take about 61,000 cycles (0.52 ms). Then the resets are released, and ``BIST_STATUS`` shows done,
pass and the failing SRAMs. Every DTU and frame stored when BIST started is lost, and the lines hunt again.
Testing one SRAM at a time keeps BIST power below the functional peak for which the power grid is sized.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - modes
   * - ``clk_core``
     - pin ``clk_core``
     - 8.51 ns (40 ns in shift)
     - func, bist, shift
   * - ``clk_phy``
     - pin ``phy_clk``
     - 10 ns
     - func, bist
   * - ``clk_spi``
     - pin ``spi_sclk``
     - 50 ns
     - func, bist
   * - ``clk_out``
     - ``clk_core`` divided by 2, on pin ``out_clk``
     - 17.02 ns
     - func, bist

In test mode (``test_mode`` = 1) muxes after the ``phy_clk`` and ``spi_sclk`` pads select ``clk_core``, every
flop is on ``clk_core``, and eight scan chains shift at 25 MHz from ``phy_data[7:0]`` to ``out_data[7:0]`` while
``scan_en`` is high. Clock gates take ``scan_en`` as test enable.

Floorplan
---------

The die is pad-limited. Each edge holds 31 pad slots between 180 um corners, and the pads stand at least
2 um apart, because some supply pads may not abut another cell and the narrowest filler that keeps the
latch-up rule is 2 um wide. With the bond pads and the seal-ring margin outside the ring, that gives a die of
at least 3,184 um. The core box lies inside the pads and a 40 um core ring. Its lower-right 35% of width by 40%
of height is the notch, with no rows and no signal routing, which holds ``wf_ana``. Utilization is (standard
cells + SRAMs) over (core box less notch) with the synthesized netlist. Release 1.0's die was the larger of the
pad ring and the size that gives 53%, rounded up to a whole 2 um step of the pad gaps: 3,192 um square, with
the core box from (362.88, 362.88) to (2,829.12, 2,827.44) um. Every later release keeps that die, that core
box and each pad ring cell in its release 1.0 place (``flow/floorplan-1.0.txt``), so that it drops in where
release 1.0 sits. Its utilization at the floorplan must stay within half a point of 53%.

.. list-table::
   :header-rows: 1

   * - quantity
     - value (run 004)
   * - die
     - 3,248 um square, pad pitch 84 um
   * - core box
     - 2,521.92 x 2,521.26 um
   * - notch
     - 882.72 x 1,009.26 um
   * - standard cells at synthesis
     - 46,389 cells
   * - SRAMs
     - 1.803 mm2 (8 x 784.48 x 191.34 um, 4 x 685.49 x 219.77 um)
   * - utilization at the floorplan
     - 50.7%, below 53% because the die grows in steps of the pad pitch

.. list-table:: Pads by edge, from the west or south end
   :header-rows: 1

   * - edge
     - pads
   * - west
     - ``phy_data[0]`` to ``phy_data[14]`` with ``phy_clk`` in the middle, VDD x2, VSS x2, IOVDD, IOVSS
   * - south
     - ``phy_data[15]``, ``phy_line[1:0]``, ``phy_cw_start``, ``phy_uncorr``, ``phy_valid``, VDD, VSS, IOVDD,
       IOVSS, ``clk_core``, ``rst_n``, ``test_mode``, ``scan_en``, ``spi_*``, then fillers beside the notch
   * - east
     - beside the notch ``ana_*`` and fillers, with no core supply pad; above it ``out_data[26]`` to
       ``out_data[31]``, the control outputs, ``out_ready``, VDD, VSS, IOVDD, IOVSS
   * - north
     - ``out_data[0]`` to ``out_data[25]`` with ``out_clk`` in the middle slot, VDD, VSS, IOVDD, IOVSS

The SRAMs follow the data flow from the PHY pads in the west to the output pads in the north and east. Each
line's two 1P SRAMs face one horizontal channel on the west side, the upper one R0 with its pins down and the
lower one MX with its pins up, and the channel runs east from the CDC FIFO to the line's extractor. The four
2P frame FIFOs stand in two rows in the north-east with their pins toward the scheduler channel between
them. Every SRAM has a halo of at least 20 um, channels are at least 40 um wide, an SRAM that meets a core
edge sits flush with it, and soft blockages keep logic out of the channel mouths.

Power grid
~~~~~~~~~~

The core ring on TopMetal1 and TopMetal2 (VDD and VSS lines of 10 um, 5 um apart) is fed from the five VDD
and five VSS pads. The space is the kit's recommended rule TM2.bR: 5 um beside a TopMetal2 line wider than
5 um where the two run side by side for more than 50 um, as the ring's lines do along the whole core. TopMetal1
and TopMetal2 straps of 6 um at a 60 um pitch cross the core, and the TopMetal1 straps connect down to the
Metal1 rails. Metal5 runs horizontally in this kit, the same way as the rails, so it cannot strap them; it is
used over the SRAMs instead, where 2 um straps at a 20 um pitch cross the SRAMs' vertical Metal4 supply pins
(10 um pitch over the frame FIFOs beside the notch, which lie farthest from the core supply pads). Signals
use Metal1 to Metal5. Static IR drop must stay within 1.6% per rail at peak power, which is 2% at 1.25 times
peak, and every grid wire and via within 60% of the technology LEF's DC current limit at 1.25 times peak.
``make em-check`` judges both on the final layout.

Spare cells and metal-only changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Spare cells let a later metal revision mend logic without new base layers. The placement stage puts them in
islands right after global placement, on a square grid of 200 um pitch that is centred on the core box. Each
island is two rows high and 38.40 um wide and holds the mix below, with five tie-low cells that hold its
inputs. An island keeps out of the notch, the macro halos and a further 10 um beyond them (where the SRAM pin
buffers, the hold buffers and the antenna diodes go), the PHY crossing's fence (the exclusive region
``phy_cdc_entries``), the channel mouths and the fixed cells. Where an island does not fit on its grid point,
it takes the nearest place within half a pitch that fits, and a point with none, such as one on an SRAM or in
the notch, gets no island. The fence is nearly two pitches wide, so islands are also placed beside the middle
of its sides, and the stage then adds an island wherever row area still lies more than 190 um from every
island. Every logic cell must lie within 200 um of an island's centre, in a straight line.

.. list-table:: Spare cells of one island
   :header-rows: 1

   * - kind
     - cell
     - per island
     - cells of the class in release 1.0's netlist
   * - ``inv``
     - ``sg13g2_inv_1``
     - 2
     - 1,558
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 3
     - 8,815 (NAND2 to NAND4)
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 2
     - 6,118 (NOR2 to NOR4)
   * - ``aoi``
     - ``sg13g2_a21oi_1``
     - 2
     - 5,188 (A21OI, A22OI, A221OI)
   * - ``oai``
     - ``sg13g2_o21ai_1``
     - 1
     - 4,089
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     - 3,105 (MUX2, MUX4)
   * - ``xor2``, ``xnor2``
     - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - 1,597 and 3,184
   * - ``buf``
     - ``sg13g2_buf_4``
     - 1
     - none (repair adds them)
   * - ``flop``
     - ``sg13g2_dfrbpq_1``
     - 2
     - 11,881
   * - ``tiehi``, ``tielo``
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1 each
     - 1 each
   * - ``tie``
     - ``sg13g2_tielo``, holding the inputs
     - 5
     -

The mix follows release 1.0's synthesized netlist (36,643 logic gates, 11,881 flops). Its gates were shared
among the classes above in proportion to their counts for an island of 13 gates, which gives 3 NAND, 2 NOR,
2 AOI, 1 OAI, 1 MUX and 2 XOR or XNOR gates. The 2,989 AND, OR and AND-OR gates get no spare of their own,
because a NAND or NOR with an inverter makes each of them, and the inverters are raised from the 0.5 of their
share to 2 for that reason. The buffer drives a long new net. The netlist's share of flops would be 4 per
island, but a flop takes the area of 7 NAND2 cells and adds a sink to the clock tree, so an island holds 2.

Release 1.1 has 95 islands of 23 cells (2,185 cells, 190 of them flops), 27,062 um2 in all, which is 1.7% of
release 1.0's 1.60 mm2 of standard cells (run 037), in a build of commit d051830. 89 islands stand on grid points, 3 beside the fence and 3
more were added for reach, and 55 grid points lie on the SRAMs, in the notch or in the fence. ``flow/spares-1.1.txt``
lists each island's cells and their places, and is generated by ``scripts/spare_table.tcl`` from the
placement stage's database. Every spare cell is named ``spare_rRRcCC_KIND_N``, after the grid row RR and
column CC of its island, its kind and its index, for example ``spare_r05c07_nand2_1``. An island off the grid
takes the name of the grid point nearest to it with a letter, as ``spare_r01c04a``.

Every input of a spare cell except a flop's clock is tied to one of its island's tie-low cells
(``spare_rRRcCC_tie_N``, at most 8 pins each), so no gate floats, and every output is left open. The spare
flops hold their reset low, so their output stays 0. The cells are fixed in place, and the gates, the tie
cells and the tie nets are dont-touch from the placement stage on, so no repair, sizing or buffer removal
changes them.

The spare flops follow one rule: they are non-scan flops with their data and reset tied, and each is clocked
from the start as an ordinary sink of the nearest ``clk_core`` leaf, counted in that leaf's fanout. The
placement stage connects their clocks to the ``clk_core`` pad's net before the tree stage, so that the tree
builder clusters them with the other registers. This rule follows from three checks, each of which would
fail on another choice:

- The floorplan check counts every ``sg13g2_sdf*`` cell as a scan flop and fails when one is on no chain, so a
  spare flop cannot be a scan flop.
- The placed-design checks fail on a register clock pin without a clock, in every mode, so a spare flop cannot
  have its clock tied off.
- Leaves are clustered at 8 sinks and sign-off holds every clock net to a fanout of 8, and a metal change
  cannot add a buffer, so a spare flop cannot be hung on a full leaf later.

The flops stay free of dont-touch until the tree is built, because the tree builder stops on a dont-touch sink
(ODB-0370), and the tree stage marks them dont-touch afterwards.

A metal-only change uses the spares as follows:

#. Pick the island nearest to the logic that the change touches, and a cell of the needed kind in it that no
   earlier change has used. ``flow/spares-1.1.txt`` gives the places.
#. Disconnect each input that the change uses from its tie net and connect it to the logic's net. Connect the
   output to its loads. Inputs that the change leaves alone stay tied.
#. For a flop, connect D and, if the function needs it, connect RESET_B to the reset net of the block that
   it joins, or to the island's spare tie-high cell. Its clock pin is already on a ``clk_core`` leaf and
   counted in that leaf's fanout, so the change adds no clock buffer and no clock sink. A spare flop serves
   ``clk_core`` logic only.
#. Raise the metal revision by flipping its bits as the `Revision`_ section describes.

A metal-only change may change Metal1 to TopMetal2 and Via1 to TopVia2. Every layer below Metal1, contacts
included, stays as it was, and so does every cell, fill and decap cell included, with its place. The change
therefore does not run filler removal or filler placement. Sign-off's frozen check holds the base layers:
its start is release 1.1's final database, and it keeps ``base_layers``, ``outline``, ``pins`` and
``clock_tree``. The spare cells and the revision cells are the only cells whose connections may change, and
the check's exceptions name them as ``spare_r*`` and ``u_core.u_regs.u_revision_bit*``. The clock tree keeps
its sinks, since every spare flop is one from release 1.1 on.

Spare cells and decap are added in layout, after the floorplan stage, so neither counts in the utilization at
the floorplan, which is taken on the synthesized netlist.

Decap
~~~~~

The decap amount follows from the charge that the core draws in one ``clk_core`` cycle at the workload's peak
and from a budget for the supply droop at a clock edge.

.. list-table:: Decap amount
   :header-rows: 1

   * - quantity
     - value
   * - power in the workload's peak window, typical, 1.2 V (run 037)
     - 130.40 mW, of which 38.11 mW in the pad cells
   * - core power and current
     - 92.29 mW, 76.9 mA
   * - charge per ``clk_core`` cycle (8.51 ns)
     - 654.5 pC
   * - charge that the decap supplies at an edge (a tenth of the cycle's)
     - 65.5 pC
   * - droop budget at a clock edge
     - 50 mV
   * - decap needed
     - 1.309 nF
   * - ``sg13g2_decap_8`` at typical (``scripts/decap_capacitance.sh``)
     - 35.46 fF, 12.70 um2
   * - decap cells
     - 36,915 ``sg13g2_decap_8``, 469,000 um2

The droop budget is 50 mV at the cells, about 4% of 1.2 V. Together with the grid's static drop (at most 1.6%)
it stays well within the 10% by which the slow corner's 1.08 V lies below 1.2 V, which leaves room for the
board supply's tolerance. The decap must supply the charge that the core draws in the first tenth of a cycle
(0.85 ns) after each edge, when the clock tree and the registers switch together and before the pads' supply
follows, taken at the cycle's mean current. The non-switching cells' own capacitance is not counted. The
final database must hold at least 1.309 nF of decap (``decap_target_ff`` in ``flow/settings.tcl``), which the
spare check counts.

Decap is placed where the power analysis shows the most current. After the last repair of the global routing
stage, and before the filler cells and detailed routing, the flow takes each cell's power from the timer at
that stage (slow corner, default switching activity) and sums it over 50 um bins. Each SRAM's power goes to
the bins along its pin edge. The decap is shared among the bins by that weight, so that it stands beside the
clock tree's leaves, the SRAM pin edges and the densest logic. Each bin is filled to at most 60% of its free sites, and a band of 10 um beyond each
macro halo and the PHY crossing's fence get none, which leaves room for the ECO's hold buffers and antenna
diodes. In a build of commit 9343d96 the bins that hold cells had room for 66,183 decap cells at that stage,
so the amount takes 56% of it.

The kit's decap cells are core spacer cells, and ``remove_fillers`` deletes every such cell that is not
locked. The routing stage's antenna rounds and every ECO session call it and then fill with plain filler
cells only, so each decap cell is placed locked and survives them.

Unit interfaces
---------------

Every signal below is on ``clk_core`` and active high unless its name ends in ``_n``. A pulse lasts one cycle.

``wf_line``
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - ``line_rst_n``, ``chip_rst_n``
     - in
     - line reset (chip, software or BIST) and chip reset only; the frame FIFO's read side, the SRAM output
       registers and ``wf_bist`` use the chip reset, because BIST runs while the line is held in reset
   * - ``scan_en``
     - in
     - test enable of the clock gates
   * - ``in_valid``, ``in_data[15:0]``, ``in_cw_start``, ``in_uncorr``
     - in
     - the steered word, one cycle after its pop
   * - ``resync``
     - in
     - pulse: PHY words lost or PHY-side reset released; return to hunt
   * - ``cfg_enable``, ``cfg_cw_bytes[7:0]``, ``cfg_cw_per_dtu[4:0]``, ``cfg_max_delay[15:0]``,
       ``cfg_max_frame[11:0]``, ``cfg_write``
     - in
     - settings, and a pulse on each write of ``CONFIG``
   * - ``tick``
     - in
     - pulse every 16 cycles
   * - ``frame_avail``, ``frame_bytes[11:0]``
     - out
     - a committed frame waits, and its length in bytes
   * - ``frame_take``
     - in
     - pulse: the scheduler starts the waiting frame and its descriptor is consumed
   * - ``word_req``
     - in
     - pulse: read the next word of the frame being sent
   * - ``word_valid``, ``word_data[31:0]``
     - out
     - the requested word, exactly two cycles after ``word_req``
   * - ``sched_rst``
     - in
     - level: the scheduler is in reset; the rest of every frame taken from the line is discarded
   * - ``bist_start``, ``bist_select[1:0]``
     - in
     - pulse: test the SRAM selected (0 ``u_rbuf.u_ram0``, 1 ``u_rbuf.u_ram1``, 2 ``u_ffifo.u_ram``)
   * - ``bist_done``, ``bist_fail``
     - out
     - pulse at the end of the test, and its result, valid with ``bist_done``
   * - ``ev_dtu_good``, ``ev_dtu_uncorr``, ``ev_dtu_duplicate``, ``ev_dtu_rejected``, ``ev_dtu_hunt``,
       ``ev_sid_skipped``, ``ev_dtu_discarded``, ``ev_frame_good``, ``ev_frame_crc_error``, ``ev_frame_aborted``
     - out
     - counter events, at most one per cycle each
   * - ``locked``, ``ptm_sync``, ``slots_used[6:0]``, ``next_sid[15:0]``, ``last_ts[15:0]``
     - out
     - line status

Inside the line
~~~~~~~~~~~~~~~

``wf_delin`` to ``wf_reorder``: ``req_valid`` (pulse), ``req_sid[15:0]``, ``req_ts[15:0]``, ``req_len[9:0]``
(payload bytes). ``wf_reorder`` answers exactly one cycle later with ``rsp_valid``, ``rsp_accept``,
``rsp_slot[5:0]`` and ``rsp_window`` (the SID was outside the window). ``lock`` (pulse) from ``wf_delin``
starts a relock.

``wf_delin`` to ``wf_rbuf``: ``wr_valid``, ``wr_data[15:0]`` (first byte in bits 15 to 8), ``wr_count[1:0]``
(valid bytes, 0 to 2), ``wr_first`` (with the DTU's first bytes, carries ``wr_slot[5:0]``), ``wr_last`` (ends
the DTU, with ``wr_good``). A dropped DTU that has a slot ends with ``wr_last`` and ``wr_good`` low, possibly
with no bytes.

``wf_rbuf`` to ``wf_reorder``: ``done_valid`` (pulse), ``done_slot[5:0]``, ``done_good``, raised after the
DTU's last word is written.

``wf_reorder`` to ``wf_ptmtc``: ``rel_valid``, ``rel_slot[5:0]``, ``rel_len[9:0]``, ``rel_disc``,
``rel_ts[15:0]``, taken by ``rel_take`` (pulse, the release, in the cycle of the slot's first read request).
``free_valid`` (pulse) and ``free_slot[5:0]`` from ``wf_ptmtc`` free the slot after its last read.

``wf_ptmtc`` to ``wf_rbuf``: ``rd_valid``, ``rd_slot[5:0]``, ``rd_word[5:0]``, accepted when ``rd_ready``;
data returns in order on ``rd_data_valid`` and ``rd_data[63:0]``.

``wf_ptmtc`` to ``wf_ffifo``: ``fw_valid``, ``fw_data[31:0]``, accepted when ``fw_ready``; ``fw_commit``
(pulse, with ``fw_bytes[11:0]``, the frame length without TC-CRC) and ``fw_abort`` (pulse) end a frame. The
frame's words, TC-CRC included, are written before its commit, and the commit moves the write pointer to the
word after the frame's last data byte.

Derived sizes
-------------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - ``NSLOTS``
     - 16
     - the size whose synthesized cell count comes nearest the 31,000-cell estimate (run 006); any value from
       16 to 64 builds
   * - slot size W
     - 64 words (512 bytes)
     - floor(1,024 / ``NSLOTS``) words of 8 bytes
   * - largest DTU payload
     - 512 bytes
     - 8 x W; with the 4-byte header, Q x K <= 8 x W + 4
   * - extractor read rate
     - 4 bytes per cycle
     - one 64-bit word every two cycles, alternating SRAMs
   * - input rate per line, worst case
     - 1.7 bytes per cycle
     - 2 bytes per 10 ns PHY cycle over 8.51 ns core cycles, all on one line
   * - output rate
     - 2 bytes per core cycle
     - 4 bytes per ``out_clk`` cycle of two core cycles
   * - CDC FIFO depth
     - 16 words
     - covers the pointer synchroniser latency of 2 to 3 cycles of each clock with margin
   * - SRAM read margin
     - 8.51 - 6.62 = 1.89 ns
     - slow-corner clock-to-output against the period; every ``*_DOUT`` bit goes to one flop at the pin, and
       the SRAM clock leads the registers by 1.0 to 1.5 ns (1.074 ns at slow in run 030)
   * - SPI read turnaround
     - 400 ns
     - 8 bits at 50 ns, against about 30 ns of request synchroniser and register read, and 2 ``spi_sclk``
       edges of answer synchroniser
   * - ``spi_miso`` budget
     - 30 ns
     - launched on the rising edge after the master's sample, 50 ns less the 20 ns output budget
