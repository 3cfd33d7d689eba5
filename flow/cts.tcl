# Windflower clock trees
source flow/settings.tcl
set_thread_count $thread_count

source flow/corner.tcl
read_db $build_dir/place/windflower.odb
source flow/scenes.tcl
source flow/rc.tcl
set block [ord::get_db_block]
set_dont_use $dont_use_cells

set step_start [clock seconds]
proc step_done {name} {
    puts [format "cts: %s took %d s" $name [expr {[clock seconds] - $::step_start}]]
    set ::step_start [clock seconds]
}

# Find the pad on a port and the net on one of its pins
proc pad_net {port pin} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            return [list $inst [[$inst findITerm $pin] getNet]]
        }
    }
    error "cts: no pad on $port"
}
lassign [pad_net clk_core p2c] core_pad core_net
lassign [pad_net out_clk c2p] out_clk_pad out_clk_net

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {from to} {
    lassign $from from_x from_y
    lassign $to to_x to_y
    return [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
}
proc centroid {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        lassign $point x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
proc add_clock_buffer {name master x y input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $net
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $net
}
# Move a point 10 um outside the nearest edge of any exclusive region that holds it or lies within 10 um
# Clock and repair buffers join no region, so the legalizer would otherwise move a buffer that stands in a
# fence to the nearest free site outside, which can lie hundreds of um away.
proc clear_of_regions {point} {
    lassign $point x y
    set clearance [ord::microns_to_dbu 10.0]
    foreach region [[ord::get_db_block] getRegions] {
        if {[$region getRegionType] ne "EXCLUSIVE"} continue
        foreach box [$region getBoundaries] {
            set x_min [expr {[$box xMin] - $clearance}]
            set y_min [expr {[$box yMin] - $clearance}]
            set x_max [expr {[$box xMax] + $clearance}]
            set y_max [expr {[$box yMax] + $clearance}]
            if {$x <= $x_min || $x >= $x_max || $y <= $y_min || $y >= $y_max} continue
            set moves [list [list [expr {$x - $x_min}] $x_min $y] [list [expr {$x_max - $x}] $x_max $y] \
                [list [expr {$y - $y_min}] $x $y_min] [list [expr {$y_max - $y}] $x $y_max]]
            lassign [lindex [lsort -integer -index 0 $moves] 0] shift x y
        }
    }
    return [list $x $y]
}

# Take the SRAM clock pins off the register tree
# The SRAMs get a branch of their own from the pad, so that they are clocked about 1.25 ns ahead of the
# registers at the slow corner. Their hold time at the address and data inputs needs that lead.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne $core_net} continue
        lappend sram_pins $iterm
        $iterm disconnect
    }
}
puts "cts: [llength $sram_pins] SRAM clock pins on their own branch"

# Take the out_clk divider off the register tree
# The forwarded clock leaves through the divider and a 5 pF pad, about 4.7 ns at the slow corner. Clocked
# early from its own branch, its edge reaches the pin before the data that the same core edge launches, so
# the output data holds past it and out_ready gets the time that the divider gains.
set divider ""
foreach iterm [$out_clk_net getITerms] {
    if {[$iterm isOutputSignal]} { set divider [$iterm getInst] }
}
set divider_clock [$divider findITerm CLK]
if {[$divider_clock getNet] ne $core_net} { error "cts: the divider is not on the clk_core pad net" }
$divider_clock disconnect

# Build the register trees
# The kit's fanout limit of 8 binds the clock buffers too, so leaf clusters hold 8 sinks at most.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 300 -apply_ndr none -repair_clock_nets
step_done "register trees"

# Delay the clk_phy port registers' leaves
# Sign-off bounds the clk_phy port registers (u_phy_cdc.input_word and input_valid, the 21 registers that
# take phy_data, phy_line, phy_cw_start, phy_uncorr and phy_valid) to 0.5 ns of the mean of all clk_phy
# registers at slow. The tree builder hangs them on four shallow leaves: they stood 0.37 to 0.55 ns before
# that mean at this stage and 0.41 to 0.65 ns before it on run 023's extracted layout (runs/023-clk-phy-ports.txt).
# One sg13g2_dlygate4sd2_1 after each such leaf brought them to -0.18 to +0.34 ns of the mean on this stage's
# estimate, but the delay cell's weak output then drove registers up to 400 um apart (a leaf feeds both
# groups of input registers, about 770 um and 1,160 to 1,220 um up), 0.74 ns of slew at slow on the
# estimate. So each leaf's port registers are split into groups by place (a gap of more than 100 um in y
# starts a new group), and each group gets a sg13g2_dlygate4sd2_1 (0.30 to 0.41 ns at slow in the kit's
# Liberty) driving a sg13g2_buf_8 (about 0.1 ns), both at the group's centroid, so the long wire stays on
# the leaf buffer's net and each buffer drives only its group. The later capture gives the input setup
# paths (0.026 ns at slow in run 023) that time, and the hold stage's repair at fast takes it back from
# their hold.
set phy_port_leaves [dict create]
set phy_port_count 0
foreach inst [$block getInsts] {
    if {![regexp {^u_core\.u_phy_cdc\.(input_word\\?\[\d+\\?\]|input_valid)\$} [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { error "cts: [$inst getName] has no clock pin on a net" }
    dict lappend phy_port_leaves [[$clock_pin getNet] getName] $clock_pin
    incr phy_port_count
}
if {$phy_port_count != 21} { error "cts: expected 21 clk_phy port registers, found $phy_port_count" }
set phy_group_index 0
dict for {leaf_name port_pins} $phy_port_leaves {
    set leaf_net [$block findNet $leaf_name]
    # Group the pins by y
    set sorted [lsort -integer -index 2 [lmap pin $port_pins {list $pin {*}[pin_center $pin]}]]
    set groups {}
    set group {}
    set last_y ""
    foreach member $sorted {
        set y [lindex $member 2]
        if {$last_y ne "" && $y - $last_y > [ord::microns_to_dbu 100.0]} {
            lappend groups $group
            set group {}
        }
        lappend group $member
        set last_y $y
    }
    lappend groups $group
    foreach group $groups {
        set name clk_phy_port_delay_$phy_group_index
        set point [centroid [lmap member $group {lrange $member 1 2}]]
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd2_1] $name]
        set delayed_net [odb::dbNet_create $block ${name}ed]
        $delayed_net setSigType CLOCK
        [$delay findITerm A] connect $leaf_net
        [$delay findITerm X] connect $delayed_net
        $delay setLocation {*}$point
        $delay setPlacementStatus PLACED
        set group_net [add_clock_buffer clk_phy_port_buffer_$phy_group_index sg13g2_buf_8 {*}$point $delayed_net]
        foreach member $group {
            [lindex $member 0] disconnect
            [lindex $member 0] connect $group_net
        }
        foreach inst [list $delay [$block findInst clk_phy_port_buffer_$phy_group_index]] {
            [$inst findITerm VDD] connect [$block findNet VDD]
            [$inst findITerm VSS] connect [$block findNet VSS]
            set_dont_touch [get_cells [$inst getName]]
        }
        puts [format "cts: %d clk_phy port registers of %s behind %s and clk_phy_port_buffer_%d at (%.0f, %.0f) um" \
            [llength $group] $leaf_name $name $phy_group_index {*}[lmap c $point {ord::dbu_to_microns $c}]]
        incr phy_group_index
    }
}

# Hang each clock gate on the nearest leaf of its level
# The tree builder clusters the clock gates (sg13g2_slgcp_1) of the top tree with a poor sense of place:
# on run 023's layout u_line1.u_rbuf.u_buffer_gate hung on clkbuf_leaf_54_core_clk_core 650 um away,
# clustered with line 0's lane gates, while two sibling leaves stood within 120 um of it. Its 64 registers
# were clk_core's latest, at 3.935 ns at slow against the 3.5 ns bound (runs/023-clk-core-latest.txt). Each
# gate whose own leaf stands more than 100 um further than a sibling leaf (a buffer on the same parent net,
# so the same depth) moves to that sibling, within the fanout limit of 8.
set moved_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set leaf_net [$clock_pin getNet]
    set leaf ""
    foreach iterm [$leaf_net getITerms] { if {[$iterm isOutputSignal]} { set leaf [$iterm getInst] } }
    if {$leaf eq "" || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} continue
    set parent_net [[$leaf findITerm A] getNet]
    set gate_point [pin_center $clock_pin]
    set best $leaf
    set best_distance [distance $gate_point [pin_center [$leaf findITerm X]]]
    set own_distance $best_distance
    foreach iterm [$parent_net getITerms] {
        set sibling [$iterm getInst]
        if {![$iterm isInputSignal] || $sibling eq $leaf} continue
        if {![string match sg13g2_buf_* [[$sibling getMaster] getName]]} continue
        set sibling_net [[$sibling findITerm X] getNet]
        if {$sibling_net eq "NULL"} continue
        set loads 0
        foreach load [$sibling_net getITerms] { if {[$load isInputSignal]} { incr loads } }
        if {$loads >= 8} continue
        set sibling_distance [distance $gate_point [pin_center [$sibling findITerm X]]]
        if {$sibling_distance < $best_distance} {
            set best $sibling
            set best_distance $sibling_distance
        }
    }
    if {$best eq $leaf || $own_distance - $best_distance <= [ord::microns_to_dbu 100.0]} continue
    $clock_pin disconnect
    $clock_pin connect [[$best findITerm X] getNet]
    puts [format "cts: %s from %s (%.0f um) to %s (%.0f um)" [$inst getName] [$leaf getName] \
        [ord::dbu_to_microns $own_distance] [$best getName] [ord::dbu_to_microns $best_distance]]
    incr moved_gates
}
puts "cts: $moved_gates clock gates moved to a nearer leaf"

# Move far top-tree buffers to their loads
# The tree builder leaves some buffers of the top tree's last level far from the leaf buffers and registers
# they drive, where the SRAMs leave no rows: in runs 019, 022 and 023 clkbuf_8_253__f stood 337 um below its
# loads beside line 2's frame FIFO SRAM, and the register on that net saw 248.2 ps at typical against the
# 150 ps clock slew limit. Each such buffer whose loads' centroid lies more than 250 um away moves to that
# centroid with its dummy loads (clkload*), so the long wire lies before it, on its parent's stronger
# net, and detailed placement legalizes it. Its parent's net already reaches its siblings.
set moved_buffers 0
foreach net [$block getNets] {
    if {![regexp {^clknet_\d+_\d+__leaf_} [$net getName]]} continue
    set driver ""
    set loads {}
    set dummies {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            if {[string match clkload* [[$iterm getInst] getName]]} {
                lappend dummies [$iterm getInst]
            } else {
                lappend loads [pin_center $iterm]
            }
        }
    }
    if {$driver eq "" || [llength $loads] == 0} continue
    set target [centroid $loads]
    set from [pin_center [$driver findITerm X]]
    if {[distance $from $target] <= [ord::microns_to_dbu 250.0]} continue
    puts [format "cts: %s moves %.0f um to its %d loads" [$driver getName] \
        [ord::dbu_to_microns [distance $from $target]] [llength $loads]]
    foreach inst [concat [list $driver] $dummies] {
        $inst setLocation {*}$target
        $inst setPlacementStatus PLACED
    }
    incr moved_buffers
}
puts "cts: $moved_buffers top-tree buffers moved to their loads"
detailed_placement

# Hang each tree buffer on the nearest driver of its depth
# The tree builder clusters by place without a sense of the SRAM column: on run 031's layout its buffers
# in line 0's channel beside the west SRAMs (clkbuf_6_0_0 and clkbuf_6_1_0 of the ungated tree) drove
# buffers in line 1's channel (clkbuf_8_3__f and clkbuf_8_6__f, 480 um up across a pair of SRAMs), which
# drove leaves back in line 0's channel. Those leaves' registers were clk_core's latest on the extracted
# layout, up to 3.657 ns on the mean against a bulk that ended near 3.2 ns (runs/031-clock-paths.txt).
# Once the far buffers have moved and the trees are legalized, in both trees built here, from the deepest
# level up, each buffer moves to the nearest buffer one level above it, within the fanout limit of 8,
# where that is more than 100 um nearer than its own driver. Every buffer of a level stays the same number
# of buffers from the root. A driver left without loads goes, with the tree builder's dummy loads on its
# net. On global-route parasitics of run 031's placement this brought the latest register from 3.781 to
# 3.250 ns on the mean (runs/033-tree-experiments.txt).
proc tree_levels {root} {
    set levels [list [list $root]]
    set frontier [list $root]
    while {1} {
        set next {}
        foreach buffer $frontier {
            set net [[$buffer findITerm X] getNet]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[string match clkload* [$load getName]]} continue
                if {[string match sg13g2_buf_* [[$load getMaster] getName]]} { lappend next $load }
            }
        }
        if {[llength $next] == 0} break
        lappend levels $next
        set frontier $next
    }
    return $levels
}
proc input_loads {buffer} {
    set count 0
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] { if {[$iterm isInputSignal]} { incr count } }
    return $count
}
proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}
set rehomed_buffers 0
set removed_buffers 0
foreach tree_root_name {clkbuf_regs_0_clk_core clkbuf_0_core_clk_core} {
    set tree_root [$block findInst $tree_root_name]
    if {$tree_root eq "NULL"} { error "cts: no tree root $tree_root_name" }
    set levels [tree_levels $tree_root]
    for {set level [expr {[llength $levels] - 1}]} {$level >= 2} {incr level -1} {
        set drivers [lindex $levels [expr {$level - 1}]]
        set children {}
        foreach child [lindex $levels $level] {
            set input [$child findITerm A]
            set parent [net_driver [$input getNet]]
            lappend children [list $child $parent [distance [pin_center $input] [pin_center [$parent findITerm X]]]]
        }
        set level_moves 0
        foreach entry [lsort -integer -decreasing -index 2 $children] {
            lassign $entry child parent own_distance
            set input [$child findITerm A]
            set best ""
            set best_distance $own_distance
            foreach driver $drivers {
                if {$driver eq $parent || [input_loads $driver] >= 8} continue
                set driver_distance [distance [pin_center $input] [pin_center [$driver findITerm X]]]
                if {$driver_distance < $best_distance} {
                    set best $driver
                    set best_distance $driver_distance
                }
            }
            if {$best eq "" || $own_distance - $best_distance <= [ord::microns_to_dbu 100.0]} continue
            $input disconnect
            $input connect [[$best findITerm X] getNet]
            incr level_moves
        }
        # Remove the drivers that have nothing left but dummy loads
        set kept {}
        foreach driver $drivers {
            set net [[$driver findITerm X] getNet]
            set real_loads 0
            set dummies {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[string match clkload* [[$iterm getInst] getName]]} { lappend dummies [$iterm getInst] } else { incr real_loads }
            }
            if {$real_loads > 0} { lappend kept $driver; continue }
            foreach dummy $dummies { odb::dbInst_destroy $dummy }
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr removed_buffers
        }
        set levels [lreplace $levels [expr {$level - 1}] [expr {$level - 1}] $kept]
        if {$level_moves > 0} { puts "cts: $tree_root_name level $level: $level_moves buffers moved to a nearer driver" }
        incr rehomed_buffers $level_moves
    }
}
puts "cts: $rehomed_buffers tree buffers moved to a nearer driver of their level, $removed_buffers drivers left without loads removed"


# Delay the gates' tree and the ungated registers' tree, each behind a chain of its own
# The built trees reach the registers about 1.5 ns after the SRAM branch at slow without a delay, so a chain
# ahead of each register tree sets the SRAM lead (1.0 to 1.5 ns on the mean), while clk_core's latest
# register must stay within 3.5 ns at its late, derated arrival. Both chains stand at the first root's place:
# - the ungated registers' tree (clkbuf_regs_0_clk_core): sg13g2_dlygate4sd1_1 and sg13g2_buf_1;
# - the clock gates' tree (clkbuf_0_core_clk_core): sg13g2_dlygate4sd1_1 and a sg13g2_buf_16 for the wire
#   to the tree's root.
# On run 033's extracted layout, with the gates' chain as sg13g2_dlygate4sd2_1, sg13g2_buf_1 and
# sg13g2_buf_16, the gated registers ended last, at 3.459 ns on the mean (3.659 ns late), and the ungated
# tree at 3.280 ns, with a lead of 1.129 ns (runs/033-release.rst). On this stage's estimate of run 031's
# placement the chain above, 0.23 ns faster for the gated registers, brings them to the ungated tree's end
# for about 0.09 ns of lead (runs/035-tree-experiments.txt).
set register_roots {}
foreach iterm [$core_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend register_roots $iterm
    }
}
if {[llength $register_roots] != 1} {
    error "cts: expected one register tree root on [$core_net getName], found [llength $register_roots]"
}
set register_root [[lindex $register_roots 0] getInst]
set gate_root [$block findInst clkbuf_0_core_clk_core]
if {$gate_root eq "NULL" || [[$gate_root findITerm A] getNet] ne [[$register_root findITerm X] getNet]} {
    error "cts: clkbuf_0_core_clk_core is not a load of [$register_root getName]"
}
lassign [pin_center [lindex $register_roots 0]] root_x root_y

# Keep the chains and the register tree's first buffer out of the PHY crossing's fence
# The tree builder's wire buffer on the pad net can stand inside the fence. The legalizer then put it and
# the chains up to 400 um apart, and the chain's sg13g2_buf_1 drove that wire (0.52 ns). The chains and that
# buffer go together, 10 um outside the nearest edge of any exclusive region that holds their point.
lassign [clear_of_regions [list $root_x $root_y]] clear_x clear_y
if {$clear_x != $root_x || $clear_y != $root_y} {
    puts [format "cts: register chains moved %.1f um out of an exclusive region" \
        [ord::dbu_to_microns [distance [list $root_x $root_y] [list $clear_x $clear_y]]]]
}
set root_x $clear_x
set root_y $clear_y
$register_root setLocation [expr {int($root_x)}] [expr {int($root_y)}]
set register_delay_net [add_clock_buffer clk_core_register_delay sg13g2_dlygate4sd1_1 $root_x $root_y $core_net]
set register_chain_net [add_clock_buffer clk_core_register_buffer sg13g2_buf_1 $root_x $root_y $register_delay_net]
[lindex $register_roots 0] disconnect
[lindex $register_roots 0] connect $register_chain_net
set gate_delay_net [add_clock_buffer clk_core_gate_delay sg13g2_dlygate4sd1_1 $root_x $root_y $core_net]
set gate_chain_net [add_clock_buffer clk_core_gate_driver sg13g2_buf_16 $root_x $root_y $gate_delay_net]
[$gate_root findITerm A] disconnect
[$gate_root findITerm A] connect $gate_chain_net
# Tie the supplies here, since global_connect passes over dont-touch instances
foreach name {clk_core_register_delay clk_core_register_buffer clk_core_gate_delay clk_core_gate_driver} {
    set inst [$block findInst $name]
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    set_dont_touch [get_cells $name]
}
puts "cts: [$register_root getName] behind clk_core_register_delay and clk_core_register_buffer,\
    clkbuf_0_core_clk_core behind clk_core_gate_delay and clk_core_gate_driver"

# Build the SRAM branch
# The tree builder cannot be run a second time in one session (CTS-0065), so the branch is built here as a
# balanced tree: every SRAM clock pin sits behind the same number of buffers, and the chains from a hub
# to the two groups make up the difference in wire length between the groups. In run 014 the branch was
# a chain to each group's centre with the leaves fanned out from there, and its 16 pins spread from
# 1.453 to 2.062 ns at slow on the extracted layout.
# Find the point a given length along the L-shaped route from one point to another, x first
proc point_along {from to along} {
    lassign $from from_x from_y
    lassign $to to_x to_y
    set run_x [expr {abs($to_x - $from_x)}]
    if {$along <= $run_x} {
        return [list [expr {$from_x + ($to_x > $from_x ? 1 : -1) * $along}] $from_y]
    }
    return [list $to_x [expr {$from_y + ($to_y > $from_y ? 1 : -1) * ($along - $run_x)}]]
}
# Put a chain of buffers along the route, every 1,000 um unless a count is given
proc add_clock_chain {name from to input_net {count 0}} {
    set length [distance $from $to]
    if {$count == 0} { set count [chain_count $length] }
    set net $input_net
    for {set step 1} {$step <= $count} {incr step} {
        set net [add_clock_buffer ${name}_chain_$step sg13g2_buf_16 {*}[point_along $from $to [expr {$length * $step / double($count)}]] $net]
    }
    return $net
}
proc chain_count {length} {
    return [expr {max(1, int(ceil($length / double([ord::microns_to_dbu 1000.0]))))}]
}

# Split the SRAMs into the west column and the north group
# Each SRAM has a clock pin and a BIST clock pin for each port, all on clk_core.
set core_box [$block getCoreArea]
set middle_x [expr {([$core_box xMin] + [$core_box xMax]) / 2}]
set srams(west) [dict create]
set srams(north) [dict create]
set west_edge 0
foreach iterm $sram_pins {
    lassign [pin_center $iterm] x y
    set group [expr {$x < $middle_x ? "west" : "north"}]
    dict lappend srams($group) [[$iterm getInst] getName] [list $iterm $x $y]
    if {$group eq "west"} { set west_edge [expr {max($west_edge, [[[$iterm getInst] getBBox] xMax])}] }
}
if {[dict size $srams(west)] != 8 || [dict size $srams(north)] != 4} {
    error "cts: expected 8 reorder SRAMs and 4 frame FIFO SRAMs on the clk_core pad net"
}
proc sram_point {members} { return [centroid [lmap member $members {lrange $member 1 2}]] }

# Lay out the west subtree
# Each line's two SRAMs face its channel, so a leaf at the channel's centre drives the clock pins of both.
# The column leaves no rows between lines, so the two middle buffers and the top stand on a spine just
# east of the column, and each middle buffer drives the leaves of two neighbouring lines.
set spine_x [expr {$west_edge + [ord::microns_to_dbu [expr {$macro_halo + 10.0}]]}]
set west_srams [lsort -integer -index 2 [lmap {name members} $srams(west) {list $members {*}[sram_point $members]}]]
set west_leaves {}
for {set index 0} {$index < 8} {incr index 2} {
    set pair [lrange $west_srams $index [expr {$index + 1}]]
    set pins [concat {*}[lmap sram $pair {lindex $sram 0}]]
    lappend west_leaves [list [sram_point $pins] [lmap member $pins {lindex $member 0}]]
}
set west_mids {}
for {set index 0} {$index < 4} {incr index 2} {
    set leaves [lrange $west_leaves $index [expr {$index + 1}]]
    set y [lindex [centroid [lmap leaf $leaves {lindex $leaf 0}]] 1]
    lappend west_mids [list [list $spine_x $y] $leaves]
}
set west_top [list $spine_x [lindex [centroid [lmap mid $west_mids {lindex $mid 0}]] 1]]

# Lay out the north subtree
# The frame FIFO SRAMs face the scheduler channel in two columns. Each SRAM's leaf stands on the channel's
# centre line below or above its pins, each column's middle buffer between its two leaves, and the top
# between the columns.
set north_pins [concat {*}[dict values $srams(north)]]
set north_y [lindex [sram_point $north_pins] 1]
set north_leaves {}
dict for {name members} $srams(north) {
    lappend north_leaves [list [list [lindex [sram_point $members] 0] $north_y] [lmap member $members {lindex $member 0}]]
}
set north_leaves [lsort -integer -index {0 0} $north_leaves]
set north_mids {}
for {set index 0} {$index < 4} {incr index 2} {
    set leaves [lrange $north_leaves $index [expr {$index + 1}]]
    lappend north_mids [list [centroid [lmap leaf $leaves {lindex $leaf 0}]] $leaves]
}
set north_top [centroid [lmap mid $north_mids {lindex $mid 0}]]

# Measure each subtree's wire from its top to the pins
proc subtree_length {top mids} {
    set mid [lindex $mids 0]
    set leaf [lindex $mid 1 0]
    set pin [lindex $leaf 1 0]
    return [expr {[distance $top [lindex $mid 0]] + [distance [lindex $mid 0] [lindex $leaf 0]] + \
        [distance [lindex $leaf 0] [pin_center $pin]]}]
}
set west_length [subtree_length $west_top $west_mids]
set north_length [subtree_length $north_top $north_mids]

# Put the hub where both groups see the same wire length
# Along the route from the west top to the north top, the hub stands where the chain to the west top plus
# the west subtree equals the chain to the north top plus the north subtree. Both chains get the same
# number of buffers.
set span [distance $west_top $north_top]
set west_chain [expr {int(min(max(($span + $north_length - $west_length) / 2.0, 0), $span))}]
set hub [point_along $west_top $north_top $west_chain]
set north_chain [expr {$span - $west_chain}]
set group_chain_buffers [chain_count [expr {max($west_chain, $north_chain)}]]
puts [format "cts: SRAM subtrees %.0f um west and %.0f um north, hub chains %.0f um and %.0f um, %d buffers each" \
    [ord::dbu_to_microns $west_length] [ord::dbu_to_microns $north_length] [ord::dbu_to_microns $west_chain] \
    [ord::dbu_to_microns $north_chain] $group_chain_buffers]

# Place the root beside the pad and chain to the hub
lassign [pin_center [$core_pad findITerm p2c]] pad_x pad_y
set root_point [list $pad_x [expr {max($pad_y, [$core_box yMin])}]]
set sram_root_net [add_clock_buffer clk_core_sram_root sg13g2_buf_16 {*}$root_point $core_net]
set hub_net [add_clock_chain clk_core_sram_hub $root_point $hub $sram_root_net]

# Build both subtrees behind equal chains, each chain's last buffer at its subtree's top
# Each west leaf loads two SRAMs' clock pins along a channel and took 0.20 to 0.23 ns as a sg13g2_buf_8 on
# run 023's extracted layout, against the north leaves' 0.11 ns, so the north group waited behind a buffer
# to match. A sg13g2_buf_16 at each west leaf matches them without it, and on this stage's estimate of the
# placement at commit 5524ec4 it brought the SRAMs' mean arrival from 2.341 to 2.272 ns (spread 0.066 ns).
set leaf_master(west) sg13g2_buf_16
set leaf_master(north) sg13g2_buf_8
foreach group {west north} top [list $west_top $north_top] mids [list $west_mids $north_mids] {
    set top_net [add_clock_chain clk_core_sram_$group $hub $top $hub_net $group_chain_buffers]
    set leaf_index 0
    foreach mid $mids mid_index {0 1} {
        set mid_net [add_clock_buffer clk_core_sram_${group}_mid_$mid_index sg13g2_buf_16 {*}[lindex $mid 0] $top_net]
        foreach leaf [lindex $mid 1] {
            set leaf_net [add_clock_buffer clk_core_sram_${group}_leaf_$leaf_index $leaf_master($group) {*}[lindex $leaf 0] $mid_net]
            foreach pin [lindex $leaf 1] { $pin connect $leaf_net }
            incr leaf_index
        }
    }
    puts "cts: $group SRAM subtree: $leaf_index leaves"
}


# Chain from the root to the divider, and a delay cell beside the divider
# In shift mode the divider is one of clk_core's port registers. Behind the smallest delay cell
# (sg13g2_dlygate4sd1_1, 0.26 ns at slow) it was clocked 1.432 ns before the mean of the others at slow in
# run 014, against sign-off's 1.2 ns. sg13g2_dlygate4sd3_1 is at least 0.28 ns slower at slow in the
# kit's Liberty, which brings the divider under 1.2 ns. It takes the same time from out_ready's setup in
# function mode, which counts from the out_clk pin.
# Runs 022 and 023 still had the divider 1.372 ns before the others' mean in shift mode, as clk_core's
# registers came later behind the clock gates, and hold at fast 0.011 ns short on the scan path that the
# divider launches (u_sched.out_clk_reg to u_line0.u_rbuf.u_ram1.rdata[9]). A second delay cell,
# sg13g2_dlygate4sd2_1 (0.30 to 0.41 ns at slow, 0.14 to 0.19 ns at fast in the kit's Liberty), aims the
# divider at about 1.0 ns before that mean and gives that scan path its hold. It costs out_ready's setup
# (0.688 ns at slow in run 023) the same time, and output hold at fast (0.135 ns at out_data[0] in run
# 023) up to 0.19 ns, which the hold stage repairs at the output ports as before.
set divider_chain_net [add_clock_chain clk_core_divider $root_point [pin_center $divider_clock] $sram_root_net]
lassign [pin_center $divider_clock] divider_x divider_y
set divider_net $divider_chain_net
foreach {delay_name delay_master} {clk_core_divider_delay sg13g2_dlygate4sd3_1 clk_core_divider_delay_2 sg13g2_dlygate4sd2_1} {
    set divider_delay [odb::dbInst_create $block [[ord::get_db] findMaster $delay_master] $delay_name]
    set delayed_net [odb::dbNet_create $block [string map {_delay _delayed} $delay_name]]
    $delayed_net setSigType CLOCK
    [$divider_delay findITerm A] connect $divider_net
    [$divider_delay findITerm X] connect $delayed_net
    $divider_delay setLocation $divider_x $divider_y
    $divider_delay setPlacementStatus PLACED
    [$divider_delay findITerm VDD] connect [$block findNet VDD]
    [$divider_delay findITerm VSS] connect [$block findNet VSS]
    set_dont_touch [get_cells $delay_name]
    set divider_net $delayed_net
}
$divider_clock connect $divider_net

# Feed the PHY clock mux's clk_core input from the SRAM root
# In test mode the PHY clock mux passes clk_core to the clk_phy tree. The tree builder hung its clk_core
# input on a leaf of the register tree (clkbuf_leaf_51_core_clk_core, 3.044 ns at slow on run 024's extracted
# layout), behind the register delay cell and 12 buffer levels, so in shift mode the clk_phy registers came
# after the whole register tree: u_phy_cdc.input_word at up to 5.017 ns against the clk_core port
# registers' mean of 3.323 ns (port skew 1.694 ns against 1.2 ns), and the scan inputs phy_data[7:0],
# which count from the clk_core pin, missed hold at their D pins by 0.195 ns at fast (runs/024-shift-hold.txt).
# In function mode the clk_phy tree took 0.53 ns through the mux and 1.26 ns from the mux to those
# registers. A chain from the SRAM root (0.80 ns at slow) to the mux and one sg13g2_dlygate4sd1_1 beside it
# put the mux input near 1.3 ns, the clk_phy registers near 3.1 ns in shift mode: just before clk_core's
# mean, so that the scan and synchronizer paths between the two trees need little hold delay either way.
# Function and BIST mode select the phy_clk pad and do not change.
set phy_mux [$block findInst u_core.u_clkrst.u_phy_clock_mux.u_cell]
if {$phy_mux eq "NULL"} { error "cts: no PHY clock mux u_core.u_clkrst.u_phy_clock_mux.u_cell" }
set phy_mux_input [$phy_mux findITerm A1]
if {![string match clknet_* [[$phy_mux_input getNet] getName]]} {
    error "cts: the PHY clock mux's clk_core input is on [[$phy_mux_input getNet] getName], not a register tree net"
}
set phy_mux_old_net [[$phy_mux_input getNet] getName]
set phy_mux_net [add_clock_chain clk_core_phy_mux $root_point [pin_center $phy_mux_input] $sram_root_net]
lassign [pin_center $phy_mux_input] phy_mux_x phy_mux_y
# The mux stands just below the PHY crossing's fence, and a delay cell at its input pin reached into the fence,
# so the legalizer moved it 367 um up past the fence in run 031 and the chain's end drove that wire; shift
# mode then missed hold at slow by 0.603 ns before the ECO. The cell stands 10 um clear of the fence.
lassign [clear_of_regions [list $phy_mux_x $phy_mux_y]] phy_mux_x phy_mux_y
set phy_mux_net [add_clock_buffer clk_core_phy_mux_delay sg13g2_dlygate4sd1_1 $phy_mux_x $phy_mux_y $phy_mux_net]
set phy_mux_delay [$block findInst clk_core_phy_mux_delay]
[$phy_mux_delay findITerm VDD] connect [$block findNet VDD]
[$phy_mux_delay findITerm VSS] connect [$block findNet VSS]
set_dont_touch [get_cells clk_core_phy_mux_delay]
$phy_mux_input disconnect
$phy_mux_input connect $phy_mux_net
puts "cts: PHY clock mux's clk_core input moved from $phy_mux_old_net to a chain from clk_core_sram_root"

# Rebuild the large gated trees with one level of leaves
# The tree builder gives each clock gate's net a tree of its own. For the 64-register gates (the PTM-TC
# queue entries and the reorder buffers' buffer gates) it built a root, 16 leaves of 4 registers and, after
# the split below, a level of sg13g2_buf_8 between them: three buffers after the gate. On run 025's
# extracted layout at slow those 20 gates' 1,280 registers were clk_core's latest, up to 3.713 ns against
# the 3.5 ns bound, while the ungated register tree ended at 3.576 ns. Each gate's registers (more than 8 and
# at most 64, every load a register's clock pin) are split by recursive bisection along the longer side
# into groups of at most 8, each behind a sg13g2_buf_16 at its centre, all driven by the gate's root
# buffer: two buffers after the gate, within the kit's fanout limit of 8 at each.
proc bisect_pins {points} {
    set count [llength $points]
    if {$count <= 8} { return [list $points] }
    set groups [expr {int(ceil($count / 8.0))}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set first [expr {int(round($count * ($groups / 2) / double($groups)))}]
    return [concat [bisect_pins [lrange $sorted 0 [expr {$first - 1}]]] [bisect_pins [lrange $sorted $first end]]]
}
set rebuilt_gates 0
set gate_index 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set gate_net [[$inst findITerm GCLK] getNet]
    if {$gate_net eq "NULL"} continue
    set gate_loads {}
    foreach iterm [$gate_net getITerms] { if {[$iterm isInputSignal]} { lappend gate_loads $iterm } }
    if {[llength $gate_loads] != 1} continue
    set root [[lindex $gate_loads 0] getInst]
    if {![string match sg13g2_buf_* [[$root getMaster] getName]]} continue
    set root_net [[$root findITerm X] getNet]
    # The gate's tree below its root: buffers (with the tree builder's dummy loads) and register clock pins
    set buffers {}
    set sinks {}
    set levels 0
    set frontier [list $root_net]
    set registers_only 1
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
                    lappend buffers $load
                    set load_net [[$load findITerm X] getNet]
                    if {$load_net ne "NULL"} { lappend next $load_net }
                } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend sinks $iterm
                } else {
                    set registers_only 0
                }
            }
        }
        set frontier $next
        incr levels
    }
    set root_loads 0
    foreach iterm [$root_net getITerms] { if {[$iterm isInputSignal]} { incr root_loads } }
    if {!$registers_only || [llength $sinks] <= 8 || [llength $sinks] > 64} continue
    if {$levels <= 2 && $root_loads <= 8} continue
    foreach iterm $sinks { $iterm disconnect }
    foreach buffer $buffers {
        set buffer_net [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        if {$buffer_net ne "NULL"} { odb::dbNet_destroy $buffer_net }
    }
    set groups [bisect_pins [lmap iterm $sinks {list $iterm {*}[pin_center $iterm]}]]
    set group_index 0
    foreach group $groups {
        set leaf_net [add_clock_buffer clkbuf_gate_${gate_index}_leaf_$group_index sg13g2_buf_16 \
            {*}[centroid [lmap member $group {lrange $member 1 2}]] $root_net]
        foreach member $group { [lindex $member 0] connect $leaf_net }
        incr group_index
    }
    puts [format "cts: %s: %d registers on %d leaves behind %s (was %d buffers on %d levels)" [$inst getName] \
        [llength $sinks] [llength $groups] [$root getName] [llength $buffers] [expr {$levels - 1}]]
    incr rebuilt_gates
    incr gate_index
}
puts "cts: $rebuilt_gates gated trees rebuilt with one level of leaves"

# Split tree nets that drive more than 8 pins
# The tree builder left the root buffer of each small gated tree (the PTM-TC queue entries, the reorder
# buffers, clk_spi's registers) with 16 loads in run 010, against the kit's fanout limit of 8. Each such
# net's loads are split by position into groups of at most 8, each behind a buffer at its centre.
set split_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "" || [llength $loads] <= 8} continue
    if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set points {}
    foreach iterm $loads { lappend points [list $iterm {*}[pin_center $iterm]] }
    set points [lsort -integer -index 1 $points]
    set groups [expr {int(ceil([llength $points] / 8.0))}]
    set size [expr {int(ceil([llength $points] / double($groups)))}]
    if {$groups > 8} { error "cts: [$net getName] has [llength $loads] loads, too many to split in one level" }
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $points [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set centre {}
        foreach member $members { lappend centre [lrange $member 1 2] }
        foreach member $members { [lindex $member 0] disconnect }
        set group_net [add_clock_buffer [$net getName]_split_$group sg13g2_buf_8 {*}[centroid $centre] $net]
        foreach member $members { [lindex $member 0] connect $group_net }
    }
    incr split_nets
}
puts "cts: $split_nets tree nets split to at most 8 loads"
detailed_placement
step_done "SRAM and divider branches"

# Isolate the divider's own loads from the forwarded clock
# The divider's output also feeds the scheduler's phase logic and the scan chain. Those loads go behind a
# buffer, so the flop drives the out_clk pad alone over the trunk.
set divider_loads {}
foreach pin [get_pins -of_objects [get_nets [$out_clk_net getName]]] {
    if {[get_property $pin direction] eq "input" && ![string match u_pad_out_clk/* [get_full_name $pin]]} {
        lappend divider_loads $pin
    }
}
unset_dont_touch [get_nets [$out_clk_net getName]]
insert_buffer -buffer_cell sg13g2_buf_4 -net [$out_clk_net getName] -load_pins $divider_loads \
    -buffer_name divider_load_buffer -net_name divider_loads
puts "cts: [llength $divider_loads] divider loads behind divider_load_buffer"
# insert_buffer puts the buffer at its loads' centroid, and no placement step follows before the global route.
# One load is a scan flop far to the south-west, and in run 036 the centroid fell on line 1's frame FIFO
# SRAM: the buffer stood at (1802, 2342) um inside the macro, the forwarded clock and the buffer's output
# reached it only through gcells without capacity, and the global route below ended with 40 gcells over
# capacity, all on those two nets (GRT-0116). The buffer goes beside the divider flop instead, where the
# trunk ends, and is legalized there.
set divider_flop ""
foreach iterm [$out_clk_net getITerms] {
    if {[$iterm isOutputSignal]} { set divider_flop [$iterm getInst] }
}
if {$divider_flop eq ""} { error "cts: no driver on [$out_clk_net getName]" }
foreach inst [$block getInsts] {
    if {![string match divider_load_buffer* [$inst getName]]} continue
    $inst setLocation [[$divider_flop getBBox] xMin] [[$divider_flop getBBox] yMin]
    $inst setPlacementStatus PLACED
    puts [format "cts: %s placed beside %s" [$inst getName] [$divider_flop getName]]
}
detailed_placement

# Route the trunks at double width and spacing
# The trunk runs from the clk_core pad to the first level of the tree, and the forwarded clock from the
# divider to the out_clk pad. The SRAM branch's chains and middle buffers and the divider chain get
# the same rule, which halves their wire resistance.
create_ndr -name clock_trunk -spacing {*2} -width {*2}
set trunk_nets [list $core_net $out_clk_net $register_delay_net $gate_delay_net]
foreach iterm [concat [$core_net getITerms] [$register_delay_net getITerms] [$register_chain_net getITerms] \
        [$gate_delay_net getITerms]] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend trunk_nets [[$inst findITerm X] getNet]
    }
}
foreach net [$block getNets] {
    if {[regexp {^clk_core_(sram_.*_(chain_\d+|mid_\d)|divider_chain_\d+|phy_mux_chain_\d+)_out$} [$net getName]]} {
        lappend trunk_nets $net
    }
}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    puts "cts: trunk net [$net getName] at double width and spacing"
}

# Balance the SRAM groups on global-route parasitics
# The hub stands where both groups see the same wire, but equal wire is not equal delay: on run 031's
# extracted layout the west SRAMs' clock pins came 0.08 to 0.18 ns after the north ones (spread 0.180 ns
# against 0.15 ns), while this stage's placement estimate had put them within 0.061 ns. A global route of
# the same tree stage read the west 0.08 to 0.11 ns after the north, as the extraction did for lines 1 to 3
# (runs/033-tree-experiments.txt). So the tree is routed globally here, the hub moves along its route
# toward the later group by half the difference of the two groups' mean arrivals, at the delay per um that
# the later group's chain shows, and the chains' buffers are spread again over the new lengths. The
# mean-arrival helpers of the sign-off command's SDC library measure the arrivals, as in the clock report.
source /opt/signoff/sdc.tcl
proc sram_group_arrivals {groups} {
    set latencies [::clock_arrival::latencies {}]
    set sums [dict create]
    dict for {pin corners} [dict get $latencies clk_core] {
        set name [get_full_name [$pin instance]]
        foreach group [dict keys $groups] {
            if {$name ni [dict get $groups $group]} continue
            dict lappend sums $group [sta::time_sta_ui [lindex [dict values $corners] 0]]
        }
    }
    set means [dict create]
    foreach group [dict keys $groups] {
        if {![dict exists $sums $group]} { error "cts: no clock arrival at the $group SRAMs" }
        set values [dict get $sums $group]
        dict set means $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
}
proc pin_arrival {name} {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise]
    if {[dict size $found] == 0} { error "cts: no clock arrival at $name" }
    return [sta::time_sta_ui [lindex [dict values [lindex [dict values $found] 0]] 0]]
}
proc place_sram_chains {root_point hub west_top north_top group_count} {
    set block [ord::get_db_block]
    set hub_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clk_core_sram_hub_chain_*]]
    set length [distance $root_point $hub]
    for {set step 1} {$step <= $hub_buffers} {incr step} {
        [$block findInst clk_core_sram_hub_chain_$step] setLocation \
            {*}[lmap c [point_along $root_point $hub [expr {$length * $step / double($hub_buffers)}]] {expr {int($c)}}]
    }
    foreach group {west north} top [list $west_top $north_top] {
        set length [distance $hub $top]
        for {set step 1} {$step <= $group_count} {incr step} {
            [$block findInst clk_core_sram_${group}_chain_$step] setLocation \
                {*}[lmap c [point_along $hub $top [expr {$length * $step / double($group_count)}]] {expr {int($c)}}]
        }
    }
}
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/layers.tcl
set sram_groups [dict create west [dict keys $srams(west)] north [dict keys $srams(north)]]
global_route -congestion_iterations 100
estimate_parasitics -global_routing
set sram_means [sram_group_arrivals $sram_groups]
set sram_offset [expr {[dict get $sram_means west] - [dict get $sram_means north]}]
set late_group [expr {$sram_offset > 0 ? "west" : "north"}]
set late_length [distance $hub [expr {$late_group eq "west" ? $west_top : $north_top}]]
set chain_delay [expr {[pin_arrival clk_core_sram_${late_group}_chain_$group_chain_buffers/A] - \
    [pin_arrival clk_core_sram_hub_chain_[chain_count [distance $root_point $hub]]/X]}]
if {$late_length <= 0 || $chain_delay <= 0} { error "cts: no delay measured along the $late_group SRAM chain" }
# The first move takes the chain's delay per um for both groups; each further move takes the change in the
# offset that the last move gave, until the groups' means are within 0.02 ns or three moves are made.
set ns_per_dbu [expr {2.0 * $chain_delay / $late_length}]
for {set move 1} {$move <= 3 && abs($sram_offset) > 0.02} {incr move} {
    set hub_shift [expr {$sram_offset / $ns_per_dbu}]
    set old_chain $west_chain
    set west_chain [expr {int(min(max($west_chain - $hub_shift, 0), $span))}]
    if {$west_chain == $old_chain} break
    set hub [point_along $west_top $north_top $west_chain]
    place_sram_chains $root_point $hub $west_top $north_top $group_chain_buffers
    detailed_placement
    global_route -congestion_iterations 100
    estimate_parasitics -global_routing
    set sram_means [sram_group_arrivals $sram_groups]
    set new_offset [expr {[dict get $sram_means west] - [dict get $sram_means north]}]
    puts [format "cts: SRAM hub move %d: %.0f um along the route from the west top, groups west %.3f ns, north %.3f ns" \
        $move [ord::dbu_to_microns $west_chain] [dict get $sram_means west] [dict get $sram_means north]]
    if {abs($new_offset - $sram_offset) > 0.001} {
        set ns_per_dbu [expr {($sram_offset - $new_offset) / double($old_chain - $west_chain)}]
    }
    set sram_offset $new_offset
}
step_done "SRAM groups balanced on global route"

write_db $build_dir/cts/tree.odb

# Time with the built trees
# Reading the constraints again propagates the clocks through the built trees.
set ::clock_tree_built 1
source flow/scenes.tcl
estimate_parasitics -placement
source flow/clock_report.tcl
step_done "constraints on the built trees"

# Keep repair off the spare flops
# The tree builder has clustered them into leaves, so they can now be dont-touch like the other spare cells.
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_r*_flop_* [$inst getName]]} { lappend spare_flops [$inst getName] }
}
if {[llength $spare_flops] > 0} { set_dont_touch [get_cells $spare_flops] }
puts "cts: [llength $spare_flops] spare flops set dont-touch"

# Repair setup at the slow corner
# Hold is repaired at the fast corner in sessions of its own.
set_dont_touch [get_nets [$out_clk_net getName]]
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal
step_done "setup repair"
detailed_placement
check_placement -verbose
global_connect
step_done "detailed placement"

set report_stage cts
source flow/timing_report.tcl
source flow/clock_report.tcl

write_db $build_dir/cts/windflower.odb
write_verilog $build_dir/cts/windflower.v
