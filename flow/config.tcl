# Flow settings

# Design and kit
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set top fpe
set out_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set cell_lib(slow) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set sram_lefs {}
foreach master $sram_masters {
  lappend sram_lefs $kit/sg13g2_sram/lef/$master.lef
  lappend sram_lib(slow) $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  lappend sram_lib(fast) $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
set sdc_func constraints/fpe_func.sdc
set sdc_shift constraints/fpe_shift.sdc
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set async_inputs {rst_core_n rst_axi_n rst_cap_n}

# Synthesis
set abc_delay_ps 6000
set abc_driver sg13g2_buf_2
set abc_load 0.010
set unit_modules {fpe_capture* fpe_regs* fpe_regressor* fpe_sequencer* fpe_rotation* fpe_vectoring* fpe_backsub*}
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_min_flops 4
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Cells that the late kit update bans. They stay usable in the frozen design because
# o21ai and a22oi exist only at drive 1 and their replacements are slower.
set banned_cells {sg13g2_a21oi_1 sg13g2_a22oi_1 sg13g2_o21ai_1 sg13g2_dlygate4sd1_1}

# Clock gates and hold cells are kept out of logic mapping and repair. The latch without
# a test enable and the bus keeper serve no function here.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlygate4sd1_1}

# Floorplan
set utilization 0.53
set aspect_ratio 1.4
set site CoreSite
set row_height 3.78
set site_width 0.48
set die_margin_x 7.68
set die_margin_y 7.56
set macro_halo 20.0
# Space between the middle pair of the west column. Abutted, their Metal2 shapes stood
# 0.06 um apart and their n-wells 0.01 um (the kit asks 0.21 and 1.8).
set macro_gap 4.0
set signal_layers {Metal2 Metal3 Metal4 Metal5}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set track_pitch_x 0.48
set track_pitch_y 0.42

# Macro rows from north to south in each column, as a pattern of the instance name and an
# orientation. R0 puts the pins of these memories on the south edge, MX on the north edge.
# A rotation cell is either u_rotN or the Nth copy of a generate loop, whose brackets
# the database keeps escaped.
set west_macros {
  {^u_cap_fwd0\.u_macro$} R0
  {^u_cap_fwd1\.u_macro$} MX
  {^u_cap_obs1\.u_macro$} R0
  {^u_cap_obs0\.u_macro$} MX
}
set east_macros {
  {^(u_rot0|g_cell\\?\[0\\?\]\.u_rot)\.u_factor\.u_macro$} R0
  {^(u_rot1|g_cell\\?\[1\\?\]\.u_rot)\.u_factor\.u_macro$} MX
}

# Pin edges, as port name patterns
set pins_west {cap_valid cap_data* cap_credit clk_cap rst_cap_n}
set pins_east {coef_valid coef_ready coef_data*}
set pins_north {s_axi_* irq clk_core clk_axi rst_core_n rst_axi_n}
set pins_south {scan_en test_mode scan_in* scan_out*}

# Power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 3.2
set strap_pitch 50.0
set strap_offset 12.0
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# Scan
set scan_chains 16
set scan_chain_domains {0 clk_cap 1 clk_axi}
set scan_chain_default clk_core
set scan_chain_max_flops 500

# Placement
# Spread the cells to about the average use of the free core. At 0.62 the logic packed into
# the middle of the core and global routing on Metal2 to Metal5 did not converge.
set place_density 0.50
set cell_padding 1
set tie_fanout 8
set tie_distance 40.0
set utilization_ceiling 0.60
