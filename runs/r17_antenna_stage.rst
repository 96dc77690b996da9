Run 17: antenna repair to a margin on the cumulative ratios
===========================================================

Run 17 took run 15's routed database through the repair stage again and then through a
new antenna stage (flow/antennas.tcl), the fill and view stages, the whole sign-off command
and the own checks.

Why
---

The strict antenna check failed on run 16 with 148 markers, and on run 15 with 128 at 13
places whose cumulative ratios in the kit's deck were 200.1 to 217.2. OpenROAD's checker
applies ``-ratio_margin`` to partial ratios only, and the kit's metal layers have only a
cumulative limit of 200, so none of the flow's margins applied to metal: the nets were
left just under the limit as OpenROAD reads it (hold37661/A, Metal2: 197.37). Run 16's
repair stage lowered the cumulative limits to 90% in its session and repaired to them,
but the 71 rerouted nets cost timing and it took the repair back
(runs/r16_memory_clock_lead.rst).

Changes
-------

- Commit b71f0d0: a resizing round after each antenna repair that misses timing or a
  limit. Run 17's repair stage, at 13 threads like run 16's, repeated run 16's three
  resizing rounds exactly and wrote the same database byte for byte. Its antenna repair
  and one resizing round read setup +0.148 ns with 10 slew and capacitance misses left,
  and it took the repair back, because its loop stopped once no net was over 90%.
- Commit 50677a4: the antenna repair became a stage of its own on the repair stage's
  database, and it now runs another resizing round while a miss is left. The repair
  stage's output did not change, so its recorded sums were kept and only the new stage
  ran.

Antenna stage (1,641 s at 13 threads)::

    repair: antennas_start on extraction, worst setup 0.178 ns, worst hold 0.001 ns
    repair: antennas_0 round 0, 71 nets over 90% of the antenna limit
    repair: antennas_0 round 1, 1 nets over 90% of the antenna limit
    repair: antennas_0 round 2, 0 nets over 90% of the antenna limit
    antennas: round 0, setup -0.919 ns, hold 0.001 ns, 28 slew and capacitance violations
    repair: antennas_0 resized 8 drivers, changed 8 instances, 48 nets to route again
    repair: recovery_0 on extraction, worst setup 0.157 ns, worst hold 0.001 ns
    repair: antennas_1 round 0, 0 nets over 90% of the antenna limit
    antennas: round 1, setup 0.157 ns, hold 0.001 ns, 0 slew and capacitance violations

The 72 repaired nets came back from rerouting with setup at -0.919 ns; resizing eight
drivers brought it to +0.157 ns. The same stage in a scratch session on the same database
at 6 threads (build/exp16) gave the same figures.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 17
   * - Setup, extraction (slow)
     - +0.178 ns
     - +0.157 ns
   * - Hold, extraction (fast)
     - +0.001 ns
     - +0.001 ns
   * - Memory clock leads (repair log)
     - 0.581 to 0.748 ns on clk_core, 0.287 to 0.664 ns on clk_cap
     - 0.583 to 0.746 ns on clk_core, 0.291 to 0.664 ns on clk_cap
   * - Setup at sign-off (slow)
     - +0.283 ns (clk_cap input cap_data[27]; clk_core +0.430 ns)
     - +0.274 ns (clk_core, u_regressor.landing_bank[2] to row_x[18]; clk_cap +0.278 ns)
   * - Hold at sign-off (fast)
     - +0.022 ns
     - +0.022 ns (g_cell[1].u_rot.u_factor.u_macro/B_DIN[31])
   * - Memory clock leads (check_targets)
     - 0.286 to 0.748 ns
     - 0.290 to 0.745 ns
   * - Cells without fill
     - 79,207
     - 79,298
   * - Strict antenna check (own)
     - 148 markers
     - 18 markers, all at place22667/A (sg13g2_buf_4)
   * - Whole sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks (power 102.3 mW, IR 0.08%, clock slew 108.9 ps)

The 18 markers that are left are one place, the input of place22667 (sg13g2_buf_4) at
(324.3, 1025.3), counted on each layer from Metal2 up. The deck reads a cumulative ratio
of 217.2 there, and OpenROAD 106.7 on the same Metal2 wire: the deck counts about half of
the gate area that the cell's LEF gives for A (0.3146 um2), so no margin on OpenROAD's
ratio reaches it. It is listed as a miss of the own check.

Not checked
-----------

No rebuild from a clean checkout was run. The route stage still repairs antennas without
a margin on metal; a rebuild would reach the same antenna stage.
