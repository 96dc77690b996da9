=================
Integration notes
=================

The feedback-path estimator is delivered as one hardened block, ``fpe``, that
is placed once in the linearization controller. The outline is a 1.4:1
rectangle of about 1,890 by 1,350 um (an estimate until RTL freeze fixes it).
The capture link pins are on the west edge, the coefficient port on the east,
the AXI4-Lite port with irq, clk_core, clk_axi, rst_core_n and rst_axi_n on the
north, and the test ports on the south. clk_cap and rst_cap_n enter on the
west with the capture link. The block routes signals on Metal2 to Metal5 and
its power grid on Metal1, Metal5 and TopMetal1. TopMetal2 is left to the chip.
The ports, the register map and the protocols are specified in the interface
document.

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
     - clk_core divided by 2 in the chip's clock generator, with rising edges
       that coincide with clk_core rising edges. Running whenever rst_core_n
       or rst_axi_n is asserted or released.
   * - clk_cap
     - 100 MHz
     - Asynchronous to the other two. It may stop.

The block times clk_core and clk_axi as one synchronous system and has no
synchronizer between them. Its hold analysis between the two clocks carries
300 ps of uncertainty in both directions, so the rising edges of clk_axi and
clk_core must align at the block's pins within 300 ps, at every corner and in
both directions. The AXI interconnect and the receiver of irq must run on
clk_axi or its phase, because those ports are timed against clk_axi at the
boundary.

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
       its credit counter. The sender must be counting credits within 16
       clk_cap cycles of the release.

rst_cap_n is the reset of both ends of the capture link. If the sender kept
its credits through a reset of the block alone, the writer's 8 new initial
credits would let it hold twice the space the input stage has. The writer
sends its first credit 16 clk_cap cycles after its own release, so a sender
that leaves reset a few cycles later than the block loses none.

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

Supply
======

The block's supply pins (VDD and VSS) are TopMetal1 straps, 3.2 um wide at a
50 um pitch, that cross the whole block. The SRAM array supply is joined to
VDD inside the block. The chip feeds the straps from its own TopMetal2 straps,
with vias down to TopMetal1.
The block draws no TopMetal2, so the chip can route TopMetal2 over it, and the
chip's own straps must follow the kit's rule for wide parallel TopMetal2
lines (TM2.bR, 5 um between lines wider than 5 um that run side by side for
more than 50 um).

The block's static IR drop is at most 2% of the supply on each rail, measured
from its TopMetal1 pins. Because the drops of the levels add, this is the
block's own share. The chip must keep the drop from its supply to the block's
pins within the rest of the chip's budget.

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

Hand-off views
==============

The following views are handed over for the frozen block and again for the
ECO database after the kit update. The ECO set replaces the frozen one in a
chip that uses the updated kit.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - View
     - Format
     - Contents
   * - Layout
     - GDS
     - The full block, with the kit's SRAM macros
   * - Abstract
     - LEF
     - Outline, pins and obstructions on Metal1 to Metal5 and TopMetal1
   * - Timing
     - Liberty, one per corner
     - slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C)
   * - Netlist
     - Verilog
     - The final gate-level netlist with scan chains
   * - Parasitics
     - SPEF, one per corner
     - Extracted from the routed block
   * - Constraints
     - SDC, one per mode
     - func and shift

``make views`` builds them into ``build/views`` from the final database: fpe.gds,
fpe.lef, fpe.v (and fpe_power.v with supply pins), fpe_slow.spef, fpe_typ.spef,
fpe_fast.spef, fpe_func.sdc, fpe_shift.sdc and one Liberty file per corner. Each
Liberty file is written in a session with only its own corner loaded, from
constraints without a driving cell on the clock ports, so that the fast model keeps
its own clock-to-output times and no arc counts the driver. The SPEF of the slow and
fast corners is the nominal extraction with its capacitance scaled by 1.12 and 0.88.
The views have been built on a placed stand-in only, because no routed database
exists yet.
