Run 27: rebuild of the frozen block with the port reset change
================================================================

Run 27 builds the frozen block again from its RTL at 77b4b8e, in which the ready and valid
flops of the register port and of the coefficient port are cleared asynchronously by the
synchronized reset (specification, section Resets). It ran in a fresh clone with an empty
build folder, ``make views FLOW_THREADS=12``, started at 15:06 UTC on 28 December. Its
route stage stopped four times, each time on a fault of the flow's scripts, and its fifth
start at ce131da ran through the views. ``signoff run signoff/fpe.toml -j 11 --record`` then
ended SIGNOFF PASS with 29 checks, and the own checks passed (see the end of this record).

Checkout and resumptions
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Time (UTC)
     - Commit
     - What ran
   * - 15:06
     - 77b4b8e
     - Synthesis through the global-route stage, then the route stage, which stopped at
       once with ``can't read "::repair_tag"``
   * - 16:12
     - c908dee
     - The route stage again, with the tag set (see below). It stopped at 18:50 with
       GRT-0116.
   * - 18:52
     - f250e15
     - The new route stage, from route_detailed.odb. It crashed at 19:22 (signal 11).
   * - 19:57
     - 8fc8d27
     - The route stage again, with fanout reported before it is counted. It stopped at
       20:46 with DRT-0352.
   * - 21:04
     - ce131da
     - The route stage again, with ``-allow_congestion`` on the antenna rounds after detailed
       routing. It wrote route.odb at 22:12, and make ran the repair, antenna and finish
       stages, the GDS and the views, and ended at 22:55.
   * - 23:35
     - ce131da
     - ``signoff run signoff/fpe.toml -j 11 --record`` and ``make own-checks`` in the same
       clone, side by side. Sign-off ended at 00:14 on 29 December.

The commits between 77b4b8e and f250e15 change the testbench, design.json's bench list,
the documents and the route stage's scripts. Synthesis reads only the file list of
design.json, and the global-route stage calls none of the procedures that 6e39f23
changed, so their results stand. Their stamps in build/flow/sums were dated at the epoch,
as scripts/stage_sums.sh does for a result that it keeps, and make went on from the
route stage.

Stage times (12 threads)::

    floorplan 4.51 s
    scan 0.97 s
    pdn 6.73 s
    global_place 180.61 s
    stitch 5.55 s
    place 26.76 s
    cts 1208.37 s
    global_route 1864.29 s

Synthesis reported 60,235 cells. The floorplan is the frozen one (core 2132.64 x 1523.34
um at 53%), with 6,936 scan flops in 16 chains.

First stop: an unset tag
------------------------

The route stage calls ``split_slow_clock_nets`` on its global-routing estimate, and that
procedure names its buffers after ``::repair_tag``. The route stage set the tag only in
its later rounds. Runs 19 and 23 had no clock net to split at that step, so the variable
was never read. Run 27's estimate had one, and the stage stopped::

    Error: route.tcl, 88 can't read "::repair_tag": no such variable

c908dee sets the tag before that step. Nothing else changed, so runs 19 and 23 would
build the same databases with it.

Second stop: congestion in the first repair round
-------------------------------------------------

The route stage then ran as in run 23 up to its first extraction. Its repair on the new
global routing read::

    route: repair round 0, worst setup -0.923 ns, worst hold -0.167 ns
    route: repair round 1, worst setup -0.071 ns, worst hold 0.078 ns
    route: repair round 2, worst setup 0.304 ns, worst hold 0.100 ns
    route: worst setup 0.304 ns before detailed routing

Detailed routing ended with no violation after 57 minutes (80,991 violations after its
first pass). The antenna rounds after it found 357, 20 and 3 nets over 90% of the limit
and routed their diodes clean. The first extraction then read::

    route_extracted_0: slow clk_core setup_slack -0.548
    route_extracted_0: slow clk_cap setup_slack -0.983
    route_extracted_0: fast clk_core hold_slack -0.031
    route_extracted_0: tns_setup -23.882
    route_extracted_0: slow clk_cap port_register_offset 0.559 OUTSIDE 0.500 u_capture.beat_data[22]$_DFF_P_/CLK
    route: route_extracted_0, 14 port register clocks beyond 0.45 ns, 122 slew, capacitance and fanout violations

Run 23's first extraction, in its repair stage, had read +0.207 ns. The first resize round
resized 35 drivers, moved three late capture registers (beat_data[16], [17] and [30]) to
other clk_cap leaf nets and legalized 279 changed cells. Its incremental global routing of
the 867 changed nets then ended with congestion, and the stage stopped after 8,448 s::

    repair: route_extracted_0 resized 35 drivers, changed 279 instances, 867 nets to route again (419 had wires)
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The error stops the session before the congestion report is written, so where the
overflow lay was not read. The route stage's own database (route_detailed.odb, written
after detailed routing) survived.

Two changes followed. 6e39f23 ends the incremental global routing of every routed round
(resize, repair and antennas) with ``-allow_congestion``, so that the overflow goes to the
detailed router, which cleared 80,991 violations of its own first pass in this run.
Whether it clears this overflow is read in the next attempt. f250e15 splits the route
stage at detailed routing into ``route_detailed`` and ``route``, so that a stop in the
rounds keeps the routed database. The new flow/route_detailed.tcl is the old stage's
first part, unchanged but for comments, so the route_detailed.odb of the second attempt
is its result, and make kept it. Its log (the second attempt's route.log) was replaced by
the next attempt's, so the lines above were read while the stage ran.

Third stop: a crash in the fanout count
---------------------------------------

The route stage now reads route_detailed.odb in a session of its own. Its antenna rounds
found 357, 8 and 0 nets over 90% of the limit (the single session had found 357, 20 and
3), and its first extraction read setup -0.942 ns and hold -0.032 ns, against -0.983 and
-0.031 ns in the single session. The stage then crashed in OpenSTA::

    repair: route_extracted_0 on extraction, worst setup -0.942 ns, worst hold -0.032 ns
    Signal 11 received
     2# sta::CheckFanouts::check(sta::Net const*, unsigned long, bool, std::vector<sta::Mode*, std::allocator<sta::Mode*> > const&, sta::MinMax const*) in /usr/local/bin/openroad.bin

The crash comes from ``sta::max_fanout_violation_count``, which the round loop calls to
count electrical violations. The single session had run repair_design before it, and the
repair and antenna stages count only slew and capacitance. A short session that read
route_detailed.odb and the constraints crashed the same way at that count, and counted 9
fanout violations when ``report_check_types -max_fanout`` ran first. 8fc8d27 puts that
report ahead of the count (reports/route_extracted_N_fanout.txt).

Fourth stop: congested guides after the antenna round
------------------------------------------------------

The fourth start read the first extraction again (setup -0.684 ns at clk_core and
-0.942 ns at clk_cap, TNS -25.45 ns, hold -0.032 ns at the fast corner, 243 slew,
capacitance and fanout violations). The first resize round resized 79 drivers, moved two
late capture registers and legalized 335 changed cells. Its incremental global routing of
1,134 nets now ended with a warning instead of the error::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

and detailed routing cleared that overflow (17,136, 3,869, 3,352, 510, 82, 55, 16 and 0
violations, 17 minutes). The antenna check after it found 30 nets over 90% of the limit.
``repair_antennas`` placed their diodes, and the detailed routing that followed stopped
at once::

    [ERROR DRT-0352] Input route guides are congested.
    Error: route.tcl, 44 DRT-0352

The antenna round (``repair_routed_antennas``) runs no global routing of its own, so the
guides that the detailed router refused are those of the resize round's congested
global routing, as updated by ``repair_antennas``. That the congestion flag came back on
them there is read from the message, not from the router's code. The next start has to
carry ``-allow_congestion`` through the antenna round, or route the diodes without a
congested global routing, before the route stage can end.

Fifth start: the route stage to its end
---------------------------------------

``repair_antennas`` sets the global router's congestion flag from its own arguments, so
the flag that the round's ``global_route -end_incremental -allow_congestion`` had set was
cleared there, and the guides that it wrote over the round's overflow were marked
congested. ce131da passes ``-allow_congestion`` to both antenna repairs that run on
detailed wires (flow/route_repair.tcl). The global-route and route_detailed stages call
neither of them, so their stamps were dated at the epoch again, and make went on from the
route stage.

The fifth start found 357, 8 and 0 nets over 90% of the antenna limit on the detailed
wires, read the same first extraction as the fourth (setup -0.942 ns at clk_cap, hold
-0.032 ns) and ran the same first resize round. The antenna round after it found 24 nets
and routed their diodes clean. The second extraction read::

    repair: route_extracted_1 on extraction, worst setup 0.104 ns, worst hold -0.032 ns
    route: route_extracted_1, 14 port register clocks beyond 0.45 ns, 44 slew, capacitance and fanout violations
    route_extracted_1: slow clk_cap port_register_offset 0.626 OUTSIDE 0.500 u_capture.beat_data[29]$_DFF_P_/CLK

The second round resized 6 drivers and moved the clock buffers of beat_data[16] to [31]
one level up the clk_cap tree, and the stage wrote route.odb after 4,322 s.

Repair and antenna stages
-------------------------

The repair stage (2,062 s) read on its rounds::

    repair: round 0, setup 0.110 ns, hold -0.242 ns, 0 slew and capacitance violations, 18 port register clocks outside their window, 1 memory clock pins too early or late with a delay to remove
    repair: round 1, setup 0.112 ns, hold -0.017 ns, 6 slew and capacitance violations, 30 port register clocks outside their window, 0 memory clock pins too early or late with a delay to remove
    repair: round 2, setup -0.128 ns, hold -0.669 ns, 1 slew and capacitance violations, 0 port register clocks outside their window, 1 memory clock pins too early or late with a delay to remove
    repair: repair_2 on extraction, worst setup 0.113 ns, worst hold 0.037 ns

Rounds 0 and 1 took two of the three clock buffers of beat_data[16] to [31] up to the
root of the clk_cap register tree (clknet_0_clk_cap_regs) and the third to the level below
it, which brought every clk_cap port register into its window. Round 2 removed three memory clock delay buffers. The antenna stage (191 s)
found nothing over the margin and read setup +0.113 ns, hold +0.037 ns and no slew or
capacitance violation, so it kept the database. The finish stage placed 78,640 cells
without fill (149,046 fill cells) at 61.2% utilization.

Why those port registers came late
----------------------------------

A session on route.odb with the repair stage's first extraction (repair_routed) read the
clock paths of the clk_cap port registers. The capture registers of cap_data[16] to [31]
sit at y = 490 to 520 um, while the clk_cap tree's buffers sit at y = 1,013 to 1,140 um.
Each group of eight is clocked by a buffer beside it (clock_split_global_035527,
clock_split_global_135528, clock_split_cts_11034445), at the end of an unrepeated wire from a driver
530 to 610 um away (Manhattan distance between the cells). At the slow corner that wire gave 0.56 to 0.70 ns of delay
and 1.18 to 1.47 ns of slew at the buffer's input, and the registers came 0.47 to 0.84 ns
after the clock's mean. Taking those buffers up the tree lengthens the wire, and the
registers came into the window here only once the buffers hung from the top two levels
of the tree. Sign-off's worst setup path ends at one of them (cap_data[19] to
beat_data[19], +0.044 ns). In sign-off's report the data passes three hold delay cells
(sg13g2_dlygate4sd3_1, 2.43 ns together), and the register's clock arrives 0.79 ns after
the root's output, through clock_split_global_135528 at the end of its long wire.

A session on the final database with the views' extraction read 0.949 ns of slew at the
inputs of clock_split_global_035527 and clock_split_global_135528 (driven from
clkbuf_0_clk_cap_regs, 787 and 793 um away) and 0.535 ns at clock_split_cts_11034445
(from clkbuf_1_0_0_clk_cap_regs, 654 um away), at the slow corner.

A repeater halfway along each such wire was tried in that session only, on the wire
estimate of the new nets: it put every clk_cap port register within 0.25 ns of the mean
before any move, with clk_cap setup at -0.020 ns before repair. It was not run through
routing, and the flow does not contain it.

Sign-off
--------

``signoff run signoff/fpe.toml -j 11 --record`` in the clone at ce131da (39 minutes)::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  placement    3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      12 of 12 items passed
    PASS  bench        17 of 17 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        5 of 5 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       22 of 22 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          22 of 22 items passed
    PASS  routing      6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS fpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

runs/signoff.csv now holds this run's figures (``--record``). Figures from
build/signoff/fpe/report.json:

- setup +0.044 ns at the slow corner (cap_data[19] to u_capture.beat_data[19]); the next
  corner's worst is +1.382 ns (typical);
- hold +0.074 ns at the fast corner (u_vectoring.r_new[24] to g_cell[1]'s B_DIN[24]),
  +0.171 ns at the slow corner;
- port registers against their clock's mean, slow corner: clk_core 0.213, clk_cap 0.278,
  clk_axi 0.075 ns (window 0.5 ns); no port register outside at any corner;
- clock slew 83.8 ps at the typical corner (limit 150); worst data slew 0.530 ns at
  u_cap_obs1 B_ADDR[2] against 0.595; worst capacitance 298.7 fF against 300;
- 60,229 synthesized cells (60,213 counted by ``size``), 78,640 placed, cell area
  1,192,845 um2, utilization 61.2%, wire 6.59 m, router violations 0;
- power 101.9 mW on the workload (typical corner), IR drop 0.094% on VDD and 0.085% on VSS;
- DRC: 862 rules of the kit's deck, no marker (density not run); LVS 11 of 11 with the
  SRAMs as black boxes.

Own checks
----------

``make own-checks`` on the same database and GDS passed: scan shift on all 16 chains (6,936
flops), four-state reset simulation of the RTL and the netlist (6,691 checks each, none
unknown), and 13 targets. Its clock figures at the slow corner on the views' extraction:
register spread clk_core 0.817 ns, clk_cap 0.751 ns, clk_axi 0.113 ns; SRAM clock leads
0.383 to 0.717 ns on all 12 pins (target 0.50 +- 0.25 ns).

Stage times (12 threads)::

    route 4321.72 s
    repair 2061.74 s
    antennas 190.79 s
    finish 7.56 s

The layout picture is runs/r27_routed.png (written by the finish stage).
