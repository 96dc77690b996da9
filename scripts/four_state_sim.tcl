# Four-state reset simulation

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc fail {message} {
  puts "four_state: FAIL $message"
  exit 1
}

set design_json [setting DESIGN_JSON design.json]
set netlist_source [setting FOUR_STATE_NETLIST ""]
set work [setting CHECK_DIR build/checks]/four_state
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
set bench [file dirname [info script]]/../tests/four_state/fpe_four_state_tb.sv
file mkdir $work

# Take the RTL file list from the design description
if {![file exists $design_json]} {
  fail "$design_json does not exist"
}
set file [open $design_json]
set text [read $file]
close $file
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> quoted]} {
  fail "no file list in $design_json"
}
set rtl [regexp -all -inline {[^",\s]+} $quoted]
foreach path $rtl {
  if {![file exists $path]} {
    fail "$path does not exist"
  }
}
puts "four_state: [llength $rtl] RTL files from $design_json"

# Copy the kit's cell models without their timing blocks, which Icarus cannot read, and
# delay each flop output by 0.1 ns so that flops behind clock gates and tree buffers
# take the old value of the flop before them
set models $work/sg13g2_stdcell_sim.v
set in [open $cell_dir/sg13g2_stdcell.v]
set out [open $models w]
set skip 0
while {[gets $in line] >= 0} {
  if {[regexp {^\s*specify\s*$} $line]} {
    set skip 1
  }
  if {!$skip && ![regexp {^\s*wire delayed_} $line]} {
    regsub -all {delayed_} $line "" line
    regsub {buf \((Q|Q_N), int_fwire_IQ(N?)\)} $line {buf #(0.1) (\1, int_fwire_IQ\2)} line
    puts $out $line
  }
  if {[regexp {^\s*endspecify} $line]} {
    set skip 0
  }
}
close $in
close $out
set library [list $models $cell_dir/sg13g2_udp.v]
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal} {
  lappend library $sram_dir/$master.v
}

# Compile and run one view, and return its verdict
proc simulate {view sources} {
  global work bench
  puts "four_state: compiling the $view"
  if {[catch {exec iverilog -g2012 -DFUNCTIONAL -s fpe_four_state_tb -o $work/$view.vvp $bench {*}$sources \
                 >& $work/${view}_compile.log} message]} {
    puts [exec tail -20 $work/${view}_compile.log]
    puts "four_state: iverilog stopped on the $view: $message"
    return FAIL
  }
  puts "four_state: simulating the $view"
  set vvp [open "| vvp -n $work/$view.vvp 2>@1" r]
  set verdict FAIL
  while {[gets $vvp line] >= 0} {
    puts $line
    if {[regexp {^four_state: (PASS|FAIL)} $line -> word]} {
      set verdict $word
    }
  }
  if {[catch {close $vvp} message]} {
    puts "four_state: vvp stopped on the $view: $message"
    return FAIL
  }
  puts "four_state: $view $verdict"
  return $verdict
}

set verdicts [list [simulate rtl [concat $rtl $library]]]

# Simulate the netlist too, when one is given
if {$netlist_source ne ""} {
  if {![file exists $netlist_source]} {
    fail "$netlist_source does not exist"
  }
  if {[file extension $netlist_source] eq ".odb"} {
    set netlist $work/fpe_netlist.v
    puts "four_state: reading $netlist_source"
    if {[catch {read_db $netlist_source; write_verilog $netlist} message]} {
      fail "cannot write the netlist of $netlist_source: $message"
    }
  } else {
    set netlist $netlist_source
  }
  lappend verdicts [simulate netlist [concat [list $netlist] $library]]
}

if {"FAIL" in $verdicts} {
  fail "an output was unknown or a run did not finish"
}
puts "four_state: PASS"
exit 0
