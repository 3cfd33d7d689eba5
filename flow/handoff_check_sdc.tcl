# Windflower constraints read-back
source flow/settings.tcl
sta::set_thread_count 1
set root [pwd]

# Read the netlist at the slow corner
foreach lib $slow_liberty_files { read_liberty $lib }
read_verilog $::env(HANDOFF_NETLIST)
link_design windflower
set ::clock_tree_built 1

# Read the constraints from the given folder and write them back
# Each run holds one set of constraints. With two modes read in one run, write_sdc wrote the last one for both.
set sdc [file normalize $::env(HANDOFF_SDC)]
cd $::env(HANDOFF_FOLDER)
read_sdc $sdc
cd $root
write_sdc -no_timestamp $::env(HANDOFF_OUTPUT)
set file [open $::env(HANDOFF_OUTPUT)]
set lines [llength [split [read $file] "\n"]]
close $file
puts "check_sdc: read $sdc in [file normalize $::env(HANDOFF_FOLDER)], $lines lines written back"
