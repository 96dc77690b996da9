Run 27: rebuild of the frozen block with the port reset change
================================================================

Run 27 builds the frozen block again from its RTL at 77b4b8e, in which the ready and valid
flops of the register port and of the coefficient port are cleared asynchronously by the
synchronized reset (specification, section Resets). It ran in a fresh clone with an empty
build folder, ``make views FLOW_THREADS=12``, started at 15:06 UTC on 28 December.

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

Not yet read
------------

route.odb was not written, so the repair, antenna and finish stages, the views, the
sign-off command and the own checks of this RTL have not run. route_detailed.odb stands,
and the next start of the route stage reads it.
