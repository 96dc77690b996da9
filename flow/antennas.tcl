# Antenna repair to a margin on the routed and repaired design
#
# OpenROAD's antenna checker applies -ratio_margin to partial ratios only, and the kit's
# metal layers have only a cumulative limit (200), so the margins of the route stage never
# applied to metal, and run 15's GDS broke the rule under a stricter reading of the kit's
# deck at 13 places whose OpenROAD ratio was just under the limit. This stage lowers the
# cumulative limits to the route margin in its session, repairs, and restores them before
# anything is written. The repaired nets are routed again in full, and in a new session
# they can come back much longer (run 16: 71 nets took setup from +0.178 to -0.062 ns with
# 20 slew and capacitance misses), so each repair is followed by a resizing round while
# timing or a limit misses. The stage keeps the repair only if timing and the limits hold
# at the end, and otherwise writes the repair stage's database unchanged.

source flow/config.tcl
source flow/layout_config.tcl
source flow/route_config.tcl
set_thread_count $threads
source flow/libraries.tcl
read_db $out_dir/repair.odb
set reports $out_dir/reports
file mkdir $reports

set ::clock_tree_built 1
set scan_free 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source flow/parasitics.tcl
source flow/clock_report.tcl
set_dont_use $dont_use_cells
# In the kit-update ECO's folder the timing views have no banned cell, so no repair here
# can choose one
source flow/route_repair.tcl

# The session estimates every net before each reading of the extraction, as the routing
# session does, so that the repairs find the estimator consistent; and insert_buffer
# needs a legalization earlier in the session, here with every cell locked
set ::routing_session 1
set block [ord::get_db_block]
set placed [lmap inst [$block getInsts] {expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]}}]
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] -clock [join $clock_layers -]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
lassign [read_routed_slack antennas_start] setup_slack hold_slack
set extraction antennas_start

# Rounds of antenna repair to the margin, each with a resizing round if it cost timing or a
# limit
for {set round 0} {$round < $repair_stage_rounds} {incr round} {
  if {[repair_antennas_to_margin antennas_$round $route_antenna_rounds] > 0} {
    set extraction antennas_$round
    lassign [read_routed_slack $extraction] setup_slack hold_slack
  }
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "antennas: round $round, setup [format %.3f $setup_slack] ns, hold [format %.3f $hold_slack] ns, $electrical slew and capacitance violations"
  if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0} break
  resize_routed_round $extraction delay_early_memory_clocks
  repair_routed_antennas $route_antenna_rounds
  set extraction recovery_$round
  lassign [read_routed_slack $extraction] setup_slack hold_slack
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Keep the repair only if everything holds
if {$setup_slack < 0 || $hold_slack < 0 || $electrical > 0} {
  puts "antennas: repair to the margin taken back: setup [format %.3f $setup_slack] ns, hold [format %.3f $hold_slack] ns, $electrical slew and capacitance violations"
  file copy -force $out_dir/repair.odb $out_dir/antennas.odb
} else {
  memory_leads_outside
  write_db $out_dir/antennas.odb
}
puts "antennas: wrote $out_dir/antennas.odb"
