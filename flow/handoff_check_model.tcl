# Windflower timing model read-back at one corner
source flow/settings.tcl
set_thread_count 1

set corner $::env(HANDOFF_CORNER)
set liberty $::env(HANDOFF_LIBERTY)
set work $::env(HANDOFF_WORK)
set failures {}
proc miss {message} {
    lappend ::failures $message
    puts "check_model: FAIL $message"
}

# Read the kit's technology, the die abstract and the model
# The corner's standard cells give the board's driving cell that the function constraints name.
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $::env(HANDOFF_LEF)
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $liberty
puts "check_model: $corner, model $liberty"

# Hold the abstract's pins to the model's
set master [[ord::get_db] findMaster windflower]
if {$master eq "NULL"} { error "check_model: no windflower macro in $::env(HANDOFF_LEF)" }
set cell [get_lib_cells */windflower]
if {[llength $cell] != 1} { error "check_model: [llength $cell] windflower cells in the Liberty read" }
set abstract_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict set abstract_pins [$mterm getName] [string map {INPUT input OUTPUT output INOUT bidirect} [$mterm getIoType]]
}
set model_pins {}
set names [lmap pin [get_lib_pins -of_objects $cell] { get_property $pin name }]
foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_property $pin name]
    # Skip the bus entries, whose bits follow them
    if {[lsearch -glob $names "$name\\\[*"] >= 0} continue
    dict set model_pins $name [get_property $pin direction]
}
set differing [lmap name [dict keys $abstract_pins] {
    if {![dict exists $model_pins $name] || [dict get $model_pins $name] eq [dict get $abstract_pins $name]} continue
    set name
}]
if {[llength $differing]} { miss "pins of another direction in the model: $differing" }
set abstract_pins [dict keys $abstract_pins]
set model_pins [dict keys $model_pins]
set only_abstract [lmap name $abstract_pins { if {$name in $model_pins} continue; set name }]
set only_model [lmap name $model_pins { if {$name in $abstract_pins} continue; set name }]
if {[llength $only_abstract] || [llength $only_model]} {
    miss "pins only in the abstract: $only_abstract, only in the model: $only_model"
}
puts "check_model: [llength $abstract_pins] signal pins in the abstract, [llength $model_pins] in the model"

# Link the board wrapper around the chip
read_verilog $::env(HANDOFF_WRAPPER)
link_design windflower_board
set chips [get_cells -hierarchical *]
if {[llength $chips] != 1 || [get_property [lindex $chips 0] ref_name] ne "windflower"} {
    miss "the wrapper holds [llength $chips] instances, not one windflower"
}

# Write the function constraints at the board
# Commands on the chip's inner pins and on the kit's pad cells have nothing to find at the board, so they
# and the commands that use what they set are left out; each is listed.
set input [open $::env(HANDOFF_SDC)]
set board_sdc [open $work/board_func_$corner.sdc w]
set inner {}
set left_out 0
foreach line [split [read $input] "\n"] {
    set uses_inner [regexp {get_pins|get_lib_cells} $line]
    foreach name $inner {
        if {[string first "\$$name" $line] >= 0} { set uses_inner 1 }
    }
    if {$uses_inner && ![regexp {^\s*#} $line]} {
        if {[regexp {^\s*set\s+(\w+)\s} $line -> name]} { lappend inner $name }
        puts "check_model: left out at the board: [string trim $line]"
        incr left_out
        continue
    }
    puts $board_sdc $line
}
close $input
close $board_sdc

# Time the chip from its model
set ::clock_tree_built 1
read_sdc $work/board_func_$corner.sdc
report_checks -path_delay max -group_path_count 2 -fields {slew cap input_pins} -digits 3
report_checks -path_delay min -group_path_count 2 -digits 3
report_clock_properties

# Count the constrained paths by capture clock
set clocks_with_paths {}
foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
    set count 0
    foreach end $ends {
        set clock [$end target_clk]
        if {$clock ne "NULL"} { dict lappend clocks_with_paths $side [get_name $clock] }
        incr count
    }
    puts "check_model: $count $side paths"
    if {$count == 0} { miss "no $side paths" }
}
foreach clock [get_clocks *] {
    set name [get_name $clock]
    foreach side {max} {
        if {![dict exists $clocks_with_paths $side] || $name ni [dict get $clocks_with_paths $side]} {
            miss "no $side path captured by $name"
        }
    }
}

# Take the worst setup and hold paths
foreach side {max min} {
    set worst [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : ""}]
    puts "check_model: worst $side slack $slack ns"
    if {![string is double -strict $slack]} { miss "no $side slack at the board" }
}

# List the unconstrained endpoints
# The analog ports carry no timing, as the function constraints leave them, and out_clk is the forwarded
# clock's source. The chip's reset has no input delay, only a bound, so its pin counts when a path to it
# is found.
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
}
sta::with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
puts "check_model: check_setup\n$text"
set unconstrained {}
foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} continue
    if {[string match ana_* $name] || $name in $sources} continue
    set pins [get_pins -quiet $name]
    if {[llength $pins] && [llength [find_timing_paths -to $pins -path_delay max]]} {
        puts "check_model: $name is bounded: [get_property [lindex [find_timing_paths -to $pins] 0] slack] ns"
        continue
    }
    lappend unconstrained $name
}
if {[llength $unconstrained]} { miss "unconstrained endpoints: $unconstrained" }

if {[llength $failures]} {
    puts "check_model: FAILED with [llength $failures] failures"
    exit 1
}
puts "check_model: pass, $corner"
