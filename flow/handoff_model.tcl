# Windflower timing model at one corner
source flow/settings.tcl
set_thread_count 1

set corner $::env(HANDOFF_CORNER)
set final_dir $::env(HANDOFF_FINAL)
set handoff_dir $::env(HANDOFF_DIR)
set model_sdc $::env(HANDOFF_WORK)/model_func_$corner.sdc

# Kit views of the corner
set typ_liberty_files [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $kit_dir/sg13g2_sram/lib/${sram_1p}_typ_1p20V_25C.lib \
    $kit_dir/sg13g2_sram/lib/${sram_2p}_typ_1p20V_25C.lib \
    views/wf_ana_typ_1p20V_25C.lib]
set role [lindex [split $corner _] 0]
foreach lib [set ${role}_liberty_files] { read_liberty $lib }

# Read the final database and the corner's parasitics
read_db $final_dir/windflower.odb
read_spef $handoff_dir/windflower_$corner.spef
puts "model: $corner, parasitics from $handoff_dir/windflower_$corner.spef"

# Write the function constraints for the model
# The model leaves out the board's driving cell and the forwarded clock clk_out. With the driving cell, every
# input arc and the clock insertion delays carry the buffer's delay into the pad (0.25 to 0.30 ns at slow on
# run 014), which the user's own drive then counts a second time. With clk_out on out_clk, the model writes
# out_clk's arcs from out_clk itself and loses the delay from clk_core. Port delays, loads and derates need no
# edit, because the model writer sets them aside.
set input [open $handoff_dir/windflower_func.sdc]
set output [open $model_sdc w]
set dropped {driving 0 forwarded 0}
foreach line [split [read $input] "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        dict incr dropped driving
        continue
    }
    if {[regexp {\mclk_out\M} $line] && ![regexp {^\s*#} $line]} {
        dict incr dropped forwarded
        continue
    }
    puts $output $line
}
close $input
close $output
if {[dict get $dropped driving] == 0 || [dict get $dropped forwarded] == 0} {
    error "model: expected the driving cell and clk_out in the function constraints, left out $dropped"
}
puts "model: [dict get $dropped driving] driving cell and [dict get $dropped forwarded] clk_out lines left out"

# Read the constraints with the clock trees propagated
set ::clock_tree_built 1
read_sdc $model_sdc
report_checks -path_delay max -group_path_count 1 -format end

# Write the model
write_timing_model -library_name windflower_$corner -cell_name windflower $::env(HANDOFF_MODEL)
puts "model: wrote $::env(HANDOFF_MODEL)"
