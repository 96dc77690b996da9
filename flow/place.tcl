# Placement repair and detailed placement

source flow/config.tcl
set_thread_count $threads
source flow/libraries.tcl
read_db $out_dir/stitch.odb

# Leave scan_en and test_mode free, so that repair buffers the scan enable and the chains stay timed
set scan_free 1
read_sdc $sdc_func
source flow/parasitics.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end]

# Share tie cells between neighbouring loads. Every kit flop has a reset pin, so each
# flop without a reset needs a tie, and one tie for each load would add thousands of cells.
proc share_ties {master limit distance} {
  set block [ord::get_db_block]
  set reach [expr {round($distance * [$block getDbUnitsPerMicron])}]
  set keepers {}
  set kept 0
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
    set net [$output getNet]
    set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    lassign [$inst getLocation] x y
    set tile [list [expr {$x / $reach}] [expr {$y / $reach}]]
    if {[dict exists $keepers $tile] && [llength [$net getBTerms]] == 0} {
      lassign [dict get $keepers $tile] keeper count
      if {$count + [llength $loads] <= $limit} {
        foreach pin $loads {
          $pin disconnect
          $pin connect $keeper
        }
        dict set keepers $tile [list $keeper [expr {$count + [llength $loads]}]]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        continue
      }
    }
    dict set keepers $tile [list $net [llength $loads]]
    incr kept
  }
  puts "place: $master kept $kept, removed $removed"
}

# Split the tie cells and buffer the ports
repair_tie_fanout -separation 5 [join $tie_low /]
repair_tie_fanout -separation 5 [join $tie_high /]
share_ties [lindex $tie_low 0] $tie_fanout $tie_distance
share_ties [lindex $tie_high 0] $tie_fanout $tie_distance
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout, including the scan enable tree
estimate_parasitics -placement
repair_design

# Legalize
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the supplies of the cells that repair added
global_connect

write_db $out_dir/place.odb
write_def $out_dir/place.def
puts "place: wrote $out_dir/place.odb"
