# Windflower extraction in a session of its own
# Extraction rewrites the wires at pins that the router patched, and a later detailed route in the same
# session then stops on them (DRT-1010), so every stage that routes again reads parasitics extracted here.
source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/$::env(EXTRACT_INPUT)
source flow/spef.tcl
write_corner_spefs $build_dir/$::env(EXTRACT_OUTPUT)
