# Windflower final database and hand-off views
source flow/settings.tcl
set_thread_count $thread_count

source flow/corner.tcl
read_db $build_dir/eco/windflower.odb
set ::clock_tree_built 1
source flow/scenes.tcl
set block [ord::get_db_block]

# Tie supply pins that no global connection reached
# global_connect passes over dont-touch instances, which left the register tree's delay cell
# (clk_core_register_delay) with its VDD and VSS pins on no net, and stopped the sign-off IR analysis.
set supply_nets [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
set tied {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {[dict exists $supply_nets $type] && [$iterm getNet] eq "NULL"
                && [[$iterm getMTerm] getName] in {VDD VSS}} {
            set keep [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm connect [dict get $supply_nets $type]
            $inst setDoNotTouch $keep
            lappend tied [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
puts "final: [llength $tied] supply pins tied: $tied"

# Trim the port pins to the pad pins' outer shape
# The floorplan puts each signal port's pin on Metal5 over its pad cell's pad pin, as that pin's bounding
# box. The analog pads' pad pin has a second shape at the core side (Metal2 and Metal3), so their box runs
# across the whole pad, over the pad cell's own supply buses on Metal5: sign-off's routing check read 12
# shorts between VDD, VSS and ana_vbg, ana_rext and ana_atest in run 013. The port pin keeps only the 3 um
# strip at the die edge, the pad pin's shape under the bond pad's connection, which is the whole box on
# every other pad. The pad nets carry no routing, so nothing else moves.
set die [$block getDieArea]
set strip [ord::microns_to_dbu 3.0]
set port_layer [[[ord::get_db] getTech] findLayer Metal5]
set trimmed {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set pad_pin ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { set pad_pin $iterm }
    }
    if {$pad_pin eq ""} { error "final: no pad on port [$bterm getName]" }
    set box [$pad_pin getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    set gaps [list [expr {$x1 - [$die xMin]}] left [expr {[$die xMax] - $x2}] right \
        [expr {$y1 - [$die yMin]}] bottom [expr {[$die yMax] - $y2}] top]
    set side [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
    switch $side {
        left { set x2 [expr {min($x2, $x1 + $strip)}] }
        right { set x1 [expr {max($x1, $x2 - $strip)}] }
        bottom { set y2 [expr {min($y2, $y1 + $strip)}] }
        top { set y1 [expr {max($y1, $y2 - $strip)}] }
    }
    if {[list $x1 $y1 $x2 $y2] eq [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $port_layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    lappend trimmed [$bterm getName]
}
puts "final: [llength $trimmed] port pins trimmed to the pad pin's outer strip: $trimmed"

# Write the database and layout before extraction, which drops the router's patches
write_db $build_dir/final/windflower.odb
write_def $build_dir/final/windflower.def
write_verilog $build_dir/final/windflower.v
write_verilog -include_pwr_gnd $build_dir/final/windflower_pg.v
write_sdc $build_dir/final/windflower_func.sdc

# Extract parasitics and write them for each corner
source flow/spef.tcl
write_corner_spefs $build_dir/final/windflower
read_spef $build_dir/final/windflower_$flow_corner.spef

# Report timing and the clock trees on the extracted layout
set report_stage final
source flow/timing_report.tcl
set clock_report_file $build_dir/reports/clock_tree.txt
source flow/clock_report.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/final_electrical.txt
