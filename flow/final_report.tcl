# Timing of the routed design

source flow/config.tcl
source flow/layout_config.tcl
set_thread_count $threads
source flow/libraries.tcl
read_db $out_dir/final.odb

# Read the extracted parasitics of each corner
foreach corner {slow fast} {
  read_spef -corner $corner build/views/${top}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source flow/clock_report.tcl
report_clock_figures final
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $out_dir/reports/final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  > $out_dir/reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/final_electrical.txt
puts "final: reports in $out_dir/reports"
