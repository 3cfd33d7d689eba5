# Windflower hold repair, one session for each mode and corner
source flow/settings.tcl
set_thread_count $thread_count

source flow/corner.tcl
read_db $build_dir/$::env(HOLD_INPUT)
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/rc.tcl
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Hold margin
# Run 010 repaired to 0.05 ns on placement estimates and left 0.047 ns to 0.15 ns of hold misses on the
# extracted layout, so the margin became 0.15 ns at the fast corner and 0.10 ns at the slow one. With
# those, run 013's final layout missed hold at fast by 0.052 ns (14 endpoints, address and data pins of
# u_line0.u_rbuf.u_ram0, whose clock pin had 0.13 ns of lead there), so the fast margin is 0.22 ns.
set hold_margin [expr {$flow_corner eq "fast" ? 0.22 : 0.10}]

# Keep repair off the pad nets and the trunks
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { set_dont_touch [get_nets [$net getName]] }
}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { set_dont_touch [get_nets [$net getName]] }
}

# Repair hold
# In shift mode the PHY and SPI flops take clk_core through the test clock muxes, below the core tree's
# leaves, so chain links from core flops into them need hold buffers that function mode never asks for.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin

# Delay the ports' paths where hold is still short
# Port budgets count from the clock's pin edge, so a path from an input pad to a register must be as long
# as that register's clock tree, and data must not reach an output pad ahead of the forwarded clock (the
# R6 finding of the design review). repair_timing left such misses at the ports in run 010. For each port
# that still misses, a delay cell goes in front of the register pin that ends its worst hold path, or
# between the logic and an output pad, one a round, as long as that endpoint's setup slack in this session
# keeps 1 ns.
proc worst_path {port_name delay} {
    set port [get_ports $port_name]
    set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $option $port -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} { return {} }
    set path_end [lindex $paths 0]
    return [list [sta::time_sta_ui [$path_end slack]] [get_full_name [$path_end pin]] [$path_end pin]]
}
proc endpoint_setup {endpoint} {
    set paths [find_timing_paths -to $endpoint -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} { return 1e30 }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}
proc port_pad {port_name} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port_name] getNet] getITerms] {
        set pad [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} { return $pad }
    }
    error "hold: no pad on port $port_name"
}
# Put a delay cell in front of an input pin: its net drives the cell, and the cell the pin alone
proc delay_pin {iterm name} {
    set block [ord::get_db_block]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] $name]
    if {$delay eq "NULL"} { error "hold: cannot create $name" }
    set delayed_net [odb::dbNet_create $block ${name}_net]
    set old_net [$iterm getNet]
    $iterm disconnect
    [$delay findITerm A] connect $old_net
    [$delay findITerm X] connect $delayed_net
    $iterm connect $delayed_net
    [$delay findITerm VDD] connect [$block findNet VDD]
    [$delay findITerm VSS] connect [$block findNet VSS]
    set core_box [$block getCoreArea]
    set box [$iterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_box xMin]), [$core_box xMax] - 10000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_box yMin]), [$core_box yMax] - 10000)}]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
}
# Port paths in shift mode get a larger target. In run 012 the scan inputs' paths (phy_data into the first
# flop of each chain) met hold by the margin here on placement estimates, and missed by 0.939 ns at slow and
# 0.494 ns at fast in sign-off on the extracted layout, where those flops' test-mode clock arrives later. The
# difference, rounded up, is added to the margin for port paths in this mode, as long as setup keeps 1 ns.
set port_margin $hold_margin
if {$flow_mode eq "shift"} {
    set port_margin [expr {$hold_margin + ($flow_corner eq "fast" ? 0.6 : 1.1)}]
}
puts "hold: port path target $port_margin ns"
set delay_cells 0
set held_back {}
for {set round 1} {$round <= 12} {incr round} {
    set inserted 0
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set port_name [get_full_name $port]
        if {[string match ana_* $port_name] || $port_name in $held_back} continue
        set worst [worst_path $port_name min]
        if {[llength $worst] == 0} continue
        lassign $worst slack endpoint endpoint_pin
        if {$slack >= $port_margin} continue
        set setup [endpoint_setup $endpoint_pin]
        if {$setup < 1.0} {
            puts [format "hold: %s hold slack %.3f ns at %s left, setup slack %.3f ns" $port_name $slack $endpoint $setup]
            lappend held_back $port_name
            continue
        }
        set name hold_${flow_scene}_[regsub -all {[^A-Za-z0-9_]} $port_name _]_$round
        if {$endpoint eq $port_name} {
            # Output port: the delay cell goes in front of the pad
            delay_pin [[port_pad $port_name] findITerm c2p] $name
        } else {
            # The database escapes the brackets of a bus register's name, so the pin is looked up from
            # the timing path itself
            set iterm [sta::sta_to_db_pin $endpoint_pin]
            if {$iterm eq "NULL" || $iterm eq ""} { error "hold: no database pin for $endpoint" }
            delay_pin $iterm $name
        }
        puts [format "hold: round %d, %s hold slack %.3f ns at %s, setup slack %.3f ns, delay cell %s" \
            $round $port_name $slack $endpoint $setup $name]
        incr delay_cells
        incr inserted
    }
    if {$inserted == 0} break
    estimate_parasitics -placement
}
puts "hold: $delay_cells delay cells on port paths, held back for setup: $held_back"

detailed_placement
check_placement -verbose
global_connect

set report_stage hold
source flow/timing_report.tcl

write_db $build_dir/$::env(HOLD_OUTPUT)
