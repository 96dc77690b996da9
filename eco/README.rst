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

ECO stages
----------

``make eco`` takes the frozen routed database (``build/flow/final.odb``) through the update
in ``build/eco``. The update changes only what it requires: the banned cells, the cells
that take their place, and the nets on them. Every other cell keeps its place, every other
net keeps its wires, and the clock trees keep their cells and, as far as the router allows,
their wires.

``eco/route_eco.tcl`` writes ``eco_routed.odb``. It records the clock wires, the clock
cells and a checksum of every net's wires (``reports/clock_wires_frozen.txt``,
``clock_cells_frozen.txt`` and ``wires_frozen.txt``), marks every clock wire fixed, removes
the fill and removes the wires of the nets on banned cells. It then replaces every banned
instance (``eco/swap_cells.tcl``). Masters with the same pins are swapped in place. The
other replacements are built as new instances at the old location. A tie-low cell serves at
most 8 C1 pins within 40 um, as in placement. Every cell that did not change is locked
while ``detailed_placement`` legalizes the rest, and the script fails if a banned instance
is left. Clock nets with a Metal1 or Metal2 wire or via within 0.5 um of a moved or new
cell are released. ``eco/guides_eco.tcl`` routes the whole design globally in a session of
its own, on a copy without signal wires, and its routes become the guides of every net.
The changed nets are then routed in detail, and the clock wires are released again before
the database is written.

``eco/repair_eco.tcl`` writes ``route.odb`` in a new session. Where the route stage
stopped with violations, it routes on with every clock wire free. It measures the update on
the extraction with the updated rules before any repair (``reports/eco_replaced_clocks.txt``)
and repairs antennas in the rounds of ``flow/route_repair.tcl``. Runs 24 and 25 split this
stage into two sessions, antennas first, and their first resize round then routed clock nets
far longer than run 22 had in one session (runs/r25_eco_delay_removal.rst), so it is one
session again. It repairs timing by resizing only, in the flow's resize rounds (``resize_routed_round`` of
``flow/route_repair.tcl``, written out step by step in the script). It edits a clock tree
only where sign-off or the SRAM lead bounds require it: a port register clock is moved only
when it lies outside sign-off's window of 0.5 ns from its clock's mean, memory clocks get no
delay, and an SRAM clock that comes more than 0.125 ns short of its planned 0.5 ns lead
gets delay out of its own tap chain ahead of the round. The removal walks up from the pin
through nets with one load (antenna diodes not counted) and removes the tree stage's delay
buffers (``*_delay_*``) or the tree builder's balancing buffers (``delaybuf_*``) met there;
where the chain above the tap buffer is shared with a register branch, the tap buffer's
input moves one balancing buffer up that chain instead. Both are done before the round's
incremental global routing starts, and the merged or moved nets are marked for it by
connecting their loads again inside it, since the same removal inside it stopped the global
router with GRT-0703 (runs/r24_eco_memory_clock.rst). It fails on any banned instance, and
reports the clock cells and wires that changed against the frozen database and how many
nets that the update did not touch were routed again.

The stages after it are the flow's own (``flow/repair.tcl``, ``flow/antennas.tcl``,
``flow/finish.tcl`` and the views), run with ``PDK_ROOT`` leading to
``build/kit_update/pdk``. That tree holds the updated Liberty, technology LEF and
extraction rules and links every other file to the installed kit, so the repair times and
extracts the design as the updated kit describes it. The route stage reads the installed
Liberty instead, because the frozen database still holds the banned cells when it is read.
Note that the flow's repair stage moves port registers that lie more than 0.45 ns from
their clock's mean and delays memory clocks that lead by more than 0.75 ns, which are
clock edits. ``make eco-views`` writes the ECO's hand-off views to ``build/eco/views``,
and ``signoff/fpe_eco.toml`` signs it off with the same limits, the frozen database as its
start and the updated Liberty and rules at each corner.

The wire estimates of flow/parasitics.tcl are not scaled for the update. They only serve
the nets that the repair changes until the next extraction.

Routing a routed database
-------------------------

The installed OpenROAD routes a database that already holds wires incrementally. A net
whose wires the database keeps is read as routed, and the first three passes of
``detailed_route`` route only the nets without wires. From the fourth pass on, the router
rips up and routes again the nets that a violation names, which can be any net beside a
changed one, clock nets included. A net whose wire type is ``FIXED`` is never ripped up.
The router reads a net's wires and type once in a session, so a wire type written between
two ``detailed_route`` calls of one session has no effect.

Incremental global routing in a new session (``global_route -start_incremental``, then
``-end_incremental``) counts every wire of the database as an obstruction over each track
that it crosses, which takes more of each layer than the wires use, and the flow's layer
adjustments come on top. On run 17's database with the banned cells replaced, it gave the
changed nets 1.20 times the length that a global routing of the whole design gave them, and
96 of them over 1 mm more. Without the layer adjustments it gave 1.06 times and 28 nets.
The first trial of the whole ECO used it, and the detailed wires followed: the design's
wire length rose from 6.33 to 7.17 m, 280 changed nets came out over 1 mm longer than
before (``g_cell[0].u_rot.operand_x[17]`` from 964 to 4,228 um), and the extraction read
setup at -9.174 ns before any repair. The route stage therefore takes its guides from a
global routing of the whole design, and ``eco/repair_eco.tcl`` takes the layer adjustments
off for the incremental global routing of its rounds. The flow's repair and antenna stages
still route incrementally with them.

A trial of 50 replaced instances (249 nets without wires) on run 17's final database, at 4
threads, showed the three ways:

.. list-table::
   :header-rows: 1

   * - Clock wires
     - Violations by pass
     - Passes, time
     - Other nets routed again
     - Clock nets changed
   * - Routed
     - 1,436, 452, 485, 141, 12, 0
     - 6, 11.4 min
     - 230
     - 11 of 2,465
   * - Fixed
     - 1,436, 452, 485, 148, 18, 11, 11, 6, 6, 6, 6
     - stopped after 11, 4 to 6 min a pass from the eighth
     - not measured
     - 0
   * - Fixed, except 19 clock nets within 0.5 um of a changed cell
     - 1,591, 454, 458, 99, 33, 33, 0
     - 7, 14.8 min
     - 229
     - 4 of 2,465

The six violations that the router could not clear with every clock wire fixed were Metal2
shorts and spacings between three clock nets and the nets of changed cells, a new tie net
among them::

    violation type: Short
        srcs: net:eco_tie_low_net_1 net:clknet_4_3__leaf__014007_
        bbox = (1374.0900, 867.6200) - (1374.2900, 867.8200) on Layer Metal2

Releasing those three nets in the same session did not help, for the reason above: the
second ``detailed_route`` kept 12 violations for 16 passes. The route stage therefore
releases, before it routes, the clock nets whose wires lie where a changed cell's pins
need access. It stops after 20 passes, and the repair stage, in a new session with every
clock wire free, routes on where violations are left. No pin without an access point
(DRT-1231) and no unreadable wire (DRT-1010) was met on run 17's database.

Checks
------

``make eco-banned`` reads the ECO's final database and netlist (``build/eco/final.odb``,
``build/eco/views/fpe.v``) and fails on any instance of a banned cell, with its count and an
example. ``make test-eco-banned`` runs the same check on the frozen database and netlist,
where it must fail. ``make eco-clock-wires`` compares the final database's clock cells and
wires with those that the route stage recorded.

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
