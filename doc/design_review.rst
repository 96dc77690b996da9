=============
Design review
=============

The architecture was checked against the requirements by working concrete
cases through it: ordinary solves, errors and resets, mode changes, and the
area, timing and power budgets. Rows DR1 to DR11 come from the first review of
the architecture, and R1 to R5 from a second pass over the clocking, the
resets and the kit update. Every fix below is in the specification, and each
row names the test or run that must show it. The top-level testbench runs
named here pass. The frozen block of the current RTL (77b4b8e) ended SIGNOFF PASS on run
27, built from a clean clone with the flow of ce131da (setup +0.044 ns at the slow corner,
hold +0.074 ns at the fast corner). The kit-update ECO has not been signed off (R5), and
its runs so far took the previous RTL's block (758c321, run 19).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - In a 512-row solve, back-substitution started as soon as the last row
       left diagonal 15, but z_15 of that row is written back two or more
       cycles later. The read returned row 510's word or met the write, and
       every coefficient of every solve was wrong.
     - High
     - One write-back latency (L = 10) for all 152 words. Back-substitution
       starts at the last row's last read plus L plus 1, from the generated
       table, and the model checks its reads against the schedule.
     - Schedule replay check in the model, and the testbench's workload run
       comparing every coefficient bit for bit with the model
   * - DR2
     - Software armed again after a solve had started. The writer replaced the
       2,048 samples in about 2,400 core cycles, so most rows mixed two
       snapshots and some reads met the word being written. The coefficients
       went out with no flag.
     - High
     - ARM is refused with ARM_ERROR from a solve's start until its last
       capture read. An accepted ARM clears CAPTURE_DONE. START needs
       CAPTURE_DONE, no arm pending or capturing, no solve busy and a legal
       configuration.
     - Testbench run arm_in_solve (ARM_ERROR set, coefficients equal to the
       first snapshot's)
   * - DR3
     - The sender held all its credits when rst_cap_n pulsed alone. The writer
       sent its initial credits again, so the sender held twice the space of
       the input stage and could overrun it.
     - High
     - rst_cap_n resets both ends of the link and clears the sender's counter.
       Initial credits come only after the release. The integration notes
       state it and the testbench's sender follows it.
     - Testbench run cap_reset (rst_cap_n alone with credits outstanding and
       in mid-burst, then a full capture and solve)
   * - DR4
     - With 150 ps of reserve the frozen design could not absorb the kit
       update. The capacitance rise alone costs 0.14 to 0.28 ns on a
       full-cycle path, o21ai_1 has no other drive, and the nearest legal
       cell for a22oi_1 is slower.
     - High
     - About 0.4 ns of setup slack at the slow corner as the frozen target.
       The substitutions are named (a21oi_2, or2_1 with nand2_1, a221oi_1 with
       C1 low, dlygate4sd2_1).
     - Frozen sign-off slack recorded in the runs, sign-off of the eco variant
       at the scaled capacitance, and its check for no banned instance
   * - DR5
     - rst_cap_n alone at sample 700 of a capture, with no handshake signal
       in flight, left the core armed for ever. In phase 3 of the arm
       handshake the acknowledge could fall a cycle before the in-reset level
       arrived, completing on a false edge.
     - Medium
     - The other side's in-reset level aborts the whole capture, from the
       request to the done acknowledge. CAPTURE_ABORTED event and irq, and a
       new ARM is accepted afterwards.
     - Testbench run cap_reset (rst_cap_n at its minimum length in each phase
       of the handshake and mid-capture, then a correct capture and solve)
   * - DR6
     - rst_axi_n asserted 0.2 ns before the core edge that loads the shadow
       configuration, so a solve could start with a mix of programmed and
       reset bits. rst_core_n could likewise clear levels that the register
       block samples.
     - Medium
     - rst_core_n and rst_axi_n are asserted and released on a clock edge, so
       no timed path between the two domains starts at an untimed reset edge.
     - Sign-off crossing and reset checks with recovery and removal timing,
       and testbench runs axi_reset and core_reset (each reset alone during a
       START)
   * - DR7
     - Two squares and their sum were planned in one vectoring cycle, about 30
       drive-1 levels (7.0 ns) against a 7.0 ns window.
     - Medium
     - The 13-cycle step was rebudgeted: read data registered at the vectoring
       cell, two stages for every multiply, c_beta and s_beta with the
       broadcast, and the last add with the return to the vectoring input.
     - RTL assertion of the step on every diagonal, and placed timing per
       stage at the slow corner
   * - DR8
     - ROWS = 0 left the solve busy for ever or sent stale factor contents.
       ROWS = 2,048 made the last rows read past sample 2,047 and wrap to the
       oldest samples.
     - Low
     - START accepts only 1 to 2,033 - OFFSET rows, and otherwise raises
       CONFIG_ERROR and does nothing.
     - Testbench run config (0 rows, the largest legal count and one more, the
       largest offset)
   * - DR9
     - 511 x 76 cycles of rows, 208 for the last row, the write-back, 1,000
       for back-substitution and the regressor fill came to about 40,060, so
       the 40,000 target could fail with every part on budget.
     - Low
     - A 600-cycle back-substitution budget, column by column, with the
       reciprocals formed while the words stream in.
     - FIGURE solve_cycles of the workload run against the specification's
       40,000
   * - DR10
     - If a rotation cell's clock gate opened only while rows were in flight,
       its read registers stopped after the last row, and back-substitution
       read one stale word 152 times.
     - Low
     - A cell's read path counts as busy while back-substitution reads through
       it.
     - The DR1 workload run with clock gating in the RTL, and gate-level
       simulation
   * - DR11
     - The 33,000-cell estimate left out the clock tree, the fanout buffering
       of scan_en and the resets, and the SRAM hold cells, about 2,000 more.
     - Low
     - The estimate is about 35,000 placed cells, and two rotation cells
       remain nearest the planned size. The outline is sized on the placed
       area at RTL freeze.
     - Cell counts at first synthesis and after placement, recorded in the
       runs
   * - R1
     - clk_axi comes from the chip's divider, and the hold checks between
       clk_core and clk_axi assumed the two pins align within the 50 ps hold
       uncertainty. A chip skew beyond that breaks hold on silicon with a
       clean block sign-off.
     - High
     - The constraints carry 300 ps of hold uncertainty between the two
       clocks in both directions, and the integration notes require the pins
       to align within 300 ps.
     - Timing sign-off (hold in every mode at the fast and slow corners)
   * - R2
     - The sender left reset a few cycles after the writer and missed some of
       the initial credits. The link then ran with fewer credits than it has
       space for, or with none.
     - Medium
     - The writer waits 16 clk_cap cycles after its release before the first
       credit, and the sender must be counting credits by then.
     - Testbench run cap_reset, which varies the sender's release against the
       writer's
   * - R3
     - A core reset while clk_cap was stopped never reached the writer, which
       stayed mid-capture. A new ARM then let it finish the old snapshot as
       the new one.
     - High
     - An abort handshake. capture_abort is high from the core reset until the
       capture side acknowledges it, and no ARM is accepted before that
       completes.
     - Testbench run core_reset with clk_cap stopped mid-capture, then a
       re-arm and a restart of clk_cap
   * - R4
     - A reset asserted on a clock edge still reaches the flops through a
       skewed reset tree, so a reset of one domain could change a value that
       the other synchronous domain samples, on a path that no check times.
     - Medium
     - Every flop that drives the other synchronous domain or the coefficient
       port is cleared through its D input by the synchronized reset, so
       ordinary setup and hold cover the change.
     - Timing sign-off, and testbench run axi_reset
   * - R5
     - The 0.4 ns reserve may be smaller than the kit update's loss, the
       capacitance rise plus the replaced cells, where an o21ai_1 becomes two
       gates in series.
     - Medium
     - The frozen slack target is set from a trial of the swaps and the
       scaled capacitance. On the placed design (no routed database existed
       before freeze) they cost 0.394 ns of clk_core slack at the slow corner,
       so 0.4 ns is kept as the minimum reserve. On the routed database of
       run 17 (sign-off setup +0.274 ns), the ECO's first extraction on the
       updated kit, after the swap and before any repair, read -1.091 ns
       (TNS -20.47 ns), a loss of about 1.37 ns, well over the reserve. An
       earlier try that routed the changed nets by incremental global routing
       read -9.174 ns, almost all of it from detours. On the rebuilt
       database (run 19: +0.219 ns on the flow's own extraction, +0.315 ns
       at sign-off), the ECO's first extraction read -1.107 ns (TNS
       -13.80 ns): a loss of 1.326 ns on the flow's own extraction, more
       than three times the reserve. After the ECO's resize rounds the
       flow's extraction read -0.364 ns (TNS -2.50 ns), with two SRAM clock
       leads broken by slew buffers at their pins. Runs 24 and 25 repaired
       in two sessions and their first round routed clock nets with long
       detours (setup -2.045 and -3.246 ns); the ECO's repair is one session
       again, with its own SRAM clock delay removal, and has not run in that
       form. Run 27, the block of the current RTL, signed off at +0.044 ns,
       far under the reserve, and no ECO has run on it. The ECO is not
       signed off.
     - Run 6 (runs/r06_kit_update_trial.rst); runs 20, 21, 22, 24 and 25
       (runs/r20_eco_incremental_trial.rst, runs/r21_eco_guides_trial.rst,
       runs/r22_eco_on_run19.rst, runs/r24_eco_memory_clock.rst,
       runs/r25_eco_delay_removal.rst); run 27
       (runs/r27_port_reset_rebuild.rst)
