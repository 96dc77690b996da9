# Kit update ECO, antenna stage: routing finished where the route stage stopped, the update
# measured before any repair, and the antennas of the new wires repaired. The timing repair
# is a stage of its own (eco/repair_eco.tcl), so that a run stopped there starts again from
# this stage's database.

set eco_session_input eco_routed.odb
source eco/eco_session.tcl

# Route on where the route stage stopped with violations, on the guides that it wrote. Every
# clock wire is free in this session, so the router can move one that a violation names.
set left [violation_count $reports/eco_drc.rpt]
if {$left} {
  detailed_route -output_drc $reports/eco_drc_finished.rpt -droute_end_iter 64 -verbose 1
  puts "eco: $left violations of the route stage routed on, [violation_count $reports/eco_drc_finished.rpt] left, [minutes] min"
}

# Measure the update before any repair, on the extraction with the updated rules
read_routed_slack eco_replaced
puts "eco: update measured, [minutes] min"

# Repair the antennas of the new wires
repair_routed_antennas $route_antenna_rounds

write_db $out_dir/eco_antennas.odb
puts "eco: wrote $out_dir/eco_antennas.odb, [minutes] min"
