# Clock path probe: each stage's clock arrival on the way to chosen sinks, at the slow corner
# Not a flow stage and not a check: it prints what the run records under runs/ quote about clock paths.
# Run from the project's root:
#   PROBE_ODB=<database> [PROBE_SPEF=<slow parasitics>] PROBE_SINKS="<pin> ..." [PROBE_LATEST=<count>] \
#       openroad -no_splash -exit scripts/clock_paths.tcl
# Without PROBE_SPEF the wires are estimated from placement. PROBE_LATEST also prints the count of clk_core
# registers over each of a few arrival times and the paths to that many of the latest registers. Arrivals
# are the mean of early and late arrival, as flow/clock_report.tcl takes them.
source flow/settings.tcl
set_thread_count 4
set ::env(FLOW_CORNER) slow
source flow/corner.tcl
read_db $::env(PROBE_ODB)
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/rc.tcl
if {[info exists ::env(PROBE_SPEF)]} {
    read_spef $::env(PROBE_SPEF)
    puts "probe: parasitics from $::env(PROBE_SPEF)"
} else {
    estimate_parasitics -placement
    puts "probe: parasitics estimated from placement"
}
source /opt/signoff/sdc.tcl
# Measuring every register's latency first also brings the arrivals up to date
set latencies [::clock_arrival::latencies {}]

proc arrival {name} {
    set vertex [lindex [[sta::get_port_pin_error pin [get_pins $name]] vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise]
    if {[dict size $found] == 0} { error "probe: no clock arrival at $name ($found)" }
    return [sta::time_sta_ui [lindex [dict values [lindex [dict values $found] 0]] 0]]
}

# Walk from a sink back to the pad: each driver's clock input and output arrival
proc print_path {sink} {
    set pin [get_pins $sink]
    set stages {}
    for {set depth 0} {$depth < 24} {incr depth} {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction==output" -quiet]
        if {$driver eq ""} break
        set inst [get_cells -of_objects $driver]
        set inputs [get_pins -of_objects $inst -filter "direction==input"]
        set clock_input [lindex $inputs 0]
        foreach input $inputs {
            if {[regexp {/(A|CLK|p2c|pad)$} [get_full_name $input]]} { set clock_input $input }
        }
        # A clock mux passes the clock on whichever input carries one in the mode (A1 in test mode)
        if {[catch {arrival [get_full_name $clock_input]}]} {
            foreach input $inputs {
                if {![catch {arrival [get_full_name $input]}]} { set clock_input $input; break }
            }
        }
        set db_inst [sta::sta_to_db_inst $inst]
        set place [lmap coordinate [$db_inst getLocation] {expr {$coordinate / 1000}}]
        set loads [expr {[llength [get_pins -of_objects $net]] - 1}]
        lappend stages [format "   %-52s %-22s at %-10s loads %-3d in %.3f out %.3f" [get_full_name $inst] \
            [get_property $inst ref_name] [join $place ,] $loads [arrival [get_full_name $clock_input]] \
            [arrival [get_full_name $driver]]]
        if {[string match sg13g2_IOPad* [get_property $inst ref_name]]} break
        set pin $clock_input
    }
    puts [format "sink %s %.3f ns" $sink [arrival $sink]]
    foreach stage [lreverse $stages] { puts $stage }
}

if {[info exists ::env(PROBE_SINKS)]} {
    foreach sink $::env(PROBE_SINKS) { print_path $sink }
}
if {[info exists ::env(PROBE_LATEST)]} {
    set rows {}
    dict for {pin corners} [dict get $latencies clk_core] {
        if {[[[$pin instance] cell] name] in [::clock_arrival::macros]} continue
        lappend rows [list [sta::time_sta_ui [lindex [dict values $corners] 0]] [get_full_name $pin]]
    }
    set rows [lsort -real -decreasing -index 0 $rows]
    foreach limit {3.9 3.8 3.7 3.6 3.5 3.4} {
        set count 0
        foreach row $rows { if {[lindex $row 0] > $limit} { incr count } }
        puts [format "clk_core registers over %.1f ns: %d of %d" $limit $count [llength $rows]]
    }
    foreach row [lrange $rows 0 [expr {$::env(PROBE_LATEST) - 1}]] { print_path [lindex $row 1] }
}
