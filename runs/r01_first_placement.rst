Run 1: first placement of the full design
=========================================

The first run took the full RTL through synthesis, floorplan, scan
replacement, power grid, global placement, chain stitching and detailed
placement. The RTL is that of commit 98eae80 (functionally equal to b9b972d,
which only renamed the row hand-over strobe) and the flow that of commit
2bc2445. Timing is read at the slow corner with the technology LEF's wire RC,
ideal clocks and no extraction, so it is optimistic by the wire coupling.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, clk_core / clk_axi / clk_cap
     - -0.143 / +4.536 / +2.347 ns
   * - Setup TNS
     - -0.21 ns
   * - Worst hold slack (fast corner, ideal clocks)
     - -0.52 ns (SRAM data inputs, before the tree and hold repair)
   * - Placed cells
     - 66,206
   * - Standard-cell / macro area
     - 960,952 / 795,134 um2
   * - Core and die
     - 2121.12 x 1515.78 um, die 2136.48 x 1530.90 um
   * - Utilisation after placement
     - 54.6% (53.0% at floorplan)
   * - Scan
     - 6,757 flops in 16 chains (174 clk_cap, 192 clk_axi, 14 of about 457 clk_core)

The worst path is inside the vectoring cell, from the sign register of stage
v to the third compressor level of the squares::

   Startpoint: u_vectoring.stage1_sign$_DFF_P_
   Endpoint: u_vectoring.g_square_level[3].g_group[0].z[13]$_DFF_P_
      7    0.10    0.66    0.76    0.76 ^ u_vectoring.stage1_sign$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                                   8.02   data arrival time
                                  -0.14   slack (VIOLATED)

Diagnosis
---------

The stage held about 5.6 ns of logic in the unit's own synthesis, and
placement added about 2 ns through fanouts of 7 to 8 on early nets and their
buffers. The worst endpoints of the other units were: back-substitution
+0.74 ns, regressor +0.98 ns, rotation cells +1.05 ns, sequencer +1.94 ns,
capture +2.35 ns.

The placed count is about twice the plan's estimate of 32,000. Synthesis gave
15,804 and 15,514 cells for the two rotation cells, 13,860 for the vectoring
cell, 9,399 for back-substitution and about 4,100 for the rest. The kit has no
full-adder cell, so each 18 x 32 radix-4 Booth multiplier maps to about 2,400
cells, and the block has fifteen multipliers. The locked cell limit binds the
synthesised netlist at 1.5 times 64,000, so this count passes it, but the
outline grew from the plan's 1,890 x 1,350 um to 2,121 x 1,516 um.

ROT_CELLS stays at 2. One cell would come nearer the planned count (about
50,000 placed cells by the same unit figures), but the schedule generator finds
no 152-cycle frame for one cell, only 166, so a row would take 166 cycles and a
512-row solve about 85,000. The specification's goals of 76 cycles a row and
40,000 cycles a solve bind, and only two or three cells meet them. Three cells
would add a further 15,000 cells.

Next
----

The vectoring cell's stages are rebalanced and its high-fanout registers
duplicated, so that every stage keeps about 0.4 ns of reserve after routing.
The clock tree, routing and finishing stages follow on this database.
Placement density (0.62) and padding were chosen, not yet checked against a
global-route congestion map.
