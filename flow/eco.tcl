# Windflower timing ECO on the routed database
# One session a corner, as hold: the fast corner's session repairs hold, the slow one's setup. ECO_INPUT and
# ECO_OUTPUT name the databases under the build folder.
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
set_dont_use $dont_use_cells

set step_start [clock seconds]
proc step_done {name} {
    puts [format "eco: %s took %d s" $name [expr {[clock seconds] - $::step_start}]]
    set ::step_start [clock seconds]
}

# Time the routed layout with parasitics extracted in a session of their own (flow/extract.tcl)
read_spef $build_dir/$::env(ECO_SPEF)_$flow_corner.spef
# ECO_STAGE names the reports of a session that repeats a corner (the last session, at fast)
set report_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco_in"}]
source flow/timing_report.tcl
step_done "extraction"

# Stop here when the routed layout meets timing
set setup_slack [dict get $worst_slack setup]
set hold_slack [dict get $worst_slack hold]
puts "eco: routed worst setup slack $setup_slack ns, hold slack $hold_slack ns"
# Tie cells: synthesis leaves one tie-high and one tie-low cell for the whole design (1,563 loads on the
# tie-high net of the routed layout), which the placement stage never split. The first session splits them,
# a tie cell for each load, placed beside it. The metal revision cells are dont-touch, keep their loads and
# are not counted.
set tie_loads 0
foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
            set tie_loads [expr {max($tie_loads, [llength [$net getITerms]] - 1)}]
        }
    }
}
puts "eco: largest tie cell fanout $tie_loads"
set split_ties [expr {$tie_loads > 1}]
set antenna_nets [check_antennas -report_file $build_dir/reports/${report_stage}_${flow_scene}_antenna.rpt]
puts "eco: $antenna_nets nets break the antenna rule"
set electrical 0
if {$flow_corner eq "slow"} {
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "eco: $electrical slew and capacitance misses"
}
# The antenna session after this one routes the clock trunks again from scratch, which moves clock arrivals by
# a few picoseconds: in run 035 this session found setup met at slow and repaired nothing, and after the
# antenna session one endpoint missed setup by 0.004 ns. The slow session therefore repairs setup whenever the
# worst setup slack lies below a guard of 0.03 ns, to a margin of 0.05 ns.
set setup_guard 0.03
set setup_wns [worst_slack -max]
set setup_short [expr {$flow_corner eq "slow" && $setup_wns < $setup_guard}]
puts [format "eco: worst setup slack %.3f ns, guard %.3f ns at slow" $setup_wns $setup_guard]
if {!$setup_short && $setup_slack >= 0.0 && $hold_slack >= 0.0 && !$split_ties && $antenna_nets == 0
        && $electrical == 0} {
    puts "eco: nothing to repair"
    write_db $build_dir/$::env(ECO_OUTPUT)
    exit
}

# Keep repair off the pad nets and the trunks
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { set_dont_touch [get_nets [$net getName]] }
}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { set_dont_touch [get_nets [$net getName]] }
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

# Repair on the extracted layout
remove_fillers
global_route -start_incremental
if {$split_ties} {
    set stdcell_lib [get_name [lindex [get_libs *stdcell*] 0]]
    repair_tie_fanout -separation 2 $stdcell_lib/sg13g2_tiehi/L_HI
    repair_tie_fanout -separation 2 $stdcell_lib/sg13g2_tielo/L_LO
}
# Leave slew and capacitance to the earlier stages
# repair_design here left fanout buffers driving up to 0.64 pF after legalization in run 016 (setup -4.06 ns
# at slow); without it the session met setup on the same layout.
# Upsize the drivers of capacitance misses at slow
# Buffering these nets on the routed layout broke setup in run 016, so each driver takes the next drive
# strength of its own function instead, which raises its Liberty capacitance limit.
if {$flow_corner eq "slow"} {
    set violators [sta::with_output_to_variable report { report_check_types -max_capacitance -violators }]
    # Margin for the reroute below: in run 027 u_line2.u_ptmtc.op_data[22] (sg13g2_sdfrbpq_1) was within the
    # limit on this session's extraction, made before the reroute, and drove 333.9 fF against 300 fF at
    # sign-off after it. Every drive-1 cell of the slow Liberty has the 0.3 pF limit (the larger drives 0.6 pF
    # or more), so a drive-1 driver at 0.27 pF (90% of its limit) or more takes the next size as well. The
    # timer applies the tighter of the design's and the Liberty limit (seen on a two-cell netlist), so a
    # design limit of 0.27 pF lists them, and one of 100 pF afterwards leaves the Liberty limits in force.
    set_max_capacitance 0.27 [current_design]
    sta::with_output_to_variable near_report { report_check_types -max_capacitance -violators }
    set_max_capacitance 100 [current_design]
    set near_lines {}
    foreach line [split $near_report "\n"] {
        if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+(-\S+) \(VIOLATED\)} $line -> inst_name pin_name slack]} continue
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\[ \\\[ \] \\\]} $inst_name]] }
        if {$inst eq "NULL"} { error "eco: capacitance margin at $inst_name/$pin_name names no instance" }
        if {![regexp {_1$} [[$inst getMaster] getName]]} continue
        if {[$inst isDoNotTouch]} {
            puts "eco: $inst_name/$pin_name within 90% of its capacitance limit, a dont-touch cell, left"
            continue
        }
        if {[string first "$inst_name/$pin_name " $report] >= 0} continue
        lappend near_lines $line
    }
    puts "eco: [llength $near_lines] drive-1 drivers at 90% of their capacitance limit or more"
    set upsized 0
    foreach line [concat [split $report "\n"] $near_lines] {
        if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+(-\S+) \(VIOLATED\)} $line -> inst_name pin_name slack]} continue
        # The timer prints names without the database's escapes: run 021's step found no instance for the
        # flop outputs whose names hold brackets (op_data[11] and others), and passed over them.
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\[ \\\[ \] \\\]} $inst_name]] }
        if {$inst eq "NULL"} { error "eco: capacitance miss at $inst_name/$pin_name names no instance" }
        if {[[$inst getMaster] isPad] || [[$inst getMaster] isBlock]} {
            puts "eco: $inst_name/$pin_name capacitance slack $slack pF, a pad or macro pin, left"
            continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(sg13g2_.*_)(\d+)$} $master -> family drive]} {
            puts "eco: $inst_name/$pin_name capacitance slack $slack pF, $master has no drive strength to raise, left"
            continue
        }
        set larger ""
        foreach size {2 4 8 16} {
            if {$size > $drive && [[ord::get_db] findMaster $family$size] ne "NULL"} { set larger $family$size; break }
        }
        if {$larger eq ""} { puts "eco: no larger cell than $master for $inst_name"; continue }
        replace_cell [get_cells [$inst getName]] [get_lib_cells */$larger]
        puts "eco: $inst_name/$pin_name capacitance slack $slack pF, $master to $larger"
        incr upsized
    }
    puts "eco: $upsized capacitance drivers upsized"

    # Buffer the nets that still miss slew or capacitance halfway along
    # Run 024 kept two such nets after this session: _66798_/Y (sg13g2_nor2_2, no larger size) drove 385.1 fF
    # over 1,020 um to one buffer, and _67024_/Y (sg13g2_nand3_1) 2.643 ns of slew over 780 um to two gates and
    # the four diodes that the routing stage's antenna repair put beside them. Each such net gets one
    # sg13g2_buf_8 halfway from its driver to its loads' centre, on the first point along that line (from the
    # middle outwards) that no macro or pad covers, and the buffer drives every load, diodes included. Unlike
    # repair_design in run 016, this adds one buffer a net, on nets named by the timer.
    sta::with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
    set miss_nets {}
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+(-\S+) \(VIOLATED\)} $line -> inst_name pin_name slack]} continue
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\[ \\\[ \] \\\]} $inst_name]] }
        if {$inst eq "NULL"} { error "eco: slew or capacitance miss at $inst_name/$pin_name names no instance" }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no net at $inst_name/$pin_name" }
        set net [$iterm getNet]
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
            puts "eco: $inst_name/$pin_name slack $slack on [$net getName], a pad, trunk or dont-touch net, left"
            continue
        }
        if {[lsearch -exact $miss_nets $net] < 0} { lappend miss_nets $net }
    }
    proc centroid {points} {
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} { lappend macro_boxes [$inst getBBox] }
    }
    set core_box [$block getCoreArea]
    set halo [ord::microns_to_dbu 20.0]
    set buffered 0
    foreach net $miss_nets {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
        }
        if {$driver eq "" || [llength $loads] == 0} { error "eco: [$net getName] has no driver or no load" }
        if {[[[$driver getInst] getMaster] isBlock] || [[[$driver getInst] getMaster] isPad]} {
            puts "eco: [$net getName] is driven by a macro or pad, left"
            continue
        }
        set points {}
        foreach iterm $loads {
            set box [$iterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        set box [$driver getBBox]
        set from [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set to [centroid $points]
        set spot ""
        foreach fraction {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7 0.25 0.75 0.2 0.8 0.15 0.1 0.05} {
            set x [expr {int([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]))}]
            set y [expr {int([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]))}]
            set x [expr {min(max($x, [$core_box xMin]), [$core_box xMax] - 10000)}]
            set y [expr {min(max($y, [$core_box yMin]), [$core_box yMax] - 10000)}]
            set covered 0
            foreach macro $macro_boxes {
                if {$x > [$macro xMin] - $halo && $x < [$macro xMax] + $halo &&
                    $y > [$macro yMin] - $halo && $y < [$macro yMax] + $halo} { set covered 1; break }
            }
            if {!$covered} { set spot [list $x $y $fraction]; break }
        }
        # Run 027 left two hold cells (sg13g2_dlygate4sd3_1, no larger size) at 317.8 and 304.0 fF, each with
        # one load about 270 um away behind a macro: no point of the line was free. The buffer then goes at the
        # driver, where a standard cell stands, and drives the whole wire (sg13g2_buf_8: 2.4 pF limit at slow).
        if {$spot eq ""} {
            puts "eco: [$net getName] has no free point between its driver and loads, buffered at the driver"
            set spot [list [lindex $from 0] [lindex $from 1] 0.0]
        }
        # A later session (the shift mode's, on the slow session's database) finds the earlier splits' names
        # taken: in run 033 it stopped on the first split (ODB-0440), so each name takes the next free number.
        incr buffered
        set split_index $buffered
        while {[$block findInst eco_split_$split_index] ne "NULL" || [$block findNet eco_split_${split_index}_out] ne "NULL"} {
            incr split_index
        }
        set name eco_split_$split_index
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
        set split_net [odb::dbNet_create $block ${name}_out]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $split_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $split_net
        [$buffer findITerm VDD] connect [$block findNet VDD]
        [$buffer findITerm VSS] connect [$block findNet VSS]
        $buffer setLocation [lindex $spot 0] [lindex $spot 1]
        $buffer setPlacementStatus PLACED
        puts [format "eco: %s split by %s at %.0f,%.0f (%.2f of the way to %d loads)" [$net getName] $name \
            [ord::dbu_to_microns [lindex $spot 0]] [ord::dbu_to_microns [lindex $spot 1]] [lindex $spot 2] [llength $loads]]
    }
    puts "eco: $buffered nets buffered halfway"
}

if {$setup_short} {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
}
if {$hold_slack < 0.0} {
    repair_timing -hold -hold_margin 0.03
}

# Delay the output pads' inputs where hold at an output port is still short
# repair_timing leaves hold misses at out_data ports, where the data must not reach the pad before the
# forwarded clock (the R6 finding of the design review). A delay cell goes between the launching logic
# and each such pad.
if {$flow_corner eq "fast"} {
    set delayed 0
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint -slack_max 0.03] {
        set port_name [get_full_name [$path_end pin]]
        set bterm [$block findBTerm $port_name]
        if {$bterm eq "NULL"} continue
        set pad_input ""
        foreach iterm [[$bterm getNet] getITerms] {
            set pad [$iterm getInst]
            if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} { set pad_input [$pad findITerm c2p] }
        }
        if {$pad_input eq "" || $pad_input eq "NULL"} { error "eco: no output pad on $port_name" }
        set name eco_hold_delay_[regsub -all {[][]} $port_name _]
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] $name]
        set delayed_net [odb::dbNet_create $block ${name}_out]
        [$delay findITerm A] connect [$pad_input getNet]
        $pad_input disconnect
        $pad_input connect $delayed_net
        [$delay findITerm X] connect $delayed_net
        set core_box [$block getCoreArea]
        set box [$pad_input getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_box xMin]), [$core_box xMax] - 10000)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_box yMin]), [$core_box yMax] - 10000)}]
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        set_dont_touch [get_cells $name]
        puts [format "eco: %s hold slack %.3f ns, delay cell %s" $port_name [sta::time_sta_ui [$path_end slack]] $name]
        incr delayed
    }
    puts "eco: $delayed output pads behind delay cells"
}
detailed_placement
step_done "repair"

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
puts "eco: $touched nets to route again"
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
route_touched
step_done "reroute"

# Antennas are repaired in a session of their own (flow/eco_antenna.tcl)
# In run 016 the nets that got diodes in this session's antenna rounds were left open (core_clk_core, the
# SRAM branch's west chain and middle nets: no or partial parasitics at sign-off), both when routed onto
# their old wires and when routed from scratch. This session has run the incremental global router; the
# routing stage, whose antenna rounds leave no open net, has not, and its rounds read only the detailed
# wires. The antenna rounds therefore run from the written database, as in the routing stage.
global_connect
write_db $build_dir/$::env(ECO_OUTPUT)
