# Windflower sign-off configuration shared by the full run and the extra DRC run
design = "design.json"
# Every tool's time-out at twice the default: with other runs on the machine, Magic's extraction for LVS had
# not finished after 60 minutes
patience = 6

[files]
synth = "build/flow/synth/windflower.v"
odb = "build/flow/final/windflower.odb"
gds = "build/flow/final/windflower.gds"

# The kit's behavioural core behind a model that can stick one data output bit, for the BIST fault run
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_1p_512x64_model.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "wf_ana"
lef = "views/wf_ana.lef"
lib = { slow = "views/wf_ana_slow_1p08V_125C.lib", typical = "views/wf_ana_typ_1p20V_25C.lib", fast = "views/wf_ana_fast_1p32V_m40C.lib" }
model = ["views/wf_ana.sv"]

[[mode]]
name = "func"
sdc = ["constraints/windflower_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/windflower_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/windflower_bist.sdc"]

# The board load of 5 pF lies above the output pads' Liberty capacitance limit but inside their tables.
[[timing.macro_pin]]
name = ["g_pad_out_*.u_pad/pad", "u_pad_out_*/pad", "u_pad_spi_miso/pad"]
reason = "5 pF board load on the output pads, held to the pads' tables (10 pF) instead of the 2.1 pF Liberty limit"

# Pad cells' Liberty beside the kit's standard cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Other reorder sizes: 64 slots, and 29, where a slot's 35 words straddle both SRAMs
[[extra_bench]]
top = "windflower_tb"
files = ["tb/wf_sram_fault.sv", "tb/wf_ref_model.sv", "tb/windflower_tb.sv"]
defines = ["WF_NSLOTS=64"]
plusargs = ["+test=slots"]

[[extra_bench]]
top = "windflower_tb"
files = ["tb/wf_sram_fault.sv", "tb/wf_ref_model.sv", "tb/windflower_tb.sv"]
defines = ["WF_NSLOTS=29"]
plusargs = ["+test=slots"]

# The workload run prints its power window, in which every line is locked, retransmitting and fed at the full
# PHY rate while the output drains a backlog in every cycle
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains by the flow, with scan-out muxes in front of out_data[7:0]; scan_en shifts them and test_mode selects clk_core for every flop and holds the resets off"

[[timing.analog_port]]
name = ["ana_vbg", "ana_rext", "ana_atest"]
reason = "the bandgap output, bias resistor and analog test bus pass through analog pads to wf_ana with no clock"

# Clock-domain crossings and asynchronous inputs, as the specification's clocking section describes them
[[crossing]]
scheme = "synchroniser"
from = ["u_ana.temp_valid", "u_core.u_phy_cdc.drop_gray", "u_core.u_phy_cdc.read_gray", "u_core.u_phy_cdc.write_gray", "u_core.u_spi.answer_toggle", "u_core.u_spi.request_toggle"]
reason = "Gray-coded pointers and drop count of the PHY input FIFO, the SPI request and answer toggles, and the analog block's valid flag, each into a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_clkrst.u_core_reset_sync.first_stage", "u_core.u_clkrst.u_core_reset_sync.q", "u_core.u_clkrst.u_phy_reset_sync.first_stage", "u_core.u_clkrst.u_phy_reset_sync.q"]
reason = "the chip reset into the reset synchronisers of clk_core and clk_phy"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clkrst.phy_side_q"]
reason = "the PHY-side reset request into the clk_phy reset synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.answer_data"]
to = ["u_core.u_spi.shift", "u_core.u_spi.spi_miso"]
reason = "read data held in clk_core and taken in clk_spi once the synchronised answer toggle equals the request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.request_write", "u_core.u_spi.request_wdata", "u_core.u_spi.request_addr"]
to = ["u_core.u_spi.reg_write", "u_core.u_spi.reg_wdata", "u_core.u_spi.reg_addr"]
reason = "a request held in clk_spi and taken in clk_core when the synchronised request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_phy_cdc.g_entry[*].word"]
to = ["u_core.in_cw_start", "u_core.in_data", "u_core.in_uncorr", "u_core.in_valid", "u_core.line_drop"]
reason = "PHY input FIFO words, read in clk_core behind the synchronised Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ana.temp_code"]
to = ["u_core.temp_code"]
reason = "the temperature code, held by the analog block while temp_valid is high and taken behind its synchroniser"

[[crossing]]
scheme = "other"
from = ["u_core.u_clkrst.u_core_reset_sync.q"]
to = ["u_core.u_spi.request_addr", "u_core.u_spi.request_toggle", "u_core.u_spi.request_wdata", "u_core.u_spi.request_write", "u_core.u_spi.u_answer_sync.first_stage", "u_core.u_spi.u_answer_sync.q"]
reason = "the chip reset, released in clk_core, clears the SPI request registers and answer synchroniser asynchronously; clk_spi runs only during a transfer, and no SPI transfer may be in progress while rst_n rises (Windflower-DTU interface, SPI), so the release meets no clk_spi edge; not verified by structure"
