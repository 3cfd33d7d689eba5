# Windflower scan chain stitching

# Work on the design that place.tcl has loaded and placed
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

# Find the core-side net of a pad by the port on its pad pin
proc pad_core_net {port pin} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            return [list $inst [[$inst findITerm $pin] getNet]]
        }
    }
    error "scan_stitch: no pad on $port"
}

# Collect scan flops with their locations
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]
puts "scan_stitch: $flop_count scan flops"

# Order flops in a serpentine over 100 um bands from south to north, so each chain covers a compact area
set band [ord::microns_to_dbu 100.0]
set ordered {}
foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend ordered [list $inst $row $key]
}
set ordered [lsort -integer -index 2 $ordered]
set ordered [lsort -integer -index 1 $ordered]

# Split into chains that differ by at most one flop
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
    set members {}
    foreach entry [lrange $ordered $start [expr {$start + $length - 1}]] { lappend members [lindex $entry 0] }
    lappend chains $members
    incr start $length
}

# Give each chain its nearest scan-in pad
# Chains are assigned greedily to the free phy_data pad closest to their first or last flop, and a chain
# is reversed when its other end lies nearer that pad.
proc distance {inst x y} {
    lassign [$inst getLocation] ix iy
    return [expr {abs($ix - $x) + abs($iy - $y)}]
}
set free_inputs {0 1 2 3 4 5 6 7}
set assigned {}
foreach members $chains {
    set best ""
    foreach index $free_inputs {
        lassign [pad_core_net "phy_data\[$index\]" p2c] pad net
        lassign [$pad getLocation] px py
        foreach end [list [lindex $members 0] [lindex $members end]] reverse {0 1} {
            set gap [distance $end $px $py]
            if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $index $reverse] }
        }
    }
    lassign $best gap index reverse
    if {$reverse} { set members [lreverse $members] }
    set free_inputs [lsearch -all -inline -not -exact $free_inputs $index]
    dict set assigned $index $members
}

# Start each chain at the flop nearest its scan-in pad
# The path from phy_data through its pad to the first flop's scan input must be longer than clk_core's
# tree in shift mode (hold from the pin edge), so the flop nearest the pad (one of the PHY input registers)
# takes the chain's first place, and the first flop moves to where that flop was.
set starts {}
dict for {index members} $assigned {
    lassign [pad_core_net "phy_data\[$index\]" p2c] in_pad in_net
    lassign [$in_pad getLocation] px py
    set nearest ""
    dict for {other other_members} $assigned {
        for {set position 0} {$position < [llength $other_members]} {incr position} {
            set candidate [lindex $other_members $position]
            if {$candidate in $starts} continue
            set gap [distance $candidate $px $py]
            if {$nearest eq "" || $gap < [lindex $nearest 0]} { set nearest [list $gap $other $position] }
        }
    }
    lassign $nearest gap other position
    set other_members [dict get $assigned $other]
    set start [lindex $other_members $position]
    set members [dict get $assigned $index]
    set first [lindex $members 0]
    if {$other == $index} {
        lset members $position $first
        lset members 0 $start
    } else {
        lset other_members $position $first
        dict set assigned $other $other_members
        lset members 0 $start
    }
    dict set assigned $index $members
    lappend starts $start
    puts [format "scan_stitch: chain %d starts at %s, %.0f um from its pad" $index [$start getName] \
        [ord::dbu_to_microns $gap]]
}

# End each chain at the output register of its out_data pin
# That clk_core flop sits by the pad and already drives the mux's other input. It takes the place of the
# chain's last flop, which moves to where the register was, so chain lengths stay as they are. A chain
# that would still end on a synchroniser's first stage swaps it with an earlier flop, because its output
# would otherwise reach a pin unsynchronised.
proc is_first_stage {inst} { return [string match {*.first_stage\[*} [$inst getName]] }
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { return [net_driver [[$inst findITerm A] getNet]] }
        return $inst
    }
    return ""
}
dict for {index members} $assigned {
    lassign [pad_core_net "out_data\[$index\]" c2p] out_pad function_net
    set end [net_driver $function_net]
    set last [lindex $members end]
    if {$end eq "" || ![string match sg13g2_sdf* [[$end getMaster] getName]] || $end eq $last} continue
    dict for {other other_members} $assigned {
        set position [lsearch -exact $other_members $end]
        if {$position < 0} continue
        set members [dict get $assigned $index]
        lset members end $end
        dict set assigned $index $members
        set other_members [dict get $assigned $other]
        lset other_members $position $last
        dict set assigned $other $other_members
        break
    }
}
dict for {index members} $assigned {
    set last [expr {[llength $members] - 1}]
    if {![is_first_stage [lindex $members $last]]} continue
    for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
        if {![is_first_stage [lindex $members $other]]} break
    }
    set tail [lindex $members $last]
    lset members $last [lindex $members $other]
    lset members $other $tail
    dict set assigned $index $members
}

# Get or make the net on a flop's Q
proc q_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Project a pad pin into the core box, where the legaliser can take a cell placed there
proc inside_core {box} {
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 4000)}]
    return [list $x $y]
}

# Stitch each chain behind a scan-in gate and put its output mux in front of the out_data pad
# The gate passes phy_data[i] to the chain only while scan_en is high. In function mode it holds the first
# flop's scan data pin at 0: the kit's scan flops check setup and hold at that pin whatever their scan
# enable holds, and the PHY crossing's 8.5 ns bound on the path from phy_data to it (4 ns after the PHY's
# input delay) left less than the delay that shift mode asks for as hold (clk_core's tree, 3.4 ns at slow).
# In run 013 global-route setup repair in function mode shortened the shift-mode hold delay cells on those
# paths, and shift-mode hold missed by 0.926 ns at slow.
lassign [pad_core_net scan_en p2c] scan_en_pad scan_en_net
set mux_master [$db findMaster sg13g2_mux2_2]
set gate_master [$db findMaster sg13g2_and2_1]
dict for {index members} $assigned {
    lassign [pad_core_net "phy_data\[$index\]" p2c] in_pad in_net
    set gate [odb::dbInst_create $block $gate_master "scan_in_gate_$index"]
    set previous [odb::dbNet_create $block "scan_in_$index"]
    [$gate findITerm A] connect $in_net
    [$gate findITerm B] connect $scan_en_net
    [$gate findITerm X] connect $previous
    $gate setLocation {*}[inside_core [[$in_pad findITerm p2c] getBBox]]
    $gate setPlacementStatus PLACED
    foreach inst $members {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [q_net $inst]
    }

    lassign [pad_core_net "out_data\[$index\]" c2p] out_pad function_net
    set mux [odb::dbInst_create $block $mux_master "scan_out_mux_$index"]
    set mux_net [odb::dbNet_create $block "scan_out_$index"]
    [$out_pad findITerm c2p] disconnect
    [$out_pad findITerm c2p] connect $mux_net
    [$mux findITerm A0] connect $function_net
    [$mux findITerm A1] connect $previous
    [$mux findITerm S] connect $scan_en_net
    [$mux findITerm X] connect $mux_net
    $mux setLocation {*}[inside_core [[$out_pad findITerm c2p] getBBox]]
    $mux setPlacementStatus PLACED

    puts [format "scan_stitch: chain %d  %d flops  phy_data\[%d\] -> out_data\[%d\]  first %s  last %s" \
        $index [llength $members] $index $index [[lindex $members 0] getName] [[lindex $members end] getName]]
}

# Record the chains for the scan shift simulation
set record [open $build_dir/place/scan_chains.txt w]
dict for {index members} $assigned {
    foreach inst $members { puts $record "$index [$inst getName]" }
}
close $record
