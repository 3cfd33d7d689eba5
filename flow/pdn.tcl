# Windflower power grid
source flow/settings.tcl
set_thread_count $thread_count

foreach lib $slow_liberty_files { read_liberty $lib }
read_db $build_dir/scan/windflower.odb
set block [ord::get_db_block]

# Join supply pins to their nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The ring on TopMetal1 and TopMetal2 takes its supply from the VDD and VSS pads. TopMetal1 straps run
# down to the Metal1 rails and TopMetal2 straps cross them. Metal5 runs the same way as the rails in
# this kit, so it only joins them through the TopMetal1 straps. The ring's two 10 um lines run side by
# side around the core, so they are 5 um apart: the kit's rule TM2.bR asks that space beside a TopMetal2
# line wider than 5 um over a run of more than 50 um, and TopMetal1 is kept the same.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {10.0 10.0} -spacings {5.0 5.0} \
    -core_offsets {6.0 6.0} -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 60.0 -offset 15.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 60.0 -offset 15.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Reorder SRAM grid
# Their VDD!, VDDARRAY! and VSS! pins are upright Metal4 stripes, so Metal5 straps cross them and
# carry the supply up to the TopMetal1 straps above.
define_pdn_grid -name sram_1p -macro -cells $sram_1p -grid_over_boundary
add_pdn_stripe -grid sram_1p -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram_1p -layers {Metal4 Metal5}
add_pdn_connect -grid sram_1p -layers {Metal5 TopMetal1}

# Frame FIFO grid
# These SRAMs sit farthest from the core supply pads, beyond the east edge's pad-free stretch beside the
# notch, so their Metal5 straps are twice as dense.
define_pdn_grid -name sram_2p -macro -cells $sram_2p -grid_over_boundary
add_pdn_stripe -grid sram_2p -layer Metal5 -width 2.0 -pitch 10.0 -offset 5.0
add_pdn_connect -grid sram_2p -layers {Metal4 Metal5}
add_pdn_connect -grid sram_2p -layers {Metal5 TopMetal1}

# Analog block grid
# wf_ana's supply pins are Metal5 stripes, which the TopMetal1 straps cross.
define_pdn_grid -name analog -macro -instances u_ana -grid_over_boundary
add_pdn_connect -grid analog -layers {Metal5 TopMetal1}

pdngen

# Check every supply pin
foreach net {VDD VSS} { check_power_grid -net $net }
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            incr open
        }
    }
}
if {$open > 0} { error "pdn: $open supply pins are not connected" }

write_db $build_dir/pdn/windflower.odb
puts "pdn: wrote $build_dir/pdn/windflower.odb"
