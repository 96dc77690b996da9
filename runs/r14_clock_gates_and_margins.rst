Run 14: buffered clock gates, repair with margins at global routing
====================================================================

Run 14 took run 12's placed database (same RTL, floorplan and placement) through a new
tree stage and a route stage that repairs before detailed routing instead of after it.

Why
---

Run 12's first extraction after detailed routing, before any post-route repair, missed
setup by 0.94 ns on 8 endpoints and hold by 0.46 ns on 24. A scratch session on that
database (route_detailed.odb with its first extraction) showed two causes::

    2  0.218  1.368  1.154  2.449 ^ u_regressor.u_clock_gate.u_cell/GCLK (sg13g2_slgcp_1)
    6  0.433  2.737  1.815 11.876 ^ place21446/X (sg13g2_buf_1)

The clock gate of u_regressor drove 0.218 pF of routed wire to its tree's root buffer and
a balancing buffer, 430 um apart, so its registers clocked 1.4 ns after those of
g_cell[1].u_rot. On the worst setup path a buf_1 drove 0.43 pF. Repairing after detailed
routing had failed twice because the nets that it changes come back from rerouting two
to three times longer (runs 11 and 12).

Changes
-------

- Tree stage (commit cf61fcd): a buf_16 beside each clock gate whose loads lie over 50 um
  away (6 gates), and register clock nets whose sinks span over 250 um split into groups
  of at most 120 um with a buf_8 each (60 nets, 162 buffers).
- Global routing (commit cf61fcd): up to three repair rounds with margins of 0.3 ns for
  setup, 20% for slew and capacitance and 0.1 ns for hold. The first round also delays
  early port registers and splits register clock nets over 0.13 ns of slew.
- Route stage (commits a7ea8ac to fbf249a): global routing and its repair are a stage of
  their own (flow/global_route.tcl). The route stage routes the repaired design globally
  again, repairs where the margins are missed, moves port registers that lie beyond
  0.45 ns of their clock's mean (within the fanout limit) and routes in detail. The
  post-route round runs only when something misses.

Tree and global routing
-----------------------

The tree stage took 770 s. Its report, against run 12's, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 14
   * - clk_core register spread after the tree (estimate)
     - 0.829 ns
     - 1.074 ns
   * - clk_core setup / hold after the tree
     - -0.105 / met
     - -0.096 / met
   * - clk_core register spread at global routing
     - 1.352 ns
     - 1.134 ns
   * - hold TNS at global routing
     - -12.8 ns
     - -3.7 ns
   * - after repair at global routing: setup, hold
     - -0.001, -0.340 ns
     - +0.204, +0.075 ns (TNS 0)
   * - first extraction after detailed routing: setup, hold
     - -0.942, -0.460 ns
     - +0.012, -0.014 ns (setup TNS 0)

The spread after the tree is larger because the buffered gates bring the gated units
earlier on the estimate, but it grows less from the tree to the routed design. Hold
repair at global routing was slow: 640 endpoints under the margin in the first round took
about 40 minutes of single-threaded work, 150 in the second.

The extraction left one thing that sign-off rejects, port registers outside the window
of 0.5 ns::

    route_extracted_0: slow clk_core port_register_offset 0.573 OUTSIDE 0.500 u_backsub.coef_data[11]
    route_extracted_0: slow clk_cap port_register_offset 0.597 OUTSIDE 0.500 u_capture.beat_data[29]

The 36 coefficient registers of clk_core sit on five leaves of the ungated tree, 0.56 to
0.57 ns after the mean, which the buffered gates moved earlier. Two clk_cap registers sit
on a net that the tree stage split, 0.60 ns after. The other port registers lay within
0.26 ns.

Failure in the post-route round
-------------------------------

The post-route round moved 43 late register clock pins one buffer up their tree, 30 of
them onto one net, far over the kit's fanout limit of 8, and the next repair stopped::

    repair: late port registers, round 0, 43 clock pins taken one buffer up
    [ERROR EST-0104] inconsistent parasitics state

Four tries at the port registers
--------------------------------

Each try ran the route stage again from the global-route stage's database, which is
deterministic at a fixed thread count (the repeated steps printed the same figures).

.. list-table::
   :header-rows: 1

   * - Try (commit)
     - Change
     - Outcome
   * - a7ea8ac
     - route stage routes globally again, then moves every port register beyond 0.3 ns up
       its tree (registers first)
     - 16 clk_cap registers moved onto two nets of the level above; the rest of clk_cap's
       port registers went from 0.70 to 1.03 ns after the mean. Stopped.
   * - b7a55c5, b880982
     - only registers beyond 0.45 ns; the leaf buffer moves up first, a register alone
       only where the net above is full
     - clk_core 0.615 to 0.435 ns, clk_cap 0.697 to 0.399 ns, clk_cap spread 1.03 to
       0.70 ns; the next repair stopped with EST-0104
   * - ab87a26
     - the moves in a stage of their own (route_clocks), read afresh by the route stage
     - the route stage's new global routing put clk_cap back at 0.67 ns (spread 1.07 ns),
       so moves judged on one global routing did not hold on another. Stopped.
   * - fbf249a
     - the moves after the route stage's last repair round, on its own global routes,
       just before detailed routing
     - see below

The move keeps the kit's fanout limit of 8. After detailed routing it no longer runs: a
reconnection leaves the estimator inconsistent, and only a full estimate with the
extraction read again clears that.

Route stage
-----------

The route stage of commit fbf249a ran from the global-route stage's database at 13
threads and took 9,790 s (detailed routing about 85 minutes). Its repair rounds at global
routing ended at setup +0.236 ns and hold -0.022 ns; after the port register moves
(18, all leaf or split buffers moved up a level) the estimate read setup +0.292 ns and
clk_cap's port registers 0.532 ns after the mean. The first extraction::

    route_extracted_0: slow clk_core port_register_offset 0.417 within 0.500 u_backsub.skid_valid
    route_extracted_0: slow clk_cap port_register_offset 0.401 within 0.500 u_capture.beat_data[30]
    repair: route_extracted_0 on extraction, worst setup -0.062 ns, worst hold 0.012 ns
    route: route_extracted_0, 0 port register clocks beyond 0.45 ns, 14 slew, capacitance and fanout violations

The one post-route round (commit 6bf4785 set one round while the session ran) changed 88
instances and routed 421 nets again, and three antenna rounds followed (349 nets, then
16, then 1, then none). The repair stage's extraction of the final routes then read::

    repair: tns_setup -11.730
    repair: repair on extraction, worst setup -1.013 ns, worst hold 0.052 ns

The worst path, u_vectoring.stage1_a[24] to g_square_level[2].g_group[1].y[14], shows
the same fault as runs 11 and 12. A buffer that the post-route round inserted drives a
net that came back long from rerouting::

    8  0.369  2.324  1.821  10.925 ^ fanout40517/X (sg13g2_buf_1)
    6  0.276  1.419  1.343   5.199 v u_vectoring.stage1_a[24]$_DFF_P_/Q (sg13g2_sdfrbpq_1)

The antenna rounds routed 366 nets again on top of the round's 421. The first extraction
was 0.06 ns from setup closure with hold met and every port register in its window, so
the next run should leave it as it is. That means repairing the 14 electrical violations
by resizing only, fixing the last setup paths by resizing, and putting the antenna diodes
in before detailed routing with enough margin that no reroute follows.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - Run 12 final
     - Run 14, first extraction
     - Run 14 final
   * - setup WNS / TNS (ns)
     - -1.862 / -113.0
     - -0.062 / -0.10
     - -1.013 / -11.73
   * - hold, worst corner (ns)
     - -1.776
     - +0.012
     - +0.052
   * - port registers, clk_core / clk_cap (ns from the mean)
     - 0.53 / 1.72
     - 0.417 / 0.401
     - 0.411 / 0.402
   * - clk_core register spread (ns)
     - 3.97
     - 1.20
     - 1.20

The run 12 column is from its repair stage's extraction, like the run 14 final column.
Fill gave 78,340 cells without fill and 148,917 fill cells, 1,201,381 um2 of standard
cells, 61.5% of the core. Picture: runs/r14_routed.png.
