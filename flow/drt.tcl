# Windflower detailed routing
source flow/settings.tcl
# Detailed routing is most of the flow's time and gets 12 threads
set_thread_count 12

read_db $build_dir/grt/windflower.odb
set block [ord::get_db_block]

set step_start [clock seconds]
proc step_done {name} {
    puts [format "drt: %s took %d s" $name [expr {[clock seconds] - $::step_start}]]
    set ::step_start [clock seconds]
}

# Route in detail on Metal2 to Metal5
source flow/layers.tcl
detailed_route -droute_end_iter 64 \
    -output_drc $build_dir/reports/drt_violations.rpt -verbose 1
step_done "detailed route"
write_db $build_dir/route/first.odb

# Repair the antennas that the routed wires break
# Run 010 left 17 such nets (worst ratio 451). The filler cells leave no room for diodes (detailed placement
# stopped with DPL-0036 when they stayed), so each round takes them out, places the diodes, fills the rows
# again and routes the changed nets. A round took 39 minutes on 4 threads on the routed layout of run 010
# (17 nets to 4). In run 012 one round on 12 threads took 17 minutes and left 20 of 217 nets, with ratios
# up to 249.9 at sign-off, so a second round is run. Run 016 left one net at a ratio of 522.57 after the
# second round, so up to three rounds run; a round runs only while nets break the rule.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# Diodes may go on the clock trunks too, which the repair stages marked dont-touch (ODB-0373 on a trunk
# net when this was tried on run 010's routed layout). The pad nets keep their mark: they have no wires.
foreach net [$block getNets] {
    if {[$net isDoNotTouch] && [$net getNonDefaultRule] ne "NULL"} { $net setDoNotTouch 0 }
}
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $build_dir/reports/drt_antenna_$round.rpt]
    puts "drt: antenna check $round: $violations"
    if {!$violations} break
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    filler_placement $fillers
    check_placement -verbose
    global_connect
    detailed_route -droute_end_iter 64 \
        -output_drc $build_dir/reports/drt_violations.rpt -verbose 1
    step_done "antenna round $round"
}
set violations [check_antennas -report_file $build_dir/reports/drt_antenna.rpt]
puts "drt: antenna violations left: $violations"
global_connect

write_db $build_dir/route/windflower.odb
