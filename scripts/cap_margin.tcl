# Capacitance margin report: every driver pin at 90% or more of its Liberty capacitance limit at slow
# Usage: CAP_ODB=<database> CAP_SPEF=<slow parasitics> CAP_LIST=<output> openroad -exit scripts/cap_margin.tcl
# A design-wide limit of 0.27 pF (90% of the drive-1 cells' 0.3 pF) lists the candidates, since the tighter of
# two limits is the one judged; scripts/cap_margin.py then holds each candidate to its own cell's limit.
source flow/settings.tcl
set_thread_count 4
set ::env(FLOW_MODE) func
set ::env(FLOW_CORNER) slow
source flow/corner.tcl
read_db $::env(CAP_ODB)
set ::clock_tree_built 1
source flow/scenes.tcl
read_spef $::env(CAP_SPEF)
set_max_capacitance 0.27 [current_design]
sta::with_output_to_variable report { report_check_types -max_capacitance -violators -digits 4 }
set out [open $::env(CAP_LIST) w]
set count 0
foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)} $line -> pin limit cap slack]} {
        set pin_object [get_pins -quiet $pin]
        if {$pin_object eq ""} {
            # a top-level port
            puts $out "$pin port - $cap"
        } else {
            set cell [get_property [get_cells -of_objects $pin_object] ref_name]
            puts $out "$pin $cell [get_property $pin_object lib_pin_name] $cap"
        }
        incr count
    }
}
close $out
puts "cap margin: $count pins at 0.27 pF or more written to $::env(CAP_LIST)"
