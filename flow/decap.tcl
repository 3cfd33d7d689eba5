# Decap placement
# Sourced by flow/grt.tcl after the last repair and ahead of the filler cells, with the session's timing loaded.

set block [ord::get_db_block]
set bin [ord::microns_to_dbu $decap_bin]
set decap_master [[ord::get_db] findMaster sg13g2_decap_8]
set decap_width [$decap_master getWidth]
set decap_count [expr {int(ceil($decap_target_ff / $decap_8_ff))}]

# Weigh each bin by the power of the cells in it
# Each SRAM's power goes to the bins along its pin edge, just outside the band that stays free beside it.
set weights [dict create]
proc add_weight {x y power} {
    set key "[expr {int($x) / $::bin}] [expr {int($y) / $::bin}]"
    if {![dict exists $::weights $key]} { dict set ::weights $key 0.0 }
    dict set ::weights $key [expr {[dict get $::weights $key] + $power}]
}
set scene [sta::cmd_scene]
set band [ord::microns_to_dbu [expr {$macro_halo + $decap_macro_band}]]
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set power [lindex [sta::instance_power $cell $scene] 3]
    if {![string is double -strict $power] || $power <= 0} continue
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock]} {
        add_weight [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $power
        continue
    }
    set pin_y 0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        set pin_box [$iterm getBBox]
        incr pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        incr pins
    }
    if {$pins == 0} continue
    if {$pin_y / $pins < ([$box yMin] + [$box yMax]) / 2} {
        set y [expr {[$box yMin] - $band - $bin / 2}]
    } else {
        set y [expr {[$box yMax] + $band + $bin / 2}]
    }
    set points [expr {max(1, ([$box xMax] - [$box xMin]) / $bin)}]
    for {set point 0} {$point < $points} {incr point} {
        add_weight [expr {[$box xMin] + ($point + 0.5) * ([$box xMax] - [$box xMin]) / $points}] $y \
            [expr {$power / $points}]
    }
}

# Keep the bands beside the macros and the exclusive regions free
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $band}] [expr {[$box yMin] - $band}] \
        [expr {[$box xMax] + $band}] [expr {[$box yMax] + $band}]]
}
foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} continue
    foreach box [$region getBoundaries] {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Find the free stretches of every row
set occupied [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || ![string match CORE* [[$inst getMaster] getType]]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [ord::microns_to_dbu $row_height]} {
        dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
}
set gaps [dict create]
set capacity [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set cells [expr {[dict exists $occupied $y] ? [lsort -integer -index 0 [dict get $occupied $y]] : {}}]
    set x [$box xMin]
    foreach cell [concat $cells [list [list [$box xMax] [$box xMax]]]] {
        lassign $cell x0 x1
        set x0 [expr {min($x0, [$box xMax])}]
        if {$x0 > $x && $x >= [$box xMin]} {
            set start $x
            set end $x0
            foreach keepout $keepouts {
                lassign $keepout kx0 ky0 kx1 ky1
                if {$y >= $ky1 || $y + [ord::microns_to_dbu $row_height] <= $ky0 || $end <= $kx0 || $start >= $kx1} continue
                if {$start >= $kx0} { set start [expr {max($start, $kx1)}] } else { set end [expr {min($end, $kx0)}] }
            }
            # Snap the start to the row's sites, since a band's edge need not lie on one
            set site [ord::microns_to_dbu $site_width]
            set start [expr {[$box xMin] + (($start - [$box xMin] + $site - 1) / $site) * $site}]

            # Split the stretch at the bin edges
            while {$end - $start >= $decap_width} {
                set bin_end [expr {min($end, ($start / $bin + 1) * $bin)}]
                set slots [expr {($bin_end - $start) / $decap_width}]
                if {$slots > 0} {
                    set key "[expr {$start / $bin}] [expr {$y / $bin}]"
                    dict lappend gaps $key [list $start $y $slots [$row getOrient]]
                    dict incr capacity $key $slots
                }
                set start [expr {$start + max($slots, 1) * $decap_width}]
            }
        }
        set x [expr {max($x, $x1)}]
    }
}

# Share the decap among the bins by weight, each at most decap_bin_share of its free slots
# A bin that reaches its share is closed and the rest goes to the others by weight, in rounds.
set allocation [dict create]
set open_bins {}
foreach key [dict keys $capacity] {
    if {[dict exists $weights $key]} { lappend open_bins $key }
}
set left $decap_count
while {$left > 0 && [llength $open_bins] > 0} {
    set total 0.0
    foreach key $open_bins { set total [expr {$total + [dict get $weights $key]}] }
    set still_open {}
    set given 0
    set sum 0.0
    set shared 0
    foreach key $open_bins {
        set sum [expr {$sum + $left * [dict get $weights $key] / $total}]
        set share [expr {int(round($sum)) - $shared}]
        incr shared $share
        set limit [expr {int([dict get $capacity $key] * $decap_bin_share)}]
        set have [expr {[dict exists $allocation $key] ? [dict get $allocation $key] : 0}]
        set take [expr {min($have + $share, $limit)}]
        dict set allocation $key $take
        incr given [expr {$take - $have}]
        if {$take < $limit} { lappend still_open $key }
    }
    incr left -$given
    if {$given == 0} break
    set open_bins $still_open
}
if {$left > 0} { error "decap: $left decap cells find no room within the bins' share" }

# Place each bin's decap over its free stretches, from the left end of each
set placed 0
dict for {key count} $allocation {
    set ratio [expr {double($count) / [dict get $capacity $key]}]
    set carry 0.999
    foreach gap [dict get $gaps $key] {
        lassign $gap x y slots orient
        set carry [expr {$carry + $slots * $ratio}]
        set cells [expr {min($slots, int($carry), $count)}]
        set carry [expr {$carry - $cells}]
        for {set index 0} {$index < $cells} {incr index} {
            set inst [odb::dbInst_create $block $decap_master decap_$placed]
            $inst setOrient $orient
            $inst setLocation [expr {$x + $index * $decap_width}] $y
            # Lock each decap cell, because remove_fillers deletes every core spacer cell that is not locked
            $inst setPlacementStatus LOCKED
            incr placed
        }
        incr count -$cells
    }
}
if {$placed < $decap_count} { error "decap: $placed of $decap_count decap cells placed" }
puts [format "grt: %d sg13g2_decap_8 cells placed and locked in %d bins, %.0f fF against %.0f fF" \
    $placed [dict size $allocation] [expr {$placed * $decap_8_ff}] $decap_target_ff]
