# Windflower global routing
source flow/settings.tcl
set_thread_count $thread_count

source flow/corner.tcl
read_db $build_dir/hold/windflower.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/rc.tcl
set block [ord::get_db_block]
set_dont_use $dont_use_cells

set step_start [clock seconds]
proc step_done {name} {
    puts [format "grt: %s took %d s" $name [expr {[clock seconds] - $::step_start}]]
    set ::step_start [clock seconds]
}

# Keep repair off the pad nets and the forwarded clock
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { set_dont_touch [get_nets [$net getName]] }
}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { set_dont_touch [get_nets [$net getName]] }
}

# Route globally
# Metal2 is reduced most because the cell pins crowd it, and Metal3 less, which keeps detailed routing short.
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/grt_congestion.rpt -verbose
step_done "global route"

# Repair setup with global-route parasitics
# Buffer removal is skipped so that the hold buffers of the fast-corner sessions stay.
# Slew and capacitance are repaired without a margin: with 20% margins the repair's own incremental
# global route stopped on congestion (GRT-0232) in run 011's first attempt. The capacitance estimates
# carry sign-off's slow-corner factor of 1.12 instead (flow/rc.tcl).
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal
source flow/rebuffer_chains.tcl
remove_rebuffer_chains
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_repair.rpt
step_done "repair"

# Protect long nets against antenna charge
# Antennas are repaired after detailed routing (flow/drt.tcl). Here, in both of run 011's attempts, the
# antenna checker spent over 20 minutes on the global routes of one net on a single thread, and was stopped.

# Fill the rows ahead of detailed routing
# Decap cells are left out because they break the Metal1 spacing rule M1.b beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
step_done "filler placement"

# Report timing at global route
estimate_parasitics -global_routing
set report_stage grt
source flow/timing_report.tcl
set clock_report_file $build_dir/reports/clock_tree_grt.txt
source flow/clock_report.tcl

write_db $build_dir/grt/windflower.odb
