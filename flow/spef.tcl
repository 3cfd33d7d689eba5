# Corner parasitics

# Extract with the platform's rules and write one SPEF for each corner
# The rules are nominal. Sign-off scales every capacitance by 1.12 at slow and 0.88 at fast through the
# SPEF's capacitance unit, and so does the flow: on run 014's layout at fast, the flow's nominal SPEF read
# -0.219 ns of hold where the scaled one read sign-off's -0.165 ns.
proc write_corner_spefs {prefix} {
    global platform_dir
    if {![info exists ::spef_corner_defined]} {
        define_process_corner -ext_model_index 0 X
        set ::spef_corner_defined 1
    }
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $prefix.spef
    set channel [open $prefix.spef]
    set text [read $channel]
    close $channel
    foreach corner {slow typ fast} scale {1.12 1 0.88} {
        if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" corner_text]} {
            error "spef: no capacitance unit of 1 PF in $prefix.spef"
        }
        set channel [open ${prefix}_$corner.spef w]
        puts -nonewline $channel $corner_text
        close $channel
    }
}
