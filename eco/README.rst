Kit update ECO
==============

The foundry's late release bans four standard cells and raises the Metal2 to Metal5 wire
capacitance by 10%. The frozen design keeps its RTL and scripts, and the update is applied
to the frozen database by the scripts in this folder.

Updated kit views
-----------------

You build the updated views with ``eco/kit_update.py``. It reads the installed kit under
``$PDK_ROOT/ihp-sg13g2`` and writes copies under ``build/kit_update``. No kit file is
changed or committed.

.. list-table::
   :header-rows: 1

   * - File
     - Change against the kit
   * - ``lib/sg13g2_stdcell_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.lib``
     - The four banned cells are removed
   * - ``lef/sg13g2_tech.lef``
     - CPERSQDIST and EDGECAPACITANCE of Metal2 to Metal5 times 1.10
   * - ``openrcx/IHP_rcx_patterns.rules``
     - Coupling and fringe columns of the Metal 2 to Metal 5 capacitance tables times 1.10
   * - ``layer_rc.tcl``
     - ``set_layer_rc`` for Metal2 to Metal5, from the updated LEF
   * - ``replacements.tcl``
     - The banned cells and their replacements, as checked

The banned cells are removed from the Liberty rather than marked ``dont_use``. Synthesis,
repair and timing then cannot pick one, and an instance left in a netlist shows as a cell
without timing instead of passing unnoticed. The cell LEF is kept as it is, so that the
frozen database still reads.

Each OpenRCX distance table lists spacing, coupling, fringe and resistance. The script
scales the two capacitance columns of the OVER, UNDER, DIAGUNDER and OVERUNDER tables of
Metal 2 to Metal 5, and maps these levels to the LEF's routing layers in order. The
RESOVER tables hold a second spacing in the coupling column and are left alone. The
capacitance tables of Metal1 and TopMetal1 toward the scaled layers are not changed.

The script stops with an error when a banned cell is missing from a library, when a
replacement differs from its banned cell in any input state, or when a layer has no
capacitance entry to scale. ``--check`` compares a written update with the kit line by
line. ``eco/test_kit_update.sh`` runs the script on the kit and on four altered inputs,
each of which must fail.

Replacements
------------

.. list-table::
   :header-rows: 1

   * - Banned cell
     - Replacement
     - Function
   * - sg13g2_a21oi_1
     - sg13g2_a21oi_2, same pins
     - !((A1 A2) + B1)
   * - sg13g2_a22oi_1
     - sg13g2_a221oi_1 with C1 on a tie-low cell
     - !((A1 A2) + (B1 B2))
   * - sg13g2_o21ai_1
     - sg13g2_or2_1 driving A of sg13g2_nand2_1
     - !((A1 + A2) B1)
   * - sg13g2_dlygate4sd1_1
     - sg13g2_dlygate4sd2_1, same pins
     - A

``make eco`` takes the frozen routed database (``build/flow/final.odb``) through the update
in ``build/eco``. ``eco/route_eco.tcl`` removes the fill and replaces every banned instance
(``eco/swap_cells.tcl``). Masters with the same pins are swapped in place. The other
replacements are built as new instances at the old location. A tie-low cell serves at most
8 C1 pins within 40 um, as in placement. Every cell that did not change is locked while
``detailed_placement`` legalizes the rest, and the script fails if a banned instance is
left. The whole design is then routed again, globally and in detail, because a new
session can neither take over the router's earlier wires nor route the changed nets
incrementally (run 11's record).

The stages after it are the flow's own (``flow/repair.tcl``, ``flow/finish.tcl`` and the
views), run with ``PDK_ROOT`` leading to ``build/kit_update/pdk``. That tree holds the
updated Liberty, technology LEF and extraction rules and links every other file to the
installed kit, so the repair times and extracts the design as the updated kit describes it.
The ECO's own routing session reads the installed Liberty instead, because the frozen
database still holds the banned cells when it is read. ``make eco-views`` writes the ECO's
hand-off views to ``build/eco/views``, and ``signoff/fpe_eco.toml`` signs it off with the
same limits, the frozen database as its start and the updated Liberty and rules at each
corner.

The wire estimates of flow/parasitics.tcl are not scaled for the update. They only serve
the nets that the repair changes until the repair stage extracts the design again.

Cost of the update
------------------

The cost was measured on a placed database of the frozen flow, with placement parasitics
at the slow corner and ideal clocks. No timing repair ran between the steps.

.. list-table::
   :header-rows: 1

   * - Step
     - clk_core worst slack (ns)
     - clk_axi (ns)
     - clk_cap (ns)
     - TNS (ns)
   * - Frozen placement
     - 0.583
     - 4.869
     - 2.371
     - 0
   * - Banned cells replaced
     - 0.337
     - 4.563
     - 2.371
     - 0
   * - Capacitance times 1.10
     - 0.189
     - 4.503
     - 2.331
     - 0

The replacement took 13,897 instances (5,664 a21oi_1, 3,707 a22oi_1, 4,526 o21ai_1, no
dlygate4sd1_1) and added 12,759 cells and 856 tie cells. Cell area grew by 83,300 um2
(8.5%), and utilization rose from 54.7% to 57.3%. Legalization moved the changed cells by
0.8 um on average and 15.1 um at most. The worst clk_core path lost
0.394 ns, and the twenty worst endpoints lost 0.26 to 0.41 ns. The frozen design therefore
needs at least 0.4 ns of setup slack at the slow corner. These figures rest on placement
estimates. Routed and extracted timing, hold and the clock tree were not part of the trial.
