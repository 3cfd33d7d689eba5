# Board environment and variation

# Drive inputs and load every output and pad pin as the board does
# The analog ports carry the bandgap voltage, the bias resistor and the test bus to their analog pads, not
# digital signals, so they get neither the digital drive nor the 5 pF board load.
set digital_inputs {}
foreach port [all_inputs] {
    if {![string match ana_* [get_full_name $port]]} { lappend digital_inputs $port }
}
set digital_outputs {}
foreach port [all_outputs] {
    if {![string match ana_* [get_full_name $port]]} { lappend digital_outputs $port }
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $digital_inputs
set_load 5.0 $digital_outputs

# Apply on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The analog pads' views are the same at every corner, so they count as typical only and get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sg13g2_IOPadAnalog]
