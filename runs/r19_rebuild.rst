Run 19: rebuild from a clean checkout
=====================================

Run 19 rebuilds the frozen RTL to GDS from a clean clone with an empty build folder, with
every stage run by make at 10 flow threads (`make views FLOW_THREADS=10`, to be followed by
`make signoff-frozen`). It is the first run in which each margin is set at its own stage
and no later stage undoes an earlier one:

- the tree stage takes the tree builder's late delay buffers out, trims clk_axi to
  clk_core and sets the SRAM clock leads (runs/r18_tree_balance.rst);
- the global-route stage trims the SRAM clock delays on its first estimate, and its
  repair rounds legalize with the clock network held in place;
- the route stage takes the antenna margin on the cumulative ratios as well as the partial
  ones, 30% before detailed routing and 10% after it, and trims the SRAM clock delays
  again after its last repair;
- the repair after routing repairs hold whenever the worst slack is under 0.05 ns, to a
  margin of 0.08 ns (run 17: only below zero, to 0.05 ns).

The rebuild ended SIGNOFF PASS at commit b4cdc70 (sign-off below).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit
     - Time
     - Result
   * - synthesis to placement
     - b42c905
     - 434 s (synthesis 100 s, global placement 273 s)
     - synthesized netlist byte for byte the same as run 15's
   * - tree
     - 6779054
     - 1,702 s
     - see below
   * - global routing, first try
     - e252b60
     - about 65 minutes
     - written, then deleted by make: the stage's log filter matched no line and failed
       the recipe (fixed in 64afd25)
   * - global routing, second try
     - 64afd25
     - 41 minutes, stopped
     - the whole clock network (2,872 cells) held in place during each round's
       legalization; the incremental global routing at the end of the second round
       stopped with GRT-0116 (congestion)
   * - global routing, third try
     - 1311d45
     - 57 minutes (with a CI dry run beside it)
     - written; only the SRAM clock buffers and their delay chains (24 to 32 cells)
       held; every figure the same as the first try's
   * - route, first try
     - 1311d45
     - 31 minutes, stopped
     - its new global routing read the same late SRAM clock pins (u_cap_obs0 B_CLK
       -0.154 ns, u_cap_obs1 B_CLK -0.195 ns); stopped once the cause was found
   * - global routing, fourth try
     - c2a00ec
     - 2,214 s
     - written; setup +0.288 ns, hold +0.095 ns, every SRAM lead and port register in
       bounds
   * - route, second try
     - c2a00ec
     - 19 minutes, failed
     - stopped with EST-0104 (inconsistent parasitics state) at the first SRAM clock delay
       buffer after its repair rounds; see below
   * - route, third try
     - 28d314d
     - 27 minutes, stopped in detailed routing
     - SRAM clock trims moved ahead of the late port register moves; the moves made
       clk_cap's hold -0.409 ns at global routing; see below
   * - route, fourth try
     - d00e266
     - 27 minutes, stopped in detailed routing
     - the moves taken back when worse; hold still -0.238 ns; see below
   * - route, fifth try
     - 58baf98 (repair stage from ea0fa2a)
     - started at 06:08 UTC on 27 December at 11 threads; first detailed routing about
       95 minutes
     - no late port register moves before detailed routing; figures below

Tree stage (slow corner, placement estimate)::

    cts: clk_core 23 delay buffers removed, registers spread over 0.440 ns
    cts: clk_cap 1 delay buffers removed, registers spread over 0.351 ns
    cts: clk_axi delay buffer clk_axi_delay_1736872 removed, 0.001 ns behind clk_core
    cts: slow clk_core mean_arrival 2.945 register_spread 0.467
    cts: slow clk_cap mean_arrival 1.626 register_spread 0.387
    cts: tns_setup -0.025
    cts: tns_hold 0.000

The SRAM clock leads ended the stage at 0.431 to 0.636 ns, and the port registers at
0.174 ns (clk_core) and 0.202 ns (clk_cap) from their clock's mean. The stage inserted
986 hold cells (run 15: 87), most of them on scan data inputs (runs/r18_tree_balance.rst).

First global routing (commit e252b60), before and after its three repair rounds::

    route_global: slow clk_core mean_arrival 2.798 register_spread 0.710
    route_global: slow clk_cap mean_arrival 1.663 register_spread 0.584
    route: repair round 0, worst setup -1.652 ns, worst hold -0.115 ns
    route: repair round 1, worst setup -0.547 ns, worst hold -0.121 ns
    route: repair round 2, worst setup -0.167 ns, worst hold -0.034 ns
    route_global_repaired: slow clk_core mean_arrival 2.806 register_spread 0.790
    route_global_repaired: slow clk_cap mean_arrival 1.722 register_spread 0.728
    route_global_repaired: tns_setup 0.000
    route_global_repaired: tns_hold 0.000
    route_global_repaired: slow clk_core memory_lead -0.583 u_cap_obs0.u_macro/B_CLK
    route: 5 memory clock pins beyond 0.25 ns of the planned lead

Global routing had no overflow (7.33 m of wire). Before the repair rounds every SRAM
clock lead was within the bounds (0.329 to 0.678 ns) and the port registers within 0.363
ns. The rounds kept the clock means within 0.06 ns but made every SRAM clock pin later,
the two rotation SRAMs by 0.23 ns and u_cap_obs0's B_CLK by 0.93 ns. The rounds
legalized with every cell free, so tree, tap and delay buffers moved and their long wires
went to the incremental router, which had given changed nets detours of millimetres
before. Commit 64afd25 held the clock network in place during those legalizations and
trims the memory clock delays again in the route stage, after its last repair and before
detailed routing.

The second try gave the same figures as the first through its first round, and then::

    repair: legalized with 2904 clock network cells held
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The congested places were not read. Holding the 2,900 clock cells was the only change
from the first try, which passed the same round. Commit 1311d45 holds only the SRAM clock
buffers and their delay chains, the cells whose long wires moved the leads.

The third try wrote the global-route database with every figure of the first try, to the
last digit, and the same five SRAM clock pins outside the bounds::

    repair: legalized with 32 memory clock cells held
    route_global_repaired: slow clk_core memory_lead -0.583 u_cap_obs0.u_macro/B_CLK
    route: 5 memory clock pins beyond 0.25 ns of the planned lead
    route: wrote build/flow/global_route.odb

So the held cells never moved, and their movement is not the cause. The route stage's
new global routing of the repaired database read the same drop (u_cap_obs0 B_CLK
-0.154 ns, u_cap_obs1 B_CLK -0.195 ns, the capture SRAMs' other clk_core pins 0.22 and
0.25 ns), so it came from the netlist, not from the routing.

The clock paths of three SRAM pins were then timed in scratch sessions, on the
databases before and after the rounds, each routed globally anew::

    before: u_cap_obs0_u_macro_clk_core/X  sg13g2_buf_8  arr 2.432  (pin 2.456, mean 2.798)
    after:  clock_split_global_638080/X    sg13g2_buf_8  arr 3.666  (pin 3.484, mean 2.805)
            u_cap_obs0_u_macro_clk_core/X  sg13g2_buf_8  arr 2.398

The first round's split of slow clock nets (split_slow_clock_nets in
flow/route_repair.tcl) takes every register clock pin over 0.13 ns of slew, and
`all_registers -clock_pins` includes the SRAM clock pins, whose tap wires are long. It
put a buf_8 between each of these taps and its SRAM, at the macro's origin rather than at
its clock pin, which made u_cap_obs0's B_CLK 1.0 ns later. Commit c2a00ec leaves SRAM
clock pins out of the split; their own tap buffers drive them. The route stage was
stopped and global routing started again from the tree's database.

The fourth global routing, with SRAM pins left out of the split, after its three rounds::

    route: repair round 2, worst setup 0.288 ns, worst hold 0.095 ns
    route_global_repaired: slow clk_core mean_arrival 2.805 register_spread 0.889
    route_global_repaired: slow clk_cap mean_arrival 1.728 register_spread 0.773
    route_global_repaired: slow clk_core port_register_offset -0.214 within 0.500 g_cell[0].u_rot.column_x[157]$_DFF_P_/CLK
    route_global_repaired: slow clk_cap port_register_offset 0.317 within 0.500 u_capture.beat_data[25]$_DFF_P_/CLK
    route: 0 memory clock pins beyond 0.25 ns of the planned lead
    route: wrote build/flow/global_route.odb

.. list-table::
   :header-rows: 1

   * - Global routing, after repair (slow corner)
     - Run 14
     - Run 19
   * - setup, hold
     - +0.204, +0.075 ns
     - +0.288, +0.095 ns
   * - clk_core register spread
     - 1.134 ns
     - 0.889 ns
   * - SRAM clock leads
     - not measured
     - 0.392 to 0.728 ns, all 12 in bounds
   * - hold cells inserted at global routing
     - not counted
     - 543 (401 and 142 in two rounds)

Route stage
-----------

The route stage routes the repaired design globally again, repairs where that routing
misses the global-route stage's margins, then trims the SRAM clock delays and moves late
port registers before detailed routing. Its repair rounds gave the same figures in every
try (setup -0.402 and hold -0.266 ns before, +0.300 and +0.100 ns after the second round).

The second try stopped after those rounds::

    repair: late port registers, round 1, 1 moves, 0 left at the fanout limit
    repair: 0 memory clock delay buffers removed
    [ERROR EST-0104] inconsistent parasitics state

The late port register moves reconnect clock pins in the database, outside any repair
command, and leave the estimator's parasitics of those nets invalid. The next
insert_buffer, for an SRAM clock delay, refuses to start in that state. Commit 28d314d
trims the SRAM clock delays before the moves.

The third try passed that point and reached detailed routing with these figures::

    repair: u_cap_obs0.u_macro/A_CLK delayed by u_cap_obs0_u_macro_clk_cap_delay_1, lead 0.593 ns
    repair: clock_split_cts_15036843 for u_capture.beat_data[25]$_DFF_P_/CLK from clknet_3_2_0_clk_cap_regs to clknet_2_1_0_clk_cap_regs
    route_global_clocks: slow clk_cap mean_arrival 1.724 register_spread 1.344
    route_global_clocks: fast clk_cap hold_slack -0.409
    route_global_clocks: slow clk_cap port_register_offset 1.060 OUTSIDE 0.500 u_capture.beat_data[25]$_DFF_P_/CLK

u_capture.beat_data[25] was 0.479 ns after clk_cap's mean before the moves, beyond the
route stage's target of 0.45 ns, and 1.060 ns after them: the split buffer above it,
moved one level up the tree, came out 0.58 ns later instead of earlier. The run was
stopped in detailed routing. Commit d00e266 moved the port registers in a global routing
of their own and put the pins back when the figures got worse. The fourth try::

    route: 3 late port register moves, worst port register offset 0.480 to 1.060 ns, worst hold 0.099 to -0.409 ns
    route: 3 pin moves taken back, worst port register offset 0.916 ns, worst hold -0.238 ns

With the pins back on their nets the figures did not come back, so the loss is in how the
incremental global routing routes the reconnected tree nets, not in the new connections.
This is the detour of the changed nets seen in the ECO trial (runs/r20_eco_incremental_trial.rst).
The run was stopped in detailed routing, and commit 58baf98 leaves the late port register
moves out of the route stage. The repair stage still moves a port register that an
extraction puts outside sign-off's window.

The fifth try, without the moves, went into detailed routing with every figure of the
global-route stage kept::

    repair: u_cap_obs0.u_macro/A_CLK delayed by u_cap_obs0_u_macro_clk_cap_delay_1, lead 0.593 ns
    route_global_clocks: slow clk_cap mean_arrival 1.684 register_spread 0.782
    route_global_clocks: tns_hold 0.000
    route_global_clocks: slow clk_cap port_register_offset 0.480 within 0.500 u_capture.beat_data[24]$_DFF_P_/CLK
    route: worst setup 0.300 ns before detailed routing

The stages through global routing ran at 10 threads and the route stage from the fifth
try on at 11, so a clean rebuild at one thread count is not bound to give the same
database to the last digit.

Detailed routing ended with 0 violations and 6.17 m of wire. Three antenna rounds left 2
violations at the kit's limits (389, 29 and 3 nets over 90% of the limit). The
extractions in the same session, slow corner unless named::

    repair: route_extracted_0 on extraction, worst setup 0.189 ns, worst hold -0.167 ns
    route: route_extracted_0, 2 port register clocks beyond 0.45 ns, 58 slew, capacitance and fanout violations
    repair: route_extracted_0 buffer electrical_route_extracted_0_1 for u_cap_obs1.u_macro/B_CLK
    repair: clock_split_global_238076 for u_capture.beat_data[24]$_DFF_P_/CLK from clknet_3_1_0_clk_cap_regs to clknet_2_0_0_clk_cap_regs
    repair: 70 changed cells legalized, 78121 locked, largest move 249.43 um (hold39369)
    repair: route_extracted_1 on extraction, worst setup 0.200 ns, worst hold 0.038 ns
    route_extracted_1: slow clk_core mean_arrival 2.769 register_spread 0.832
    route_extracted_1: slow clk_cap mean_arrival 1.587 register_spread 0.758
    route_extracted_1: slow clk_cap port_register_offset 0.409 within 0.500 u_capture.beat_data[25]$_DFF_P_/CLK
    route_extracted_1: slow clk_core memory_lead 0.201 u_cap_obs1.u_macro/B_CLK
    route: route_extracted_1, 0 port register clocks beyond 0.45 ns, 41 slew, capacitance and fanout violations

After routing in detail, the move of one split buffer up the clk_cap tree helped (0.450
to 0.409 ns). The first round's electrical repair put a buffer in front of u_cap_obs1's
B_CLK, whose tap wire was over the slew limit, and that pin's lead fell from 0.467 to
0.201 ns, under the bound of 0.25 ns. Only early memory clock pins were mended after
routing. Commit ea0fa2a lets the repair stage take delay buffers out of a late pin's own
tap chain (u_cap_obs1 B_CLK has six); it was committed while the route stage ran, which
does not read it. A hold cell moved 249 um in the first round's legalization; its effect
was not read.

Repair, antenna and later stages
--------------------------------

The route stage wrote its database after a second round (15,829 s in all at 11 threads).
The repair stage (b4cdc70, 1,793 s) read setup +0.207 ns and hold +0.038 ns on its first
extraction, took two delay buffers out of u_cap_obs1 B_CLK's tap chain (lead 0.198 to
0.493 ns on the next extraction) and ended after three rounds::

    repair: round 2, setup 0.219 ns, hold 0.083 ns, 0 slew and capacitance violations, 0 port register clocks outside their window, 0 memory clock pins too early or late with a delay to remove

Its first start stopped the walk up the tap chain at an antenna diode counted as a load,
so no pin was mended; it was stopped and started again at b4cdc70. The antenna stage
(276 s) found no net over 90% of the limit. Fill and the final database: 78,213 placed
cells, 149,594 fill cells, cell area 1,187,058 um2, 61.0% utilization. The views were
written by make at 11 threads.

Sign-off
--------

`signoff run signoff/fpe.toml -j 8 --record` on the final database (3,094 s, with the
ECO trial beside it at 4 threads)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       22 of 22 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS fpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 17
     - Run 19
   * - setup, slow corner
     - +0.274 ns
     - +0.315 ns (u_regressor.landing_bank[2] to row_x[17])
   * - hold, fast corner
     - +0.022 ns
     - +0.098 ns (u_capture.fwd_write_data[23] to u_cap_fwd0 A_DIN[23])
   * - port registers, slow corner (clk_core, clk_cap, clk_axi)
     - 0.420, 0.237, 0.060 ns
     - 0.225, 0.399, 0.058 ns
   * - clock slew, typical corner
     - 108.9 ps
     - 117.3 ps
   * - worst capacitance
     - 296.8 fF
     - 299.5 fF (limit 300)
   * - wire, cell area, power
     - 6.33 m, 1,207,080 um2, 102.3 mW
     - 6.27 m, 1,187,058 um2, 101.1 mW

The own checks (`make own-checks` on the final database and GDS) passed: scan shift,
four-state reset on RTL and netlist, and 13 targets, among them the register spreads
(clk_core 0.825, clk_cap 0.761, clk_axi 0.097 ns; run 17: 1.17, 0.60, 0.10) and the SRAM
clock leads (0.449 to 0.722 ns on all 12 pins; run 17: 0.290 to 0.745).

The build was resumed at later commits, each time from the last database whose inputs
had not changed, and not made in one uninterrupted `make signoff`. That run, from a clean
checkout at one thread count, is still to be made.
