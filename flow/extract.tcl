# Extract a routed database and write its nominal SPEF
#
# Run in a session of its own (flow/route_repair.tcl): extract_parasitics rewrites the
# wires it reads and drops the router's patches, which run 11's routed database lost that
# way (15,832 Metal2 minimum-area violations at sign-off).

source flow/config.tcl
source flow/layout_config.tcl
set_thread_count $threads
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
