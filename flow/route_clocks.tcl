# Port register clocks on the global routes

source flow/config.tcl
source flow/layout_config.tcl
source flow/route_config.tcl
set_thread_count $threads
source flow/libraries.tcl
read_db $out_dir/global_route.odb
set ::clock_tree_built 1
set scan_free 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source flow/parasitics.tcl
source flow/clock_report.tcl
set_dont_use $dont_use_cells
set reports $out_dir/reports
file mkdir $reports

# Route clocks on the signal layers, without the tree's wide rule. Clock nets held to Metal4
# and Metal5 or to double spacing were detoured around the busy middle of the core, by up to
# ten times their length.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "route_clocks: wide rule taken off $cleared clock nets"
set bottom_layer [lindex $signal_layers 0]
set top_layer [lindex $signal_layers end]
set_routing_layers -signal $bottom_layer-$top_layer -clock [join $clock_layers -]

# Reserve part of each layer for the detailed router. Metal2 carries most pin access, so a
# crowded Metal2 slows detailed routing far more than it helps global routing.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally for the estimate
global_route -critical_nets_percentage 0 -congestion_iterations 50 -congestion_report_file $reports/route_clocks_congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_figures route_clocks_before

# Bring port register clocks into sign-off's window and split slow register clock nets on
# this estimate. Run 14's first extraction was met but for port registers of clk_core and
# clk_cap 0.57 and 0.60 ns after their clock's mean. Moving them after detailed routing
# put up to 30 register clock pins on one net, and moving every one beyond 0.3 ns here
# loaded the nets above so that the other clk_cap port registers came 1.03 ns after the
# mean, so only registers beyond 0.45 ns move (runs/r14_clock_gates_and_margins.rst).
source flow/route_repair.tcl
set ::repair_tag route_global
global_route -start_incremental
detailed_placement
delay_early_port_registers $route_port_skew_target
split_slow_clock_nets $global_clock_split_slew
advance_late_port_registers $route_port_skew_target
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_clocks_congestion_moved.rpt
global_connect
estimate_parasitics -global_routing
report_clock_figures route_clocks

# The reconnected clock pins leave the estimator inconsistent, and the next repair in the
# same session stopped with EST-0104, so the route stage reads this database afresh
write_db $out_dir/route_clocks.odb
puts "route_clocks: wrote $out_dir/route_clocks.odb"

