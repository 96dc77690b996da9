Run 6: cost of the kit update on the placed design
==================================================

The kit update was applied to the placed database of commit 4dee8b0 before RTL freeze,
to size the frozen design's slack reserve. eco/kit_update.py wrote the updated views and
eco/swap_cells.tcl replaced every banned instance. Timing is at the slow corner with
placement parasitics and ideal clocks (build/ECO/trial.tcl, a scratch script).

.. list-table::
   :header-rows: 1

   * - Step
     - clk_core slack (ns)
     - clk_axi (ns)
     - clk_cap (ns)
     - TNS
   * - Placed design
     - 0.583
     - 4.869
     - 2.371
     - 0
   * - Banned cells replaced
     - 0.337
     - 4.563
     - 2.371
     - 0
   * - Metal2 to Metal5 capacitance times 1.10
     - 0.189
     - 4.503
     - 2.331
     - 0

The swaps touched 5,664 a21oi_1, 3,707 a22oi_1 and 4,526 o21ai_1 (no dlygate4sd1_1),
added 12,759 cells and 856 tie cells, and raised utilization from 54.7% to 57.3%. The
worst endpoints are the back-substitution products, which lost 0.26 to 0.41 ns each. A
placement of the older RTL lost 0.361 ns in the same way.

The measured loss is 0.394 ns, against the plan's reserve of 0.4 ns, so the reserve has no
margin. The frozen design therefore keeps 0.4 ns as a minimum at the slow corner. Hold,
the clock tree and extracted timing were not part of this trial.
