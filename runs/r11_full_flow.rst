Run 11: the whole flow on a new machine, and the repair stage's routing
=======================================================================

The machine that held runs 7 to 10 was replaced, and every build result was lost with
it. Run 11 rebuilt the design from synthesis with the flow of commit 820d4bb, which leaves
4 um between the middle capture pair, at 12 threads (14 from the repair stage on).

Synthesis to routing
--------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis
     - 72
     - 79 clock gates, 6,936 flops
   * - Floorplan to power grid
     - 13
     - core 2132.64 x 1523.34 um, west channels 280.1 um inside the halos
   * - Global placement, stitching, placement
     - 239
     - 16 chains of at most 472 flops; 557 buffers for 335 capacitance violations
   * - Clock trees
     - 629
     - clk_core -0.105 ns setup (slow), hold met at both corners
   * - Global routing and setup repair
     - about 420
     - 7.31 m of wire, no overflow; clk_core -1.359, then -0.507, then -0.001 ns
   * - Detailed routing
     - about 2,970
     - 74,296 violations after the first pass, none after the twelfth; 367 nets over
       the antenna ratio

The tree stage took 10.5 minutes against 24.6 in run 9, which shared the machine with
other runs. Global routing read 7.31 m against run 9's 7.73 m on the same settings.

Repair stage
------------

On the extracted routed design the repair stage read, before any change::

    repair_before: slow clk_core setup_slack -0.942
    repair_before: tns_setup -3.324
    repair_before: slow clk_core hold_slack -0.46
    repair_before: fast clk_core hold_slack -0.227

Run 8 had read -8.137 ns on run 7's routed design, whose stages estimated wires with the
technology LEF's RC. With the fitted estimates (run 9's record) the routed design comes
within 1 ns of its global-route figure.

Seventeen buffers delayed the clocks of early port registers, repair_design inserted 33
buffers for 86 capacitance violations, setup repair met at the slow corner after resizing
four cells, and hold repair inserted 382 buffers and stopped at its 60 iterations within
0.052 ns of its 0.05 ns margin, so that no endpoint was left below zero.

The stage then failed twice in detailed routing:

- First try (flow/repair.tcl of commit 820d4bb): the router stopped while reading the design::

      [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2147.52, 843.36)
          end=(2136.96, 843.78), layer Metal3 on net coef_data[6]

  The route stage's wires hold paths that start on an extended point at a pin. Of 75,590
  routed nets, 476 had one, 406 at SRAM pins and 70 at ports. The router writes them, but
  a new session reads the extension and the end of the path before it as one segment.
- Second try (commit 960dd09), with the wires of every net on a macro or port pin removed:
  the first pass over the remaining wires found 1,671,330 violations (832,645 Metal3
  shorts), against 74,296 in the route stage's first pass from the guides.

- Third try (commit 11c68b8), with every signal wire removed after the incremental global
  route: detailed routing converged (72,941 violations after the first pass, none after
  the ninth), check_antennas found 365 nets, and 487 diodes went in. The database before
  the diodes (repair_routed.odb) was filled and extracted in a scratch folder, and the
  sign-off timing group read -6.017 ns at the slow corner, 823 endpoints::

      3  820.7089    0.3222    0.3138    9.7705 ^ place20083/X (sg13g2_buf_8)
      8  990.3795    6.2196    5.3455   15.1160 ^ fanout38683/X (sg13g2_buf_1)

  The net of repair buffer fanout38683 spans 72 x 136 um, but its guides held 4,752 um of
  Metal5 and it was routed at 4,588 um. Incremental global routing in a session that read a
  routed database does not see the other nets' routes, and gave the changed nets such
  detours. The run was stopped in its second antenna round.

Since commit edd8764 the stage removes every signal wire, routes globally as the route
stage does, puts diodes on the global routes' antenna violations and routes in detail.
The antenna rounds that follow stay in the same router session, which keeps its own wires.
The ECO's routing script does the same.

Fourth try and its sign-off
---------------------------

With the flow of commit edd8764 the repair stage routed globally (diodes on 170 nets'
global routes), and detailed routing converged in ten passes (73,737 violations after
the first). check_antennas then found 309 nets, and the first antenna round cut that to
29. The database before the antenna rounds (repair_routed.odb) was filled in a scratch
folder (76,555 cells without fill, 1,172,835 um2 of standard cells, 60.6% of the core) and
signed off there in the timing, logic and layout groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Passed
     - Open
   * - logic
     - size, structure, equiv, crossings (8 of 8)
     -
   * - timing
     - parasitics, corners, constrained, exceptions, sdc
     - slack, electrical, clocks
   * - layout
     - placement, grid
     - antenna (309 nets, worst ratio 260.8)

From the timing group::

    fail setup/func/slow_1p08V_125C: -1.9288 ns, g_cell[1].u_rot.operand_x[19]$_DFF_P_/Q to
        g_cell[1].u_rot.a_r_sum[33]$_DFF_P_/D; 103 of 14247 endpoints miss, by 118.4 ns in all
    fail hold/func/fast_1p32V_m40C: -0.16955 ns, u_capture.beat_data[14]$_DFF_P_/Q to
        u_capture.fwd_even[14]$_DFF_P_/D; 32 of 14236 endpoints miss
    fail capacitance/func/slow_1p08V_125C: 94 pins over; worst g_cell[1].u_rot.column_x[200]$_DFF_P_/Q 546.5 fF
    fail slew/func/typ_1p20V_25C (clocks): 843.84 ps at u_regressor.obs_data[22]$_DFF_P_/CLK; 101 of 6936 pins over

Every port register was within 0.5 ns of its clock's mean arrival, which run 8 missed by
0.9 ns on clk_cap.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, extracted)
     - Run 8 (run 7's routing)
     - Run 11
   * - Worst setup
     - -8.137 ns
     - -1.929 ns
   * - Endpoints missing setup
     - 2,471
     - 103
   * - Worst hold (fast)
     - -0.665 ns
     - -0.170 ns
   * - Capacitance pins over
     - 850
     - 94

The worst path shows where the rest comes from::

     2  423.3014    1.3404    1.1704    4.5482 ^ g_cell[1].u_rot.operand_x[19]$_DFF_P_/Q
     1   14.4291    0.1227    1.0764    5.6246 ^ hold38776/X (sg13g2_dlygate4sd3_1)
     8  454.4735    2.8665    1.9897    7.6143 ^ fanout38705/X (sg13g2_buf_1)

fanout38705, a buffer from the repair stage's repair_design, drives eight loads spread over
236 x 1,191 um. The legalization of the repair's cells, with every other cell locked, moved
one cell by 219 um. g_cell[1].u_rot.column_x[200] spans 20 x 760 um and was routed at
2,429 um, with 1,411 um of guides on Metal5. The repair stage judges its changes on
estimates, and the following full routing gives such nets detours that it never saw.

Final database and the whole sign-off
-------------------------------------

The repair stage ended in the next session: after the first antenna round 29 nets were
left, after the second 5. Its own extraction then read::

    repair: slow clk_core setup_slack -2.294
    repair: tns_setup -155.965
    repair: fast clk_cap hold_slack -0.193

The fill stage (flow/finish.tcl) gave 77,197 cells without fill and 150,921 fill cells,
1,176,330 um2 of standard cells, 60.7% of the core; every hand-off view was written from
it. The whole sign-off command then ran on copies of that database and GDS (a scratch
configuration that names them, ``signoff run ... --record -j 4``, 58 minutes) and wrote
runs/signoff.csv:

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, design, size, placement, structure, crossings (8 of 8), grid, equiv, lvs (11 of
       11, SRAMs as black boxes), parasitics, corners, constrained, exceptions, sdc, power
       (101.4 mW), macros, ir, gatesim (22 of 22), rtl, mutants, goals
   * - open
     - slack, electrical, clocks, antenna (5 nets), drc
   * - fail
     - routing, record (the pending row for the missing record, now removed)

From the report::

    fail setup/func/slow_1p08V_125C: -2.1044 ns, g_cell[1].u_rot.operand_x[19]$_DFF_P_/Q to
        g_cell[1].u_rot.a_r_sum[33]$_DFF_P_/D; 108 of 14247 endpoints miss, by 135.5 ns in all
    fail hold/func/fast_1p32V_m40C: -0.1678 ns, u_capture.beat_data[14]$_DFF_P_/Q to
        u_capture.fwd_even[14]$_DFF_P_/D; 33 of 14236 endpoints miss
    fail slew/func/slow_1p08V_125C: 118 pins over; worst u_cap_obs1.u_macro/B_ADDR[2] 2.306 ns
        (at most 0.5952)
    fail rules/Min_Area/Metal2: 15832 in .../routing/violations.txt
    fail rules/Min_Area/Metal3: 2151 ...    fail rules/Min_Area/Metal4: 868 ...
    fail rules/Metal_Spacing/Metal2: 27 ... fail rules/Metal_Spacing/Metal3: 1 ...
        note: no wire has a patch: extract_parasitics drops them, so write the database and
        the DEF before it
    fail rule/M2.d: 59188 of 'Min. Metal2 area (um2) = 0.144'
    fail rule/M2.a: 3, M2.b: 14, M3.b: 1, M3.d: 7505, M4.d: 2386

Own checks on the final database (``make own-checks`` with run 11's copies): the scan
shift simulation through all 16 chains, the four-state reset simulation on the RTL and
the netlist, and the 12 targets that signoff does not measure pass. check_targets shows
clk_core's 12 SRAM clock pins 1.382 ns before the registers' mean, where the plan takes
about 0.5 ns; it reports that figure without judging it. The own antenna check first
failed without a result (the kit's deck opened its report relative to the GDS's folder;
fixed in commit 8534a25), and then found::

    antenna_strict: Ant.b_Metal2 10 markers
    antenna_strict: Ant.b_Metal3 20 markers
    antenna_strict: Ant.b_Metal4 30 markers
    antenna_strict: Ant.b_Metal5 30 markers
    antenna_strict: Ant.b_TopMetal1 30 markers
    antenna_strict: Ant.b_TopMetal2 30 markers
    antenna_strict: FAIL 150 markers

The deck's ratios are cumulative over the layers, which may mark one gate on several
layers; the markers were not traced to their nets, so how many gates they stand for is
not known.

The minimum-area violations have one cause: the repair stage extracted the routed design
in its own session and then wrote the database, and extract_parasitics had dropped the
router's patches from every wire it read. The 27 Metal2 and one Metal3 spacing markers
were not traced further; the next run shows whether they stay once the patches do.

The clock slew misses sit on 21 leaf nets of the trees of clk_cap's registers, of the
gated clock \_035406\_ and of u_regressor.clk_regs, each reaching five to eight registers
spread over 500 to 750 um along the west channels (read on the typical extraction of
the views with a scratch script)::

    clknet_5_9_0_u_regressor.clk_regs  sg13g2_buf_16, 7 pins, 107.5 x 718.4 um, 0.847 ns
    clknet_3_1_0_clk_cap_regs          sg13g2_buf_16, 8 pins, 155.5 x 552.1 um, 0.449 ns

The same nets read 1.16 to 1.27 times that slew at the slow corner.

Commit 93414e2 answers these: the repair runs in the routing session and reroutes only
the changed nets, extraction runs in a session of its own, and register clock pins over
0.16 ns at the slow corner get a buffer per group of 120 um. Run 12 takes that flow.
