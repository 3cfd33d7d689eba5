# Functional and BIST constraints

# Core clock
create_clock -name clk_core -period 8.51 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# PHY clock
create_clock -name clk_phy -period 10.0 [get_ports phy_clk]
set_clock_uncertainty -setup 0.30 [get_clocks clk_phy]
set_clock_uncertainty -hold 0.05 [get_clocks clk_phy]

# SPI clock
create_clock -name clk_spi -period 50.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 0.25 [get_clocks clk_spi]
set_clock_uncertainty -hold 0.05 [get_clocks clk_spi]

# Forwarded output clock
create_generated_clock -name clk_out -source [get_ports clk_core] -divide_by 2 [get_ports out_clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk_out]
set_clock_uncertainty -hold 0.05 [get_clocks clk_out]

# Clocks are propagated once the trees are built
if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }

# Test mode off: the clock muxes after phy_clk and spi_sclk pass the pad clocks and the resets act.
set_case_analysis 0 [get_ports test_mode]

# Drive, load and derate
source constraints/environment.tcl

# Port budgets count from the clock's pin edge, as the specification's port table gives them. An input's
# hold at the registers therefore needs a data path as long as the clock tree, which hold repair builds.

# PHY port
set phy_inputs [get_ports {phy_data[*] phy_line[*] phy_cw_start phy_uncorr phy_valid}]
set_input_delay -clock clk_phy -min 0.0 $phy_inputs
set_input_delay -clock clk_phy -max 4.5 $phy_inputs

# Output port
set out_outputs [get_ports {out_data[*] out_valid out_line[*] out_sof out_eof out_bytes[*]}]
set_output_delay -clock clk_out -min 0.0 $out_outputs
set_output_delay -clock clk_out -max 8.5 $out_outputs
set_input_delay -clock clk_out -min 0.0 [get_ports out_ready]
set_input_delay -clock clk_out -max 8.5 [get_ports out_ready]

# The output registers are clk_core flops that load only on the core edge on which out_clk rises, so
# their data has two core periods to the next out_clk edge, and hold is checked against that same edge.
set_multicycle_path -setup -start 2 -from [get_clocks clk_core] -to [get_clocks clk_out]
set_multicycle_path -hold -start 1 -from [get_clocks clk_core] -to [get_clocks clk_out]

# out_ready is sampled only on the core edge on which out_clk rises, two core periods after the
# out_clk edge that launched it, and it must hold past the core edge that coincides with that launch.
set_multicycle_path -setup -end 2 -from [get_clocks clk_out] -to [get_clocks clk_core]
set_multicycle_path -hold -end 1 -from [get_clocks clk_out] -to [get_clocks clk_core]

# SPI port
set spi_inputs [get_ports {spi_csn spi_mosi}]
set_input_delay -clock clk_spi -min 0.0 $spi_inputs
set_input_delay -clock clk_spi -max 20.0 $spi_inputs
set_output_delay -clock clk_spi -min 0.0 [get_ports spi_miso]
set_output_delay -clock clk_spi -max 20.0 [get_ports spi_miso]

# The chip reset is asynchronous and only reaches the reset synchronisers, so it gets a bound and no hold.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Scan enable is low in operation: the tester changes it between shift and capture with the core clock
# stopped or slow. Held at 0 here, the scan flops' multiplexers select D, and each chain's scan-in gate
# (an AND of phy_data[i] with scan_en, put in by the scan stitching) holds its first flop's scan data pin
# at 0, so no path runs from the scan inputs into the chains in this mode. Shift mode times those paths.
# The links between flops stay timed here, since the kit's flops check their scan data pin whatever the
# scan enable holds.
set_case_analysis 0 [get_ports scan_en]

# PHY words cross into the core through the CDC FIFO, whose Gray write pointer passes two-flop
# synchronisers. The crossing is bounded to 8.5 ns and has no hold check.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk_phy] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_phy] -to [get_clocks clk_core]

# The core's Gray read pointer and the PHY-side reset return to clk_phy through synchronisers.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_phy]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_phy]

# SPI requests cross by a synchronised toggle, with the address and write data held until taken.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]

# Read data and the acknowledge toggle return to clk_spi the same way.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_spi]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]

# The temperature code and its valid flag leave the analog block with no clock and are synchronised
# in the core, so they get the crossing bound and no hold check.
set analog_outputs [get_pins {u_ana/temp_code[*] u_ana/temp_valid}]
set_max_delay 8.5 -ignore_clock_latency -from $analog_outputs
set_false_path -hold -from $analog_outputs

# The analog block's controls are static settings from the register map, bounded like a crossing.
set analog_inputs [get_pins {u_ana/enable u_ana/trim[*] u_ana/atest_sel[*]}]
set_max_delay 8.5 -ignore_clock_latency -to $analog_inputs
set_false_path -hold -to $analog_inputs
