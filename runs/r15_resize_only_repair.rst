Run 15: SRAM-pin diodes, antennas first, and a resize-only repair after routing
================================================================================

Run 15 took run 14's global-route database (same RTL, floorplan, placement, tree and
repair at global routing) through a new route stage, then the repair, fill and view
stages, and ran the sign-off command's timing, layout and logic groups and its decks on
the result.

Why
---

Run 14's first extraction after detailed routing was 0.06 ns from setup closure, with
hold met and every port register in its window. Its post-route round (88 instances for
11 added buffers and 3 resized cells, since its legalization moved free neighbours) and
three antenna rounds routed 787 nets again, some came back long, and sign-off read
-0.804 ns (runs/r14_clock_gates_and_margins.rst). A scratch session on run 14's final
database, with its extraction and the route stage's global routes, showed that resizing
alone cleared it: the drivers of all 41 pins over a slew or capacitance limit took one
drive step up (27 cells, one buffer at an SRAM address pin), and repair_timing by sizing
and pin swaps only took estimated setup from -1.013 to +0.201 ns.

The strict antenna check (make own-checks) had put all 62 of run 14's markers on nets at
SRAM pins. Two were gates inside u_cap_fwd0 and u_cap_obs1 behind port-B enables; five were
cell inputs that SRAM outputs drive. The SRAMs' abstracts have no antenna values, so
check_antennas sees neither.

Changes
-------

- Route stage (commit c8182a4): flow/macro_diodes.tcl puts an sg13g2_antennanp beside each
  SRAM input (one for each net and SRAM, clock pins left out) and beside each cell input
  that an SRAM output drives: 609 and 192 diodes. Legalization moved the diodes 21 um on
  average (up to 61 um, out of the macro halos) and 12 other cells by up to 18 um.
- Antenna ratio margin before detailed routing 30% (was 10%); after detailed routing 10%.
- After detailed routing: antenna rounds first, then the extraction, then
  resize_routed_round (flow/route_repair.tcl): drivers over a limit go one drive step up,
  a load that the strongest drive reaches too slowly gets a buffer beside it,
  repair_timing runs with buffering, cloning, buffer removal and sizing down off, and hold
  gets delay cells only where it fails. Every unchanged cell is locked for legalization,
  so only the changed cells move. Port registers beyond 0.45 ns move on their tree last in
  the round (commit ddcbf5b). Up to two rounds, each followed by antenna rounds.
- Resizing goes through the timer (replace_cell) and the extraction is read again over
  fresh estimates before any insertion: an insertion after resizing by the database
  stopped with EST-0104 in the scratch session.

The route stage's session read flow/route_repair.tcl a second time after detailed
routing, at 09:45, by which time commit ddcbf5b had added the port register moves; both
the scratch tests and the run used that version. Commit e46bb70, made while the session
ran its last rounds, gives a strongest-drive cell over its own capacitance limit a buffer
after it. Run 15 did not have it, and its one electrical miss is such a cell (below).

Route stage
-----------

The route stage's global routing, before its repair rounds, had no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          502706        275120           54.73%             0 /  0 /  0
    Metal3          665555        285248           42.86%             0 /  0 /  0
    Metal4          584186        209503           35.86%             0 /  0 /  0
    Metal5          768422         66505            8.65%             0 /  0 /  0
    Total          2520869        836376           33.18%             0 /  0 /  0


The route stage ran at 13 threads and took 9,077 s (run 14: 9,790 s). Global routing and
its three repair rounds ended at setup +0.176 ns, hold +0.100 ns, TNS 0; after the port
register moves, clk_core's latest port register read 0.531 ns after the mean on the
estimate. Before detailed routing the antenna repair found 879 violations and inserted
746 jumpers and 303 diodes. Detailed routing took about 55 minutes (77,262 violations
after the first pass, none after the last).

The detailed wires still broke the antenna rule on 357 nets, about as many as run 14's
349 at a margin of 10%, so the larger margin before routing did not help. Three antenna
rounds inserted 416, 33 and 2 diodes and routed those nets again. The extraction after
them, and the round that followed::

    repair: route_extracted_0 on extraction, worst setup -0.247 ns, worst hold -0.020 ns
    route: route_extracted_0, 2 port register clocks beyond 0.45 ns, 75 slew, capacitance and fanout violations
    repair: route_extracted_0 electrical pass 0, 49 pins over a limit, 34 drivers resized
    repair: route_extracted_0 32 drivers resized, 2 loads buffered
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 6 hold buffers.
    repair: late port registers, round 0, 1 moves, 0 left at the fanout limit
    repair: 49 changed cells legalized, 79118 locked, largest move 14.30 um (electrical_route_extracted_0_040534)
    repair: route_extracted_0 resized 34 drivers, changed 49 instances, 236 nets to route again (228 had wires)

The resizing of the electrical drivers alone cleared setup, so repair_timing found nothing
under its margin. One pin stayed over: hold39300/X, a hold delay cell
(sg13g2_dlygate4sd3_1) with no stronger drive. One antenna round followed (5 nets), and
the second extraction read::

    repair: route_extracted_1 on extraction, worst setup 0.178 ns, worst hold 0.051 ns
    route: route_extracted_1, 0 port register clocks beyond 0.45 ns, 24 slew, capacitance and fanout violations

The second round changed nothing (hold39300 again), and no antenna violation was left.
The repair stage's extraction of the final routes read the same figures: setup +0.178 ns,
hold +0.051 ns, TNS 0 for both, port registers clk_core 0.418 and clk_cap 0.239 ns from
the mean at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - Run 14 final
     - Run 15, after antennas
     - Run 15 final
   * - setup WNS / TNS (ns)
     - -1.013 / -11.73
     - -0.247 / -1.21
     - +0.178 / 0
   * - hold, worst corner (ns)
     - +0.052
     - -0.020
     - +0.051
   * - port registers, clk_core / clk_cap (ns from the mean)
     - 0.411 / 0.402
     - 0.507 / 0.239
     - 0.418 / 0.239
   * - nets routed again after the first detailed routing
     - 787
     - 357 (antennas)
     - 357 + 236 + 5

Fill gave 79,172 cells without fill and 148,612 fill cells, 1,206,057 um2 of standard
cells, 61.6% of the core. Picture: runs/r15_routed.png.

ECO on the routed database (repair stage)
-----------------------------------------

The route stage's record of run 11 had found that a new session could not route changed
nets on a routed database (DRT-1010, 1.67 million violations after the first pass). A
scratch session on run 15's routed database with OpenROAD 26Q2 did it: global routing
started incremental, one buffer after hold39300 (commit e46bb70's rule), its two cells
legalized with every other cell locked, three nets without wires, then incremental global
and detailed routing. The router found 82 violations after its first pass and none after
the fourth, in 9 minutes at 3 threads.

flow/repair.tcl (commit 143ba04) therefore runs resize_routed_round on the routed database
whenever its extraction misses setup, hold or a slew or capacitance limit, then antenna
rounds and a new extraction. On run 15::

    repair: repair_routed on extraction, worst setup 0.178 ns, worst hold 0.051 ns
    repair: repair_routed, 1 slew and capacitance violations
    repair: repair_routed buffer electrical_repair_routed_0 after hold39300/X
    repair: 2 changed cells legalized, 79171 locked, largest move 5.22 um (electrical_repair_routed_040542)
    repair: repair_routed resized 1 drivers, changed 2 instances, 3 nets to route again (2 had wires)
    repair: 0 antenna violations left
    repair: repair on extraction, worst setup 0.178 ns, worst hold 0.051 ns

The stage took 813 s at 4 threads. The final database has 79,173 cells without fill and
148,611 fill cells, 1,206,072 um2 of standard cells. The database from before this stage is kept
as build/r15/final.odb (not committed); its sign-off is below as r15_main, and that of
the final database as r15b_main.

Sign-off
--------

`signoff run signoff/fpe.toml -j 4 --only timing,layout,logic` on the database from before
the repair stage's ECO (build/signoff/r15_main):

- slack: every item passed; setup +0.284 ns, hold +0.084 ns. The check failed only on the
  pending row for setup, which had nothing left to cover and was removed (commit 62880c3).
- electrical: open on hold39300/X, 348.6 fF at the slow corner and 311.8 fF at the
  typical corner against 300 fF.
- clocks 22 of 22 and the other 17 checks of the three groups passed.
- `--only decks` (build/signoff/r15_decks): LVS 11 of 11. Its DRC was stopped unfinished
  when the repair stage's ECO replaced the GDS.

The same groups on the final database, after the repair stage's ECO
(build/signoff/r15b_main, commit 143ba04), pass every check:

- slack 36 of 36: setup +0.283 ns at the slow corner (cap_data[27] to
  u_capture.beat_data[27]), hold +0.084 ns at the fast corner (g_cell[1].u_rot to its
  SRAM's B_ADDR[1]), in both modes.
- electrical: every slew, capacitance and fanout item passes at every corner in both modes
  (worst capacitance 296.6 fF against 300 at the slow corner; worst slew u_cap_obs1 B_ADDR[3]
  0.394 ns at the typical corner against 0.476). The check failed only on the pending
  row, which is removed.
- clocks 22 of 22: port registers clk_core 0.418, clk_cap 0.239 and clk_axi 0.060 ns from
  the mean at the slow corner; clock slew 108.7 ps at the typical corner against 150.
- size, placement, structure, grid, antenna, equiv, crossings, macros, routing,
  parasitics, corners, power (102.2 mW), exceptions, constrained, sdc, ir (0.08% on VDD)
  and rtl pass.

Whole sign-off
--------------

`signoff run signoff/fpe.toml -j 5 --record` on the final database, GDS and views of
commit 143ba04's repair stage (build/signoff/r15_whole, 13:30 UTC) ended::

    SIGNOFF PASS fpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup paths at the slow corner in the functional mode (setup.rpt of that run)::

    clk_cap   cap_data[27] (input port) to u_capture.beat_data[27]                      0.2833 slack (MET)
    clk_cap   cap_data[22] (input port) to u_capture.beat_data[22]                      0.3132 slack (MET)
    clk_core  u_vectoring.s[13] to g_cell[0].u_rot.operand_s_beta[17]                   0.4298 slack (MET)
    clk_core  u_vectoring.stage0_read_data[21] to u_vectoring.stage1_a[27]              0.4577 slack (MET)

The two worst are capture inputs against their port budget; the worst register-to-register
path, in clk_core, has 0.430 ns.

Beside the groups above: lock, design, bench 16 of 16 (row 76 cycles, solve 39,343),
coverage (98.5% of lines, 97.7% of branches), mutants (30 of 30; control 17 of 20, two
others proved equivalent), gatesim 22 of 22, goals 2 of 2, LVS 11 of 11 and DRC (862
KLayout rules, 0 violations; density not checked, SRAMs as black boxes) pass. record
wrote the run's figures to runs/signoff.csv, which before held run 11's.

Open after run 15
-----------------

- The 0.283 ns of setup at sign-off is under the 0.4 ns that the plan keeps for the kit
  update; the ECO on this database measures the real loss.
- The larger antenna margin before detailed routing did not reduce the antenna rounds
  after it.
- The own antenna check fails on the final GDS with 128 markers at 13 places, none at an
  SRAM pin (make own-checks, build/checks_r15b). OpenROAD's checker passes those nets just
  under its limit (hold37661/A, Metal2: 197.37 against 200), and the antenna rounds after
  detailed routing repair with their margin only after check_antennas, which has none,
  finds a violation.
- The kit-update ECO on this database was started twice. The first try stopped with
  EST-0104 in its first repair at global routing, after port register clocks had been
  reconnected; eco/route_eco.tcl now moves them after its repairs (commit 143ba04). The
  second reached detailed routing with setup +0.213 ns at global routing. After its
  repairs and three port register moves, u_capture.beat_data[25] read 0.997 ns from
  clk_cap's mean on the estimate (0.752 ns before them). Its split buffer was one of the
  moves, taken one level up its tree; a move is not checked after it is made. It was
  stopped in detailed routing at 13:31, since it could not finish in the time left.
