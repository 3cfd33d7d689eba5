# Windflower parasitics read-back at one corner
source flow/settings.tcl
sta::set_thread_count 1

set corner $::env(HANDOFF_CORNER)
set spef $::env(HANDOFF_SPEF)

# Read the corner's views and the netlist
set typ_liberty_files [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $kit_dir/sg13g2_sram/lib/${sram_1p}_typ_1p20V_25C.lib \
    $kit_dir/sg13g2_sram/lib/${sram_2p}_typ_1p20V_25C.lib \
    views/wf_ana_typ_1p20V_25C.lib]
foreach lib [set [lindex [split $corner _] 0]_liberty_files] { read_liberty $lib }
read_verilog $::env(HANDOFF_NETLIST)
link_design windflower

# Read the parasitics
read_spef $spef
sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }

# Sort the drivers without parasitics
# The pad nets join a port, its bond pad and its pad cell's pad pin, which abut, and carry no routing, and a few
# outputs drive nothing (the clock trees' dummy loads and unused SRAM outputs). Any other driver fails.
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $text \
        -> unannotated listed partial]} {
    error "check_spef: no counts of unannotated drivers in the report"
}
set kinds {pad 0 floating 0}
set wrong {}
foreach name [split [string trim $listed] "\n"] {
    set name [string trim $name]
    # Take a port's net by its name, as the netlist names them
    if {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } elseif {[llength [get_pins -quiet $name]]} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
        lappend wrong "$name (not in the netlist)"
        continue
    }
    # An output on no net at all drives nothing
    if {![llength $net] || $net eq "NULL"} {
        dict incr kinds floating
        continue
    }
    set pins [get_pins -quiet -of_objects $net]
    set ports [get_ports -quiet -of_objects $net]
    set pad_pins [lmap pin $pins {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set pin_name [lindex [split [get_full_name $pin] /] end]
        if {!([string match sg13g2_IOPad* $cell] || [string match bondpad_* $cell]) || $pin_name ne "pad"} continue
        set pin
    }]
    if {[llength $ports] == 1 && [llength $pins] >= 1 && [llength $pad_pins] == [llength $pins]} {
        dict incr kinds pad
    } elseif {![llength $ports] && [llength $pins] <= 1} {
        dict incr kinds floating
    } else {
        lappend wrong "$name ([llength $pins] pins, [llength $ports] ports)"
    }
}
puts "check_spef: $corner, $unannotated unannotated drivers: [dict get $kinds pad] on pad nets,\
    [dict get $kinds floating] driving nothing, [llength $wrong] others; $partial partially annotated"
if {[llength $wrong] || $partial > 0} {
    puts "check_spef: FAILED, $spef leaves drivers without parasitics: [lrange $wrong 0 19]"
    exit 1
}
puts "check_spef: pass, $spef"
