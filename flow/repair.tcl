# Extracted timing of the routed design
#
# The timing repair after detailed routing runs inside the routing session
# (flow/route_repair.tcl, sourced by flow/route.tcl and eco/route_eco.tcl), where the global
# routes are still at hand. This stage reads the routed database in a new session, extracts
# it as the views do, reports its slack and clock figures, and writes the database that
# the fill stage takes.

source flow/config.tcl
source flow/layout_config.tcl
source flow/route_config.tcl
set_thread_count $threads
source flow/libraries.tcl
read_db $out_dir/route.odb
set reports $out_dir/reports
file mkdir $reports

set ::clock_tree_built 1
set scan_free 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source flow/clock_report.tcl
source flow/route_repair.tcl
read_routed_slack repair

write_db $out_dir/repair.odb
puts "repair: wrote $out_dir/repair.odb"
