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

The repair stage (eco/repair_eco.tcl) found 175 nets over 90% of the antenna limit,
inserted 249 diodes and one jumper, and routed again; two more rounds took 25 and then 2
nets, and 1 net was left over the kit's limit for the later antenna stage. Each of these
detailed routings started at thousands of violations (15,841 after the first round's
first pass) and took about 50 minutes at 14 threads for a few hundred changed nets.

Round 0 read the first extraction after the antenna rounds: setup -1.060 ns and 129 slew
and capacitance violations. It sized up 67 drivers for those, 68 cells on setup paths
(the resizer's estimate on the extraction: +0.101 ns), and buffered five loads at the end
of long wires. Two of those loads were SRAM clock pins, u_cap_obs0 B_CLK and u_cap_obs1
A_CLK, whose slew the update had pushed over the SRAM's 0.595 ns limit (0.65 and 0.73 ns).
In run 19's sign-off, u_cap_obs0 B_CLK was already the block's worst slew, 0.567 ns
against 0.595. Their nets run about 640 um from the tap buffer on the tree
(u_cap_obs1_u_macro_clk_cap, sg13g2_buf_8) to the pin. The same round moved one late
clk_cap port register (u_capture.beat_data[25], 0.500 ns after the mean) up its tree.

The second extraction then read::

    eco_extracted_1: slow clk_core setup_slack -0.115
    eco_extracted_1: tns_setup -0.367
    eco_extracted_1: slow clk_cap hold_slack -0.247
    eco_extracted_1: fast clk_cap hold_slack -0.243
    eco_extracted_1: slow clk_core memory_lead 0.007 u_cap_obs0.u_macro/B_CLK
    eco_extracted_1: slow clk_cap memory_lead -0.155 u_cap_obs1.u_macro/A_CLK
    eco_extracted_1: slow clk_core memory_lead 0.231 u_cap_obs1.u_macro/B_CLK
    eco_extracted_1: slow clk_cap port_register_offset 0.311 within 0.500 u_capture.beat_data[24]$_DFF_P_/CLK

So resizing won back 0.99 ns of the update's setup loss, but the buffers beside the two
SRAM clock pins made those clocks 0.39 and 0.55 ns later, outside the 0.5 +- 0.25 ns lead
bounds, and the SRAMs' inputs miss hold at clk_cap. Round 1 sized up 15 more drivers,
buffered 8 loads and routed 301 nets again. The frozen flow's repair stage, which runs
next in the ECO's folder, removes delay buffers of an SRAM pin's own tap chain when its
lead is too small.

After the ECO's repair stage
----------------------------

The ECO's repair stage ended after its second round (14,067 s at 14 threads) with 939 of
2,436 clock nets' wires changed and 11,111 untouched nets routed again in all. Its clock
cell changes were the two tap buffers of u_cap_obs0 B_CLK and u_cap_obs1 A_CLK, sized up
to sg13g2_buf_16 and moved 34 and 45 um by legalization, and the two buffers at those
pins. The frozen flow's repair stage, which runs next in the ECO's folder, read its first
extraction::

    repair_routed: slow clk_core setup_slack -0.364
    repair_routed: tns_setup -2.499
    repair_routed: fast clk_cap hold_slack 0.021
    repair_routed: slow clk_core memory_lead 0.008 u_cap_obs0.u_macro/B_CLK
    repair_routed: slow clk_cap memory_lead -0.127 u_cap_obs1.u_macro/A_CLK
    repair_routed: slow clk_core memory_lead 0.195 u_cap_obs1.u_macro/B_CLK
    repair: round 0, setup -0.364 ns, hold 0.021 ns, 20 slew and capacitance violations, 0 port register clocks outside their window, 2 memory clock pins too early or late with a delay to remove

So after the ECO's own repair, setup is -0.364 ns on the flow's extraction, worse than the
-0.115 ns read before the second round, with 20 slew and capacitance violations left. That
stage then removed three delay buffers of u_cap_obs0 B_CLK's tap chain, bringing its lead
from 0.008 to 0.388 ns. u_cap_obs1 A_CLK has no such delay buffer on its tap chain, so its
lead cannot be mended that way. The stage then stopped with an error from the global
router (``GRT-0703 No segment was found in the routing that connects to the pin
position``) in its round's routing of the changed nets, after the three removals, so
run 22 has no repaired database past the ECO's own stage, no views and no sign-off. In run
19 the same removal of two delay buffers from a tap chain had worked in the frozen flow.

Findings
--------

- Resizing answers most of the update's setup loss: from -1.107 ns to -0.115 ns on the
  extraction after round 0, which sized up 68 cells on setup paths and 67 drivers over a
  slew or capacitance limit and added 5 buffers.
- Run 22 ended there. The next run of the ECO is to mend the two SRAM clock pins in the
  ECO's own repair, so that no delay buffer needs removing afterwards.
- The weak spot is the SRAM clock nets that run far from their tap buffers. With 28 ps of
  slew margin in the frozen block, the update's 10% capacitance puts them over the SRAM's
  limit, and a buffer beside the pin costs the lead that the tree set. The electrical
  repair needs another remedy for an SRAM clock pin: a repeater along the wire with the
  lead checked after it, or the driver moved toward the pin.
- The two nets are long because their routes go round the SRAMs. Read from the global
  routes stored in run 22's routed database (eco_routed.odb), the route from the tap buffer
  to u_cap_obs0 B_CLK is about 2,280 um for end points about 900 um apart, and the one to
  u_cap_obs1 A_CLK about 1,450 um for 640 um: it leaves the tap buffer east along Metal5 to
  x = 756 um and comes back west at y = 533 um. This is a weakness of the frozen tree as
  well, whose tap buffers sit on the trunk far from their SRAMs.
- A timing trial outside the flow, on run 22's routed database with its first extraction
  and estimated parasitics for changed nets, sized both tap buffers up to sg13g2_buf_16:
  the pins' slews fell to 0.556 and 0.632 ns and the leads rose to 0.441 and 0.462 ns, so
  u_cap_obs1 A_CLK stays over its limit. No routing was run in that trial.
