# Clock tree probe on global-route parasitics
# Not a flow stage and not a check: it prints flow/clock_report.tcl's figures for a tree-stage database
# after a global route with the flow's layers and capacities, which the tree experiments under runs/ quote.
# Run from the project's root:
#   PROBE_ODB=<database> PROBE_REPORT=<report> openroad -no_splash -exit scripts/clock_grt_probe.tcl
source flow/settings.tcl
set_thread_count 4
set ::env(FLOW_MODE) func
set ::env(FLOW_CORNER) slow
source flow/corner.tcl
read_db $::env(PROBE_ODB)
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/rc.tcl
source flow/layers.tcl
global_route -congestion_iterations 100
estimate_parasitics -global_routing
set clock_report_file $::env(PROBE_REPORT)
source flow/clock_report.tcl
