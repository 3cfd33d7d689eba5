# Windflower ECO: the SRAM clock branch's middle buffers back on their planned points, on the routed database
# The tree stage (flow/cts.tcl) plans each west middle buffer on a spine 10 um east of the reorder SRAM
# column's halo, halfway between the leaves of two neighbouring lines, and each north middle buffer between
# its two leaves. The PHY crossing's fence is centred on the gap between line 0's and line 1's SRAMs and
# starts at the column's halo, so the planned point of clk_core_sram_west_mid_0 lies inside it. The buffer
# joins no group, so the legalizer moved it to the fence's top edge: in run 037 it stood 180 um above its
# planned point, with 925 um of wire to line 0's leaf against 566 um to line 1's, and make clock-check found
# line 0's reorder SRAMs clocked at 2.018 ns against 1.840 ns for the earliest SRAM (spread 0.178 ns against
# 0.15 ns), while lines 2 and 3, whose middle buffer stands on its planned point, came at 1.863 and 1.873 ns.
# This session puts each middle buffer that stands more than 20 um from its planned point back on it. Where
# that point lies in an exclusive region the buffer joins the region's group, so that the legalizer keeps it
# there. Every other cell is locked while the moved buffers are legalized, then the incremental global route
# and the detailed route of the nets whose pins moved follow, as in the other ECO sessions. The antenna
# session runs after this one and routes the clock trunks again (Makefile). ECO_INPUT and ECO_OUTPUT name
# the databases under the build folder.
source flow/settings.tcl
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 12}]

source flow/corner.tcl
read_db $build_dir/$::env(ECO_INPUT)
source flow/layers.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/rc.tcl
set block [ord::get_db_block]
set_dont_use $dont_use_cells

proc microns {value} { return [ord::dbu_to_microns $value] }

# Each middle buffer's planned point, from its leaves' places and the SRAMs that they clock
set tolerance [ord::microns_to_dbu 20.0]
set spine_offset [ord::microns_to_dbu [expr {$macro_halo + 10.0}]]
set moves {}
foreach group {west north} {
    foreach index {0 1} {
        set name clk_core_sram_${group}_mid_$index
        set mid [$block findInst $name]
        if {$mid eq "NULL"} { error "eco_clock: no middle buffer $name" }
        set output [[$mid findITerm X] getNet]
        if {$output eq "NULL"} { error "eco_clock: $name drives no net" }
        # An antenna diode that routing put on the net is no leaf
        set leaves {}
        foreach iterm [$output getITerms] {
            set inst [$iterm getInst]
            if {$inst eq $mid || [[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
            lappend leaves $inst
        }
        if {[llength $leaves] != 2} { error "eco_clock: $name drives [llength $leaves] cells, not two leaves" }
        set sum_x 0
        set sum_y 0
        set column_edge 0
        foreach leaf $leaves {
            if {![string match clk_core_sram_${group}_leaf_* [$leaf getName]]} {
                error "eco_clock: $name drives [$leaf getName], not a leaf of its group"
            }
            lassign [$leaf getLocation] x y
            incr sum_x $x
            incr sum_y $y
            foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
                set sram [$iterm getInst]
                if {[[$sram getMaster] isBlock]} { set column_edge [expr {max($column_edge, [[$sram getBBox] xMax])}] }
            }
        }
        if {$column_edge == 0} { error "eco_clock: the leaves of $name clock no SRAM" }
        set planned_x [expr {$group eq "west" ? $column_edge + $spine_offset : $sum_x / 2}]
        set planned_y [expr {$sum_y / 2}]
        lassign [$mid getLocation] x y
        set off [expr {abs($x - $planned_x) + abs($y - $planned_y)}]
        puts [format "eco_clock: %s at %.1f,%.1f um, planned %.1f,%.1f um, %.1f um off" $name [microns $x] \
            [microns $y] [microns $planned_x] [microns $planned_y] [microns $off]]
        if {$off > $tolerance} { lappend moves [list $mid $planned_x $planned_y] }
    }
}
if {[llength $moves] == 0} {
    puts "eco_clock: nothing to move"
    write_db $build_dir/$::env(ECO_OUTPUT)
    exit
}

# Record each net's pins and each cell's place before the edit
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

# Lock every placed cell, then move the buffers, each into the group of an exclusive region that holds its point
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach move $moves {
    lassign $move mid planned_x planned_y
    foreach region [$block getRegions] {
        if {[$region getRegionType] ne "EXCLUSIVE"} continue
        foreach box [$region getBoundaries] {
            if {$planned_x < [$box xMin] || $planned_x >= [$box xMax] || $planned_y < [$box yMin]
                    || $planned_y >= [$box yMax]} continue
            set groups {}
            foreach group [$block getGroups] {
                if {[$group getRegion] eq $region} { lappend groups $group }
            }
            if {[llength $groups] != 1} { error "eco_clock: region [$region getName] has [llength $groups] groups" }
            [lindex $groups 0] addInst $mid
            puts "eco_clock: [$mid getName] joins the group [[lindex $groups 0] getName] of region [$region getName]"
        }
    }
    $mid setPlacementStatus PLACED
    $mid setLocation [expr {int($planned_x)}] [expr {int($planned_y)}]
    set locked [lsearch -all -inline -exact -not $locked $mid]
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach move $moves {
    lassign $move mid planned_x planned_y
    lassign [$mid getLocation] x y
    puts [format "eco_clock: %s now at %.1f,%.1f um, %.1f um from its planned point" [$mid getName] [microns $x] \
        [microns $y] [microns [expr {abs($x - $planned_x) + abs($y - $planned_y)}]]]
    if {abs($x - $planned_x) + abs($y - $planned_y) > $tolerance} {
        error "eco_clock: [$mid getName] was legalized more than 20 um from its planned point"
    }
}

# Reroute every net whose pins changed or moved
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "eco_clock: route $name again"
    incr touched
}
puts "eco_clock: $touched nets to route again"
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
route_touched
global_connect
write_db $build_dir/$::env(ECO_OUTPUT)
