=================================
Feedback-path estimator interface
=================================

The block ``fpe`` has three functional interfaces, each on its own clock: the
capture link on clk_cap, the coefficient port on clk_core, and the AXI4-Lite
register port with its interrupt on clk_axi. The scan ports serve only in
test. Every output is driven from a flop. No port accepts a transfer while the
logic behind it is in reset.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - clk_core
     - in
     - 1
     -
     - Core clock, 118 MHz
   * - clk_axi
     - in
     - 1
     -
     - Register clock, 59 MHz, clk_core divided by 2 with coincident rising
       edges
   * - clk_cap
     - in
     - 1
     -
     - Capture clock, 100 MHz, asynchronous to the others
   * - rst_core_n
     - in
     - 1
     - async
     - Core reset, active low
   * - rst_axi_n
     - in
     - 1
     - async
     - Register block reset, active low
   * - rst_cap_n
     - in
     - 1
     - async
     - Capture reset, active low. It also resets the sender end of the link.
   * - cap_valid
     - in
     - 1
     - clk_cap
     - One beat in each cycle in which it is high
   * - cap_data
     - in
     - 32
     - clk_cap
     - [15:0] forward sample, [31:16] observed sample, both Q1.15
   * - cap_credit
     - out
     - 1
     - clk_cap
     - One credit in each cycle in which it is high
   * - coef_valid
     - out
     - 1
     - clk_core
     - A coefficient beat is offered
   * - coef_ready
     - in
     - 1
     - clk_core
     - The receiver takes the beat
   * - coef_data
     - out
     - 32
     - clk_core
     - {tap[3:0], flags[3:0], value[23:0]}
   * - s_axi_awvalid, s_axi_awready
     - in, out
     - 1, 1
     - clk_axi
     - Write address handshake
   * - s_axi_awaddr
     - in
     - 12
     - clk_axi
     - Write byte address
   * - s_axi_awprot
     - in
     - 3
     - clk_axi
     - Ignored
   * - s_axi_wvalid, s_axi_wready
     - in, out
     - 1, 1
     - clk_axi
     - Write data handshake
   * - s_axi_wdata
     - in
     - 32
     - clk_axi
     - Write data
   * - s_axi_wstrb
     - in
     - 4
     - clk_axi
     - Byte lane strobes
   * - s_axi_bvalid, s_axi_bready
     - out, in
     - 1, 1
     - clk_axi
     - Write response handshake
   * - s_axi_bresp
     - out
     - 2
     - clk_axi
     - OKAY (00) or SLVERR (10)
   * - s_axi_arvalid, s_axi_arready
     - in, out
     - 1, 1
     - clk_axi
     - Read address handshake
   * - s_axi_araddr
     - in
     - 12
     - clk_axi
     - Read byte address
   * - s_axi_arprot
     - in
     - 3
     - clk_axi
     - Ignored
   * - s_axi_rvalid, s_axi_rready
     - out, in
     - 1, 1
     - clk_axi
     - Read data handshake
   * - s_axi_rdata
     - out
     - 32
     - clk_axi
     - Read data, 0 with SLVERR
   * - s_axi_rresp
     - out
     - 2
     - clk_axi
     - OKAY (00) or SLVERR (10)
   * - irq
     - out
     - 1
     - clk_axi
     - Interrupt, active high level
   * - scan_en
     - in
     - 1
     -
     - Scan shift enable, 0 in functional use
   * - test_mode
     - in
     - 1
     -
     - Held 1 throughout test, 0 in functional use
   * - scan_in
     - in
     - 16
     -
     - Scan chain inputs
   * - scan_out
     - out
     - 16
     -
     - Scan chain outputs

Capture link
============

A beat carries one forward sample in cap_data[15:0] and one observed sample in
cap_data[31:16]. The sender may send a beat only while it holds a credit, and
the block returns credits on cap_credit.

Credits work as follows:

1. After rst_cap_n is released, the writer waits 16 clk_cap cycles.
2. It then raises cap_credit for 8 consecutive cycles, one initial credit
   each.
3. From then on it returns one credit for every beat it receives.

The writer's reset is released two clk_cap edges after rst_cap_n rises, so the
first credit comes about 18 clk_cap cycles after the pin. The writer accepts
every beat, and stores beats only while a capture is in progress. Eight
credits cover the round trip of the link, so a sender that counts each credit
as soon as it arrives can send a beat in every cycle.

The sender must:

* be reset by rst_cap_n, which clears its credit counter to zero
* count credits from no later than 16 clk_cap cycles after the writer's
  release, because the first credit may arrive in the next cycle
* add one credit for each cycle with cap_credit high, and send a beat only
  while its count is above zero, taking one credit per beat
* send no beat while rst_cap_n is asserted
* drive cap_valid and cap_data, and sample cap_credit, within the 6.5 ns port
  budgets given in the integration notes

A capture stores the 2,048 beats that follow the moment the capture side sees
the request of an accepted ARM. Beat i of the capture is sample i of both
streams. The request reaches the capture side within 16 clk_cap cycles of the
write response of an accepted ARM, so a sender that starts a burst 16 or more
clk_cap cycles after that response has its first beat stored as sample 0.
This holds when the core takes the ARM at once rather than keeping it pending
after a core reset (see `Commands`_). At 100 MHz a capture takes at least
20.5 us.

Coefficient port
================

coef_data carries one coefficient beat:

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [31:28]
     - tap
     - Tap index j, 0 to 15
   * - [27]
     - SATURATED
     - A sat32 clamp occurred in the solve (same for every tap of a set)
   * - [26]
     - SINGULAR
     - r_jj converted to zero, so its reciprocal was taken as the largest
       positive magnitude
   * - [25]
     - UNDERFLOW
     - A step of this tap's solution underflowed to zero
   * - [24]
     - OVERFLOW
     - A step of this tap's solution saturated at the largest magnitude
   * - [23:0]
     - value
     - w_j in the short float (sign [23], exponent [22:16] with bias 63,
       fraction [15:0])

The specification defines the value and the flags bit for bit.

A beat moves on a rising clk_core edge where coef_valid and coef_ready are
both high. The port works as follows:

* When a set is committed to the send buffer, the port sends tap 0 first and
  tap 15 last, each committed set exactly once.
* While coef_valid is high and coef_ready is low, coef_data and coef_valid
  hold.
* coef_valid can be low between beats of one set, so the receiver must take
  the tap field as the beat's index.
* coef_ready can stay low for any time. coef_ready reaches a registered skid
  buffer, so it can come from combinational logic in the receiver.

A solve that finishes while the previous set is still being sent waits. Its
set is committed in the cycle after the last beat of the previous set is
accepted, and its tap 0 follows. Until the commit the solve counts as busy
(STATUS.SOLVE_BUSY), and SOLVE_DONE, SATURATED and the SET_COUNT increment
come with the commit. No set is dropped or interleaved with another.

A core reset drops the set. coef_valid falls during rst_core_n and stays low
afterwards until the next commit, so the receiver may see a partial set. It
must treat a beat with tap 0 as the start of a new set.

Register port
=============

The register block is an AXI4-Lite slave with a 12-bit byte address and
32-bit data. Registers sit at word-aligned offsets. A read or write at any
offset not listed below gets SLVERR, and a read returns 0 with it. A write to a
read-only register gets SLVERR and has no effect. Bits that a register does
not define are ignored on write and read as 0. awprot and arprot are ignored.

WSTRB applies per byte to every writable register, including EVENTS and
CONTROL. A command bit of CONTROL acts only when its byte lane is strobed.

The slave completes at most one write every two clk_axi cycles. While the
register block is in reset every ready and valid output is low, so no
handshake completes.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 9 16 43

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x46504501
     - Block identifier
   * - 0x004
     - CONTROL
     - WO
     - none
     - bit 0 ARM, bit 1 START. Write 1 to give the command, reads 0.
   * - 0x008
     - STATUS
     - RO
     - 0
     - See `STATUS`_
   * - 0x00C
     - EVENTS
     - RW1C
     - 0
     - See `EVENTS and irq`_
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - Same bits as EVENTS
   * - 0x014
     - ROWS
     - RW
     - 512
     - [10:0] row count
   * - 0x018
     - OFFSET
     - RW
     - 0
     - [10:0] OFFSET, [19:16] DELAY
   * - 0x01C
     - FORGET
     - RW
     - 10
     - [3:0] forgetting exponent m, beta = 1 - 2^-m
   * - 0x020
     - DELTA
     - RW
     - 0x00010000
     - [31:0] initial diagonal, word format Q8.24 (reset value 1/256)
   * - 0x024
     - SOLVE_CYCLES
     - RO
     - 0
     - [31:0] clk_core cycles from the accepted START to the commit of the set
   * - 0x040 + 4j
     - COEF_j (j = 0 to 15)
     - RO
     - 0
     - The send buffer's beat for tap j, in the coef_data format

A read of CONTROL returns 0 with OKAY. ROWS, OFFSET, FORGET and DELTA can be
written at any time. The core copies them when it accepts START, so a write
during a solve affects only the next one. SOLVE_CYCLES is cleared when a START
is accepted, counts every clk_core cycle while SOLVE_BUSY is high, and holds
from the commit until the next accepted START. It includes any wait for the
previous set to be sent.

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - High while
   * - 0
     - CAPTURE_DONE
     - A complete capture is stored and can be solved. Cleared by an accepted
       ARM, a core reset and a capture abort.
   * - 1
     - CAPTURE_BUSY
     - An arm is pending or a capture is in progress
   * - 2
     - SOLVE_BUSY
     - From an accepted START until its set is committed
   * - 3
     - SET_VALID
     - The send buffer holds a set (from the first commit after a core reset)
   * - 4
     - SENDING
     - The port has beats of the current set not yet accepted
   * - 5
     - CORE_IN_RESET
     - The core is in reset
   * - 6
     - CAP_IN_RESET
     - The capture side is in reset, as seen by the core. Reads 0 while the
       core is in reset.
   * - [15:8]
     - SET_COUNT
     - Sets committed since the core reset, modulo 256

Commands
--------

A CONTROL write with ARM or START set passes that command to the core. While
the core is in reset (STATUS.CORE_IN_RESET high) a CONTROL write gets SLVERR
and does nothing. In the table below the first row that matches applies.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Command
     - State when it reaches the core
     - Outcome
   * - ARM
     - A solve is running and has not made its last capture-memory read
     - Refused. ARM_ERROR event, nothing else.
   * - ARM
     - A capture is in progress, or an arm is already pending
     - No further effect. The capture in progress continues.
   * - ARM
     - The abort handshake after a core reset has not finished, the capture
       side is in reset, or the previous capture handshake is still closing
     - Accepted and kept pending (CAPTURE_BUSY high). CAPTURE_DONE is cleared,
       and the request goes out once the handshake is idle.
   * - ARM
     - Any other state
     - Accepted. CAPTURE_DONE is cleared and a new capture begins.
   * - START
     - CAPTURE_DONE high, CAPTURE_BUSY low, SOLVE_BUSY low and a legal
       configuration
     - Accepted. The configuration is copied and the solve begins.
   * - START
     - Any other state
     - Refused. CONFIG_ERROR event, nothing else.

A solve makes its last capture-memory read just after its second-to-last row
enters the array, (ROWS - 2) x 76 + 29 clk_core cycles after the core takes
START (20 cycles for ROWS = 1, and 166 cycles a row with one rotation cell),
and always before its SOLVE_DONE. An ARM written after SOLVE_DONE is therefore
never refused. The legal configuration is given in the specification (section
Row formation).

EVENTS and irq
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Event
     - Set when
   * - 0
     - SOLVE_DONE
     - A solve's set is committed to the send buffer
   * - 1
     - CAPTURE_DONE
     - A capture completes
   * - 2
     - ARM_ERROR
     - An ARM is refused
   * - 3
     - CONFIG_ERROR
     - A START is refused
   * - 4
     - CAPTURE_ABORTED
     - A capture is aborted by a capture reset
   * - 5
     - SATURATED
     - A set is committed whose solve clamped a value

Writing 1 to a bit of EVENTS clears it. irq is the OR over EVENTS and
IRQ_ENABLE, registered, so it follows a change of either one clk_axi cycle
later. An event reaches EVENTS a few clk_core cycles after it occurs in the
core.

Coefficient readback
--------------------

COEF_j returns the send buffer's word for tap j, the same word the port sends.
The send buffer changes only at a commit, which rewrites all 16 words in one
clk_core cycle and happens only after the previous set has been sent. Reading
all 16 registers can therefore straddle a commit. To get one whole set, read
STATUS before and after the 16 reads and keep the set when SET_COUNT is the
same in both.

Where requests meet
===================

Commands that meet a running solve, a capture or a reset are listed under
`Commands`_. The other cases where two requests meet on one register or
resource are these.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ARM and START in one CONTROL write
     - START is decided first. If it is accepted, the ARM meets a running
       solve and is refused with ARM_ERROR. Otherwise the ARM follows the
       `Commands`_ table.
   * - AXI write and read of one register accepted in the same cycle
     - The read returns the value before the write. For EVENTS it returns the
       bits before the clear.
   * - EVENTS bit written 1 in the cycle its event arrives
     - The event wins and the bit stays set
   * - Configuration written during a solve
     - No effect on that solve
   * - COEF_j read in the cycle of a commit
     - Returns either the old or the new word. Use SET_COUNT before and after
       to detect it.
   * - A solve finishing while the previous set is being sent
     - It waits and is committed in the cycle after the last beat is accepted
   * - Register access while the core is in reset
     - Served normally. STATUS shows CORE_IN_RESET and COEF_j read 0.

Resets at the ports
-------------------

The specification gives each reset's minimum length and its effect inside the
block. rst_core_n and rst_axi_n close their port at the third clock edge after
the pin falls, so a handshake can complete at that edge at the latest, and a
transfer that completes before the reset is a normal one. At the ports a
reset of one domain alone gives the following.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - In mid-transfer
     - After the release
   * - rst_core_n
     - coef_valid falls, and a partial set may have been sent. A running solve
       and any capture are dropped. The AXI port keeps working, and CONTROL
       writes get SLVERR.
     - CORE_IN_RESET falls about three clk_core cycles (the synchronizer's
       stages) after the pin rises, and a CONTROL write before that still gets
       SLVERR. CAPTURE_DONE is low, so you must capture again before START. An
       ARM is pending until the capture side has acknowledged the abort, which
       needs clk_cap running.
   * - rst_axi_n
     - A transaction in progress is dropped without a response. A CONTROL
       write either reaches the core as a whole command, with the
       configuration written before it, or not at all. A running solve and the
       coefficient port continue.
     - The registers hold their reset values and irq is low. The ready
       outputs stay low for up to four clk_axi cycles after the pin rises (the
       synchronizer's three stages and one more), so an access in the first
       cycle waits and then completes normally. Events that occurred during
       the reset appear in EVENTS.
   * - rst_cap_n
     - cap_credit falls and beats are ignored. The sender's credit counter
       clears with it. A capture reset before the capture's last beat aborts
       the capture (CAPTURE_ABORTED, CAPTURE_DONE low). One within seven
       clk_cap cycles after the last beat may keep it or abort it, and
       STATUS.CAPTURE_DONE and EVENTS.CAPTURE_ABORTED show which. A later one
       keeps it, and a running solve is kept. An ARM whose request has not yet
       gone out stays pending.
     - No credit for 16 clk_cap cycles, then 8 initial credits. You arm again
       after an abort.

When several resets are asserted together, each domain behaves as above and
their outcomes combine.
