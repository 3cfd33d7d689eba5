# Windflower scan shift mode

# Core clock at shift rate
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Clocks are propagated once the trees are built
if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }

# Test mode with shift enabled: the clock muxes pass clk_core to every flop and the resets are held off.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drive, load and derate
source constraints/environment.tcl

# The tester drives only the scan inputs while it shifts, and holds the other inputs at 0
# Each scan flop then takes its scan input and ignores D, but the kit's flops check hold at D in every
# mode. Left free, out_ready would need about 1.8 ns more delay at slow to hold at the output launch
# registers' D in shift mode, where function mode leaves it 0.5 ns of setup at the same pins.
set held_inputs [get_ports {phy_data[8] phy_data[9] phy_data[10] phy_data[11] phy_data[12] phy_data[13]
    phy_data[14] phy_data[15] phy_line[0] phy_line[1] phy_cw_start phy_uncorr phy_valid out_ready spi_csn spi_mosi}]
set_case_analysis 0 $held_inputs

# Tester budgets from the clk_core pin edge: the scan inputs phy_data[7:0] and every output
set scan_inputs [get_ports {phy_data[0] phy_data[1] phy_data[2] phy_data[3] phy_data[4] phy_data[5] phy_data[6] phy_data[7]}]
set shift_outputs {}
foreach port [all_outputs] {
    if {![string match ana_* [get_full_name $port]]} { lappend shift_outputs $port }
}
set_input_delay -clock clk_core -min 0.0 $scan_inputs
set_input_delay -clock clk_core -max 10.0 $scan_inputs
set_output_delay -clock clk_core -min 0.0 $shift_outputs
set_output_delay -clock clk_core -max 10.0 $shift_outputs

# The temperature code and its valid flag leave the analog block with no clock and are synchronised
# in the core, so they get the crossing bound and no hold check.
set analog_outputs [get_pins {u_ana/temp_code[*] u_ana/temp_valid}]
set_max_delay 8.5 -ignore_clock_latency -from $analog_outputs
set_false_path -hold -from $analog_outputs
