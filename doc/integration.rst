Windflower-DTU integration notes
================================

Windflower-DTU is one flat chip in IHP SG13G2 with its own ring of 92 pads around an L-shaped core. The
temperature sensor and bandgap (``wf_ana``) sit in the notch at the lower right of the core. These notes give
what you need to put the chip on a board, bring it up and test it, and what the analog group needs to finish
``wf_ana``. The pins, registers and port budgets are in the Windflower-DTU interface document, and each pad's
number, place and bond pad are in the Windflower-DTU pinout, which ``make pinout`` generates from the final
database. A measured figure that names no run is run 030's, the release run of release 1.0 (``make release``
at commit a3beb60 from an empty build folder), on its final layout with a die of 3,192 um square; every other
figure names its run. No layout is signed off, as the section Open items describes.

Supplies and pads
-----------------

The core runs from VDD and VSS on five pads each, and the I/O cells from IOVDD and IOVSS on four pads each.
The sign-off timing covers VDD from 1.08 V to 1.32 V with the I/O cells from 3.0 V to 3.6 V, and temperatures
from -40 °C to 125 °C. The typical corner is 1.2 V, 3.3 V and 25 °C.

Every digital input is an ``sg13g2_IOPadIn`` and every digital output an ``sg13g2_IOPadOut16mA``. The three
analog pins ``ana_vbg``, ``ana_rext`` and ``ana_atest`` pass through ``sg13g2_IOPadAnalog`` cells to
``wf_ana``. The value of the bias resistor on ``ana_rext`` and the loads allowed on ``ana_vbg`` and
``ana_atest`` have not been given yet.

Power-up, reset and bring-up
----------------------------

No order of the VDD and IOVDD supplies has been specified or analysed for this chip.

1. Keep ``test_mode`` and ``scan_en`` low, and hold ``rst_n`` low until both supplies are up and
   ``clk_core`` runs.
2. Release ``rst_n`` while ``spi_csn`` is high, as the interface document requires in section SPI. It asserts
   asynchronously, but its release passes two-flop synchronisers, so it reaches the core after two rising
   edges of ``clk_core``. The PHY port takes words a few ``phy_clk`` cycles later, from the edge that the
   interface document gives in section PHY port. The testbench holds ``rst_n`` low for 200 ns with the clocks
   running. No shorter time has been checked.
3. Read ``ID`` (0x5746_4454) and ``PARAMS`` over SPI to check the link and the reorder size.
4. For each line in use, write ``CONFIG`` with its codeword size, codewords per DTU and the enable bit, and
   set ``MAX_DELAY`` and ``MAX_FRAME`` if the defaults do not fit.
5. Start the PHY. Each line locks on its own, which ``CHIP_STATUS`` shows, and frames appear at the output.

While ``rst_n`` is low, SPI reads return 0xFFFF_FFFF, writes are ignored, ``out_valid`` is low and PHY words
are lost without being counted. ``wf_ana`` is off after reset (``ANA_CONTROL`` reads 0x20), and
``ANA_CONTROL`` [0] turns it on.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - frequency
     - uncertainty in the constraints, setup and hold
   * - ``clk_core``
     - the board
     - 117.5 MHz (8.51 ns) in operation and BIST, at most 25 MHz (40 ns) in scan shift
     - 0.25 ns and 0.05 ns
   * - ``phy_clk``
     - the PHY, forwarded with its data
     - 100 MHz (10 ns)
     - 0.30 ns and 0.05 ns
   * - ``spi_sclk``
     - the SPI master, only during transfers
     - at most 20 MHz (50 ns)
     - 0.25 ns and 0.05 ns
   * - ``out_clk`` (output)
     - ``clk_core`` divided by 2 in the chip
     - 58.75 MHz (17.02 ns)
     - 0.25 ns and 0.05 ns

``clk_core``, ``phy_clk`` and ``spi_sclk`` are mutually asynchronous, and the constraints give each a 50%
duty cycle. In test mode ``phy_clk`` and ``spi_sclk`` are not used, because every flop runs on ``clk_core``.

The FIFO entries of the PHY crossing ``u_phy_cdc`` are placed in a fence of about 359 um square east of the
reorder column, between the first two line channels. In run 038 ``clk_phy`` reaches its latest register
3.084 ns after the pad at slow at its late, derated arrival, within the target of 3.5 ns. Sign-off's clock
check holds its port registers to their budget in every mode and corner.

In run 038 ``clk_core``'s latest register is clocked 3.334 ns after the pad at slow at its late arrival,
within the target of 3.5 ns, and the SRAM clock pins lead the registers' mean by 1.022 ns and spread over
0.102 ns, within the bounds of 1.0 to 1.5 ns and 0.15 ns (``make clock-check``). Every SRAM input meets hold
at every corner in run 038's sign-off.

Board loads and timing at the pins
----------------------------------

The timing assumes that every digital input is driven as by an ``sg13g2_buf_4`` and that every digital output
drives 5 pF. The analog pins get neither. The 5 pF lie above the output pad's Liberty limit (2.1 pF at the
slow corner) but inside its delay tables (15 pF), and the sign-off holds the pads to those tables. Cell and
wire delays carry 5% on-chip variation, and the analog pads 10%.

The budgets are given in the interface document, section Timing at the pins. Run 030's sign-off meets them
in function mode with the slacks below. Each is the smallest slack of an endpoint whose worst path starts or
ends at those pins.

.. list-table::
   :header-rows: 1

   * - pins
     - setup slack at slow
     - hold slack at fast
   * - PHY inputs
     - 0.231 ns
     - 0.379 ns
   * - ``out_*`` outputs
     - 3.141 ns
     - 0.139 ns
   * - ``out_ready``
     - 0.356 ns
     - met, with no figure of its own
   * - ``spi_csn``, ``spi_mosi``
     - 26.168 ns
     - 0.359 ns
   * - ``spi_miso``
     - 22.985 ns
     - 2.105 ns

``spi_csn`` also clears the SPI registers asynchronously, with 25.780 ns of recovery slack at slow and
0.350 ns of removal slack at fast.

Hold repair has put delay cells on the paths from the PHY inputs to the crossing's input register. On
``phy_data[5]``, the input with the least setup slack at slow, the path holds seven ``sg13g2_dlygate4sd3_1``
cells and one buffer. The input register's clock arrives 2.341 ns after the edge of ``phy_clk`` at slow,
which is late enough to cover them.

Behind the pins, the PHY crossing meets hold and removal in run 030 at every corner and in every mode. Its
smallest hold slack in function mode is 0.073 ns at fast, and the release of the entries' reset from the
PHY-side synchroniser meets removal by 0.262 ns at fast.

Output port
~~~~~~~~~~~

``out_clk`` comes from a divider flop beside its pad, and every output is launched on the ``clk_core`` edge
on which ``out_clk`` rises. At the pins the outputs therefore change just after a rising edge of ``out_clk``
and hold until just after the next one, and your receiver samples them on that next rising edge. The
constraints make each output settle at least 8.5 ns before that edge at the pin (maximum output delay 8.5 ns
in the 17.02 ns period) and hold until the edge (minimum output delay 0). Because the minimum output delay is
0, the chip gives your receiver no hold time beyond the margin in the table above. Use a receiver whose hold
time is 0 or less, and keep the ``out_clk`` trace no longer than the data traces.

In run 030 that margin is smallest at the fast corner, at ``out_data[14]``. There the bit changes 3.074 ns
after the edge of ``clk_core`` and ``out_clk`` rises 2.924 ns after it, both at the pins, so the bit holds for
about 0.15 ns after the ``out_clk`` edge. After the hold uncertainty and the clock reconvergence pessimism
credit, 0.139 ns of that remains. At typical every output meets hold by at least 0.380 ns, and at slow by at
least 0.897 ns.

Drive ``out_ready`` from the rising edge of ``out_clk``. It may change from that edge on and must settle
within 8.5 ns, and the chip takes it on the next rising edge of ``out_clk``.

SPI
~~~

SPI runs in mode 0 at up to 20 MHz, as the interface document describes. The chip takes ``spi_csn`` and
``spi_mosi`` on the rising edge of ``spi_sclk``, and its budget lets them settle up to 20 ns after the
previous rising edge. At 20 MHz a master that changes ``spi_mosi`` on the falling edge delivers it 25 ns after
the rising edge plus its own delay, which is later than that budget. Run 030's 26.168 ns of setup slack on
these inputs at slow covers that case, but no constraint holds it. ``spi_miso`` changes just after each rising
edge and is valid within 30 ns, which leaves your master 20 ns before the next rising edge. Keep ``spi_csn``
high for at least 100 ns between transfers.

Power
-----

.. list-table::
   :header-rows: 1

   * - case
     - figure
     - from
   * - workload (all four lines at full rate and retransmitting, output saturated), typical corner
     - 130.39 mW, of which 38.11 mW in the pad cells
     - sign-off power check, run 038
   * - memory BIST against the workload, final netlist, typical corner
     - 97.52 mW against 138.28 mW (ratio 0.705)
     - ``make bist-power``, run 038
   * - static IR drop at the workload's power
     - 0.67% on VDD, 0.50% on VSS (8.03 mV and 5.94 mV)
     - sign-off IR check, run 038
   * - supply current density at 1.25 times the workload's current
     - 0.524 mA/um on a VDD Metal1 rail, 87.4% of the check's limit (60% of the LEF's), and every wire and
       via within it
     - ``make em-check``, run 038

The workload figures are averaged over the bench's power window, 30 us in which every line is locked and
retransmitting, the PHY delivers a word on every ``phy_clk`` edge and the output takes a word on every
``out_clk`` edge while a backlog drains. The two workload figures differ because each check takes its
activity from its own simulation of the workload. Neither includes ``wf_ana``, whose views state no power, and the IR drop of IOVDD and IOVSS was not
analysed.

Test procedures
---------------

Scan test
~~~~~~~~~

The flow swaps every flop for a scan flop and stitches eight chains after placement. Chain i takes its scan
input on ``phy_data[i]`` and shows its end on ``out_data[i]``. The order of the flops in each chain is
recorded by the flow with each netlist (``build/flow/place/scan_chains.txt``), and the lengths follow from
the flop count.

.. list-table:: Chains in run 030
   :header-rows: 1

   * - chains
     - scan in
     - scan out
     - flops per chain
   * - 0 to 2
     - ``phy_data[0]`` to ``phy_data[2]``
     - ``out_data[0]`` to ``out_data[2]``
     - 1,464
   * - 3 to 7
     - ``phy_data[3]`` to ``phy_data[7]``
     - ``out_data[3]`` to ``out_data[7]``
     - 1,465

1. Set ``test_mode`` high and keep it high for the whole test. Every flop then runs on ``clk_core`` and every
   reset is held inactive, so ``rst_n`` has no effect.
2. Hold ``phy_data[15:8]``, ``phy_line[1:0]``, ``phy_cw_start``, ``phy_uncorr``, ``phy_valid``,
   ``out_ready``, ``spi_csn`` and ``spi_mosi`` at 0. The shift-mode timing assumes them at 0, because the
   kit's scan flops check hold at their data pins in every mode.
3. With ``clk_core`` stopped or slow, raise ``scan_en``.
4. Shift at up to 25 MHz. Apply the scan-in bits on ``phy_data[7:0]`` at most 10 ns after a rising edge of
   ``clk_core``, and strobe ``out_data[7:0]`` in the last 10 ns before the next rising edge. A bit taken on
   ``phy_data[i]`` appears on ``out_data[i]`` after as many rising edges as chain i has flops.
5. With ``clk_core`` stopped or slow, lower ``scan_en``, apply the capture clock, and raise ``scan_en``
   again to shift the result out while the next pattern shifts in.
6. After the test, lower ``scan_en`` and ``test_mode`` and reset the chip with ``rst_n``.

Each chain's first flop takes ``phy_data[i]`` through an AND gate with ``scan_en``, so the chains see the scan
inputs only while ``scan_en`` is high, and in operation that flop's scan input stays at 0. The multiplexers in
front of ``out_data[7:0]`` are switched by ``scan_en`` alone, whatever ``test_mode`` holds, so keep
``scan_en`` low in operation. Clock gates take ``scan_en`` as their test enable.

Run 030's sign-off meets the shift-mode port budgets at every corner, with a smallest margin of 0.832 ns of
hold on paths from the scan inputs at fast (``phy_data[4]``). Inside the chip every flop meets hold in shift
mode at every corner, by at least 0.053 ns at fast on the scan path from the PHY crossing's input register
into line 1. The ``out_clk`` divider register is clocked 0.749 ns before the mean of ``clk_core``'s port
registers at slow, within sign-off's limit of 1.2 ns, and the shift-mode output timing meets at every corner
with at least 2.224 ns of hold at ``out_clk``. The scan shift simulation of run 030's final netlist passed
(1,883 bits through the 8 chains), but it gives the flops 0.1 ns from clock to output and no other delay, so
it cannot show timing faults. No timing mode covers capture (``test_mode`` high, ``scan_en`` low), and the
project has no test patterns.

Memory BIST
~~~~~~~~~~~

BIST runs March C- on the 12 SRAMs one at a time, line 0 to 3 and in each line ``u_rbuf.u_ram0``,
``u_rbuf.u_ram1`` and ``u_ffifo.u_ram``, at the functional clock. You start it and read its result over SPI.

.. list-table::
   :header-rows: 1

   * - step
     - SPI transfer
     - what you see
   * - 1
     - write 0x0000_0001 to ``BIST_CONTROL`` (command 0x02, address 0x05)
     - BIST starts once the frame being sent has ended
   * - 2
     - read ``BIST_STATUS`` (command 0x03, address 0x06) until bit 1 (done) is set
     - 0x0000_0001 while BIST runs, and ``CHIP_STATUS`` [8] set
   * - 3
     - read ``BIST_STATUS`` once more
     - 0x0000_0006 (done and pass) when every SRAM passes, otherwise a fail flag per SRAM in [27:16]

The fail flag of an SRAM is bit 16 + 3 x line + k, with k = 0 for ``u_rbuf.u_ram0``, 1 for ``u_rbuf.u_ram1``
and 2 for ``u_ffifo.u_ram``. The flags are cleared when BIST starts again.

BIST takes about 61,000 ``clk_core`` cycles, 0.52 ms at 117.5 MHz. In the BIST run of run 030's sign-off
bench, ``BIST_STATUS`` still read busy 450 us after the start, and read back to back from then on it read
done at 529.0 us. The BIST run of the bench also passed on the synthesized and the final netlists of run 030.

BIST first lets the scheduler finish a frame whose first word has been transferred, and waits as long as
``out_ready`` stays low in that frame, so keep ``out_ready`` high after the start. A first word that still
waits is withdrawn. BIST then holds the PHY side, the four lines and the scheduler in reset. PHY words are
dropped and counted in ``PHY_DROPPED``, line status and counter registers read 0xFFFF_FFFF, a second start is
ignored, and writes to ``RESET_CONTROL`` reach the units only when BIST ends. Every stored DTU and frame is
lost, and the lines hunt again afterwards. A failing SRAM cannot be produced from the pins. The bench's
``bist_stuck`` run holds data bit 37 of line 2's ``u_rbuf.u_ram1`` at 1 in the SRAM's model, and in run 030
``BIST_STATUS`` then read 0x0080_0002 (done, with bit 23 the only fail flag). A restart cleared the result.

Analog view
-----------

``wf_ana`` is a black box of 600 x 600 um whose views the project writes. It stands in the upper right corner
of the notch, flush with the core's east edge and the notch's top. The notch is the lower right 35% of the
core box's width by 40% of its height, rounded out to the site and row grid, and holds no rows.

Routing blockages on Metal1 to Metal5 cover the notch beside and below ``wf_ana``. They stop 1 um below the
notch's top, so that the supply rail of the first row above keeps its vias. Over ``wf_ana`` its LEF's
obstructions apply. They cover Metal1 and Metal4 entirely, Metal2 except the top 1.5 um where the digital pins
are, Metal3 except the east 3 um where the analog pins are, and Metal5 except 1 um around each supply stripe.
TopMetal1 and TopMetal2 are not obstructed, and the core grid's straps (6 um wide at a 60 um pitch) cross the
block there.

.. list-table:: Pins of ``wf_ana``, in the block's own coordinates
   :header-rows: 1

   * - pins
     - layer
     - place
   * - ``enable``, ``trim[4:0]``, ``atest_sel[1:0]`` (inputs), ``temp_code[9:0]``, ``temp_valid`` (outputs)
     - Metal2
     - 0.3 x 1 um on the north edge, toward the core, at a 9.6 um pitch from x = 48 um
   * - ``vbg``, ``rext``, ``atest`` (analog)
     - Metal3
     - 2 x 2.1 um on the east edge, toward the analog pads, at y = 151.2, 302.4 and 453.6 um
   * - ``VDD``, ``VSS``
     - Metal5
     - four stripes each, 10 um high from x = 5 to 595 um, ``VDD`` at y = 60, 180, 300 and 420 um and ``VSS``
       20 um above each

``wf_ana`` runs on the core's VDD and VSS. Vias join its Metal5 stripes to the TopMetal1 straps that cross
them. Each analog pin is routed by the chip's router to the ``padres`` pin of its ``sg13g2_IOPadAnalog``,
which lies behind the pad cell's secondary protection in the kit's netlist of that cell. The core
synchronises ``temp_valid`` in two flops and takes ``temp_code`` behind it, so ``temp_code`` must hold its
value while ``temp_valid`` is high. The controls come from ``ANA_CONTROL`` and change in operation only when
it is written. In scan test its flops are part of the chains, so the controls change with the shift clock.

The tables below give the same block in chip coordinates, from run 030's final database. The die has
changed between earlier runs (run 014's was 3,248 um, run 030's is 3,192 um), so take coordinates only from
these generated tables, which ``make pinout`` writes again from each final database.

.. include:: analog_notch.rst

Fill in the notch
~~~~~~~~~~~~~~~~~

The chip's fill covers the notch beside and below ``wf_ana``, with Activ and GatPoly cells, squares on
Metal1 to Metal5, rectangles on TopMetal1 and TopMetal2, and gap fill on Metal2 to Metal5 (``flow/gds.py``).
It stays off the outline of ``wf_ana`` on every layer. Inside that outline the block's own layout carries fill
of the same patterns on Activ, GatPoly and Metal1 to Metal5, from 6 um inside the outline and 2 um off the
Metal5 stripes, so that the chip's density windows over the block hold, and leaves TopMetal1 and TopMetal2
empty for the straps. The density table above shows the result.

Views and how they are made
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/wf_ana_views.py`` writes every view of ``wf_ana`` from one outline and pin plan. ``make views``
rewrites the committed LEF and Liberty, and the GDS stage writes the layout into the build folder and stops if
the committed views differ from what the script writes.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - LEF
     - ``views/wf_ana.lef``
     - outline, pins and obstructions as above
   * - Liberty
     - ``views/wf_ana_slow_1p08V_125C.lib``, ``views/wf_ana_typ_1p20V_25C.lib``,
       ``views/wf_ana_fast_1p32V_m40C.lib``
     - pins only, 5 fF on each digital input, a 0.3 pF limit on each output and 0.5 pF on each analog pin, with
       no timing arcs and no power
   * - model
     - ``views/wf_ana.sv``
     - ``temp_valid`` rises with ``temp_code`` 300 (25 °C) 2 us after ``enable`` rises, and both clear when
       ``enable`` falls
   * - layout
     - ``build/flow/gds/wf_ana.gds``, not committed
     - outline on the boundary layer, pins as metal, pin shapes and labels, and fill

The layout holds pins, outline and fill only, with no devices. Run 030's sign-off LVS therefore took
``wf_ana`` as a black box ("no transistors drawn") and passed, while its DRC checked inside the block and
passed, density rules included.

Delivery for the chip's LVS and DRC
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For the chip's final LVS and DRC the analog group delivers the following.

1. A GDS of cell ``wf_ana`` with the LEF's outline of 600 x 600 um on the boundary layer and every pin at its
   LEF place and layer, labelled with its name. The GDS stage stops on a layout whose outline differs from the
   LEF's, and the sign-off LVS fails a LEF pin without a label.
2. A SPICE netlist of ``wf_ana`` with the LEF's pin names, against which the sign-off LVS compares the block at
   transistor level. An earlier sign-off run of the block in which DRC and LVS passed on the same GDS file
   serves instead.
3. A layout that passes the kit's KLayout DRC deck, density rules included, with its own fill inside the
   outline, since the chip's fill does not enter it. The Metal5 stripes must stay where the LEF has them, and
   TopMetal1 and TopMetal2 free for the chip's straps.
4. Liberty with the real pin capacitances and the block's supply current, and a model with the real
   temperature code. The chip's power and IR figures leave ``wf_ana`` out until then.

A change of outline or pins is made in ``flow/wf_ana_views.py``, which writes the LEF and Liberty that the
flow reads. To take the delivered layout, the GDS stage's analog input (``ana`` of ``flow/gds.py``) must point
at it, and the sign-off configuration must name its GDS and netlist.

Hand-off views
--------------

``make handoff`` builds the views of the final database into ``build/handoff/``: the GDS with the seal ring
and fill, a LEF abstract of the die, Liberty timing models of the chip in function mode at the slow, typical
and fast corners (one OpenROAD session per corner), the netlist without and with supply pins, the SPEF at each
corner and the SDC of each mode as sign-off reads it, with a manifest. ``make handoff-check`` reads each view
back with a tool that uses it, and both ran in run 030. The LEF and Liberty in ``views/`` are those of
``wf_ana``. None of the build outputs is committed.

Open items
----------

No layout is signed off. Run 038's layout (commit 20f72e1), on which sign-off printed SIGNOFF PASS and every
own check passed, breaks the kit's rule TM2.bR at two places: the core ring's two 10 um TopMetal2 lines ran
4 um apart, where the rule asks 5 um, along the south and north core edges. The kit's deck, which sign-off's
DRC runs, gives no marker between two wide lines; ``make tm2-wide-space`` does. The ring's lines are now 5 um
apart (specification, Power grid), and the two layouts made with them, run 040 (release 1.0's design) and run
039 (main, with release 1.1's work), have no TM2.bR marker, but both miss ``make clock-check`` on
``clk_core``'s SRAM lead: 0.956 and 0.933 ns against at least 1.0 ns. The README gives each run's figures and
the items that stay weak.
