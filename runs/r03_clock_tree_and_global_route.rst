Run 3: clock trees and the first global route
==============================================

These runs took the placement of run 1 (RTL of commit 98eae80, before the
vectoring cell was rebalanced) through the clock-tree stage of commit 70d167b
and into global routing. The picture r03_cts_congestion.png is the estimated
congestion of that placement.

Clock trees, first run (cts.tcl on the placement of 17:39)
----------------------------------------------------------

The trees were built from the three clock pins with clusters of at most 8 sinks and a root
buffer every 100 um. The memory clock pins were left out of the tree and each was hung on a
buffer that taps an earlier tree net. The leads came out between 0.45 and 0.67 ns.

Two faults stopped the run. The clk_axi tree was far shorter than the clk_core tree, although
the two clocks are aligned at the pins and timed as synchronous::

    cts_tree: slow clk_core mean_arrival 2.347 register_spread 0.381
    cts_tree: slow clk_axi mean_arrival 0.776 register_spread 0.062

Every crossing from clk_axi to clk_core lost that 1.57 ns in hold. Hold repair then stopped on
its utilization limit, which counts the macro halos as used area::

    [ERROR RSZ-0025] max utilization reached.

Fix: a chain of sg13g2_buf_2 at the clk_axi root, sized by measuring one stage first, brings
the clk_axi mean to the clk_core mean (16 stages, 0.06 ns apart at the slow corner). The
utilization limit was taken off repair_timing; utilization is reported per stage instead.

Clock trees, second run
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless noted)
     - Placement
     - Tree, before repair
     - After repair
   * - clk_core setup slack (ns)
     - -0.143
     - -0.240
     - +0.083
   * - clk_core hold slack, fast (ns)
     -  
     - -0.921
     - +0.095
   * - clk_axi hold slack, fast (ns)
     -  
     - -1.033
     - +0.107
   * - clk_cap hold slack, fast (ns)
     -  
     - -0.509
     - +0.101
   * - clk_core mean insertion, slow / fast (ns)
     -  
     - 2.347 / 1.024
     - 2.338 / 1.020
   * - clk_axi mean insertion, slow / fast (ns)
     -  
     - 2.408 / 1.034
     - 2.403 / 1.032
   * - clk_cap mean insertion, slow / fast (ns)
     -  
     - 1.302 / 0.571
     - 1.295 / 0.568
   * - Register arrival spread clk_core / clk_axi / clk_cap (ns)
     -  
     -  
     - 0.375 / 0.065 / 0.426
   * - Worst port register offset from the mean (ns, window 0.5)
     -  
     -  
     - -0.135
   * - Hold buffers
     -  
     -  
     - 1,312
   * - Cells
     - 66,206
     -  
     - 69,914

The before-repair hold figures were read before the constraints were read again with the
tree, so the port paths in them still count from the ideal edge. Run time 989 s, 1.1 GB.

Global routing on the first placement
-------------------------------------

Global routing of the clock tree database, with layer adjustments of 0.65 on Metal2, 0.5 on
Metal3 and 0.15 on Metal4 and Metal5, ran 37 of its 50 extra iterations in 54 minutes without
clearing overflow::

    Metal2     Vertical       618813        199742          67.72%
    Metal3     Horizontal     798193        383317          51.98%
    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_1_clk_core_regs

A probe with a flat 0.3 on every layer was still in its first maze routing after 14 minutes.
The estimated congestion map of the placement (build/BACKEND/cts_rudy.png) shows the cause:
the placer, at a target density of 0.62, packed the logic into the middle of the core and left
the south-middle, the east channel and both west channels almost empty. The free core outside
the macros and halos is about 2.27 mm2 for about 1.0 mm2 of cells (44%).

Both runs were stopped. Fix: place_density 0.50, placement and clock trees run again.
Unchecked: whether the TopMetal1-to-Metal1 via stacks under every strap (every 50 um) add to
the Metal2 and Metal4 shortage; the map shows them as stripes of higher demand.
