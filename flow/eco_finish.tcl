# Windflower ECO: one pass of the last session's open-net repair (flow/eco_final.sh)
# Routes again only the nets that ECO_OPEN lists as open (the output of scripts/spef_open_nets.py on an
# extraction of ECO_INPUT in a session of its own), keeps every other wire, clock trunks included, then repairs
# antennas as the antenna sessions do (flow/eco_antenna.tcl) and writes ECO_OUTPUT. flow/eco_final.sh checks
# the result again.
source flow/settings.tcl
# Detailed routing is most of the flow's time and gets 12 threads (ECO_THREADS sets another count)
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 12}]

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

# Read an open-net list: the nets with some parasitics but a pin left out, and the count line
proc read_open_nets {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp {spef_open_nets: (\d+) nets, (\d+) partial, (\d+) unrouted} $text -> nets partial unrouted]} {
        error "eco: no count line in the open-net list $path"
    }
    set names {}
    foreach {match name} [regexp -all -inline -line {^partial (\S+)$} $text] { lappend names $name }
    if {[llength $names] != $partial} { error "eco: $path counts $partial partial nets and lists [llength $names]" }
    puts "eco: $path: $nets nets, $partial partial, $unrouted without resistors"
    return $names
}

# Diodes may go on the clock trunks too, as in flow/eco_antenna.tcl
foreach net [$block getNets] {
    if {[$net isDoNotTouch] && [$net getNonDefaultRule] ne "NULL"} { $net setDoNotTouch 0 }
}
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Route the open nets again
# Routing only the open trunks again left other trunks open in run 023's test (9 open, then 1, then 5), while
# the antenna sessions' route of all 18 trunks from scratch has left none open. So when a trunk is open, every
# trunk is routed again from scratch, as there; other open nets are routed again alone.
set open_nets [read_open_nets $::env(ECO_OPEN)]
set open_trunk 0
foreach name $open_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\[ \\\[ \] \\\]} $name]] }
    if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} { set open_trunk 1 }
}
if {$open_trunk} {
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && [$net getName] ni $open_nets} { lappend open_nets [$net getName] }
    }
}
set routed {}
foreach name $open_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\[ \\\[ \] \\\]} $name]] }
    if {$net eq "NULL"} { error "eco: the open net $name is not in the database" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend routed "$name[expr {[$net getNonDefaultRule] ne {NULL} ? { (trunk)} : {}}]"
}
puts "eco: [llength $routed] open nets to route again: [join $routed {, }]"
if {[llength $routed]} { route_touched }
step_done "open-net route"

for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $build_dir/reports/eco_final_antenna_$round.rpt]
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
set violations [check_antennas -report_file $build_dir/reports/eco_final_antenna.rpt]
puts "eco: antenna violations left: $violations"
global_connect

write_db $build_dir/$::env(ECO_OUTPUT)
