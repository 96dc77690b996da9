Run 10: repair stage on run 7's routed database
===============================================

flow/repair.tcl (commit 8792f04) ran for the first time, on run 7's routed database
before its antenna repair (route_detail.odb), at four threads, as a fallback beside run 9.
It stopped with a segmentation fault before any rerouting, so it left no database.

Figures from its log (slow corner unless named)::

    repair_before: slow clk_core setup_slack -8.221
    repair_before: slow clk_cap hold_slack -1.851
    repair_before: fast clk_cap hold_slack -0.689
    repair_before: slow clk_core port_register_offset 0.725 OUTSIDE 0.500 u_regressor.obs_data[7]$_DFF_P_/CLK
    repair_before: slow clk_cap port_register_offset -1.396 OUTSIDE 0.500 u_capture.beat_data[11]$_DFF_P_/CLK
    repair: 49 port skew buffers
    repair_skewed: slow clk_cap port_register_offset -0.921 OUTSIDE 0.500 u_capture.cap_in_reset$_DFF_PN1_/CLK
    repair_design:  final | +0.3% | 255 resized | 585 buffers | 982 nets repaired
    repair_timing -setup:  WNS -5.845 -> -3.293 ns, TNS -4207.6 -> -161.8 ns, 214 endpoints left
    repair_timing -hold:   509 hold buffers, -1.134 ns left at u_capture.obs_write_data[31]$_DFF_P_/SCD (RSZ-0064)
    Signal 11 received ... sta::Path::vertex ... sta::Properties::getProperty

Diagnosis
---------

- The crash: the loop that puts delay cells on the hold endpoints read the endpoint of each
  path found before its first insertion; after an insertion those paths are stale. Commit
  fcd0cb7 takes the endpoints' names first.
- Six rounds of one sg13g2_buf_2 on the early clk_cap port registers moved them only from
  -1.40 to -0.92 ns: a buffer on a short wire adds about 0.08 ns. The spread comes from the
  tree itself (see run 9's record), and is taken up there.
- After repair_design, setup repair on the extracted wires recovered from -5.8 to -3.3 ns
  (the whole stage ran about 16 minutes before the crash). A routed database with drive-1
  cells on 600 fF nets is not repaired within one stage: the repair belongs before routing,
  with estimates that see those loads.

The stage was not run again on this database. Its fix is used in run 9's repair stage.
