# Scan stitching

source flow/config.tcl
set_thread_count $threads
source flow/libraries.tcl
read_db $out_dir/global_place.odb
source flow/scan_trace.tcl

set block [ord::get_db_block]

# Sort the scan flops by the clock port that reaches them
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
    dict lappend domain_flops [clock_port $inst] $inst
  }
}
dict for {port members} $domain_flops {
  puts "stitch: $port [llength $members] flops"
}

# Keep each synchronizer together, so that no chain ends on a first stage and every
# stage but the last still feeds only the next one
set next {}
set previous {}
foreach inst $flops {
  set follower [single_follower $inst]
  if {$follower ne ""} {
    dict set next $inst $follower
    dict set previous $follower $inst
  }
}

# Order the groups of a domain along rows of a serpentine, then cut them into chains
proc order_groups {members band_count} {
  upvar next next previous previous
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set band_height [expr {double([$core dy]) / $band_count}]
  set keyed {}
  set seen {}
  foreach inst $members {
    if {[dict exists $previous $inst]} continue
    set group [list $inst]
    dict set seen $inst 1
    while {[dict exists $next [lindex $group end]]} {
      set follower [dict get $next [lindex $group end]]
      if {[dict exists $seen $follower]} break
      lappend group $follower
      dict set seen $follower 1
    }
    lassign [[lindex $group 0] getLocation] x y
    set band [expr {int(($y - [$core yMin]) / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $group]
  }
  foreach inst $members {
    if {![dict exists $seen $inst]} {
      error "stitch: [$inst getName] sits in a loop of single-load flops"
    }
  }
  return [lmap item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {lindex $item 2}]
}

# Assign chains to domains
set chain_domain {}
set chain 0
foreach {index port} $scan_chain_domains {
  dict set chain_domain $index $port
}
for {set index 0} {$index < $scan_chains} {incr index} {
  if {![dict exists $chain_domain $index]} {
    dict set chain_domain $index $scan_chain_default
  }
  dict lappend domain_chains [dict get $chain_domain $index] $index
}
dict for {port members} $domain_flops {
  if {![dict exists $domain_chains $port]} {
    error "stitch: no chain for the $port domain"
  }
}

# Connect one chain from its scan input through its flops to its scan output
proc connect_chain {index members} {
  set block [ord::get_db_block]
  set source [[$block findBTerm scan_in\[$index\]] getNet]
  foreach inst $members {
    [$inst findITerm SCD] connect $source
    set output [$inst findITerm Q]
    set source [$output getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $source
    }
  }
  set port [$block findBTerm scan_out\[$index\]]
  set tied [$port getNet]
  $port disconnect
  $port connect $source
  if {[$tied getName] eq [$port getName]} {
    $tied rename tie_[string map {[ _ ] {}} [$port getName]]
  }
}

set report [open $out_dir/scan_chains.txt w]
dict for {port chains} $domain_chains {
  set groups [order_groups [dict get $domain_flops $port] [expr {max(4, 2 * [llength $chains])}]]
  set total [llength [dict get $domain_flops $port]]
  set remaining $total
  set chains_left [llength $chains]
  foreach index $chains {
    set quota [expr {int(ceil(double($remaining) / $chains_left))}]
    set members {}
    while {[llength $groups] && [llength $members] < $quota} {
      lappend members {*}[lindex $groups 0]
      set groups [lrange $groups 1 end]
    }
    connect_chain $index $members
    set remaining [expr {$remaining - [llength $members]}]
    incr chains_left -1
    puts "stitch: chain $index on $port, [llength $members] flops"
    puts $report "$index $port [llength $members]"
  }
}
close $report

write_db $out_dir/stitch.odb
puts "stitch: wrote $out_dir/stitch.odb"
