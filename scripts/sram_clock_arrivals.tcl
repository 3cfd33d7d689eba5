# Each SRAM clock pin's clk_core arrival at slow, on a layout and its slow parasitics
# Usage: CLOCK_ODB=<database> CLOCK_SPEF=<parasitics> openroad -exit scripts/sram_clock_arrivals.tcl
# The arrivals are the mean of the early and late arrival, as make clock-check takes them for the SRAM spread,
# sorted from the earliest, with each SRAM's place.
source flow/settings.tcl
set_thread_count 4
set ::env(FLOW_MODE) func
set ::env(FLOW_CORNER) slow
source flow/corner.tcl
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
source flow/scenes.tcl
read_spef $::env(CLOCK_SPEF)
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set rows {}
dict for {pin corners} [dict get [::clock_arrival::latencies {}] clk_core] {
    if {[[[$pin instance] cell] name] ni [::clock_arrival::macros]} continue
    set inst [$block findInst [get_full_name [$pin instance]]]
    lassign [$inst getLocation] x y
    dict for {corner time} $corners {
        lappend rows [list [sta::time_sta_ui $time] [get_full_name $pin] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
}
if {[llength $rows] == 0} { error "sram_clock_arrivals: no SRAM clock pin on clk_core" }
foreach row [lsort -real -index 0 $rows] {
    lassign $row time name x y
    puts [format "sram %-48s %.3f ns  at (%.0f, %.0f) um" $name $time $x $y]
}
