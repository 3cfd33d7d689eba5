# Spare cell islands
# Sourced by flow/place.tcl after global placement, with its block, fence, divider and revision cells.

# Gather the island's cells and the inputs that the tie cells hold
set spare_members {}
set island_inputs 0
foreach {kind master count} $spare_mix {
    set mterm_inputs 0
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ne "CLK"} {
            incr mterm_inputs
        }
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend spare_members [list ${kind}_$index $master]
        incr island_inputs $mterm_inputs
    }
}
set tie_count [expr {($island_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
for {set index 0} {$index < $tie_count} {incr index} {
    lappend spare_members [list tie_$index sg13g2_tielo]
}

# Split the members over two rows of about equal width
set row_dbu [ord::microns_to_dbu $row_height]
set island_rows {{} {}}
set row_widths {0 0}
foreach member [lsort -decreasing -command {apply {{a b} {
        expr {[[[ord::get_db] findMaster [lindex $a 1]] getWidth] - [[[ord::get_db] findMaster [lindex $b 1]] getWidth]}
    }}} $spare_members] {
    set width [[[ord::get_db] findMaster [lindex $member 1]] getWidth]
    set row [expr {[lindex $row_widths 0] <= [lindex $row_widths 1] ? 0 : 1}]
    lset island_rows $row [concat [lindex $island_rows $row] [list $member]]
    lset row_widths $row [expr {[lindex $row_widths $row] + $width}]
}
set island_width [expr {max([lindex $row_widths 0], [lindex $row_widths 1])}]
set island_height [expr {2 * $row_dbu}]

# Areas an island must keep clear of
# Rows are already cut at the macro halos and the notch. The islands also keep a band of spare_macro_band
# outside each halo free, where the SRAM pin buffers, the hold buffers and the antenna diodes go, and keep
# out of the PHY crossing's fence, the channel mouths and the cells already fixed.
set keepouts {}
set band [ord::microns_to_dbu [expr {$macro_halo + $spare_macro_band}]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $band}] [expr {[$box yMin] - $band}] \
        [expr {[$box xMax] + $band}] [expr {[$box yMax] + $band}]]
}
set margin [ord::microns_to_dbu 5.0]
lappend keepouts [list $fence_x0 $fence_y0 $fence_x1 $fence_y1]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [concat [list $divider] $revision_cells] {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

# Rows by their lower edge
set rows_at [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set core [$block getCoreArea]
set first_row_y [lindex [lsort -integer [dict keys $rows_at]] 0]

# Return the orientation of each of the island's two rows at an origin, or nothing where it does not fit
proc island_fits {x y} {
    global rows_at keepouts island_width island_height row_dbu
    set orients {}
    foreach row_y [list $y [expr {$y + $row_dbu}]] {
        set orient ""
        if {[dict exists $rows_at $row_y]} {
            foreach row [dict get $rows_at $row_y] {
                lassign $row x0 x1 row_orient
                if {$x >= $x0 && $x + $island_width <= $x1} { set orient $row_orient }
            }
        }
        if {$orient eq ""} { return {} }
        lappend orients $orient
    }
    set x1 [expr {$x + $island_width}]
    set y1 [expr {$y + $island_height}]
    foreach box $keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} { return {} }
    }
    return $orients
}

# Search step and offsets, nearest first
set pitch [ord::microns_to_dbu $spare_pitch]
set step [ord::microns_to_dbu 5.0]
proc search_offsets {steps} {
    set offsets {}
    for {set dx -$steps} {$dx <= $steps} {incr dx} {
        for {set dy -$steps} {$dy <= $steps} {incr dy} {
            lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
        }
    }
    return [lsort -integer -index 0 $offsets]
}
set near_offsets [search_offsets [expr {$pitch / 2 / $step}]]
set far_offsets [search_offsets [expr {$pitch / $step}]]

# Return the origin and row orientations of the island that fits nearest to a centre point, or nothing
proc nearest_fit {point_x point_y offsets} {
    global step island_width row_dbu core site_dbu first_row_y
    foreach offset $offsets {
        lassign $offset distance dx dy
        set x [expr {$point_x + $dx * $step - $island_width / 2}]
        set y [expr {$point_y + $dy * $step - $row_dbu}]
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_dbu) * $site_dbu}]
        set y [expr {$first_row_y + (($y - $first_row_y) / $row_dbu) * $row_dbu}]
        set orients [island_fits $x $y]
        if {[llength $orients] == 2} { return [list $x $y $orients] }
    }
    return {}
}

# Grid of as many whole pitches as the core box holds, centred on it
set columns [expr {([$core xMax] - [$core xMin]) / $pitch}]
set grid_rows [expr {([$core yMax] - [$core yMin]) / $pitch}]
set grid_x0 [expr {([$core xMin] + [$core xMax] - ($columns - 1) * $pitch) / 2}]
set grid_y0 [expr {([$core yMin] + [$core yMax] - ($grid_rows - 1) * $pitch) / 2}]
set islands {}
proc add_island {name found} {
    global islands keepouts island_width island_height
    lassign $found x y
    lappend islands [list $name {*}$found]
    lappend keepouts [list $x $y [expr {$x + $island_width}] [expr {$y + $island_height}]]
}
proc island_centre {island} {
    lassign $island name x y
    return [list [expr {$x + $::island_width / 2}] [expr {$y + $::island_height / 2}]]
}

# Name an island after the grid point nearest its centre, with a letter for one off the grid
proc off_grid_name {x y} {
    global grid_x0 grid_y0 pitch islands
    set name [format "spare_r%02dc%02d" [expr {int(round(double($y - $grid_y0) / $pitch))}] \
        [expr {int(round(double($x - $grid_x0) / $pitch))}]]
    foreach letter {a b c d e f g h} {
        if {[lsearch -exact -index 0 $islands $name$letter] < 0} { return $name$letter }
    }
    error "place: too many spare islands near $name"
}

# Islands beside the middle of each side of the PHY crossing's fence
# The fence is nearly two pitches wide and takes no island, so the grid alone leaves its middle out of reach.
set fence_middle_x [expr {($fence_x0 + $fence_x1) / 2}]
set fence_middle_y [expr {($fence_y0 + $fence_y1) / 2}]
set clearance $island_height
foreach point [list [list $fence_middle_x [expr {$fence_y1 + $clearance}]] \
        [list $fence_middle_x [expr {$fence_y0 - $clearance}]] \
        [list [expr {$fence_x0 - $island_width / 2}] $fence_middle_y] \
        [list [expr {$fence_x1 + $island_width / 2}] $fence_middle_y]] {
    set found [nearest_fit {*}$point $near_offsets]
    if {$found eq ""} continue
    lassign [island_centre [list "" {*}$found]] centre_x centre_y
    add_island [off_grid_name $centre_x $centre_y] $found
}

# Grid islands
# Where the island does not fit on its point, it takes the nearest origin that fits within half a pitch, on a
# 5 um search step. A point with none (in the notch or on a macro) gets no island.
set skipped 0
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    for {set column 0} {$column < $columns} {incr column} {
        set found [nearest_fit [expr {$grid_x0 + $column * $pitch}] [expr {$grid_y0 + $grid_row * $pitch}] $near_offsets]
        if {$found eq ""} {
            incr skipped
            continue
        }
        add_island [format "spare_r%02dc%02d" $grid_row $column] $found
    }
}

# Add islands where row area is still out of reach
# Every row is sampled every 20 um, and while a sample lies more than spare_reach less 10 um from every
# island's centre, the worst one gets an island at the nearest place that fits within a pitch. This adds
# islands above and below the PHY crossing's fence, whose middle lies 185 um from its top and bottom edges.
set reach [ord::microns_to_dbu [expr {$spare_reach - 10.0}]]
set sample [ord::microns_to_dbu 20.0]
set centres [lmap island $islands {island_centre $island}]
set samples {}
dict for {row_y segments} $rows_at {
    foreach segment $segments {
        lassign $segment x0 x1
        for {set x $x0} {$x <= $x1} {incr x $sample} {
            set y [expr {$row_y + $row_dbu / 2}]
            set nearest ""
            foreach centre $centres {
                set distance [expr {int(hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
                if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
            }
            lappend samples [list $x $y $nearest]
        }
    }
}
set added 0
while {1} {
    lassign [lindex [lsort -integer -decreasing -index 2 $samples] 0] point_x point_y worst_distance
    if {$worst_distance <= $reach} break
    set found [nearest_fit $point_x $point_y $far_offsets]
    if {$found eq ""} {
        error [format "place: no spare island fits within a pitch of (%.0f, %.0f) um" \
            [ord::dbu_to_microns $point_x] [ord::dbu_to_microns $point_y]]
    }
    lassign [island_centre [list "" {*}$found]] centre_x centre_y
    add_island [off_grid_name $centre_x $centre_y] $found
    set samples [lmap point $samples {
        lassign $point x y nearest
        list $x $y [expr {min($nearest, int(hypot($x - $centre_x, $y - $centre_y)))}]
    }]
    puts [format "place: spare island %s added at (%.2f, %.2f) um for a row %.0f um from every island" \
        [lindex $islands end 0] [ord::dbu_to_microns [lindex $found 0]] [ord::dbu_to_microns [lindex $found 1]] \
        [ord::dbu_to_microns $worst_distance]]
    incr added
    if {$added > 16} { error "place: more than 16 spare islands added for reach" }
}
set worst_distance [lindex [lsort -integer -decreasing -index 2 $samples] 0 2]

# Create, tie and fix each island's cells
# Every input but a flop's clock goes to a tie-low cell of the island, at most spare_tie_fanout pins to each.
# The spare flops go on the clk_core pad's net ahead of the tree stage, so that the tree builder clusters
# them into leaves like any other register.
lassign [pad_net clk_core p2c] core_pad core_net
set spare_flops {}
set spare_fixed {}
set spare_tie_nets {}
foreach island $islands {
    lassign $island name origin_x origin_y orients
    set cells [dict create]
    foreach row {0 1} {
        set x $origin_x
        set y [expr {$origin_y + $row * $row_dbu}]
        foreach member [lindex $island_rows $row] {
            lassign $member suffix master
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$suffix]
            $inst setOrient [lindex $orients $row]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            [$inst findITerm VDD] connect [$block findNet VDD]
            [$inst findITerm VSS] connect [$block findNet VSS]
            incr x [[$inst getMaster] getWidth]
            dict set cells $suffix $inst
        }
    }
    set tie_index 0
    set tie_loads 0
    set tie_net ""
    foreach member $spare_members {
        set suffix [lindex $member 0]
        if {[string match tie_* $suffix]} continue
        set inst [dict get $cells $suffix]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getName] eq "CLK"} {
                $iterm connect $core_net
                lappend spare_flops $inst
                continue
            }
            if {$tie_net eq "" || $tie_loads == $spare_tie_fanout} {
                set tie [dict get $cells tie_$tie_index]
                set tie_net [odb::dbNet_create $block ${name}_tie_${tie_index}_net]
                [$tie findITerm L_LO] connect $tie_net
                lappend spare_tie_nets ${name}_tie_${tie_index}_net
                incr tie_index
                set tie_loads 0
            }
            $iterm connect $tie_net
            incr tie_loads
        }
    }
    foreach inst [dict values $cells] {
        if {$inst ni $spare_flops} { lappend spare_fixed [$inst getName] }
    }
}

# Keep every repair off the spare gates and their tie nets
# global_connect passes over dont-touch cells, so the supply pins were connected above.
# The spare flops stay free of dont-touch until the tree stage has built the clock tree, because the tree
# builder stops on a dont-touch sink (ODB-0370). No repair has a path to change them: their data and reset
# are tied and their outputs are open.
set_dont_touch [get_cells $spare_fixed]
set_dont_touch [get_nets $spare_tie_nets]
set spare_area 0
foreach member $spare_members {
    set master [[ord::get_db] findMaster [lindex $member 1]]
    incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
}
puts [format "place: %d spare islands of %d cells (%.2f x %.2f um), %d grid points without one, %d added, row area within %.0f um, %d spare flops on %s, %.0f um2" \
    [llength $islands] [llength $spare_members] [ord::dbu_to_microns $island_width] \
    [ord::dbu_to_microns $island_height] $skipped $added [ord::dbu_to_microns $worst_distance] [llength $spare_flops] [$core_net getName] \
    [expr {[llength $islands] * $spare_area / 1e6}]]
