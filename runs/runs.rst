Runs
====

One row per run of the flow. Slack is at the slow corner in ns, hold at the
fast corner. Each run that decided something has a record beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk_core
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Std-cell area um2
     - Record
   * - 1
     - 98eae80 / 2bc2445
     - detailed placement
     - -0.143
     - -0.21
     - -0.52 (ideal clocks)
     - not routed
     - not routed
     - 66,206
     - 960,952
     - r01_first_placement.rst
   * - 2
     - 2fcd6f3
     - detailed placement
     - +0.673
     - 0.00
     - -0.44 (ideal clocks)
     - not routed
     - not routed
     - 67,624
     - 981,035
     - r02_vectoring_rebalanced.rst
   * - 3
     - 98eae80 / 70d167b
     - clock tree, global route stopped
     - +0.083 (after tree repair)
     - 0.00
     - +0.095 (fast, after repair)
     - not converged after 37 extra iterations
     - not routed
     - 69,914
     - not read
     - r03_clock_tree_and_global_route.rst
   * - 4
     - 70d167b
     - detailed placement (CI, density 0.50)
     - +0.583
     - 0.00
     - not read
     - not routed
     - not routed
     - 67,763
     - 982,146
     - this table
   * - 5
     - 9fb205c
     - global route probes a to e
     - -5.49 to -0.83 (no repair)
     - see record
     - -2.91 to +0.03
     - 0
     - not routed
     - not read
     - not read
     - r05_global_route_detours.rst
   * - 6
     - 7c43737
     - kit-update trial at placement
     - +0.583 to +0.189
     - 0.00
     - not read
     - not routed
     - not routed
     - 67,763 to 81,378
     - not read
     - r06_kit_update_trial.rst
   * - 7
     - 9fb205c / 59c4b47
     - detailed routing clean after 15 passes; antenna repair pass still running
     - +0.075 (global route)
     - 0.00
     - -0.415 (fast, clk_cap; hold repair moved after detailed routing)
     - 0
     - 0 (77,262 after pass 0); 339 antenna nets
     - 72,313
     - 1,111,817
     - r07_detailed_routing.rst
   * - 8
     - 61ff917
     - sign-off of run 7's routed database (logic, layout, timing groups)
     - -8.137 (extracted)
     - -4,158
     - -0.665 (fast), -1.811 (slow)
     - 0
     - 0 (router); drc deck not finished
     - 72,313
     - 1,111,817
     - r08_first_signoff.rst
   * - 9
     - 8792f04 (synthesis to power grid from run 7)
     - detailed routing, pass 1; the machine was replaced and its results lost
     - -0.008 (global route, after two repair rounds)
     - not read
     - -0.373 (slow, clk_axi), -0.329 (fast, clk_cap), left to the repair stage
     - 0
     - 79,912 after pass 0
     - not read
     - not read
     - r09_wire_estimate.rst
   * - 10
     - 8792f04
     - repair stage on run 7's routed database, stopped by a crash
     - -3.293 (extracted)
     - -161.8
     - -1.134 (fast, clk_cap)
     - not routed again
     - not routed again
     - not read
     - not read
     - r10_repair_on_run7.rst
   * - 11
     - 820d4bb to route, edd8764 for the repair stage
     - GDS and views; whole sign-off (runs/signoff.csv)
     - -2.104 (sign-off, extracted); -0.001 at global route
     - -135.5
     - -0.168 (fast, clk_cap)
     - 0
     - 0 (router); 5 antenna nets; drc: 59,188 M2.d, 7,505 M3.d, 2,386 M4.d (patches dropped by extraction), 14 M2.b, 3 M2.a, 1 M3.b
     - 77,197
     - 1,176,330
     - r11_full_flow.rst
   * - 12
     - 93414e2 to 61e5be2 (route stage), from run 11's clock-tree database
     - GDS and views; sign-off timing, layout, logic and decks groups
     - -1.685 (sign-off, extracted)
     - -47.25
     - -0.832 (fast, clk_core scan path)
     - 0
     - 0 (router, routing check, kit deck; density not checked); antenna pass; LVS pass
     - 77,524
     - 1,183,123
     - r12_route_session_repair.rst
   * - 13
     - 93414e2 (ECO), on run 11's final database
     - kit-update ECO routed in full; no post-route repair; sign-off frozen, timing, logic groups
     - -2.691 (sign-off, updated kit)
     - -502.2
     - -0.446 (slow)
     - 0
     - 0 (router); antennas not repaired
     - 82,734
     - 1,260,378
     - r13_eco_on_run11.rst
   * - 14
     - cf61fcd (tree and route stages), from run 12's placed database
     - post-route round, stopped with EST-0104 after moving 43 port register clocks
     - +0.012 (first extraction, before any post-route repair)
     - 0.00
     - -0.014 (fast)
     - 0
     - 0 (router)
     - not counted
     - not counted
     - r14_clock_gates_and_margins.rst
   * - 14a
     - a7ea8ac, from run 14's global-route database
     - route stage, stopped in its first repair round (clk_cap port registers 1.03 ns late)
     - -0.324 (global route)
     - -2.71
     - -0.52 (global route)
     - 0
     - not routed
     - not counted
     - not counted
     - r14_clock_gates_and_margins.rst
   * - 14b
     - b880982, same start
     - route stage, first repair round, EST-0104
     - -0.324 (global route)
     - -2.48
     - -0.13 (global route)
     - 0
     - not routed
     - not counted
     - not counted
     - r14_clock_gates_and_margins.rst
   * - 14c
     - ab87a26, same start
     - route stage, first repair round, stopped (clk_cap port registers 0.67 ns late)
     - -0.656 (global route)
     - -1.54
     - -0.33 (global route)
     - 0
     - not routed
     - not counted
     - not counted
     - r14_clock_gates_and_margins.rst
   * - 14d
     - fbf249a (route stage; one post-route round from 6bf4785), from run 14's global-route database
     - GDS and views; sign-off timing, layout and logic groups
     - -0.804 (sign-off, extracted; first extraction -0.062)
     - -8.06
     - met
     - 0
     - 0 (router); antenna pass
     - 78,340
     - 1,201,381
     - r14_clock_gates_and_margins.rst
   * - 15
     - c8182a4, ddcbf5b (route stage), 143ba04 (repair stage's ECO), from run 14's global-route database
     - GDS and views; sign-off timing, layout and logic groups pass
     - +0.178 (extraction); sign-off +0.283 (all clocks, slow corner)
     - 0.00
     - +0.051 (extraction); sign-off +0.084
     - 0
     - 0 (router); antenna pass
     - 79,173
     - 1,206,072
     - r15_resize_only_repair.rst
   * - 16
     - 8d17eac (repair stage), from run 15's routed database
     - GDS and views; whole sign-off passes
     - +0.178 (extraction); sign-off +0.283 (all clocks, slow corner)
     - 0.00
     - +0.001 (extraction); sign-off +0.022
     - 0
     - 0 (router); antenna pass
     - 79,207
     - 1,206,570
     - r16_memory_clock_lead.rst
   * - 17
     - 8d17eac (repair stage, same database as run 16), 50677a4 (antenna stage), from run 15's routed database
     - GDS and views; whole sign-off passes
     - +0.157 (extraction); sign-off +0.274 (all clocks, slow corner)
     - 0.00
     - +0.001 (extraction); sign-off +0.022
     - 0
     - 0 (router); antenna pass; own strict antenna check 18 markers at one place
     - 79,298
     - 1,207,080
     - r17_antenna_stage.rst
   * - 18
     - b42c905 (tree stage), from run 15's placed database
     - global routing, stopped in its second repair round
     - +0.027 after the tree; -1.889 at global routing before repair, -1.241 after one round
     - 0.00 after the tree
     - +0.089 after the tree; -0.302 at global routing after one round
     - 0
     - not routed
     - not read
     - not read
     - r18_tree_balance.rst
   * - 19
     - b42c905 to b4cdc70, rebuild from a clean clone at 10 threads (11 from the route stage)
     - signed off: SIGNOFF PASS, 29 checks (b4cdc70); own checks pass
     - +0.315
     - 0.00
     - +0.098 (fast corner)
     - 0
     - 0 (router), kit deck 3 of 3
     - 78,213
     - 1,187,058
     - r19_rebuild.rst
   * - 20
     - 62cd93b (ECO scripts), on a copy of run 17's final database, 4 threads
     - ECO routing done (0 violations); repair stage stopped unfinished, not run again
     - -9.174 before repair
     - -1,540 before repair
     - +0.022 before repair
     - 0
     - 0 (router)
     - not read
     - not read
     - r20_eco_incremental_trial.rst
   * - 21
     - 28d314d (ECO scripts of 711a0bd), on a copy of run 17's final database, 4 threads
     - ECO routing done (4 violations, then 0 in the repair stage); killed in the repair stage's first antenna round, not run again; run 22 took the ECO on to run 19's database
     - -1.091 before repair
     - -20.47 before repair
     - -0.004 before repair
     - 0 (guides' global routing)
     - 0 (router)
     - not read
     - not read
     - r21_eco_guides_trial.rst
   * - 22
     - c356294 (route stage) and b8cfeec, ECO on run 19's final database, 12 threads (14 from the repair stage)
     - ECO routing and ECO repair stage done; stopped with GRT-0703 in the frozen repair stage after removing SRAM clock delay buffers
     - -1.107 before repair, -0.364 after the ECO's repair stage
     - -13.80 before repair, -2.50 after
     - +0.052 before repair, +0.021 after
     - 0 (guides' global routing)
     - 0 (router)
     - not read
     - not read
     - r22_eco_on_run19.rst
   * - 23
     - 7251bc1 (checkout moved to 8ef5ec8 before the ECO), release 1.0: ``make signoff`` from a clean clone with an empty build folder, 8 threads, sign-off at -j 8
     - frozen part: SIGNOFF PASS (30 checks) and own checks passed, final database the same as run 19's; ECO part stopped in its route stage, to be resumed
     - +0.315
     - 0.00
     - +0.098
     - 0 (global routing)
     - 0 (router)
     - 78,213 placed
     - 1,187,058
     - r23_release_1_0.rst
   * - 24
     - 7251bc1 (antenna stage), 0b0b690 (repair stage), on run 22's routed ECO database, 7 threads
     - ECO antenna stage done; repair stage stopped in its second round: the repeaters and held clock wires of the first round put u_cap_obs0 B_CLK 1.7 ns late
     - -1.107 before repair, -2.045 after the first round
     - -13.80 before repair, -31.35 after
     - +0.052 before repair, -1.252 after
     - 0 (guides' global routing)
     - 0 (router)
     - not read
     - not read
     - r24_eco_memory_clock.rst
   * - 25
     - d8cc7a4, ECO repair stage and later stages on run 24's antenna database, 7 threads
     - repair stage's second round; its first round routed clock nets with long detours (u_cap_obs0 B_CLK lead -1.876 ns)
     - -1.060 at the first reading, -3.246 after the first round
     - -13.83, then -44.48
     - +0.034, then -1.161
     - 0 (guides' global routing)
     - not read yet
     - not read yet
     - not read yet
     - r25_eco_delay_removal.rst
   * - 26
     - 8ef5ec8, ECO repair stage and later stages on a copy of run 24's antenna database, 8 threads
     - stopped at 01:40 UTC in the repair stage's first round (same first round as run 25)
     - -1.060 at the repair stage's first reading (run 24's)
     - not read
     - not read
     - 0 (guides' global routing)
     - not read
     - not read
     - not read
     - r26_eco_tap_move.rst
   * - 27
     - 77b4b8e to ce131da, the frozen block with the port reset change, fresh clone, 12 threads; sign-off at -j 11
     - SIGNOFF PASS (29 checks, --record) and own checks passed, after four stops of the route stage (unset tag, GRT-0116, an OpenSTA crash, DRT-0352), each fixed in the flow's scripts
     - +0.044 (sign-off, slow corner, worst path at clk_cap; clk_core +0.113 in the flow)
     - 0.00
     - +0.074
     - 0 (global routing); congestion in the first resize round's incremental routing, cleared by the detailed router
     - 0 (router)
     - 78,640 placed
     - 1,192,845
     - r27_port_reset_rebuild.rst

runs/signoff.csv is written by ``signoff run --record`` on a whole run. It holds run 27's
figures: its final database, signed off whole with
`signoff run signoff/fpe.toml -j 11 --record` at ce131da (SIGNOFF PASS;
runs/r27_port_reset_rebuild.rst).
