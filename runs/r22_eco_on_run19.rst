Run 22: kit-update ECO on run 19's final database
=================================================

Run 22 takes the signed-off rebuild (run 19, runs/r19_rebuild.rst) through the kit-update
ECO by make, in run 19's clone and build folder. The scripts in eco/ are those of commit
711a0bd, unchanged since, and the flow scripts that the ECO's later stages share are those
of b4cdc70, which run 19 ran. The clone stood at c356294 for the route stage and at b8cfeec for
the later stages, which differ from it only in documents and in the Makefile's
``signoff-eco`` target. make found every frozen stage current by its input sums and built
the updated kit views (``make kit-update``), the replaced synthesized netlist and then the
ECO's stages. The route stage ran at 12 threads, while a 2-thread timing trial and a
1-thread proof shared the machine for part of it; the later stages at 14.

Route stage
-----------

::

    swap: 13866 banned instances
    swap: replaced 5633 sg13g2_a21oi_1 by sg13g2_a21oi_2
    swap: replaced 3707 sg13g2_a22oi_1 by sg13g2_a221oi_1
    swap: replaced 4526 sg13g2_o21ai_1 by sg13g2_or2_1 + sg13g2_nand2_1
    swap: 5633 masters swapped, 12759 cells and 861 tie cells added
    eco: 1179 clock nets with wires within 0.5 um of a changed cell released, the others held
    eco: global routes of the whole design read for 41642 changed nets, 2.6 min
    eco: detailed routing done with 28 violations left, 164.3 min
    eco: 9751 nets that the update did not touch were routed again
    clock_wires: eco_routed, 2436 clock nets, 1668 unchanged, 768 changed, 0 without wires

The guides' global routing of the whole design (eco/guides_eco.tcl) ended with no
overflow on any layer (Metal2 55.5% of its resource used, Metal3 45.0%, Metal4 37.9%,
Metal5 10.8%) and 8.01 m of wire. Detailed routing took 9,871 s at 12 threads for its 20
passes (run 21 on run 17: 362 minutes at 4 threads) and stopped at 28 violations, which
the repair stage routed clean in 12.2 minutes.

The 768 changed clock nets are among the 1,179 that the route stage releases because a
replaced or added cell lies within 0.5 um of their wires; an earlier trial showed that the
router cannot clear a pin under a held clock wire. Their length changed by at most 1 um on
368 of them and by more than 10 um on 32; the largest rise is 71.9 um on
clknet_0__014003_ (list in build/eco/reports/clock_wires_frozen_eco_routed.txt). No clock
buffer or clock gate changed in this stage.

Before repair
-------------

The repair stage extracted with the updated kit's rules and read the ECO before any
repair::

    eco_replaced: slow clk_core mean_arrival 2.870 register_spread 0.937
    eco_replaced: slow clk_cap mean_arrival 1.626 register_spread 0.896
    eco_replaced: tns_setup -13.799
    eco_replaced: tns_hold 0.000
    eco_replaced: slow clk_core setup_slack -1.107
    eco_replaced: slow clk_cap setup_slack 0.493
    eco_replaced: fast clk_core hold_slack 0.052
    eco_replaced: slow clk_core port_register_offset 0.322 within 0.500 u_regressor.obs_sample[1]$_DFF_P_/CLK
    eco_replaced: slow clk_cap port_register_offset 0.490 within 0.500 u_capture.beat_data[25]$_DFF_P_/CLK
    eco_replaced: slow clk_axi port_register_offset 0.050 within 0.508 u_regs.write_data[15]$_DFF_P_/CLK

The twelve SRAM clock pins lead their registers' mean by 0.401 to 0.738 ns, inside the
0.5 +- 0.25 ns bounds.

.. list-table::
   :header-rows: 1

   * - Slow corner
     - Run 19, frozen kit, flow's last extraction
     - Run 19, sign-off
     - Run 22, updated kit, before repair
   * - worst setup, clk_core
     - +0.219 ns
     - +0.315 ns
     - -1.107 ns
   * - setup TNS
     - 0
     - 0
     - -13.80 ns
   * - worst hold (fast corner)
     - +0.083 ns
     - +0.098 ns
     - +0.052 ns

On the flow's own extraction, the update costs 1.326 ns of clk_core setup on run 19 (from
+0.219 ns to -1.107 ns); against the sign-off figure the loss is about 1.42 ns, but that
difference spans two timers. Run 21 read about 1.37 ns on run 17 the same way. A timing
trial on run 21's database and extraction (resizing only, no routing, outside the flow)
brought -1.091 ns to +0.091 ns with 55 cells sized up; the worst path there drove long
wires from sg13g2_buf_1 and sg13g2_buf_2 cells into an sg13g2_nand2_1 of an o21ai_1
replacement.

Repair
------

The repair stage found 175 nets over 90% of the antenna limit, inserted 249 diodes and one
jumper, and routed again; that detailed routing started at 15,841 violations and took
about 50 minutes at 14 threads.
