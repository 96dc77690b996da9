# Fill and final database

source flow/config.tcl
source flow/layout_config.tcl
set_thread_count $threads
source flow/libraries.tcl
read_db $out_dir/antennas.odb
set block [ord::get_db_block]

# Fill the empty sites with plain fill cells. Decap cells are left out because they break
# the kit's Metal1 spacing rule (M1.b) beside some cells.
filler_placement $fill_cells
check_placement -verbose
global_connect

# Check that every net is routed
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "finish: [$net getName] has no wires"
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "finish: $unrouted nets are not routed"
}

# Write the database and DEF before any extraction, which drops the router's patches
write_db $out_dir/final.odb
write_def $out_dir/final.def
puts "finish: wrote $out_dir/final.odb and $out_dir/final.def"

# Count cells without fill, and report area and utilization
set dbu [$block getDbUnitsPerMicron]
set cells 0
set fill 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] in $fill_cells} {
    incr fill
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts "finish: placed_cells $cells, fill cells $fill"
puts "finish: cell_area_um2 [format %.0f $cell_area], macro_area_um2 [format %.0f $macro_area]"
puts "finish: utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]"
