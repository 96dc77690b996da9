=================
Integration notes
=================

The feedback-path estimator is delivered as one hardened block, ``fpe``, that
is placed once in the linearization controller. The die is a 2148.00 by
1538.46 um rectangle, fixed with the RTL. The capture link enters on the west
edge, the coefficient port leaves on the east, and the register port is on the
north (see `Pins`_). The block routes signals on Metal2 to Metal5 and its power
grid on Metal1, Metal5 and TopMetal1. TopMetal2 is left to the chip. The ports,
the register map and the protocols are specified in the interface document.

The block is handed over twice, as the frozen block and again as the database
of the kit-update ECO (see `Hand-off views`_). Measured figures in these notes
come from run 27, the build of the frozen block of RTL 77b4b8e from a clean clone
with the flow of commit ce131da, signed off by the sign-off command. The ECO's
runs so far took the final database of the previous RTL's block (758c321, run 19),
and none has taken run 27's.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 13 17 70

   * - Clock
     - Frequency
     - What the chip must provide
   * - clk_core
     - 118 MHz
     - Running whenever rst_core_n or rst_axi_n is asserted or released
   * - clk_axi
     - 59 MHz
     - clk_core divided by 2 in the chip's clock generator, at the phase
       given below. Running whenever rst_core_n or rst_axi_n is asserted or
       released.
   * - clk_cap
     - 100 MHz
     - Independent of the other two, with no relation of phase or frequency.
       It may stop.

The block times clk_core and clk_axi as one synchronous system and has no
synchronizer between them. Its constraints define clk_axi as a clock
generated from the clk_core pin by division by 2, so every clk_axi rising edge
must coincide with a clk_core rising edge. Because the divider is outside the
block, the constraints add the chip's pin skew as hold uncertainty between the
two clocks. The rising edges of clk_axi and clk_core must therefore align at
the block's pins within 300 ps, at every corner and whichever of the two is
early. The AXI interconnect and the receiver of irq must run on clk_axi or its
phase, because those ports are timed against clk_axi at the boundary.

While clk_cap is stopped the capture side cannot answer. A capture waits, and
an ARM written after a core reset stays pending until clk_cap runs again.

In scan shift every clock pin carries a 25 MHz test clock.

Resets
======

Each reset pin is active low and may be asserted and released at any time
with respect to its clock. The block synchronizes all three inside, so the
chip needs no reset synchronizer of its own.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Reset
     - Minimum length
     - What the chip must provide
   * - rst_core_n
     - 16 clk_core cycles
     - clk_core and clk_axi running. The coefficient receiver discards a
       partial set, or is reset with the block.
   * - rst_axi_n
     - 8 clk_axi cycles
     - clk_core and clk_axi running. The AXI master or interconnect port is
       reset with the block, since a transaction in progress is dropped
       without a response.
   * - rst_cap_n
     - 16 clk_cap cycles
     - The same reset drives the sender end of the capture link and clears
       its credit counter, as described below.

rst_cap_n is the reset of both ends of the capture link. If the sender kept
its credits through a reset of the block alone, the writer's 8 new initial
credits would let it hold twice the space the input stage has. The writer
leaves reset on the second clk_cap edge after rst_cap_n rises, holds
cap_credit low for 16 clk_cap cycles, and then sends its first credit. The
sender must be counting credits by the end of that wait, so its own release
may lag the block's by up to 16 clk_cap cycles without losing a credit. The
credit rules themselves are given in the interface document (section Capture
link).

Capture link and coefficient port
=================================

The capture sender in the chip must follow the credit rules and the sender's
obligations of the interface document, and the predistorter must take the
coefficient beats as that document describes. The predistorter can drive
coef_ready from combinational logic, because the block registers it in a skid
buffer.

Port budgets
============

The block's constraints assume the following outside timing. Input and output
delays count from the mean clock arrival at the block's registers, so the
chip must allow for the block's clock insertion delay, which the Liberty view
reports. The minimum delays are 0, so an input must not change before the
clock edge at the registers.

.. list-table::
   :header-rows: 1
   :widths: 22 20 12 12 12 22

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load
     - Driver
   * - cap_valid, cap_data, cap_credit
     - clk_cap (10 ns)
     - 6.5 ns
     - 6.5 ns
     - 20 fF
     - sg13g2_buf_4
   * - coef_valid, coef_ready, coef_data
     - clk_core (8.474 ns)
     - 3.8 ns
     - 3.8 ns
     - 20 fF
     - sg13g2_buf_4
   * - s_axi_*
     - clk_axi (16.948 ns)
     - 8.5 ns
     - 8.5 ns
     - 20 fF
     - sg13g2_buf_4
   * - irq
     - clk_axi
     -
     - 8.5 ns
     - 20 fF
     -
   * - scan_in, scan_out (shift)
     - their chain's clock (40 ns)
     - 10 ns
     - 10 ns
     - 20 fF
     - sg13g2_buf_4

Every input is assumed to be driven by a cell as strong as sg13g2_buf_4, and
every output is sized for a load of 20 fF. The chip's capture receiver, which
sends on this link, drives cap_data straight from its deskew multiplexers and
samples cap_credit late. Its logic and the chip's routing of the link must
fit the 6.5 ns outside share, because the block keeps only 3.2 ns from the
pin to its first flop.

Run 27's sign-off read the following mean arrivals of each clock at its
registers, measured from the clock pin (the mean over the register clock pins
that its timing analysis lists for each corner). The timing models give the earliest
and latest arrival of each tree instead of the mean.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - Slow
     - Typical
     - Fast
   * - clk_core
     - 2.967 ns
     - 1.900 ns
     - 1.301 ns
   * - clk_axi
     - 2.931 ns
     - 1.824 ns
     - 1.223 ns
   * - clk_cap
     - 1.658 ns
     - 1.081 ns
     - 0.750 ns

Scan and test
=============

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Port
     - Functional use
     - Test
   * - scan_en
     - 0
     - 1 during shift, 0 during capture
   * - test_mode
     - 0
     - 1 throughout test. It bypasses the reset synchronizers, so the resets
       act directly, and holds every clock gate open.
   * - scan_in[15:0], scan_out[15:0]
     - unused
     - Chain 0 on clk_cap, chain 1 on clk_axi, chains 2 to 15 on clk_core

Every flop is a scan flop, and each chain stays within one clock domain and
holds at most about 500 flops, so a full load takes about 500 shift cycles
(20 us at 25 MHz).

Pins
====

Every signal pin is a 0.20 by 0.72 um shape at the die edge, 0.72 um deep
into the block. The pins on the north and south edges are on Metal2, those on
the west and east edges on Metal3. Positions are the pin centres, measured
from the south-west corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 10 46 12 10 22

   * - Edge
     - Ports
     - Layer
     - Pins
     - Position
   * - West
     - cap_valid, cap_data[31:0], cap_credit, rst_cap_n, clk_cap
     - Metal3
     - 36
     - y 1011.36 to 1291.08 um
   * - North
     - s_axi_* (112 pins), irq, clk_core, clk_axi, rst_core_n, rst_axi_n
     - Metal2
     - 117
     - x 838.08 to 1416.96 um
   * - East
     - coef_valid, coef_ready, coef_data[31:0]
     - Metal3
     - 34
     - y 806.40 to 859.32 um
   * - South
     - scan_en, test_mode, scan_in[15:0], scan_out[15:0]
     - Metal2
     - 34
     - x 713.28 to 1056.00 um
   * - Whole block
     - VDD, VSS
     - TopMetal1
     - 42, 43
     - Straps across the block (see `Power grid`_)

The edges, layers, counts and positions were read from run 27's final
database (221 signal pins, and the VDD and VSS straps). The flow places the
pins on their edges at each run, so their positions belong to the database;
run 19's east, north and south pins lay elsewhere on the same edges. Run 27's
abstract was not compared with the database pin by pin. Adjacent pins are at least 0.84 um apart on Metal3
and 0.96 um on Metal2. clk_cap sits about 240 um north of the capture link
pins.

The ECO must keep the ports, the pin shapes, their order and the outline of
the frozen database. Its sign-off compares them with the frozen database. That
comparison passed on run 13, the ECO of run 11, and has not yet run on an ECO
of run 19 or run 27.

Power grid
==========

The grid is planned in the specification (section Power grid). As built in
run 27 it has the following layers.

.. list-table::
   :header-rows: 1
   :widths: 13 13 10 26 38

   * - Layer
     - Direction
     - Width
     - Pitch
     - Extent and use
   * - Metal1
     - East-west
     - 0.44 um
     - 7.56 um on each net, VDD and VSS alternating 3.78 um apart
     - Followpins on every row
   * - Metal5
     - East-west
     - 2.0 um
     - 20 um on each net, VDD and VSS alternating 10 um apart
     - Straps over the six SRAMs that cross their Metal4 supply pins
   * - TopMetal1
     - North-south
     - 3.2 um
     - 50 um on each net, VDD and VSS alternating 25 um apart
     - 43 VSS straps (centres at x = 19.68 to 2119.68 um) and 42 VDD straps
       (x = 44.68 to 2094.68 um), each over the full height of the core.
       Every strap is a supply pin.
   * - TopMetal2
     -
     -
     -
     - Not used by the block

The SRAMs' VDD! and VDDARRAY! pins join VDD inside the block, and VSS! joins
VSS. Run 27's sign-off found no signal wire above Metal5.

You connect the block from the chip's TopMetal2 straps. TopMetal2 is the
kit's horizontal layer, so the chip's straps run east-west across the block
and drop onto the TopMetal1 straps through TopVia2 where they cross. Connect
every strap of both nets, because the block's IR drop below assumes each
strap at the supply. The chip's straps must follow the kit's rule for wide
parallel TopMetal2 lines (TM2.bR, 5 um between lines wider than 5 um that run
side by side for more than 50 um).

IR drop
-------

The specification's limit is a static drop of 2% of the supply on each rail,
measured from the block's TopMetal1 pins. The drops of the block and the chip
add, so this limit is the block's share and the chip's drop to the pins comes
on top of it. Run 27's sign-off read the following. The analysis was
static at 1.2 V, with the workload's 101.9 mW at the typical corner and ideal
supplies on every TopMetal1 strap over its whole length.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Rail
     - Worst drop
     - Share of the 2% limit used
   * - VDD
     - 1.13 mV (0.094%)
     - 4.7%
   * - VSS
     - 1.02 mV (0.085%)
     - 4.2%

The drop along a TopMetal1 strap between the chip's vias is not in these
figures, so it counts in the chip's share. The switching activity came from a
simulation without cell delays, so glitch power is left out. No IR figure
exists for the ECO database yet.

Left to the chip
================

The block has filler cells in its rows but no fill shapes on any layer, and
run 27's sign-off did not run the kit's density rules. Its DRC ran 862 rules
of the kit's deck with no violation and with density left out. The chip's fill
must therefore cover the block's area on every layer that the density rules
check, and the chip's density check must include it. The block's parasitics
and timing models were extracted without fill, so capacitance that the fill
adds to the block's wires is not in them.

TopMetal2 is entirely the chip's, for its supply straps and for any signal
that crosses the block. The abstract obstructs Metal1 to TopMetal1 over the
whole outline, so TopMetal2 is the only layer on which the chip can route
over the block.

The abstract carries no antenna data for the pins. The chip's router cannot
see the gate area behind an input pin, so the antenna check of the nets that
reach the block's pins must run on the chip's merged layout.

Hand-off views
==============

The views are built for the frozen block and again for the ECO database. The
ECO set replaces the frozen one in a chip that uses the updated kit, because
the frozen netlist holds cells that the update bans. None of the views is
committed. Each is rebuilt from the checkout by make, which first builds any
stage before it whose inputs have changed, from synthesis onwards.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - Files
     - Contents
   * - Layout
     - fpe.gds
     - The full block with the kit's standard-cell and SRAM layouts, streamed
       from the final database
   * - Abstract
     - fpe.lef
     - Outline, signal pins, the VDD and VSS straps, and obstructions over
       the whole outline on Metal1 to TopMetal1
   * - Timing
     - fpe_slow.lib, fpe_typ.lib, fpe_fast.lib
     - Functional mode at slow (1.08 V, 125 C), typical (1.2 V, 25 C) and
       fast (1.32 V, -40 C)
   * - Netlist
     - fpe.v, fpe_power.v
     - The final gate-level netlist with scan chains and without filler
       cells, and the same with supply pins
   * - Parasitics
     - fpe_slow.spef, fpe_typ.spef, fpe_fast.spef
     - Extracted from the routed block, one per corner
   * - Constraints
     - fpe_func.sdc, fpe_shift.sdc
     - One per mode

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - Frozen block
     - ECO database
   * - Database
     - build/flow/final.odb
     - build/eco/final.odb
   * - Views
     - build/views
     - build/eco/views
   * - Make targets
     - ``make views``, or ``make gds`` for the GDS alone
     - ``make eco-views``, which first builds the updated kit views
       (``make kit-update``) and the ECO database (``make eco``)
   * - Kit
     - The installed IHP SG13G2 PDK
     - The updated kit views that ``make kit-update`` writes under
       build/kit_update, with every other file from the installed PDK
   * - Sign-off
     - ``make signoff-frozen``
     - ``make signoff-eco``
   * - Status
     - Run 27, signed off
     - Not built, not signed off

One file can also be built by its path, for example
``make build/views/fpe_slow.lib``. ``make signoff`` builds both sets and runs
both sign-offs.

Each Liberty file is written in a session with only its own corner loaded
(the cell and SRAM Liberty and the parasitics of that corner), so that the
fast model keeps its own clock-to-output times. The session reads the
functional constraints with propagated clocks and without a driving cell on
the clock ports, so that no arc counts the driver. The SRAMs have no -40 C
view, so the fast model uses their 1.32 V, -55 C view. The shift mode has no
timing model, so you time scan at the chip from the netlist, the parasitics
and fpe_shift.sdc.

The typical SPEF is the extraction with the kit's nominal rules. The slow and
fast files are the same extraction with their capacitance unit scaled by 1.12
and 0.88, the spread of the kit's other rule sets. The scaling is carried only
in the ``*C_UNIT`` line, so a reader that ignores that line gets the nominal
values at every corner.

The SDC files are the block's constraints as read on its own routed layout.
Their port delays refer to clock pins of that layout's registers, so each set
belongs to the database that it was written from, and the frozen and ECO sets
cannot be exchanged.

The ECO's views are built with ``PDK_ROOT`` leading to the updated kit. Its
standard-cell Liberty at each corner lacks the four
banned cells (sg13g2_a21oi_1, sg13g2_a22oi_1, sg13g2_o21ai_1 and
sg13g2_dlygate4sd1_1), and its technology LEF and extraction rules raise the
capacitance of Metal2 to Metal5 by 10%. The ECO's Liberty files are therefore
written from that Liberty and from parasitics extracted with the updated
rules. The SRAM views and the cell layouts are the installed kit's, which the
update does not change. ``make eco-banned`` fails on any banned instance in
the ECO's final database or netlist.

The frozen views of run 27 were built by make from its final database, and
their GDS is the one that run 27's sign-off read. No ECO has yet been taken to
a final database from run 19 or run 27, and the one ECO that reached GDS (run 13, on run
11) built no views.
