# Windflower ECO: detailed routing of the nets that an ECO session touched
# Detailed routing of the touched nets
# Should the router still stop with DRT-1010 on a non-orthogonal wire piece, which an extraction in this
# session would leave at patched pins, or with DRT-0206 on a net whose wires it reads as broken, that net
# loses its wiring and the route runs again. DRT-0206 came in run 016's slow session on the trunks that the
# fast session had routed again with antenna diodes (core_clk_core, clk_core_sram_west_mid_*_out), and
# then every trunk is routed again.
proc route_touched {} {
    global build_dir block
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        set log $build_dir/logs/eco_route_attempt.log
        set command [list detailed_route -droute_end_iter 64 -output_drc $build_dir/reports/eco_violations.rpt -verbose 1]
        if {![catch {tee -file $log $command} message]} {
            return
        }
        set channel [open $log]
        set text [read $channel]
        close $channel
        set nets {}
        foreach {match name} [regexp -all -inline -line {DRT-1010\].* on net (\S+)$} $text] {
            lappend nets $name
        }
        # The router prints the broken nets outside its log, so every trunk is routed again
        if {[regexp {DRT-0206} $text]} {
            foreach net [$block getNets] {
                if {[$net getNonDefaultRule] ne "NULL"} { lappend nets [$net getName] }
            }
        }
        set nets [lsort -unique $nets]
        if {[llength $nets] == 0} { error "eco: detailed route failed: $message" }
        foreach name $nets {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
            if {$net eq "NULL"} { error "eco: no net $name to route again" }
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        puts "eco: route attempt $attempt stopped on the wires of [llength $nets] nets ([join $nets {, }]), routing them again"
    }
    error "eco: detailed route still fails after 4 attempts"
}
