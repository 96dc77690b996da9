# Banned cell replacement

source $kit_update_dir/replacements.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the banned instances before editing
set banned_insts {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $banned_cells} {
    lappend banned_insts $inst
  }
}
puts "swap: [llength $banned_insts] banned instances"

# Find or share a tie-low net near a location. Each tie serves at most tie_fanout loads
# within one tile of tie_distance, as the placement stage shares the kit's ties.
set tie_reach [expr {round($tie_distance * $dbu)}]
set tie_nets {}
set tie_count 0
set created {}
proc tie_low_net {x y} {
  global block db tie_reach tie_nets tie_count tie_low tie_fanout created
  set tile [list [expr {$x / $tie_reach}] [expr {$y / $tie_reach}]]
  if {[dict exists $tie_nets $tile]} {
    lassign [dict get $tie_nets $tile] net loads
    if {$loads < $tie_fanout} {
      dict set tie_nets $tile [list $net [incr loads]]
      return $net
    }
  }
  lassign $tie_low master_name pin_name
  incr tie_count
  set inst [odb::dbInst_create $block [$db findMaster $master_name] eco_tie_low_$tie_count]
  set net [odb::dbNet_create $block eco_tie_low_net_$tie_count]
  [$inst findITerm $pin_name] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend created $inst
  dict set tie_nets $tile [list $net 1]
  return $net
}

set swapped {}
set replaced_count {}
foreach inst $banned_insts {
  set old_master [$inst getMaster]
  set old_name [$old_master getName]
  set stages $replacement($old_name)
  dict incr replaced_count $old_name

  # Swap the master in place where the replacement has the same pins
  if {[llength $stages] == 1} {
    set new_master [$db findMaster [lindex $stages 0 0]]
    set old_pins [lsort [lmap term [$old_master getMTerms] {$term getName}]]
    set new_pins [lsort [lmap term [$new_master getMTerms] {$term getName}]]
    if {$old_pins eq $new_pins} {
      if {![$inst swapMaster $new_master]} {
        error "swap: [$inst getName] could not take [$new_master getName]"
      }
      lappend swapped $inst
      continue
    }
  }

  # Record the nets of the old pins
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]

  # Build the stages at the old location, with a new net between stages
  set index 0
  foreach stage $stages {
    lassign $stage master_name pin_map output
    set master [$db findMaster $master_name]
    set new [odb::dbInst_create $block $master ${name}_eco$index]
    foreach {pin source} $pin_map {
      if {$source eq "0"} {
        set net [tie_low_net $x $y]
      } else {
        set net [dict get $nets $source]
      }
      [$new findITerm $pin] connect $net
    }
    if {$stage eq [lindex $stages end]} {
      set net [dict get $nets $output]
    } else {
      set net [odb::dbNet_create $block ${name}_eco_$output]
      dict set nets $output $net
    }
    [$new findITerm $output] connect $net
    $new setLocation $x $y
    $new setOrient $orient
    $new setPlacementStatus PLACED
    lappend created $new
    incr index
  }

  # Remove the banned instance
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
}

foreach name $banned_cells {
  set count [expr {[dict exists $replaced_count $name] ? [dict get $replaced_count $name] : 0}]
  puts "swap: replaced $count $name by [join [lmap stage $replacement($name) {lindex $stage 0}] { + }]"
}
puts "swap: [llength $swapped] masters swapped, [expr {[llength $created] - $tie_count}] cells and $tie_count tie cells added"
