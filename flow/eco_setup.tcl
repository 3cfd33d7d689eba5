# Windflower ECO: setup at slow after the antenna sessions, on the routed database
# The slow session repairs setup on its own extraction, and the sessions after it route nets again. In run 037
# the slow session's repair_timing left u_line1.u_ffifo.fifo_full 0.196 ns short after its reroute: on that
# path _46274_ (sg13g2_a221oi_1, no larger size) drove 262 um of wire to its one load, the repeater
# wire19571 (sg13g2_buf_8), with 1.695 ns of slew, and _46246_ (sg13g2_and3_2) drove 0.324 pF to six loads
# with 1.035 ns. This session times the extracted layout at slow in function mode, and on every path whose
# setup slack lies below the guard of 0.03 ns it mends each stage whose output slew exceeds 1.0 ns:
# - a net with one load that is a buffer: the buffer moves beside its driver, so that the buffer, not the weak
#   gate, drives the wire;
# - any other net: an sg13g2_buf_8 beside the driver takes every load.
# Legalization, the incremental global route and the detailed route of the touched nets follow, as in the
# other ECO sessions, and the antenna session runs after this one (flow/eco_setup.sh). ECO_INPUT and
# ECO_OUTPUT name the databases under the build folder, ECO_SPEF the extraction.
source flow/settings.tcl
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 12}]

source flow/corner.tcl
if {$flow_corner ne "slow" || $flow_mode ne "func"} { error "eco_setup: runs in function mode at slow only" }
read_db $build_dir/$::env(ECO_INPUT)
source flow/layers.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/rc.tcl
set block [ord::get_db_block]
set_dont_use $dont_use_cells

read_spef $build_dir/$::env(ECO_SPEF)_$flow_corner.spef
set report_stage eco_setup_in
source flow/timing_report.tcl

set setup_guard 0.03
set slew_limit 1.0

# Stages to mend: output pins on the short paths whose slew exceeds the limit
set stages {}
set short_paths 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -slack_max $setup_guard] {
    incr short_paths
    set endpoint [get_full_name [$path_end pin]]
    puts [format "eco_setup: %s slack %.3f ns" $endpoint [sta::time_sta_ui [$path_end slack]]]
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "output"} continue
        set slew [get_property $pin slew_max]
        if {$slew <= $slew_limit} continue
        set name [get_full_name $pin]
        puts [format "eco_setup:   %s slew %.3f ns" $name $slew]
        if {[lsearch -exact $stages $name] < 0} { lappend stages $name }
    }
}
puts "eco_setup: $short_paths paths below the guard, [llength $stages] stages over $slew_limit ns of slew"
if {[llength $stages] == 0} {
    puts "eco_setup: nothing to mend"
    write_db $build_dir/$::env(ECO_OUTPUT)
    exit
}

# Record each net's pins and each cell's place and master before the edit
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]:[[$inst getMaster] getName]"
    }
    return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [net_signature $net]
}

source flow/eco_route.tcl
remove_fillers
global_route -start_incremental

set moved 0
set split 0
foreach name $stages {
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} { error "eco_setup: no pin name in $name" }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\[ \\\[ \] \\\]} $inst_name]] }
    if {$inst eq "NULL"} { error "eco_setup: $name names no instance" }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} { puts "eco_setup: $name is a macro or pad pin, left"; continue }
    set driver [$inst findITerm $pin_name]
    set net [$driver getNet]
    if {$net eq "NULL"} { error "eco_setup: no net at $name" }
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0
            || [$net getNonDefaultRule] ne "NULL"} {
        puts "eco_setup: [$net getName] is a pad, trunk or dont-touch net, left"
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver} { lappend loads $iterm }
    }
    set location [$inst getLocation]
    if {[llength $loads] == 1 && [regexp {^sg13g2_buf_\d+$} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set repeater [[lindex $loads 0] getInst]
        set from [$repeater getLocation]
        $repeater setLocation [lindex $location 0] [lindex $location 1]
        $repeater setPlacementStatus PLACED
        puts [format "eco_setup: %s moved from %.0f,%.0f beside %s at %.0f,%.0f" [$repeater getName] \
            [ord::dbu_to_microns [lindex $from 0]] [ord::dbu_to_microns [lindex $from 1]] $inst_name \
            [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
        incr moved
        continue
    }
    set index 1
    while {[$block findInst eco_setup_$index] ne "NULL" || [$block findNet eco_setup_${index}_out] ne "NULL"} {
        incr index
    }
    set buffer_name eco_setup_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $buffer_name]
    set buffered_net [odb::dbNet_create $block ${buffer_name}_out]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered_net
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    puts [format "eco_setup: %s buffered by %s beside %s (%d loads)" [$net getName] $buffer_name $inst_name \
        [llength $loads]]
    incr split
}
puts "eco_setup: $moved repeaters moved beside their drivers, $split nets buffered at their drivers"
detailed_placement
check_placement -verbose

# Reroute every net whose pins changed or moved
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
}
puts "eco_setup: $touched nets to route again"
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
route_touched
global_connect
write_db $build_dir/$::env(ECO_OUTPUT)
