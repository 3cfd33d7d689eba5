# Clock tree report
# The mean-arrival helpers of the sign-off command's SDC library measure each register's clock latency
source /opt/signoff/sdc.tcl

# Collect each register's and SRAM's clock latency from its clock pad, per scene
# These latencies are the mean of the early and late arrival, which the SRAM lead and spread are planned on.
set clock_report_file [expr {[info exists clock_report_file] ? $clock_report_file : "$build_dir/reports/clock_tree.txt"}]
set latencies [::clock_arrival::latencies {}]
set report [open $clock_report_file w]
set clock_misses {}
set summary {}
puts $report [format "%-10s %-11s %-9s %6s %8s %8s %8s %8s" clock corner sinks count min_ns mean_ns max_ns skew_ns]
foreach clock [lsort [dict keys $latencies]] {
    set groups {}
    dict for {pin corners} [dict get $latencies $clock] {
        set kind [expr {[[[$pin instance] cell] name] in [::clock_arrival::macros] ? "sram" : "register"}]
        dict for {corner time} $corners { dict lappend groups [list $flow_corner $kind] [sta::time_sta_ui $time] }
    }
    foreach key [lsort [dict keys $groups]] {
        lassign $key corner kind
        set values [dict get $groups $key]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict set summary $clock $corner $kind [list $low $mean $high]
        puts $report [format "%-10s %-11s %-9s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner $kind \
            [llength $values] $low $mean $high [expr {$high - $low}]]
    }
}

# Take each register's late arrival for the insertion bound
# The targets hold at slow with 5% OCV, so insertion is judged at the late, derated arrival.
set late_insertion {}
set macro_names [::clock_arrival::macros]
foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $macro_names} continue
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    dict for {key time} [::clock_arrival::edges $vertex $edge max] {
        set clock [lindex $key 0]
        set time [sta::time_sta_ui $time]
        if {![dict exists $late_insertion $clock] || $time > [dict get $late_insertion $clock]} {
            dict set late_insertion $clock $time
        }
    }
}

# Check late insertion against 3.5 ns and the SRAM lead against 1.0 to 1.5 ns at the slow corner
foreach clock [dict keys $summary] {
    foreach corner [dict keys [dict get $summary $clock]] {
        if {$corner ne "slow"} continue
        if {![dict exists $late_insertion $clock]} {
            lappend clock_misses "$clock has no late arrival at a register"
            continue
        }
        lassign [dict get $summary $clock $corner register] low mean high
        set late [dict get $late_insertion $clock]
        puts $report [format "%-10s %-11s late insertion %.3f ns" $clock $corner $late]
        if {$late > 3.5} { lappend clock_misses "$clock late insertion $late ns at $corner is over 3.5 ns" }
        if {[dict exists $summary $clock $corner sram]} {
            set lead [expr {$mean - [lindex [dict get $summary $clock $corner sram] 1]}]
            puts $report [format "%-10s %-11s SRAM lead %.3f ns" $clock $corner $lead]
            if {$lead < 1.0 || $lead > 1.5} { lappend clock_misses "$clock SRAM lead $lead ns at $corner is outside 1.0 to 1.5 ns" }

            # Bound the SRAM branch's spread
            # The SRAMs' address and data inputs get their hold from the lead, and an SRAM clocked after the
            # branch's mean loses that much of it. In run 014 the latest SRAM clock pin stood 0.368 ns after
            # the mean at slow (spread 0.609 ns), and that SRAM alone missed hold, by 0.165 ns at fast. With
            # the spread held to 0.15 ns at slow, no SRAM stands more than 0.15 ns from the mean, which takes
            # back over 0.2 ns of that loss at slow and about half as much at fast.
            lassign [dict get $summary $clock $corner sram] sram_low sram_mean sram_high
            set spread [expr {$sram_high - $sram_low}]
            puts $report [format "%-10s %-11s SRAM spread %.3f ns" $clock $corner $spread]
            if {$spread > 0.15} { lappend clock_misses "$clock SRAM clock pins spread over $spread ns at $corner, more than 0.15 ns" }
        }
    }
}
close $report

# Check the trunks' rule and that the clk_core pad net and the forwarded clock carry it
set trunk_rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
set report [open $clock_report_file a]
if {$trunk_rule eq "NULL"} {
    lappend clock_misses "no clock_trunk rule in the database"
} else {
    foreach layer_name {Metal2 Metal3 Metal4 Metal5} {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set layer_rule [$trunk_rule getLayerRule $layer]
        set width [ord::dbu_to_microns [$layer_rule getWidth]]
        set spacing [ord::dbu_to_microns [$layer_rule getSpacing]]
        set default_width [ord::dbu_to_microns [$layer getWidth]]
        set default_spacing [ord::dbu_to_microns [$layer getSpacing]]
        puts $report [format "trunk rule %-7s width %.3f um (%.2fx)  spacing %.3f um (%.2fx)" $layer_name \
            $width [expr {$width / $default_width}] $spacing [expr {$spacing / $default_spacing}]]
        if {$width < 2 * $default_width - 1e-6 || $spacing < 2 * $default_spacing - 1e-6} {
            lappend clock_misses "clock_trunk on $layer_name is under double width or spacing"
        }
    }
}
foreach {port pin} {clk_core p2c out_clk c2p} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm $pin] getNet]
        set rule [$net getNonDefaultRule]
        set rule_name [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
        puts $report [format "trunk net %-28s rule %s" [$net getName] $rule_name]
        if {$rule_name ne "clock_trunk"} { lappend clock_misses "[$net getName] has no clock_trunk rule" }
    }
}
foreach miss $clock_misses { puts $report "miss: $miss" }
close $report
puts "clock report: [llength $clock_misses] misses"
puts [read [set channel [open $clock_report_file]]][close $channel]
