# Timing and size reports

source flow/config.tcl
set_thread_count $threads
source flow/libraries.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_db $out_dir/$stage.odb
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : [set sdc_$mode]}]
set reports $out_dir/reports
file mkdir $reports
set failures {}

# Read the constraints of the mode and fail on any object that matches nothing
tee -variable sdc_messages [list read_sdc $sdc]
foreach line [split $sdc_messages "\n"] {
  if {[regexp {STA-\d+\].*(not found|no valid objects|matches no)} $line]} {
    lappend failures "constraint: $line"
  }
}
source flow/parasitics.tcl
estimate_parasitics -placement

# Fail on unconstrained endpoints, unclocked registers and loops. The reset pins have
# no input delay, and their first flops no clocked path, because a maximum delay bounds them.
tee -variable setup_messages {check_setup -verbose}
set section ""
foreach line [split $setup_messages "\n"] {
  if {[regexp {^Warning: (.*)} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} continue
  if {[string match "*missing set_input_delay*" $section] && $name in $async_inputs} continue
  if {[string match "*unconstrained endpoints*" $section]} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] && [llength [find_timing_paths -to $pin -path_delay max]]} continue
  }
  lappend failures "check_setup: $section $name"
}

# Report setup at the slow corner and hold at the fast one
set prefix $reports/${stage}_$mode
set summary [open ${prefix}_summary.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -path_delay max -scenes slow -group_path_count 1 -sort_by_slack]
  set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
  puts $summary "setup_slack_$name $slack"
  puts "report: $mode worst setup slack $name $slack ns"
}
report_tns -max > ${prefix}_tns.txt
report_worst_slack -max > ${prefix}_wns.txt
report_worst_slack -min > ${prefix}_hold.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -format full_clock_expanded > ${prefix}_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack >> ${prefix}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt
puts "report: [exec cat ${prefix}_tns.txt]"

# Report cells, area and utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
foreach {key value} [list placed_cells $cells cell_area_um2 [format %.0f $cell_area] \
  macro_area_um2 [format %.0f $macro_area] core_area_um2 [format %.0f $core_area] \
  utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
  die_um [format {%.2fx%.2f} [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]] {
  puts $summary "$key $value"
  puts "report: $key $value"
}
close $summary

if {[llength $failures]} {
  foreach failure $failures {
    puts "report: FAIL $failure"
  }
  error "report: [llength $failures] constraint problems in $mode mode"
}
puts "report: $mode constraints clean"
