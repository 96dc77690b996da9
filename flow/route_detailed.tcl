# Global and detailed routing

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
puts "route: wide rule taken off $cleared clock nets"
set bottom_layer [lindex $signal_layers 0]
set top_layer [lindex $signal_layers end]
set_routing_layers -signal $bottom_layer-$top_layer -clock [join $clock_layers -]

# Reserve part of each layer for the detailed router. Metal2 carries most pin access, so a
# crowded Metal2 slows detailed routing far more than it helps global routing.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Diodes at the SRAM pins, whose abstracts carry no antenna values (flow/macro_diodes.tcl)
source flow/macro_diodes.tcl
macro_pin_diodes
detailed_placement
check_placement -verbose
global_connect

# Route the repaired design globally again. Timing-driven rerouting of critical nets is left
# off, because with it the overflow did not clear in 50 iterations.
global_route -critical_nets_percentage 0 -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_figures route_global
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 900 -display_option {"Heat Maps/Routing Congestion" true} -display_option {"Nets/*" false} \
  $reports/route_congestion.png

source flow/route_repair.tcl

# Repair again where this routing misses the margins of the global-route stage
for {set round 0} {$round < $global_repair_rounds} {incr round} {
  set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts "route: repair round $round, worst setup [format %.3f $setup_slack] ns, worst hold [format %.3f $hold_slack] ns"
  if {$setup_slack >= $global_setup_margin / 2 && $hold_slack >= $global_hold_margin / 2} break
  set clock_cells [memory_clock_names]
  global_route -start_incremental
  repair_design -slew_margin $global_slew_margin -cap_margin $global_cap_margin
  repair_timing -setup -setup_margin $global_setup_margin -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $global_hold_margin -max_iterations $route_hold_iterations -verbose
  legalize_with_clocks_held $clock_cells
  global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
  global_connect
  estimate_parasitics -global_routing
}
report_clock_figures route_global_repaired

# Delay early port registers, split slow register clock nets and trim the memory clock
# delays on this estimate, after the last repair. Run 14's first extraction was met but for
# port registers of clk_core and clk_cap 0.57 and 0.60 ns after their clock's mean
# (runs/r14_clock_gates_and_margins.rst), and the repair rounds above moved SRAM clock pins
# by up to 0.9 ns in run 19's global-route stage. Only port registers beyond 0.45 ns are
# delayed.
set clock_cells [memory_clock_names]
set ::repair_tag route_global
global_route -start_incremental
detailed_placement
delay_early_port_registers $route_port_skew_target
split_slow_clock_nets $global_clock_split_slew
advance_late_memory_clocks
delay_early_memory_clocks
legalize_with_clocks_held $clock_cells
global_route -end_incremental -congestion_report_file $reports/route_congestion_clocks.rpt
global_connect
estimate_parasitics -global_routing

# Late port registers are not moved here. In run 19 the moves up the clk_cap tree were
# routed by incremental global routing, which detoured the reconnected tree nets: the worst
# port register went from 0.480 to 1.060 ns off its clock's mean and hold to -0.409 ns, and
# reconnecting the pins as they were left 0.916 and -0.238 ns. The global-route stage's
# figures had every port register within 0.48 ns; the repair stage moves those that an
# extraction puts outside sign-off's window.
report_clock_figures route_global_clocks

# Stop before detailed routing when setup misses by more than 10% of the core period.
# Global routing reads wires longer than they come out, and the repair after detailed
# routing recovers a few hundred picoseconds.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts "route: worst setup [format %.3f $setup_slack] ns before detailed routing"
if {$setup_slack < -0.1 * $core_period} {
  error "route: worst setup [format %.3f $setup_slack] ns at global routing, not routing in detail"
}

# Protect gates on long wires with diodes, then route the diodes in. The margin is taken on
# the cumulative limits as well (repair_routed_antennas in flow/route_repair.tcl).
set limits [scale_antenna_limits [expr {1.0 - $antenna_margin / 100.0}]]
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
restore_antenna_limits $limits
check_placement -verbose
global_connect
write_db $out_dir/route_ready.odb

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt \
  -droute_end_iter 64 -verbose 1
write_db $out_dir/route_detailed.odb
puts "route: wrote $out_dir/route_detailed.odb"
