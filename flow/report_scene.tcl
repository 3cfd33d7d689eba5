# Windflower timing of one scene on the final layout
source flow/settings.tcl
set_thread_count $thread_count

source flow/corner.tcl
read_db $build_dir/final/windflower.odb
set ::clock_tree_built 1
source flow/scenes.tcl
read_spef $build_dir/final/windflower_$flow_corner.spef

set report_stage final
source flow/timing_report.tcl
