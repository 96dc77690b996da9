# Repair of the routed design: antennas, then timing and slew on the extraction

source flow/config.tcl
source flow/layout_config.tcl
source flow/route_config.tcl
set_thread_count $threads
source flow/libraries.tcl
read_db $out_dir/route_detailed.odb
set ::clock_tree_built 1
set scan_free 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source flow/parasitics.tcl
source flow/clock_report.tcl
set_dont_use $dont_use_cells
set reports $out_dir/reports
file mkdir $reports

# Route changed nets on the layers and with the reserves of the detailed routing
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] -clock [join $clock_layers -]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Repair the antennas that the detailed wires leave, then repair timing on the extraction by
# resizing only and route the changed nets again (flow/route_repair.tcl). Incremental global
# routing starts from the guides that the database keeps. A last antenna check follows the
# rerouting.
set ::routing_session 1
source flow/route_repair.tcl
repair_routed_antennas $route_antenna_rounds
for {set round 0} {$round < $route_repair_rounds} {incr round} {
  lassign [read_routed_slack route_extracted_$round] setup_slack hold_slack
  set outside [port_registers_outside $route_port_skew_target]

  # Report fanout first: in a session that has not run repair_design, the fanout count
  # alone crashes OpenSTA (signal 11 in CheckFanouts::check, run 27)
  report_check_types -max_fanout -violators > $reports/route_extracted_${round}_fanout.txt
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  puts "route: route_extracted_$round, $outside port register clocks beyond [format %.2f $route_port_skew_target] ns, $electrical slew, capacitance and fanout violations"
  if {$setup_slack >= 0 && $hold_slack >= $route_hold_floor && $electrical == 0} break
  resize_routed_round route_extracted_$round
  repair_routed_antennas $route_antenna_rounds
}

write_db $out_dir/route.odb
puts "route: wrote $out_dir/route.odb"
