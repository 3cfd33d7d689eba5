# Windflower wire parasitics for placement-based and global-route estimates
# Sign-off times the slow corner with the extracted capacitance times 1.12 and the fast corner with 0.88
# (the kit's extraction rules are nominal only). Run 010's flow met setup at slow on nominal extraction and
# missed it by 0.225 ns at sign-off, so each session scales the platform's layer and wire capacitances to
# its corner's factor. The platform's resistances stand.
set rc_corner [expr {[info exists flow_corner] ? $flow_corner : "slow"}]
set rc_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $rc_corner]
set rc_file [open $platform_dir/setRC.tcl]
set rc_lines 0
foreach rc_line [split [read $rc_file] "\n"] {
    if {![regexp {^\s*set_(layer|wire)_rc\s} $rc_line]} continue
    if {[regexp {^(.*-capacitance\s+)(\S+)(.*)$} $rc_line -> head capacitance tail]} {
        set rc_line "$head[expr {$capacitance * $rc_scale}]$tail"
    }
    eval $rc_line
    incr rc_lines
}
close $rc_file
if {$rc_lines < 10} { error "rc: only $rc_lines settings read from $platform_dir/setRC.tcl" }
puts "rc: $rc_lines wire settings, capacitance x$rc_scale for the $rc_corner corner"
