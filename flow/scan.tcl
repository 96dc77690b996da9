# Scan replacement

source flow/config.tcl
set_thread_count $threads
source flow/libraries.tcl
read_db $out_dir/floorplan.odb
read_sdc $sdc_func

# Swap every flop for its scan twin before the grid, because the swap fails once the grid exists
scan_replace

# Join every scan enable to scan_en, and check that no plain flop is left
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    [$inst findITerm SCE] connect $scan_enable
    incr scan
  } elseif {[string match sg13g2_df* $name]} {
    puts "scan: [$inst getName] is still $name"
    incr plain
  }
}
puts "scan: $scan scan flops, $plain plain flops"
if {$plain > 0} {
  error "scan: $plain flops have no scan twin"
}

write_db $out_dir/scan.odb
puts "scan: wrote $out_dir/scan.odb"
