# Windflower ECO: antenna repair on the ECO's routed database, in a session of its own
# The rounds are the routing stage's (flow/drt.tcl): diodes on the detailed wires, then a detailed route of
# the changed nets, in a session that has not run the global router. ECO_INPUT and ECO_OUTPUT name the
# databases under the build folder; the result is timed at the session's corner on extracted parasitics.
source flow/settings.tcl
# Detailed routing is most of the flow's time and gets 12 threads
set_thread_count 12

source flow/corner.tcl
read_db $build_dir/$::env(ECO_INPUT)
source flow/layers.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/rc.tcl
set block [ord::get_db_block]

set step_start [clock seconds]
proc step_done {name} {
    puts [format "eco: %s took %d s" $name [expr {[clock seconds] - $::step_start}]]
    set ::step_start [clock seconds]
}
source flow/eco_route.tcl

# Diodes may go on the clock trunks too (ODB-0373 on core_clk_core otherwise), so the trunks lose their
# dont-touch mark. The filler cells come out before each round, so that the diodes find room.
foreach net [$block getNets] {
    if {[$net isDoNotTouch] && [$net getNonDefaultRule] ne "NULL"} { $net setDoNotTouch 0 }
}
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Route the clock trunks again from scratch
# The repair session's incremental route can leave the trunks open without an error: in run 021 its antenna
# check found nothing to repair, so nothing was routed here, and sign-off found 9 trunk nets with partial
# parasitics. In runs 019 and 020 the first antenna round had stopped on DRT-0206 and routed every trunk
# again, which closed them.
set trunks 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr trunks
}
puts "eco: $trunks clock trunks to route again"
route_touched
step_done "trunk route"

for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $build_dir/reports/eco_${flow_scene}_antenna_$round.rpt]
    puts "eco: antenna round $round, $violations violating nets"
    if {$violations == 0} break
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    filler_placement $fillers
    check_placement -verbose
    global_connect
    route_touched
    step_done "antenna round $round"
}
set violations [check_antennas -report_file $build_dir/reports/eco_${flow_scene}_antenna.rpt]
puts "eco: antenna violations left: $violations"
global_connect

# Write the database, then time the result again
write_db $build_dir/$::env(ECO_OUTPUT)
source flow/spef.tcl
write_corner_spefs $build_dir/eco/${flow_scene}_out
read_spef $build_dir/eco/${flow_scene}_out_$flow_corner.spef
set report_stage eco_out
source flow/timing_report.tcl
