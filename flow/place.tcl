# Windflower placement
source flow/settings.tcl
set_thread_count $thread_count

foreach lib $slow_liberty_files { read_liberty $lib }
read_db $build_dir/pdn/windflower.odb
source flow/rc.tcl
read_sdc constraints/windflower_func.sdc
set block [ord::get_db_block]

# Free scan_en for repair
# Function mode holds scan_en at 0, and repair leaves a constant net alone: in run 011 the scan_en pad drove
# its 11,960 scan-enable pins through one unbuffered net, whose wire stalled the antenna checker for over
# half an hour. Freed here, the net gets its buffer tree like any other; later stages hold it again.
unset_case_analysis [get_ports scan_en]

# Repair and report in full, or stop at a legal placement for continuous integration
set effort [expr {[info exists ::env(PLACE_EFFORT)] ? $::env(PLACE_EFFORT) : "full"}]
puts "place: $effort effort"

# Report each step's run time
set step_start [clock seconds]
proc step_done {name} {
    puts [format "place: %s took %d s" $name [expr {[clock seconds] - $::step_start}]]
    set ::step_start [clock seconds]
}

# Keep repair away from the nets between pads and ports
set_dont_use $dont_use_cells
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { set_dont_touch [get_nets [$net getName]] }
}

# Find the pad on a port and the net on one of its pins
proc pad_net {port pin} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            return [list $inst [[$inst findITerm $pin] getNet]]
        }
    }
    error "place: no pad on $port"
}

# Place the out_clk divider beside its pad
# The flop that drives the out_clk pad goes on the core row nearest the pad's c2p pin and stays there,
# so the forwarded clock leaves the output register group with a short route.
lassign [pad_net out_clk c2p] out_clk_pad out_clk_net
set divider ""
foreach iterm [$out_clk_net getITerms] {
    if {[$iterm isOutputSignal]} { set divider [$iterm getInst] }
}
if {$divider eq "" || ![string match sg13g2_sdf* [[$divider getMaster] getName]]} {
    error "place: out_clk is not driven straight from a flop"
}
# Give the divider the stronger flop, because it drives the pad's input over the trunk alone
$divider swapMaster [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
set pin_box [[$out_clk_pad findITerm c2p] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [$pin_box yMin]
set divider_width [[$divider getMaster] getWidth]
set site_dbu [ord::microns_to_dbu $site_width]
set nearest ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $divider_width} continue
    set x [expr {min(max($pin_x, [$box xMin]), [$box xMax] - $divider_width)}]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_dbu) * $site_dbu}]
    set gap [expr {abs($x - $pin_x) + abs([$box yMax] - $pin_y)}]
    if {$nearest eq "" || $gap < [lindex $nearest 0]} { set nearest [list $gap $row $x] }
}
lassign $nearest gap nearest divider_x
$divider setOrient [$nearest getOrient]
$divider setLocation $divider_x [[$nearest getBBox] yMin]
$divider setPlacementStatus FIRM
puts "place: divider [$divider getName] at [ord::dbu_to_microns $divider_x] [ord::dbu_to_microns [[$nearest getBBox] yMin]]"

# Keep the PHY crossing's FIFO entries together
# On the 53% outline the placer split the 16 entries between the first two line channels, next to the PHY
# pads: in run 016 an entry's 20 registers spread over 700 um (y 635 to 1,353 um), their gated clock pins
# reached up to 0.70 ns of slew at typical on global-route parasitics, and clk_phy's latest register stood at
# 4.09 ns at slow on the extracted layout. A fence east of the reorder column, centred between the two
# channels' SRAMs, holds every entry. The global placer counts 61,334 um2 of fixed area in any region on
# this floorplan whatever its size or place (GPL-0017 in its log; no cell or blockage lies there at the
# power grid stage), and diverged (GPL-0305) or stopped (GPL-0301) with fences of 192 and 271 um sides.
# The fence's area is therefore the entries' area at the placement density plus one and a half times that
# fixed area: about 359 um sides.
set entry_cells {}
set entry_area 0.0
foreach inst [$block getInsts] {
    if {[string match {u_core.u_phy_cdc.g_entry\[*} [string map {\\ {}} [$inst getName]]]} {
        lappend entry_cells $inst
        set master [$inst getMaster]
        set entry_area [expr {$entry_area + ([$master getWidth] + 2 * $site_dbu) * [$master getHeight]}]
    }
}
if {[llength $entry_cells] == 0} { error "place: no PHY crossing entries found" }
set fence_side [expr {int(sqrt($entry_area / 0.60 + [ord::microns_to_dbu 1.0] * [ord::microns_to_dbu 61334.0] * 1.5))}]
set lower_ram [[$block findInst u_core.u_line0.u_rbuf.u_ram0.u_macro] getBBox]
set upper_ram [[$block findInst u_core.u_line1.u_rbuf.u_ram1.u_macro] getBBox]
set fence_x0 [expr {[$lower_ram xMax] + [ord::microns_to_dbu $macro_halo]}]
set fence_x1 [expr {$fence_x0 + $fence_side}]
set fence_y0 [expr {([$lower_ram yMax] + [$upper_ram yMin]) / 2 - $fence_side / 2}]
set fence_y1 [expr {$fence_y0 + $fence_side}]
set fence [odb::dbRegion_create $block phy_cdc_entries]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence $fence_x0 $fence_y0 $fence_x1 $fence_y1
set fence_group [odb::dbGroup_create $fence phy_cdc_entries]
foreach inst $entry_cells { $fence_group addInst $inst }
puts [format "place: %d PHY crossing entry cells (%.0f um2 with padding) fenced in %.0f x %.0f um at %.0f %.0f um" \
    [llength $entry_cells] [expr {$entry_area / 1e6}] [ord::dbu_to_microns $fence_side] [ord::dbu_to_microns $fence_side] \
    [ord::dbu_to_microns $fence_x0] [ord::dbu_to_microns $fence_y0]]

# Global placement
# Placement is not timing-driven: its virtual rebuffering stopped OpenROAD on an OpenSTA assertion in
# RequiredCmp::requiredsSave on this design, and repair after placement closes the same paths.
# Placement is routability-driven. With the reorder's SID marks (commit 4f58f44) the placement without it
# needed all 50 of the congestion estimate's extra iterations (run 035's needed 7), and the tree stage's
# global route ended on GRT-0116 with 40 gcells over capacity after 100 iterations. Routability-driven
# placement of the same netlist needed 7 (6,417,079 um of global route, place WNS -0.042 ns).
global_placement -density 0.60 -pad_left 1 -pad_right 1 -routability_driven
step_done "global placement"

# Place the metal revision cells
# wf_regs ties each bit of REVISION's metal revision to one cell of a tie-low and tie-high pair, and a metal
# revision moves the bit's net to the other cell. The eight pairs stand in one row, each pair abutting and
# the row centred on the cells that read the bits, and are fixed there. The cells and the bits' nets are
# dont-touch, which keeps repair_tie_fanout, buffering, resizing and buffer removal away from them in this
# and every later stage.
set revision_cells {}
set revision_pins {}
set sum_x 0
set sum_y 0
set loads 0
for {set bit 0} {$bit < 8} {incr bit} {
    foreach side {low high} {
        set inst [$block findInst u_core.u_regs.u_revision_bit${bit}_$side]
        if {$inst eq "NULL"} { error "place: no revision cell u_core.u_regs.u_revision_bit${bit}_$side" }
        lappend revision_cells $inst
    }
    set net [[[$block findInst u_core.u_regs.u_revision_bit${bit}_low] findITerm L_LO] getNet]
    if {$net eq "NULL"} { error "place: revision bit $bit drives no net" }
    lappend revision_pins u_core.u_regs.u_revision_bit${bit}_low/L_LO
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr loads
    }
}
if {$loads == 0} { error "place: no cell reads the revision bits" }
set revision_width 0
foreach inst $revision_cells { incr revision_width [[$inst getMaster] getWidth] }
set revision_x [expr {$sum_x / $loads - $revision_width / 2}]
set revision_y [expr {$sum_y / $loads}]

# Take the nearest row that holds the whole group outside the PHY crossing's fence and the divider
set divider_box [$divider getBBox]
set nearest ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $revision_width} continue
    set x [expr {min(max($revision_x, [$box xMin]), [$box xMax] - $revision_width)}]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_dbu) * $site_dbu}]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set x1 [expr {$x + $revision_width}]
    if {$x < $fence_x1 && $x1 > $fence_x0 && $y0 < $fence_y1 && $y1 > $fence_y0} continue
    if {$x < [$divider_box xMax] && $x1 > [$divider_box xMin] && $y0 < [$divider_box yMax] && $y1 > [$divider_box yMin]} continue
    set gap [expr {abs($x - $revision_x) + abs($y0 - $revision_y)}]
    if {$nearest eq "" || $gap < [lindex $nearest 0]} { set nearest [list $gap $row $x] }
}
if {$nearest eq ""} { error "place: no row holds the revision cells" }
lassign $nearest gap row x
foreach inst $revision_cells {
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
}
set_dont_touch [get_cells [lmap inst $revision_cells { $inst getName }]]
# Find the bits' nets by their tie-low pins, because the timer does not match the escaped names of bus nets
set_dont_touch [get_nets -of_objects [get_pins $revision_pins]]
puts [format "place: revision cells at %.2f %.2f um, %.0f um from the centre of their %d loads" \
    [ord::dbu_to_microns [lindex [[lindex $revision_cells 0] getLocation] 0]] \
    [ord::dbu_to_microns [[$row getBBox] yMin]] [ord::dbu_to_microns $gap] $loads]

# Place the spare cell islands
source flow/spares.tcl

# Split the tie cells
# Synthesis leaves one tie-high and one tie-low cell for the whole design (1,563 and 272 loads in run 010,
# mostly SRAM mask and control pins), whose nets broke the slew and capacitance limits at sign-off. Each
# load gets a tie cell of its own beside it. The revision cells are dont-touch and keep their loads.
set stdcell_lib [get_name [lindex [get_libs *stdcell*] 0]]
repair_tie_fanout -separation 2 $stdcell_lib/sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 $stdcell_lib/sg13g2_tielo/L_LO
set tie_fanout 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set tie_fanout [expr {max($tie_fanout, [llength [[$iterm getNet] getITerms]] - 1)}]
        }
    }
}
if {$tie_fanout > 1} { error "place: a tie cell still drives $tie_fanout pins" }
puts "place: tie cells split, largest tie fanout $tie_fanout"
write_db $build_dir/place/global.odb
step_done "tie cells"

# Stitch scan chains by location
source flow/scan_stitch.tcl
step_done "scan stitching"

# Put drivers and first loads at the SRAM pins
# In run 014 SRAM address and data inputs reached 0.761 ns of slew at slow (limit 0.595 ns) and data
# outputs 73.4 fF (limit 64 fF) on the extracted routes, where placement estimates had met both. A buffer
# beside each logic-driven input pin drives that pin alone over a few um, which also keeps the nets into the
# SRAMs short, since their LEF carries no antenna data. A data output whose loads reach more than 150 um
# from the pin gets a buffer beside the pin that drives them. The buffers stand just outside the halo, and
# timing repair runs without buffer removal from here on, so that they stay.
proc pin_side_point {iterm} {
    set pin [$iterm getBBox]
    set macro [[$iterm getInst] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set offset [ord::microns_to_dbu [expr {$::macro_halo + 2.0}]]
    set gaps [list [expr {$y - [$macro yMin]}] bottom [expr {[$macro yMax] - $y}] top \
        [expr {$x - [$macro xMin]}] left [expr {[$macro xMax] - $x}] right]
    switch [lindex [lsort -integer -stride 2 -index 0 $gaps] 1] {
        bottom { return [list $x [expr {[$macro yMin] - $offset}]] }
        top { return [list $x [expr {[$macro yMax] + $offset}]] }
        left { return [list [expr {[$macro xMin] - $offset}] $y] }
        right { return [list [expr {[$macro xMax] + $offset}] $y] }
    }
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
set sram_buffers {in 0 out 0}
set out_reach [ord::microns_to_dbu 150.0]
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[string match *CLK [[$iterm getMTerm] getName]]} continue
        set driver [net_driver $net]
        if {$driver eq ""} continue
        lassign [pin_side_point $iterm] x y
        if {[$iterm isInputSignal]} {
            if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
            set kind in
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] sram_in_buffer_[dict get $sram_buffers in]]
            set pin_net [odb::dbNet_create $block sram_in_net_[dict get $sram_buffers in]]
            $iterm disconnect
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $pin_net
            $iterm connect $pin_net
        } else {
            set reach 0
            foreach load [$net getITerms] {
                if {$load eq $iterm} continue
                set box [$load getBBox]
                set reach [expr {max($reach, abs([$box xMin] - $x) + abs([$box yMin] - $y))}]
            }
            if {$reach <= $out_reach} continue
            set kind out
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] sram_out_buffer_[dict get $sram_buffers out]]
            set load_net [odb::dbNet_create $block sram_out_net_[dict get $sram_buffers out]]
            foreach load [$net getITerms] {
                if {$load eq $iterm} continue
                $load disconnect
                $load connect $load_net
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $load_net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        dict incr sram_buffers $kind
    }
}
puts "place: [dict get $sram_buffers in] SRAM input pins and [dict get $sram_buffers out] SRAM data outputs buffered at the pin"
step_done "SRAM pin buffers"

# Build the reset and test_mode distribution
# Each reset synchroniser's output (through its OR with test_mode) drives thousands of reset pins, and the
# test_mode pad every reset OR and clock mux. Left to repair, the reset nets got chains of sg13g2_buf_1
# spanning up to 700 um (2.83 ns of slew at slow against 2.507 ns in run 014), and the test_mode pad,
# held constant by case analysis, none at all (1.58 ns against the pad's 1.2 ns). Each such net gets a
# placed tree: its loads are split by position into at most 8 groups, each behind a buffer at the group's
# centre, down to groups of 8 pins.
proc build_tree {net prefix} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [$iterm getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $loads] <= 8} { return 0 }

    # Drive the tree from a root buffer beside the driver
    set block [ord::get_db_block]
    set driver_box [[net_driver $net] getBBox]
    set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${prefix}_root_[incr ::tree_buffers]]
    set root_net [odb::dbNet_create $block [$root getName]_net]
    foreach load $loads { [lindex $load 0] disconnect }
    [$root findITerm A] connect $net
    [$root findITerm X] connect $root_net
    foreach load $loads { [lindex $load 0] connect $root_net }
    $root setLocation [$driver_box xMin] [$driver_box yMin]
    $root setPlacementStatus PLACED
    return [expr {1 + [tree_level $root_net $loads $prefix]}]
}
proc tree_level {net loads prefix} {
    set count [llength $loads]
    if {$count <= 8} { return 0 }
    set groups [expr {min(8, int(ceil($count / 8.0)))}]
    set columns [expr {int(ceil(sqrt($groups)))}]
    set loads [lsort -integer -index 1 $loads]
    set clusters {}
    set start 0
    set groups_left $groups
    for {set column 0} {$column < $columns} {incr column} {
        set rows [expr {int(ceil($groups_left / double($columns - $column)))}]
        set size [expr {int(round(($count - $start) * $rows / double($groups_left)))}]
        set slice [lsort -integer -index 2 [lrange $loads $start [expr {$start + $size - 1}]]]
        set row_start 0
        for {set row 0} {$row < $rows} {incr row} {
            set row_size [expr {int(round(([llength $slice] - $row_start) / double($rows - $row)))}]
            lappend clusters [lrange $slice $row_start [expr {$row_start + $row_size - 1}]]
            incr row_start $row_size
        }
        incr start $size
        incr groups_left -$rows
    }
    set block [ord::get_db_block]
    set added 0
    foreach cluster $clusters {
        if {[llength $cluster] == 0} continue
        set sum_x 0
        set sum_y 0
        foreach load $cluster {
            incr sum_x [lindex $load 1]
            incr sum_y [lindex $load 2]
            [lindex $load 0] disconnect
        }
        set name ${prefix}_[incr ::tree_buffers]
        set master [expr {[llength $cluster] <= 8 ? "sg13g2_buf_2" : "sg13g2_buf_8"}]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set cluster_net [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $cluster_net
        foreach load $cluster { [lindex $load 0] connect $cluster_net }
        $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
        $buffer setPlacementStatus PLACED
        incr added [expr {1 + [tree_level $cluster_net $cluster $prefix]}]
    }
    return $added
}
set ::tree_buffers 0
lassign [pad_net test_mode p2c] test_mode_pad test_mode_net
puts "place: test_mode tree, [build_tree $test_mode_net test_mode_tree] buffers"
set reset_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set reset_pins 0
    set pins 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr pins
        if {[[$iterm getMTerm] getName] eq "RESET_B"} { incr reset_pins }
    }
    if {$reset_pins < 64 || 2 * $reset_pins < $pins} continue
    set driver [net_driver $net]
    set added [build_tree $net reset_tree]
    puts "place: reset net [$net getName] from [[$driver getInst] getName], $pins pins, $added tree buffers"
    incr reset_nets
}
if {$reset_nets == 0} { error "place: no reset net found" }
set test_mode_loads [expr {[llength [$test_mode_net getITerms]] - 1}]
if {$test_mode_loads > 8} { error "place: the test_mode pad still drives $test_mode_loads pins" }
step_done "reset and test_mode trees"

# Repair slew, load and fanout, then setup
# The divider's net to the out_clk pad gets no buffer, so the forwarded clock stays one flop and a pad.
set_dont_touch [get_nets [$out_clk_net getName]]
if {$effort eq "full"} {
    estimate_parasitics -placement
    repair_design
    lassign [pad_net scan_en p2c] scan_en_pad scan_en_net
    set scan_en_loads [expr {[llength [$scan_en_net getITerms]] - 1}]
    if {$scan_en_loads > 8} { error "place: the scan_en pad still drives $scan_en_loads pins" }
    puts "place: the scan_en pad drives $scan_en_loads pins"
    step_done "design repair"
    repair_timing -setup -repair_tns 100 -skip_buffer_removal
    step_done "timing repair"
    detailed_placement
    optimize_mirroring

    # Repair again what legalisation undid
    estimate_parasitics -placement
    repair_timing -setup -repair_tns 100 -skip_buffer_removal
}
detailed_placement
check_placement -verbose
global_connect
step_done "detailed placement"
write_db $build_dir/place/windflower.odb
write_def $build_dir/place/windflower.def
write_verilog $build_dir/place/windflower.v
if {$effort ne "full"} { exit }

# Report timing at the slow corner
estimate_parasitics -placement
set timing [open $build_dir/reports/place_timing.txt w]
foreach clock {clk_core clk_phy clk_spi clk_out} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path_end [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30] {
        set slack [$path_end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} { set total [expr {$total + $slack}]; incr failing }
    }
    if {$worst eq ""} {
        set line [format "%-9s no paths" $clock]
    } else {
        set line [format "%-9s WNS %8.3f ns  TNS %10.3f ns  failing endpoints %d" $clock \
            [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing]
    }
    puts "place: $line"
    puts $timing $line
}
close $timing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 3 > $build_dir/reports/place_setup_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $build_dir/reports/place_hold_paths.txt
tee -file $build_dir/reports/place_area.txt -quiet {report_design_area}
report_cell_usage -file $build_dir/reports/place_cells.txt

# Estimate congestion by a global route that may overflow
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5
global_route -allow_congestion -congestion_report_file $build_dir/reports/place_congestion.rpt -verbose
step_done "congestion estimate"
