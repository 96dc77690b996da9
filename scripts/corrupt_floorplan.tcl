# Corrupted floorplan for the check's own test

source flow/config.tcl
read_db $out_dir/place.odb
set block [ord::get_db_block]

# Rotate the first capture memory
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp [lindex $west_macros 0] [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
    puts "corrupt: [$inst getName] turned to MY"
  }
}

# Close the gap of the middle capture pair
set upper {}
set lower {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp [lindex $west_macros 2] [$inst getName]]} {
    set upper $inst
  }
  if {[regexp [lindex $west_macros 4] [$inst getName]]} {
    set lower $inst
  }
}
lassign [$lower getLocation] x y
set height [expr {[[$lower getMaster] getHeight]}]
$lower setPlacementStatus PLACED
$lower setLocation $x [expr {[[$upper getBBox] yMin] - $height}]
$lower setPlacementStatus FIRM
puts "corrupt: [$lower getName] moved against [$upper getName]"

# Move a capture pin to the north edge
set pin [lindex [[$block findBTerm cap_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [$block getDieArea]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm cap_valid]]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $width}] [expr {$x + $height}] [$die yMax]
$pin setPlacementStatus PLACED
puts "corrupt: cap_valid moved to the north edge"

write_db $out_dir/corrupt.odb
puts "corrupt: wrote $out_dir/corrupt.odb"
