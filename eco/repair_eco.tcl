# Kit update ECO, repair stage: timing repaired at the new capacitance on the antenna stage's
# database (eco/antennas_eco.tcl)

set eco_session_input eco_antennas.odb
source eco/eco_session.tcl
source eco/memory_clock_slew.tcl

# Repair timing on the extraction by resizing only, as flow/route.tcl does. The clock trees
# stay as signed off: a port register clock moves only when it lies outside sign-off's window
# of its clock's mean, and memory clocks get no delay. An SRAM clock pin over its slew limit
# gets a stronger tap buffer and, where that is not enough, a repeater along its route
# (eco/memory_clock_slew.tcl), before the electrical repair would put a buffer beside it.
set route_port_skew_target 0.5
for {set round 0} {$round < $route_repair_rounds} {incr round} {
  lassign [read_routed_slack eco_extracted_$round] setup_slack hold_slack
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "eco: eco_extracted_$round, $electrical slew and capacitance violations, [minutes] min"
  if {$setup_slack >= 0 && $hold_slack >= $route_hold_floor && $electrical == 0} break
  resize_routed_round eco_extracted_$round [list repair_memory_clock_slew eco_extracted_$round]
  repair_routed_antennas $route_antenna_rounds
}

# Stop on any banned instance
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned_cells} {
    error "eco: [$inst getName] is a [[$inst getMaster] getName]"
  }
}

# Report what changed on the clock trees and how many other nets were routed again
set handle [open $reports/clock_cells_frozen.txt]
set frozen_cells [read $handle]
close $handle
compare_clock_cells $frozen_cells eco_repair
compare_clock_wires $reports/clock_wires_frozen.txt eco_repair
set handle [open $reports/eco_changed_nets.txt]
set changed_nets {}
foreach name [split [string trim [read $handle]] \n] {
  dict set changed_nets $name 1
}
close $handle
puts "eco: [count_rerouted $reports/wires_frozen.txt $changed_nets] nets that the update did not touch were routed again in all"

write_db $out_dir/route.odb
puts "eco: wrote $out_dir/route.odb, [minutes] min"
