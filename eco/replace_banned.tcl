# Kit update ECO, cell replacement

source flow/config.tcl
set_thread_count $threads
set kit_update_dir [expr {[info exists ::env(KIT_UPDATE_DIR)] ? $::env(KIT_UPDATE_DIR) : "build/kit_update"}]
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/eco"}]
set input_db [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$out_dir/final.odb"}]
file mkdir $eco_dir

# Time with the kit's own Liberty, because the frozen database still holds the banned cells
source flow/libraries.tcl
read_db $input_db
puts "eco: read $input_db"

# Free the filler space, then replace every banned instance
remove_fillers
source eco/swap_cells.tcl

# Legalize the new and resized cells only, with every other cell locked in place
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst [concat $swapped $created] {
  $inst setPlacementStatus PLACED
}
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

# Stop on any banned instance left
set remaining {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned_cells} {
    lappend remaining [$inst getName]
  }
}
if {[llength $remaining]} {
  error "eco: [llength $remaining] banned instances left, such as [lindex $remaining 0]"
}
puts "eco: no banned instance left"

write_db $eco_dir/replaced.odb
puts "eco: wrote $eco_dir/replaced.odb"
