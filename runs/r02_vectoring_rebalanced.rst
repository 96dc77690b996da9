Run 2: placement after rebalancing the vectoring cell
=====================================================

This run is the CI flow of commit 2fcd6f3 from a clean clone: synthesis
through detailed placement with the constraint and floorplan checks, followed by
``signoff run --early`` on the placed database. Timing is again read at the slow
corner with the technology LEF's wire RC and ideal clocks.

Cause and fix
-------------

Run 1 missed by 0.143 ns inside the vectoring cell, where placement added about
2 ns to a stage of 5.6 ns through fanouts of 7 to 8 on early nets. The stages
were rebalanced without adding a cycle: the squares' leading-pair search and
rounding moved so that v+1 holds two compressor levels, T1*f is split over
v+3 and v+4, the rounding halves are added in v+5, and the registers that
feed many loads are duplicated (kept apart with a keep attribute).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Worst setup slack clk_core
     - -0.143 ns
     - +0.673 ns
   * - Worst setup slack clk_axi / clk_cap
     - +4.536 / +2.347 ns
     - +4.691 / +2.377 ns
   * - Setup TNS
     - -0.21 ns
     - 0.00 ns
   * - Worst hold slack (ideal clocks, before hold repair)
     - -0.52 ns
     - -0.44 ns
   * - Placed cells
     - 66,206
     - 67,624
   * - Standard-cell area
     - 960,952 um2
     - 981,035 um2
   * - Die
     - 2136.48 x 1530.90 um
     - 2148.00 x 1538.46 um
   * - Utilisation after placement
     - 54.6%
     - 54.7%

The worst path is still in the vectoring cell, now with margin::

   Startpoint: u_vectoring.stage1_a[31]$_DFF_P_
   Endpoint: u_vectoring.g_square_level[2].g_group[1].y[8]$_DFF_P_
                                     0.67   slack (MET)

The vectoring cell grew by about 950 cells. The +0.67 ns rests on wire RC
without coupling and on ideal clocks. The clock tree, its hold repair and
routing were not part of this run, so the 0.4 ns reserve after routing is not
yet shown. The CI steps (model, tables, vectors, schedule, function sign-off
with mutants, placement, early sign-off) passed: 7 passed, 0 failed.
