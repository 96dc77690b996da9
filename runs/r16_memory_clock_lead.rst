Run 16: memory clock lead measured per pin, and delayed where it was too large
==============================================================================

Run 16 took run 15's routed database (build/flow/route.odb, route stage of commits c8182a4
and ddcbf5b) through a new repair stage, then the fill and view stages, and ran the whole
sign-off command and the own checks on the result. RTL, floorplan, placement, clock tree
and detailed routing are run 15's.

Why
---

The plan takes the SRAM clock pins about 0.5 ns ahead of the registers. The target check
had read run 15's clk_core memories 1.17 ns ahead of the registers' mean and clk_cap's
0.11 ns behind. That figure was wrong: ``all_registers -clock`` lists both clock pins of
a dual-clock capture memory under each clock, so each mean mixed pins of the two clocks.
Taken pin by pin against the mean of the pin's own clock, midway between early and late
arrival as sign-off takes the mean, run 15's leads were:

.. list-table::
   :header-rows: 1

   * - Memory clock pin
     - Clock
     - Lead, run 15 (ns)
     - Lead, run 16 (ns)
   * - g_cell[0].u_rot.u_factor.u_macro A_CLK, B_CLK
     - clk_core
     - 0.843
     - 0.621
   * - g_cell[1].u_rot.u_factor.u_macro A_CLK, B_CLK
     - clk_core
     - 0.896
     - 0.581
   * - u_cap_fwd0.u_macro A_CLK / B_CLK
     - clk_cap / clk_core
     - 0.661 / 0.691
     - 0.663 / 0.692
   * - u_cap_fwd1.u_macro A_CLK / B_CLK
     - clk_cap / clk_core
     - 0.658 / 0.874
     - 0.657 / 0.748
   * - u_cap_obs0.u_macro A_CLK / B_CLK
     - clk_cap / clk_core
     - 0.414 / 0.545
     - 0.414 / 0.546
   * - u_cap_obs1.u_macro A_CLK / B_CLK
     - clk_cap / clk_core
     - 0.288 / 0.548
     - 0.286 / 0.548

Every pin leads, by 0.29 to 0.90 ns. The tree stage had tapped them at 0.47 to 0.80 ns on
the placement estimate (flow/cts.tcl). The new memory_clock_lead target in
scripts/check_targets.tcl reads the plan's "about 0.5 ns" as 0.5 +- 0.25 ns, the repair
stage's tolerance, and fails on run 15 at five pins (build/checks_lead_r15, the check seen
to fail):

::

    check_targets: FAIL  memory_clock_lead      0.288 to 0.896 ns, 12 pins, target 0.50 +- 0.25 ns,
      outside: g_cell[0].u_rot.u_factor.u_macro/A_CLK, .../B_CLK, g_cell[1].u_rot.u_factor.u_macro/A_CLK,
      .../B_CLK, u_cap_fwd1.u_macro/B_CLK

The strict antenna check had failed on run 15 at 13 places (cumulative ratios 200.1 to
217.2 in the kit's deck). OpenROAD's antenna checker applies ``-ratio_margin`` to partial
ratios only, and the kit's metal layers have only a cumulative limit (200), so the flow's
margins of 30% and 10% never applied to metal. With the limits lowered to 180 in a
session, check_antennas found 69 nets on run 15's routed database.

Changes
-------

- scripts/check_targets.tcl: memory clock leads per pin and per clock, and the
  memory_clock_lead target (commit 386a745).
- Repair stage (flow/repair.tcl, commits 386a745, dd8b7ce and 8d17eac): up to three
  resize-only rounds while setup, hold, a limit, the port register window or a memory
  lead misses. In each round a memory clock that leads by more than 0.75 ns gets
  sg13g2_buf_2 stages in front of its clock buffer, before the round's hold repair. Then
  antennas are repaired to 90% of the cumulative limits (the limits are lowered in the
  session and restored before anything is written). The antenna repair is taken back if
  setup, hold or a limit misses after it.
- eco/route_eco.tcl no longer moves late port registers at global routing (below).

Tries
-----

.. list-table::
   :header-rows: 1

   * - Try
     - Order
     - Result
   * - a
     - one resizing round with memory delays, then antennas to the margin (70 nets)
     - setup -0.116 ns on extraction: the diode on u_vectoring.stage0_read_data[53], whose
       net runs 537 um from its flop to a scan input, came back from rerouting with 0.359 pF
       and a 2.26 ns edge. rot1 still led by 0.783 ns. Stopped in the view stage.
   * - b
     - antennas to the margin first (69 and 2 nets)
     - setup -0.735 ns and 21 slew and capacitance misses; the round after it stopped on a
       missing extraction name. Stopped.
   * - c (run 16)
     - three resizing rounds, then antennas to the margin (71 and 5 nets)
     - see below; the antenna repair read setup -0.062 ns and 20 slew and capacitance
       misses, and was taken back

Each delay buffer read 0.09 to 0.32 ns on the estimate in the session and 0.11 to
0.13 ns on the next extraction: the tap net's extraction no longer matches its pins once
the buffer is in, so the rounds correct it. Rerouting a net in full in a new session can
give it a much longer route, which is why the antenna repair is kept only when timing
holds.

Repair stage of run 16 (2,902 s at 13 threads)::

    repair: repair_routed on extraction, worst setup 0.178 ns, worst hold 0.051 ns
    repair: round 0, ..., 1 slew and capacitance violations, ..., 5 memory clock pins too early
    repair: 4 memory clock delay buffers
    repair: repair_routed resized 1 drivers, changed 61 instances, 232 nets to route again
    repair: round 1, setup 0.178 ns, hold 0.032 ns, ..., 2 memory clock pins too early
    repair: 2 memory clock delay buffers
    repair: round 2, setup 0.178 ns, hold -0.021 ns, ..., 0 memory clock pins too early
    repair: repair_2 on extraction, worst setup 0.178 ns, worst hold 0.001 ns
    repair: antennas round 0, 71 nets over 90% of the antenna limit
    repair: antenna repair to the margin taken back: setup -0.062 ns, hold 0.001 ns, 20 slew and capacitance violations

Round 0's hold repair found 41 endpoints, all at the B inputs of the rotation memories,
whose clocks came 0.25 to 0.3 ns later, and ended at +0.048 ns on the estimate.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 16
   * - Setup, extraction in the repair stage (slow)
     - +0.178 ns
     - +0.178 ns
   * - Hold, extraction in the repair stage (fast)
     - +0.051 ns
     - +0.001 ns
   * - Setup at sign-off (slow)
     - +0.283 ns (cap_data[27])
     - +0.283 ns (cap_data[27])
   * - Hold at sign-off (fast)
     - +0.084 ns
     - +0.022 ns (g_cell[1].u_rot.u_factor.u_macro/B_DIN[31])
   * - Memory clock leads (check_targets)
     - 0.288 to 0.896 ns, 5 pins outside
     - 0.286 to 0.748 ns, all within 0.5 +- 0.25 ns
   * - Cells without fill
     - 79,173
     - 79,207
   * - Whole sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Strict antenna check (own)
     - 128 markers
     - 148 markers

Kit-update ECO, third try
------------------------

The ECO was started again on run 15's final database (build/r15b/final.odb), with port
register moves at global routing checked after the routing and taken back where the
register came out further from its clock's mean. All three moves made it worse
(u_capture.beat_data[25] from 0.617 to 0.997 ns, beat_data[17] and [27] by 0.09 ns), and
after they were taken back beat_data[25] read 1.578 ns and clk_cap hold -0.578 ns at the
fast corner, since each change routes the clk_cap tree nets globally again. Before any
move, the ECO's fresh global routing of every net had already put clk_cap's register
spread at 1.17 ns (run 15 final: 0.60 ns) and beat_data[24] at 0.752 ns. The try was
stopped before detailed routing. The ECO now leaves late port registers to the rounds
after detailed routing. The clk_cap tree's wires being routed again in full is the cause
that remains: keeping the clock nets' routes through the ECO is the next change, and it
has not been made.

The whole sign-off (``signoff run signoff/fpe.toml -j 5 --record``) passed on run 16::

    PASS  slack        36 of 36 items passed, 974 s
    PASS  clocks       22 of 22 items passed, 1464 s
    SIGNOFF PASS fpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    hold/func/fast_1p32V_m40C : 0.022203 ns (at least 0),
      g_cell[1].u_rot.r_delay[191]$_DFF_P_/Q to g_cell[1].u_rot.u_factor.u_macro/B_DIN[31]

The two pins nearest the bounds are u_cap_fwd1.u_macro/B_CLK (0.748 ns, 2 ps inside) and
u_cap_obs1.u_macro/A_CLK (0.286 ns, 36 ps inside). Hold fell from +0.084 to +0.022 ns at
the rotation memories' B inputs, whose clocks came later.

Not checked
-----------

The strict antenna check still fails on run 16 (148 markers), since the repair to the
margin was taken back. Commit b71f0d0 adds a resizing round after that repair; a trial
of it on run 16's database before antennas (build/exp16, 6 threads) ended at setup
+0.157 ns and hold +0.001 ns with no slew or capacitance miss and no net over 90%, but
that trial was not taken to a GDS. No rebuild from a clean checkout was run.
