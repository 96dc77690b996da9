# Scan shift simulation

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc fail {message} {
  puts "scan_shift: FAIL $message"
  exit 1
}

set source [setting SCAN_SOURCE build/flow/final.odb]
set chain_list [setting SCAN_CHAINS build/flow/scan_chains.txt]
set work [setting CHECK_DIR build/checks]/scan_shift
set chains 16
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
file mkdir $work

# Write the netlist of the database, or take a netlist as it is
foreach path [list $source $chain_list] {
  if {![file exists $path]} {
    fail "$path does not exist"
  }
}
if {[file extension $source] eq ".odb"} {
  set netlist $work/fpe_scan.v
  puts "scan_shift: reading $source"
  if {[catch {read_db $source; write_verilog $netlist} message]} {
    fail "cannot write the netlist of $source: $message"
  }
} else {
  set netlist $source
}
puts "scan_shift: netlist $netlist"

# Count the scan flops of the netlist
set file [open $netlist]
set scan_flops [regexp -all -line {^\s*sg13g2_sdf\w+\s} [read $file]]
close $file
puts "scan_shift: $scan_flops scan flops"

# Read the chain lengths, which together must hold every scan flop
set plusargs {}
set total 0
set file [open $chain_list]
while {[gets $file line] >= 0} {
  if {[string trim $line] eq ""} continue
  if {![regexp {^\s*(\d+)\s+(\S+)\s+(\d+)\s*$} $line -> index domain length]} {
    fail "cannot read the line '$line' of $chain_list"
  }
  if {$index >= $chains || [dict exists $plusargs $index]} {
    fail "chain $index is out of range or listed twice"
  }
  dict set plusargs $index +chain$index=$length
  incr total $length
  puts "scan_shift: chain $index on $domain, $length flops"
}
close $file
if {[dict size $plusargs] != $chains} {
  fail "$chain_list lists [dict size $plusargs] chains, not $chains"
}
if {$total != $scan_flops} {
  fail "the chains hold $total flops, the netlist has $scan_flops"
}

# Copy the kit's cell models without their timing blocks, and delay each flop output by
# 0.1 ns. With zero delay a flop behind a clock gate or tree buffer sees its clock one
# step late and would take the new value of the flop before it.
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

# Compile the bench, the netlist and the models
set bench [file dirname [info script]]/../tests/scan/fpe_scan_shift_tb.sv
set sources [list $bench $netlist $models $cell_dir/sg13g2_udp.v]
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal} {
  lappend sources $sram_dir/$master.v
}
puts "scan_shift: compiling"
if {[catch {exec iverilog -g2012 -DFUNCTIONAL -s fpe_scan_shift_tb -o $work/scan_shift.vvp {*}$sources \
               >& $work/compile.log} message]} {
  puts [exec tail -20 $work/compile.log]
  fail "iverilog stopped: $message"
}

# Shift and compare
puts "scan_shift: simulating"
set vvp [open "| vvp -n $work/scan_shift.vvp [lsort -dictionary [dict values $plusargs]] 2>@1" r]
set verdict ""
while {[gets $vvp line] >= 0} {
  puts $line
  if {[regexp {^scan_shift: (PASS|FAIL)} $line -> word]} {
    set verdict $word
  }
}
if {[catch {close $vvp} message]} {
  fail "vvp stopped: $message"
}
if {$verdict ne "PASS"} {
  fail "the simulation gave no PASS"
}
exit 0
