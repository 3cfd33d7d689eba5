Windflower-DTU interface
========================

Windflower-DTU is a four-line G.fast upstream DTU deframer. It takes the RS-decoded byte stream of four lines
from the PHY on a 16-bit source-synchronous bus, rebuilds each line's DTUs, puts retransmitted DTUs back in
sequence, extracts the Ethernet frames carried by the PTM-TC stream and sends whole frames on one 32-bit
valid/ready port with a forwarded clock. Configuration, counters, resets and memory BIST are reached over SPI.
This document gives what you see at the pins and registers. The behaviour behind it is in the Windflower-DTU
specification.

Pins
----

All digital pins are 3.3 V I/O cells (IOPadIn for inputs, IOPadOut16mA for outputs). Every output drives up to
5 pF.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - clock
     - function
   * - ``clk_core``
     - in
     - 
     - core clock, 117.5 MHz (8.51 ns); scan shift clock at 25 MHz in test mode
   * - ``rst_n``
     - in
     - async
     - chip reset, low active, asserted asynchronously
   * - ``test_mode``
     - in
     - static
     - 1 selects test mode (scan), 0 in operation
   * - ``scan_en``
     - in
     - ``clk_core``
     - scan shift enable, used only with ``test_mode`` = 1
   * - ``phy_clk``
     - in
     - 
     - PHY clock, 100 MHz, forwarded by the PHY with its data
   * - ``phy_valid``
     - in
     - ``phy_clk``
     - the word on ``phy_data`` is valid
   * - ``phy_data[15:0]``
     - in
     - ``phy_clk``
     - two bytes of one line; ``phy_data[15:8]`` is the earlier byte. Bits 7 to 0 also carry ``scan_in[7:0]``
   * - ``phy_line[1:0]``
     - in
     - ``phy_clk``
     - line number of the word
   * - ``phy_cw_start``
     - in
     - ``phy_clk``
     - the word is the first word of an RS codeword
   * - ``phy_uncorr``
     - in
     - ``phy_clk``
     - the codeword that the word belongs to was not correctable
   * - ``out_clk``
     - out
     - 
     - forwarded output clock, ``clk_core`` divided by 2 (58.75 MHz)
   * - ``out_valid``
     - out
     - ``out_clk``
     - ``out_data`` holds a frame word
   * - ``out_ready``
     - in
     - ``out_clk``
     - the receiver accepts a word
   * - ``out_data[31:0]``
     - out
     - ``out_clk``
     - frame word; ``out_data[31:24]`` is the earliest byte. Bits 7 to 0 also carry ``scan_out[7:0]``
   * - ``out_line[1:0]``
     - out
     - ``out_clk``
     - line that the frame came from
   * - ``out_sof``
     - out
     - ``out_clk``
     - first word of a frame
   * - ``out_eof``
     - out
     - ``out_clk``
     - last word of a frame
   * - ``out_bytes[1:0]``
     - out
     - ``out_clk``
     - valid bytes in the last word (0 means 4); 0 on every other word
   * - ``spi_sclk``
     - in
     - 
     - SPI clock, up to 20 MHz, mode 0
   * - ``spi_csn``
     - in
     - async
     - SPI chip select, low active
   * - ``spi_mosi``
     - in
     - ``spi_sclk``
     - SPI data in
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - SPI data out, 0 outside the read data phase
   * - ``ana_vbg``
     - analog
     - 
     - bandgap reference output
   * - ``ana_rext``
     - analog
     - 
     - external bias resistor
   * - ``ana_atest``
     - analog
     - 
     - analog test bus

The ring holds 92 pads of the kit's I/O cells. Each pad's place and bond pad are in the Windflower-DTU
pinout.

.. list-table::
   :header-rows: 1

   * - pad cell
     - pins
     - pads
   * - ``sg13g2_IOPadIn``
     - every input
     - 30
   * - ``sg13g2_IOPadOut16mA``
     - every output
     - 41
   * - ``sg13g2_IOPadAnalog``
     - every analog pin
     - 3
   * - ``sg13g2_IOPadVdd``
     - VDD, core supply
     - 5
   * - ``sg13g2_IOPadVss``
     - VSS, core ground
     - 5
   * - ``sg13g2_IOPadIOVdd``
     - IOVDD, I/O supply
     - 4
   * - ``sg13g2_IOPadIOVss``
     - IOVSS, I/O ground
     - 4

Timing at the pins
------------------

Budgets count from the clock's edge at the pin. Every input is driven as by an sg13g2_buf_4 and every
output sees 5 pF.

.. list-table::
   :header-rows: 1

   * - interface
     - reference
     - input delay (min, max)
     - output delay (min, max)
   * - PHY inputs
     - rising ``phy_clk``
     - 0, 4.5 ns
     - 
   * - output port
     - rising ``out_clk``
     - 0, 8.5 ns
     - 0, 8.5 ns
   * - SPI
     - rising ``spi_sclk``
     - 0, 20 ns
     - 0, 20 ns
   * - scan, shift mode
     - rising ``clk_core``
     - 0, 10 ns
     - 0, 10 ns

``clk_core``, ``phy_clk`` and ``spi_sclk`` are mutually asynchronous. ``rst_n`` and ``spi_csn`` are
asynchronous inputs.

PHY port
--------

The PHY writes one 16-bit word per ``phy_clk`` cycle in which ``phy_valid`` is high. There is no
backpressure. The words of the four lines can be interleaved in any order, word by word.

Each line carries RS codewords of K data bytes, where K is the line's ``cw_bytes`` setting. A codeword
occupies ceil(K/2) consecutive words of its line, and its first word has ``phy_cw_start`` high. When K is odd,
the low byte of the codeword's last word is a pad byte, which is discarded. ``phy_uncorr`` must be the same on
every word of a codeword. Q consecutive codewords of a line, where Q is ``cw_per_dtu``, form one DTU of
Q x K bytes. The PHY marks codeword starts only. DTU boundaries are found by the delineator.

A DTU starts with a 4-byte header followed by Q x K - 4 payload bytes.

.. list-table::
   :header-rows: 1

   * - DTU bytes
     - field
   * - 0, 1
     - sequence ID (SID), 16 bits, byte 0 most significant
   * - 2, 3
     - time stamp (TS), 16 bits, byte 2 most significant
   * - 4 to Q x K - 1
     - payload, the line's PTM-TC byte stream

The payload of the DTUs of a line, taken in SID order, is one PTM-TC stream of 65-byte codewords (see the
specification, section PTM-TC extraction). Each frame in it ends with a 4-byte TC-CRC.

A word that arrives while the CDC FIFO is full, or while the PHY side is in reset, is dropped and counted in
``PHY_DROPPED``. A word for a line that is disabled or in reset is dropped and counted in ``LINE_DROPPED``.

After ``rst_n`` rises, PHY words on the first two rising edges of ``phy_clk`` are lost uncounted, later ones
are dropped and counted in ``PHY_DROPPED``, and words are taken from the third rising edge of ``phy_clk`` after
the third rising edge of ``clk_core`` (the fourth to sixth edge of ``phy_clk`` at the nominal clocks). If
``phy_clk`` starts only after that edge of ``clk_core``, words are taken from its third edge.

Output port
-----------

``out_clk`` is ``clk_core`` divided by 2. Every output changes just after a rising edge of ``out_clk``, and
the receiver samples ``out_valid``, ``out_data``, ``out_line``, ``out_sof``, ``out_eof`` and ``out_bytes`` on
the next rising edge. A word is transferred at a rising edge of ``out_clk`` at which both ``out_valid`` and
``out_ready`` are high. ``out_ready`` is sampled by the chip on the same edge. While ``out_valid`` is high
and ``out_ready`` is low, every output holds its value.

Frames are sent whole. A frame's words are sent in order, and words of different frames never interleave. The
first word has ``out_sof`` high, the last has ``out_eof`` high (both on a one-word frame), and ``out_bytes`` on
the last word gives its valid bytes, counted from ``out_data[31:24]``. The bytes of a frame are the Ethernet
frame as carried by PTM-TC, with the TC-CRC removed. The lines with a complete frame waiting are served in
round-robin order, line 0 after line 3. The line is chosen when the scheduler takes a frame, so the frames whose
first word lies at most five words behind the word at the port were chosen earlier. Frames of one line leave in
the order in which they arrived. While ``out_ready`` is high and a complete frame waits, a word is sent on every
``out_clk`` cycle, with no idle cycle between frames.

After a reset of the scheduler in the middle of a frame, that frame is never completed: the receiver sees its
start without its end, followed by ``out_sof`` of the next frame, and must discard the incomplete frame. A
scheduler reset loses every frame that the scheduler has taken. These are the frame at the port (also one whose
first word was only offered and is withdrawn) and the frames whose first word lies at most five words behind the
word at the port. For example, with frames of 8, 8, 12 and 40 bytes waiting, the first word of the first one
offered and ``out_ready`` low, a scheduler reset loses the first three, and the fourth is sent after the reset.
No other event cuts a frame. BIST waits for a frame whose first word has been transferred, so it never cuts one,
and it waits as long as ``out_ready`` stays low.

While the scheduler or the chip is in reset, ``out_valid`` is low. ``rst_n`` clears the outputs at once, not
at an ``out_clk`` edge. A word that is offered but not yet taken
when the scheduler's reset starts (by software or by BIST) is withdrawn: ``out_valid`` falls at the next
``out_clk`` rise even though ``out_ready`` was low.

SPI
---

SPI runs in mode 0 (clock idle low, data sampled on the rising edge), most significant bit first. A transfer
starts when ``spi_csn`` falls and consists of a command byte, an address byte, and for a read a turnaround
byte, followed by 32 data bits.

.. list-table::
   :header-rows: 1

   * - command
     - transfer
     - bits
   * - 0x02
     - write: command, address, 32 bits of data from ``spi_mosi``
     - 48
   * - 0x03
     - read: command, address, turnaround byte, 32 bits of data on ``spi_miso``
     - 56

Any other command is ignored and returns zeros. The chip changes ``spi_miso`` just after each rising edge of
``spi_sclk``, so a bit is valid from just after one rising edge to just after the next, and you sample it on
that next rising edge. The first read data bit (bit 31) is driven after the 24th rising edge and sampled on
the 25th. The address is taken at the 16th rising edge, and a write takes effect after the 48th rising edge.
A transfer cut short by ``spi_csn`` rising before its last bit has no effect. Edges after the last bit are
ignored until ``spi_csn`` rises. ``spi_csn`` must be high for at least 100 ns between transfers, and the
clock may stop between any two edges.

A read returns 0xFFFF_FFFF for a register of a unit in reset (the line's status and counter registers while
that line is in reset) and for any read while ``rst_n`` is low. While ``rst_n`` is low, writes are ignored.
No SPI transfer may be in progress while ``rst_n`` rises. ``spi_csn`` must be high at that moment.
A read of an unmapped address returns 0, and a write to it or to a read-only register has no effect.

Register map
------------

Addresses are word addresses. All registers are 32 bits wide. Counters are 32 bits, count up, wrap at 2^32,
and are cleared by the reset of their unit (listed per register). Fields not listed read 0.

.. list-table:: Chip registers
   :header-rows: 1

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x00
     - ``ID``
     - RO
     - 0x5746_4454
     - 0x5746_4454
   * - 0x01
     - ``RESET_CONTROL``
     - RW
     - [0] PHY side, [4:1] lines 3 to 0 (bit 1 is line 0), [5] scheduler. A 1 holds the unit in reset until
       the bit is written 0.
     - 0
   * - 0x02
     - ``CHIP_STATUS``
     - RO
     - [3:0] line locked, [7:4] line PTM-TC in sync, [8] BIST busy
     - 0
   * - 0x03
     - ``PHY_DROPPED``
     - RO
     - words dropped at the CDC FIFO (full, or PHY side in reset); cleared by ``rst_n`` only. The count is
       exact while ``clk_core`` runs; more than 15 drops between two ``clk_core`` edges are counted short
     - 0
   * - 0x04
     - ``LINE_DROPPED``
     - RO
     - words dropped because their line was disabled or in reset; cleared by ``rst_n`` only
     - 0
   * - 0x05
     - ``BIST_CONTROL``
     - WO
     - [0] write 1 to start memory BIST; reads 0
     - 0
   * - 0x06
     - ``BIST_STATUS``
     - RO
     - [0] busy, [1] done, [2] pass (done with no failure), [27:16] fail flag per SRAM, bit 16 + 3 x line + k
       with k = 0 for ``u_rbuf.u_ram0``, 1 for ``u_rbuf.u_ram1`` and 2 for ``u_ffifo.u_ram``
     - 0
   * - 0x07
     - ``ANA_CONTROL``
     - RW
     - [0] enable, [5:1] trim, [7:6] analog test select
     - 0x20 (trim 16)
   * - 0x08
     - ``ANA_STATUS``
     - RO
     - [9:0] temperature code, [16] code valid. [9:0] reads 0 while [16] is 0
     - 0
   * - 0x09
     - ``PARAMS``
     - RO
     - [6:0] NSLOTS, [15:8] words per slot W = floor(1024 / NSLOTS)
     - 0x0000_4010 (NSLOTS 16, W 64)
   * - 0x0A
     - ``REVISION``
     - RO
     - [7:0] metal revision, [15:8] all-layer revision with the major number in [15:12] and the minor number
       in [11:8]
     - 0x0000_1100 (release 1.1, metal revision 0)

Line n (0 to 3) has its registers at base 0x10 x (n + 1).

.. list-table:: Line registers (offsets from the line's base)
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
     - reset
   * - 0x0
     - ``CONFIG``
     - RW
     - [7:0] ``cw_bytes`` K (4 to 255), [12:8] ``cw_per_dtu`` Q (1 to 16), [16] ``enable``
     - 0x0000_0440 (K 64, Q 4, disabled)
   * - 0x1
     - ``MAX_DELAY``
     - RW
     - [15:0] maximum delay of a held DTU in units of 16 ``clk_core`` cycles
     - 0x0400
   * - 0x2
     - ``MAX_FRAME``
     - RW
     - [11:0] largest frame in bytes including the TC-CRC; values above 2048 act as 2048
     - 1526
   * - 0x3
     - ``STATUS``
     - RO
     - [0] locked, [1] PTM-TC in sync, [2] a complete frame waits, [14:8] slots occupied, [31:16] ``next_sid``
     - 0
   * - 0x4
     - ``LAST_TS``
     - RO
     - [15:0] time stamp of the last released DTU
     - 0
   * - 0x6
     - ``DTU_GOOD``
     - RO
     - DTUs accepted and completed without error
     - 0
   * - 0x7
     - ``DTU_UNCORR``
     - RO
     - DTUs dropped in lock for an uncorrectable codeword
     - 0
   * - 0x8
     - ``DTU_DUPLICATE``
     - RO
     - DTUs dropped as a duplicate of one held or being received, or as already released
     - 0
   * - 0x9
     - ``DTU_REJECTED``
     - RO
     - DTUs dropped because their SID was outside the window, the table was full, or the DTU was larger than a
       slot
     - 0
   * - 0xA
     - ``DTU_HUNT``
     - RO
     - DTU headers examined and dropped while hunting, and each DTU that a return to hunt drops (specification,
       section Delineation), unless a counter has already counted it
     - 0
   * - 0xB
     - ``SID_SKIPPED``
     - RO
     - missing SIDs skipped. One skip passes a whole run of missing SIDs and adds its length (specification,
       section Gap skip)
     - 0
   * - 0xC
     - ``DTU_DISCARDED``
     - RO
     - held DTUs discarded when the line locked again
     - 0
   * - 0xD
     - ``FRAME_GOOD``
     - RO
     - frames committed with a good TC-CRC
     - 0
   * - 0xE
     - ``FRAME_CRC_ERROR``
     - RO
     - frames dropped for a bad TC-CRC or shorter than 5 bytes
     - 0
   * - 0xF
     - ``FRAME_ABORTED``
     - RO
     - frames aborted as too long, by a discontinuity, by a bad sync byte or by a sync loss
     - 0

Line registers 0x3 to 0xF are cleared by the line's reset and by ``rst_n``, and read 0xFFFF_FFFF while the line
is in reset. Offset 0x5 is unused. It reads 0, except while the line is in reset, when it reads 0xFFFF_FFFF like
the offsets around it. ``CONFIG``, ``MAX_DELAY`` and ``MAX_FRAME`` are cleared by ``rst_n`` only. A write to
``CONFIG`` sends the line's delineator back to hunt, even if the value is unchanged.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a counter increments in the cycle in which SPI reads it
     - the read returns the value before the increment; the increment is kept
   * - two events of one counter in one cycle
     - cannot happen; every counter counts at most one event per ``clk_core`` cycle. ``SID_SKIPPED`` counts one
       skip per cycle at most, which adds the number of SIDs that it passed
   * - a write to ``CONFIG`` while a DTU of that line is being received
     - the DTU is dropped, and the new setting applies from the next codeword start. The one DTU that ends about
       the time of the write may be counted in either ``DTU_GOOD`` or ``DTU_HUNT``
   * - a PHY-side reset while a DTU is being received
     - the DTU is dropped. The one DTU that ends about the time the reset starts may be counted in either
       ``DTU_GOOD`` or ``DTU_HUNT``
   * - a write to ``RESET_CONTROL`` that releases and asserts different units
     - each unit follows its own bit from the same ``clk_core`` edge
   * - a BIST start while BIST is busy
     - ignored
   * - a write to ``RESET_CONTROL`` while BIST is busy
     - takes effect on the register at once; the units stay in reset until BIST ends, then follow the register
   * - an SPI access while BIST is busy
     - served normally; line status and counters read 0xFFFF_FFFF because the lines are in reset
   * - a PHY word for a line in the cycle in which that line's reset is released
     - dropped and counted in ``LINE_DROPPED``; words from the next cycle on are taken
   * - ``out_ready`` high at the first ``out_clk`` edge after a scheduler reset ends
     - a word is sent at that edge if ``out_valid`` was high; ``out_valid`` rises at the earliest one
       ``out_clk`` cycle after the reset ends
