# Windflower floorplan
source flow/settings.tcl
set_thread_count $thread_count

# Read the kit and the netlist
foreach lef $lef_files { read_lef $lef }
foreach lib $slow_liberty_files { read_liberty $lib }
read_verilog $build_dir/synth/windflower.v
link_design windflower
set block [ord::get_db_block]

# Strip synthesis buffers
set cells_with_buffers [llength [$block getInsts]]
remove_buffers
set cells_without_buffers [llength [$block getInsts]]
puts "floorplan: $cells_with_buffers instances after synthesis, $cells_without_buffers without buffers"

# Sum standard cell and SRAM area
set cell_area 0.0
set sram_area 0.0
set sram_names {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
    } elseif {[$master getName] in [list $sram_1p $sram_2p]} {
        set sram_area [expr {$sram_area + $area}]
        lappend sram_names [$inst getName]
    }
}
if {[llength $sram_names] != 12} { error "floorplan: expected 12 SRAMs, found [llength $sram_names]" }

# Work out the die that the netlist and the pad ring would need
# The report gives the die whose core box less the notch holds the cells and SRAMs at the target
# utilization, and the smallest die that leaves the ring at least a 2 um gap at each of its 32 places.
set notch_fraction [expr {$notch_width_fraction * $notch_height_fraction}]
set core_needed [expr {sqrt(($cell_area + $sram_area) / $target_utilization / (1.0 - $notch_fraction))}]
set die_for_area [expr {$core_needed + 2 * $core_offset}]
set ring_pads [expr {2 * ($io_offset + $pad_depth) + $pad_slots * $pad_width}]
set die_for_ring [expr {$ring_pads + ($pad_slots + 1) * $pad_gap_min}]

# Keep release 1.0's die, core box and pads
# Every release from 1.1 on drops in where release 1.0 sits, so the die, the core box and every pad ring cell
# stand where flow/floorplan-1.0.txt puts them, whatever area synthesis reports. Rounded up from the 53%
# outline, run 031's netlist would have made the die 3,194 um, over the die area goal of 10,190,000 um2, and
# any other die moves every pad slot. The floorplan check holds the utilization to 53% within half a point.
set release_pads [dict create]
set table [open flow/floorplan-1.0.txt]
foreach line [split [read $table] "\n"] {
    switch [lindex $line 0] {
        die { set release_die [lrange $line 1 4] }
        core { set release_core [lrange $line 1 4] }
        pad { dict set release_pads [lindex $line 1] [lrange $line 2 4] }
    }
}
close $table
set die_size [lindex $release_die 2]
if {[lindex $release_die 0] != 0 || [lindex $release_die 1] != 0 || [lindex $release_die 3] != $die_size} {
    error "floorplan: the release 1.0 die $release_die is not a square from the origin"
}
# The gaps are spread as evenly as whole 2 um steps allow and closed with I/O fillers.
set gap_total [expr {int(round($die_size - $ring_pads))}]
if {$gap_total % 2 != 0 || $gap_total < ($pad_slots + 1) * $pad_gap_min} {
    error "floorplan: a $die_size um die leaves $gap_total um of pad gaps a side"
}

# Pad slot positions along a row: slot k starts after k pads and the first k + 1 gaps, each gap a whole
# number of 2 um steps
proc slot_offset {slot} {
    global gap_total pad_slots pad_width
    set steps [expr {$gap_total / 2}]
    return [expr {$slot * $pad_width + 2 * (($slot + 1) * $steps / ($pad_slots + 1))}]
}

# Take the core box, which must lie on the site and row grid
lassign $release_core core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
foreach {length step} [list $core_width $site_width $core_height $row_height] {
    if {abs($length / $step - round($length / $step)) > 1e-6} {
        error "floorplan: the core box $release_core is off the $step um grid"
    }
}

# Cut the notch from the lower right of the core box, rounded out to the site and row grid
set notch_x0 [expr {$core_x1 - ceil($notch_width_fraction * $core_width / $site_width) * $site_width}]
set notch_y1 [expr {$core_y0 + ceil($notch_height_fraction * $core_height / $row_height) * $row_height}]
set notch_area [expr {($core_x1 - $notch_x0) * ($notch_y1 - $core_y0)}]
set usable_area [expr {$core_width * $core_height - $notch_area}]
set utilization [expr {100.0 * ($cell_area + $sram_area) / $usable_area}]

set report [open $build_dir/reports/floorplan_size.txt w]
foreach line [list \
    "instances after synthesis            $cells_with_buffers" \
    "instances without synthesis buffers  $cells_without_buffers" \
    [format "standard cell area                   %.0f um2" $cell_area] \
    [format "SRAM area (12 macros)                %.0f um2" $sram_area] \
    [format "die for the pad ring                 %.2f um" $die_for_ring] \
    [format "die for %.0f%% utilization             %.2f um" [expr {100 * $target_utilization}] $die_for_area] \
    [format "die                                  %.2f um square, %.0f um of pad gaps a side" $die_size $gap_total] \
    [format "die area                             %.0f um2" [expr {$die_size * $die_size}]] \
    [format "core box                             %.2f x %.2f um at (%.2f %.2f)" $core_width $core_height $core_x0 $core_y0] \
    [format "notch                                %.2f x %.2f um" [expr {$core_x1 - $notch_x0}] [expr {$notch_y1 - $core_y0}]] \
    [format "utilization                          %.1f%% of the core box less the notch" $utilization]] {
    puts "floorplan: $line"
    puts $report $line
}
close $report

# Create the die, core rows and tracks
initialize_floorplan -die_area [list 0 0 $die_size $die_size] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site CoreSite
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Pad plan
# Each edge lists its 31 slots from the west or south end, with "." for a filler slot. The analog pads
# are placed beside their wf_ana pins further down, in the east slots left free here.
set pad_rows(IO_WEST) {
    phy_data[0] phy_data[1] phy_data[2] phy_data[3] phy_data[4] phy_data[5] phy_data[6] phy_data[7]
    phy_clk phy_data[8] phy_data[9] phy_data[10] phy_data[11] phy_data[12] phy_data[13] phy_data[14]
    . VDD . VDD . VSS . VSS . IOVDD . IOVSS . . .
}
set pad_rows(IO_SOUTH) {
    phy_data[15] phy_line[0] phy_line[1] phy_cw_start phy_uncorr phy_valid VDD VSS IOVDD IOVSS
    clk_core rst_n test_mode scan_en spi_sclk spi_csn spi_mosi spi_miso
    . . . . . . . . . . . . .
}
# out_clk stands in the middle of the north group, over the channel between the reorder SRAMs and the
# frame FIFOs, so that its divider flop can sit beside the pad.
set pad_rows(IO_NORTH) {
    out_data[0] out_data[1] out_data[2] out_data[3] out_data[4] out_data[5] out_data[6] out_data[7]
    out_data[8] out_data[9] out_data[10] out_data[11] out_data[12] out_clk out_data[13] out_data[14]
    out_data[15] out_data[16] out_data[17] out_data[18] out_data[19] out_data[20] out_data[21]
    out_data[22] out_data[23] out_data[24] out_data[25] VDD VSS IOVDD IOVSS
}
set pad_rows(IO_EAST) {
    . . . . . . . . . . . . .
    out_data[26] out_data[27] out_data[28] out_data[29] out_data[30] out_data[31] out_valid out_ready
    out_line[0] out_line[1] out_sof out_eof out_bytes[0] out_bytes[1] VDD VSS IOVDD IOVSS
}

# Find pad instances by master and by the port on their pad pin
proc pad_of_port {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { error "floorplan: no port $port" }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "floorplan: no pad cell on port $port"
}
foreach supply {VDD VSS IOVDD IOVSS} master {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss} {
    set supply_pads($supply) {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend supply_pads($supply) $inst }
    }
}

# Make the pad rows
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# Place signal and supply pads by slot
set row_start [expr {$io_offset + $pad_depth}]
foreach row {IO_WEST IO_SOUTH IO_NORTH IO_EAST} {
    set slot 0
    foreach name $pad_rows($row) {
        set location [expr {$row_start + [slot_offset $slot]}]
        if {$name in {VDD VSS IOVDD IOVSS}} {
            set inst [lindex $supply_pads($name) 0]
            set supply_pads($name) [lrange $supply_pads($name) 1 end]
            place_pad -row $row -location $location [$inst getName]
        } elseif {$name ne "."} {
            place_pad -row $row -location $location [[pad_of_port $name] getName]
        }
        incr slot
    }
}

# Place wf_ana in the upper right of the notch, flush with the core's east edge and the notch top
set ana [$block findInst u_ana]
set ana_master [$ana getMaster]
set ana_x [expr {floor(($core_x1 - [ord::dbu_to_microns [$ana_master getWidth]]) / $site_width) * $site_width}]
set ana_y [expr {$notch_y1 - [ord::dbu_to_microns [$ana_master getHeight]]}]
place_macro -macro_name u_ana -location [list $ana_x $ana_y] -orientation R0 -exact

# Place each analog pad in the free east slot nearest its wf_ana pin
set free_slots {}
for {set slot 0} {$slot < 13} {incr slot} { lappend free_slots $slot }
foreach port {ana_vbg ana_rext ana_atest} pin {vbg rext atest} {
    set box [[[$ana findITerm $pin] getMTerm] getBBox]
    set pin_y [expr {$ana_y + [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    set best [lindex $free_slots 0]
    foreach slot $free_slots {
        set centre [expr {$row_start + [slot_offset $slot] + $pad_width / 2}]
        set best_centre [expr {$row_start + [slot_offset $best] + $pad_width / 2}]
        if {abs($centre - $pin_y) < abs($best_centre - $pin_y)} { set best $slot }
    }
    set free_slots [lsearch -all -inline -not -exact $free_slots $best]
    place_pad -row IO_EAST -location [expr {$row_start + [slot_offset $best]}] [[pad_of_port $port] getName]
}

# Join the pad supply pins to the chip's four supply nets
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Close the ring
# Every gap is a whole number of 2 um steps, so fillers of 50, 20, 10 and 2 um close it. The 1 um and 5 um
# fillers are left out because the smallest breaks the latch-up rule and the other leaves odd gaps.
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler400
}
connect_by_abutment

# Hold every pad ring cell to release 1.0's place
set moved_pads {}
set ring_cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master] && $master ne "sg13g2_Corner"} continue
    incr ring_cells
    set name [string map {\\ {}} [$inst getName]]
    lassign [$inst getLocation] x y
    set place [list [format %.2f [ord::dbu_to_microns $x]] [format %.2f [ord::dbu_to_microns $y]] [$inst getOrient]]
    if {![dict exists $release_pads $name]} {
        lappend moved_pads "$name is not in release 1.0"
    } elseif {[lindex $place 0] != [lindex [dict get $release_pads $name] 0]
            || [lindex $place 1] != [lindex [dict get $release_pads $name] 1]
            || [lindex $place 2] ne [lindex [dict get $release_pads $name] 2]} {
        lappend moved_pads "$name at $place, not [dict get $release_pads $name]"
    }
}
if {$ring_cells != [dict size $release_pads]} {
    lappend moved_pads "$ring_cells pad ring cells against [dict size $release_pads] in release 1.0"
}
if {[llength $moved_pads] > 0} { error "floorplan: pads differ from release 1.0: [join $moved_pads {; }]" }
puts "floorplan: $ring_cells pad ring cells at their release 1.0 places"

# List pad names without the database's escapes on bus brackets, which place_bondpad would not match
set pad_names {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend pad_names [string map {\\ {}} [$inst getName]]
    }
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$io_offset / 2}]] $pad_names
remove_io_rows

# Put each signal port's pin on Metal5, on its pad cell's pad pin
# place_bondpad puts the port pins on the bond pads' TopMetal2, above the signal layers (Metal1 to Metal5,
# ports included). The pad cells' pad pin has one rectangle on every layer from Metal2 to TopMetal2, under
# the bond pad's connection, so the port pin goes on that rectangle's Metal5 shape.
set port_layer [[[ord::get_db] getTech] findLayer Metal5]
set moved_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set pad_pin ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { set pad_pin $iterm }
    }
    if {$pad_pin eq ""} { error "floorplan: no pad on port [$bterm getName]" }
    set box [$pad_pin getBBox]
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $port_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $bpin setPlacementStatus FIRM
    incr moved_ports
}
puts "floorplan: $moved_ports signal port pins on Metal5 at their pads"

# Reorder SRAM column
# Each line's two 1P SRAMs face one horizontal channel, the upper one R0 with pins down and the lower
# one MX with pins up. Line 3 is flush with the core top and line 0 with its bottom, and back-to-back
# SRAMs of neighbouring lines stand two halos apart.
set sram_1p_master [[ord::get_db] findMaster $sram_1p]
set sram_1p_width [ord::dbu_to_microns [$sram_1p_master getWidth]]
set sram_1p_height [ord::dbu_to_microns [$sram_1p_master getHeight]]
set line_gap [expr {2 * $macro_halo}]
set channel [expr {($core_height - 8 * $sram_1p_height - 3 * $line_gap) / 4}]
set channel [expr {floor($channel / $row_height) * $row_height}]
set line_pitch [expr {($core_height - 2 * $sram_1p_height - $channel) / 3.0}]
puts [format "floorplan: line channels %.2f um high" $channel]
for {set line 0} {$line < 4} {incr line} {
    set lower_y [expr {$core_y0 + round($line * $line_pitch / 0.42) * 0.42}]
    if {$line == 3} { set lower_y [expr {$core_y1 - 2 * $sram_1p_height - $channel}] }
    set upper_y [expr {$lower_y + $sram_1p_height + $channel}]
    place_macro -macro_name u_core.u_line$line.u_rbuf.u_ram1.u_macro -location [list $core_x0 $lower_y] -orientation MX -exact
    place_macro -macro_name u_core.u_line$line.u_rbuf.u_ram0.u_macro -location [list $core_x0 $upper_y] -orientation R0 -exact
    set channel_box($line) [list [expr {$lower_y + $sram_1p_height}] $upper_y]
}

# Frame FIFO block
# The four 2P SRAMs stand in two rows flush with the core's north-east corner, upper row R0 with pins
# down and lower row MX with pins up, facing the scheduler channel between them.
set sram_2p_master [[ord::get_db] findMaster $sram_2p]
set sram_2p_width [ord::dbu_to_microns [$sram_2p_master getWidth]]
set sram_2p_height [ord::dbu_to_microns [$sram_2p_master getHeight]]
set east_x [expr {$core_x1 - ceil($sram_2p_width / $site_width) * $site_width}]
set west_x [expr {$east_x - ceil(($sram_2p_width + 2 * $macro_halo) / $site_width) * $site_width}]
set upper_y [expr {$core_y1 - $sram_2p_height}]
set lower_y [expr {$upper_y - $channel - $sram_2p_height}]
place_macro -macro_name u_core.u_line3.u_ffifo.u_ram.u_macro -location [list $west_x $upper_y] -orientation R0 -exact
place_macro -macro_name u_core.u_line2.u_ffifo.u_ram.u_macro -location [list $east_x $upper_y] -orientation R0 -exact
place_macro -macro_name u_core.u_line1.u_ffifo.u_ram.u_macro -location [list $west_x $lower_y] -orientation MX -exact
place_macro -macro_name u_core.u_line0.u_ffifo.u_ram.u_macro -location [list $east_x $lower_y] -orientation MX -exact
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Cut rows under macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Remove rows from the notch
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y0 [ord::dbu_to_microns [$box yMin]]
    set row_x1 [ord::dbu_to_microns [$box xMax]]
    if {$row_y0 >= $notch_y1 || $row_x1 <= $notch_x0} continue
    set row_x0 [ord::dbu_to_microns [$box xMin]]
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set sites [expr {int(floor(($notch_x0 - $row_x0) / $site_width))}]
    if {$sites > 0} {
        odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites \
            [ord::microns_to_dbu $site_width]
    }
}

# Keep signal routing out of the notch, around wf_ana and its pins
# The blockage stops 1 um below the notch top, so the supply rail of the first row above it keeps its vias.
set ana_box [$ana getBBox]
set ana_x0 [ord::dbu_to_microns [$ana_box xMin]]
set ana_y0 [ord::dbu_to_microns [$ana_box yMin]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    odb::dbObstruction_create $block $tech_layer [ord::microns_to_dbu $notch_x0] [ord::microns_to_dbu $core_y0] \
        [ord::microns_to_dbu $ana_x0] [ord::microns_to_dbu [expr {$notch_y1 - 1.0}]]
    odb::dbObstruction_create $block $tech_layer [ord::microns_to_dbu $ana_x0] [ord::microns_to_dbu $core_y0] \
        [ord::microns_to_dbu $core_x1] [ord::microns_to_dbu $ana_y0]
}

# Keep logic out of the channel mouths
# The east end of each line channel and the west end of the scheduler channel get soft blockages, so
# the placer leaves room there for the wires that enter and leave the channel.
proc soft_blockage {x0 y0 x1 y1} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
    $blockage setSoft
}
set column_x1 [expr {$core_x0 + $sram_1p_width}]
for {set line 0} {$line < 4} {incr line} {
    lassign $channel_box($line) y0 y1
    soft_blockage [expr {$column_x1 - $mouth_depth}] $y0 [expr {$column_x1 + $macro_halo}] $y1
}
soft_blockage [expr {$west_x - $macro_halo}] [expr {$lower_y + $sram_2p_height}] [expr {$west_x + $mouth_depth}] $upper_y

write_db $build_dir/floorplan/windflower.odb
puts "floorplan: wrote $build_dir/floorplan/windflower.odb"
