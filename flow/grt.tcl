# Windflower global routing
# GRT_STEP picks the session: setup repair at slow, hold repair at fast and then typical, and the finish
# at slow, each on global-route parasitics. GRT_INPUT and GRT_OUTPUT name the databases under the build folder.
source flow/settings.tcl
set_thread_count $thread_count

source flow/corner.tcl
read_db $build_dir/$::env(GRT_INPUT)
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/rc.tcl
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set grt_step $::env(GRT_STEP)

set step_start [clock seconds]
proc step_done {name} {
    puts [format "grt: %s %s took %d s" $::grt_step $name [expr {[clock seconds] - $::step_start}]]
    set ::step_start [clock seconds]
}

# Keep repair off the pad nets and the forwarded clock
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { set_dont_touch [get_nets [$net getName]] }
}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { set_dont_touch [get_nets [$net getName]] }
}

# Remove the rebuffer chains of the setup session's repair
# This runs ahead of the global route: in run 015, remove_buffers on a globally routed database stopped
# OpenROAD with a segmentation fault in the global router's net removal (grt::GlobalRouter::removeNet).
if {$grt_step eq "finish"} {
    source flow/rebuffer_chains.tcl
    remove_rebuffer_chains
}

# Route globally
source flow/layers.tcl
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/grt_congestion_$grt_step.rpt -verbose
estimate_parasitics -global_routing
step_done "global route"

switch $grt_step {
    setup {
        # Repair slew, capacitance and setup
        # Buffer removal is skipped so that the hold buffers of the placement sessions stay. On run 014's
        # layout the extracted capacitance of the 1,670 nets over 100 fF at global route was 0.954 times the
        # estimate at the median, 1.252 at the 90th percentile and 1.757 at the 99th, so slew and
        # capacitance are repaired with a 25% margin. The nets beyond that, which had missed at sign-off,
        # were reset nets and SRAM nets that routed around the SRAMs (up to 3.13 times), and placement now
        # builds those by intent.
        repair_design -slew_margin 25 -cap_margin 25
        repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal
    }
    hold {
        # Repair hold
        # Placement estimates had shown u_line0.u_rbuf.u_ram0's clock pin early, and it came out the SRAM
        # branch's latest once routed (run 014: -0.165 ns at fast on its inputs). Hold is repaired again here
        # at fast and typical on global-route parasitics, with a margin for the rest of the gap to extraction.
        # repair_timing -hold routed again after every buffer it put in, and spent 27 minutes on 50 endpoints
        # in run 016's first attempt, so each round here puts a buffer in front of every endpoint still short
        # and the changed nets are routed once a round.
        set hold_margin [expr {$flow_corner eq "fast" ? 0.08 : 0.05}]
        set hold_buffers 0
        for {set round 1} {$round <= 4} {incr round} {
            set endpoints {}
            foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
                if {[[$path_end pin] is_top_level_port]} continue
                set iterm [sta::sta_to_db_pin [$path_end pin]]
                if {$iterm eq "NULL" || $iterm eq ""} continue
                lappend endpoints [list $iterm [sta::time_sta_ui [$path_end slack]]]
            }
            puts [format "grt: hold round %d, %d endpoints under %.2f ns" $round [llength $endpoints] $hold_margin]
            if {[llength $endpoints] == 0} break
            global_route -start_incremental
            foreach endpoint $endpoints {
                lassign $endpoint iterm slack
                set master [expr {$hold_margin - $slack > 0.1 ? "sg13g2_dlygate4sd2_1" : "sg13g2_buf_1"}]
                set name grt_hold_${flow_corner}_[incr hold_buffers]
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
                set buffered_net [odb::dbNet_create $block ${name}_net]
                set net [$iterm getNet]
                $iterm disconnect
                [$buffer findITerm A] connect $net
                [$buffer findITerm X] connect $buffered_net
                $iterm connect $buffered_net
                set box [$iterm getBBox]
                $buffer setLocation [$box xMin] [$box yMin]
                $buffer setPlacementStatus PLACED
            }
            global_connect
            detailed_placement
            global_route -end_incremental
            estimate_parasitics -global_routing
        }
        puts "grt: $hold_buffers hold buffers at $flow_corner"

        # Upsize the clock buffers whose sinks see over 130 ps at typical
        # Sign-off holds every clock pin to 150 ps at typical, and one pin read 152.85 ps in run 014 (a
        # PTM-TC register behind a tree leaf). The target keeps 20 ps for the gap to extraction.
        if {$flow_corner eq "typ"} {
            set next_size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
                sg13g2_buf_8 sg13g2_buf_16}
            for {set pass 1} {$pass <= 3} {incr pass} {
                set drivers [dict create]
                set worst 0.0
                set slow_pins {}
                foreach pin [all_registers -clock_pins] {
                    set slew [get_property $pin slew_max]
                    set worst [expr {max($worst, $slew)}]
                    if {$slew <= 0.130} continue
                    lappend slow_pins [list [get_full_name $pin] $slew]
                    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
                        dict set drivers [get_full_name [get_cells -of_objects $driver]] $slew
                    }
                }
                set upsized 0
                dict for {name slew} $drivers {
                    set master [get_property [get_cells $name] ref_name]
                    if {![dict exists $next_size $master]} {
                        puts [format "grt: clock pin slew %.3f ns behind %s (%s), not a buffer" $slew $name $master]
                        continue
                    }
                    replace_cell [get_cells $name] [dict get $next_size $master]
                    incr upsized
                }
                foreach entry [lrange [lsort -real -decreasing -index 1 $slow_pins] 0 9] {
                    puts [format "grt: clock pin %s slew %.3f ns" {*}$entry]
                }
                puts [format "grt: clock slew pass %d, worst clock pin %.3f ns at typical, %d buffers upsized" $pass $worst $upsized]
                if {$upsized == 0} break
                estimate_parasitics -global_routing
            }
        }
    }
    finish {
        # Repair the setup that hold buffers took at slow
        repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
        global_route -start_incremental
        detailed_placement
        global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_finish_repair.rpt
        step_done "setup repair"

        # Place and lock the decap, then fill the rows, ahead of detailed routing
        # Decap placed after detailed routing broke the Metal1 spacing rule M1.b beside some cells.
        source flow/decap.tcl
        # Legalize once more, because filler placement works on the grid of the last legalization. Without
        # this step it filled over the decap, and check_placement stopped the stage (DPL-0033).
        detailed_placement
        step_done "decap"
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        check_placement -verbose
        global_connect
        step_done "filler placement"

        # Report timing and the trees at global route
        estimate_parasitics -global_routing
        set report_stage grt
        source flow/timing_report.tcl
        set clock_report_file $build_dir/reports/clock_tree_grt.txt
        source flow/clock_report.tcl
        report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/grt_electrical.txt
        write_db $build_dir/$::env(GRT_OUTPUT)
        exit
    }
    default { error "grt: unknown step $grt_step" }
}

# Route the changed nets
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_${grt_step}_repair.rpt
step_done "repair"

set report_stage grt_${grt_step}
source flow/timing_report.tcl
write_db $build_dir/$::env(GRT_OUTPUT)
