Run 24: kit-update ECO with the SRAM clock slew repair
======================================================

Run 24 takes run 22's routed ECO database (build/eco/eco_routed.odb, runs/r22_eco_on_run19.rst)
on through the ECO's stages as committed at 7251bc1, in run 19's clone, at 7 threads:
``make signoff-eco FLOW_THREADS=7 SIGNOFF_JOBS=7``, started at 19:40 UTC on 27 December.
make found the frozen stages and the ECO's route stage current by their input sums, so the
run starts at the ECO's antenna stage.

What changed since run 22
-------------------------

- The ECO's repair is two make stages: eco/antennas_eco.tcl finishes the routing that the
  route stage left, reads the update before any repair and repairs antennas
  (build/eco/eco_antennas.odb); eco/repair_eco.tcl runs the resize rounds (build/eco/route.odb).
  A run stopped in the second stage starts again from the first one's database.
- In each resize round, before the electrical repair, an SRAM clock pin over its slew limit
  gets the strongest tap buffer (sg13g2_buf_16) and, where that is not enough, a clock
  repeater (sg13g2_buf_16) about halfway along the net's global route, outside every SRAM
  and 22 um round it (eco/memory_clock_slew.tcl). In run 22 the electrical repair put a
  buffer beside each of the two pins, which made their clocks 0.39 and 0.55 ns later.
  A timing session without routing on run 22's data estimated the leads at 0.515 ns
  (u_cap_obs0 B_CLK) and 0.576 ns (u_cap_obs1 A_CLK) with this repair; the bounds are
  0.25 to 0.75 ns.

- Commit 46e5b06, made while the antenna stage ran and checked out in the clone before the
  repair stage started, holds the clock wires during the ECO's resize and antenna rounds:
  the router routes the changed nets with every clock wire fixed except those on a changed
  cell or with a Metal1 or Metal2 wire within 0.5 um of one, as the route stage does, and
  runs once more with every clock wire free where violations are left. Run 22's first
  round had moved the wire from u_cap_obs1 B_CLK's tap buffer, which no change touched. Its
  capacitance rose from 0.307 to 0.365 pF, and the clock came 0.225 ns later through the
  buffer beside the pin. That took the pin's lead from 0.435 to 0.231 ns (read on run 22's
  eco_routed and route databases with their extractions, slow corner). A session on run
  22's eco_routed database fixed 2,431 of 2,436 clock wires and released them again in 2 s
  each way, with every wire the same after.

Run 22's stop, reproduced
-------------------------

The frozen repair stage, run again at one thread on a copy of run 22's route database,
stopped with the same GRT-0703 after the same three removals. In a session of its own,
removing one delay buffer of u_cap_obs1 B_CLK's tap chain
(u_cap_obs1_u_macro_clk_core_delay_336887) with the global router in incremental mode
stops with GRT-0703 as well, with or without the wires of its two nets destroyed first.
The stop therefore comes from that chain, not from the three removals before it: the frozen
repair stage walks on to u_cap_obs1 B_CLK, whose lead was 0.195 ns, and fails on its first
removal. The ECO must therefore leave every SRAM lead within bounds, so that the frozen
repair stage has no delay buffer to remove.

Commit 0b0b690, also checked out before the repair stage started, gives the ECO's rounds
that removal of their own: a late SRAM clock loses delay buffers of its tap chain before
the round's incremental global routing starts, and the merged net's wire is destroyed and
its loads connected again inside it, so that the global router routes it. A round also runs
while such a pin is left. In a session on run 22's repair database, with its extraction,
this removed three buffers from u_cap_obs0 B_CLK's chain (lead 0.008 to 0.425 ns) and two
from u_cap_obs1 B_CLK's (0.195 to 0.422 ns), and the incremental global routing ended
without an error. Detailed routing was not run in that session.

Antenna stage
-------------

The antenna stage (eco/antennas_eco.tcl) took 8,126 s at 7 threads. It routed on the 28
violations that the route stage had left, read the update before any repair with the same
figures as run 22 (setup -1.107 ns, TNS -13.80 ns, hold +0.052 ns; leads 0.401 to 0.738 ns)
and repaired antennas in three rounds (175, 25 and 2 nets), one violation left at the kit's
limits, as in run 22.

Repair stage, first round
-------------------------

The first reading (eco_extracted_0) was run 22's: setup -1.060 ns, 129 slew and capacitance
violations, no late SRAM clock. The round then gave both tap buffers sg13g2_buf_16 and put a
repeater at 0.40 of u_cap_obs0 B_CLK's 2,279 um global route and at 0.50 of u_cap_obs1
A_CLK's 1,451 um, with leads of 0.515 and 0.576 ns on the extraction and estimated new
wires. The electrical repair buffered no SRAM clock pin. It resized 66 drivers and buffered
3 loads, the late port register u_capture.beat_data[25] moved to another clock leaf as in
run 22, and legalization moved the second repeater 63.5 um. The router ran with 2,196 clock
wires held and 148 released; it ended without violations, and the antenna round that
followed added 13 diodes.

The second reading (eco_extracted_1, slow corner unless named)::

    eco_extracted_1: tns_setup -31.352
    eco_extracted_1: tns_hold -23.048
    eco_extracted_1: slow clk_core setup_slack -2.045
    eco_extracted_1: slow clk_core hold_slack -1.496
    eco_extracted_1: fast clk_core hold_slack -1.252
    eco_extracted_1: slow clk_cap port_register_offset 1.616 OUTSIDE 0.500 u_capture.beat_data[25]$_DFF_P_/CLK
    eco_extracted_1: slow clk_core memory_lead -1.229 u_cap_obs0.u_macro/B_CLK
    eco_extracted_1: slow clk_cap memory_lead -0.355 u_cap_obs1.u_macro/A_CLK
    eco_extracted_1: slow clk_core memory_lead 0.467 u_cap_obs1.u_macro/B_CLK

Total capacitance of the nets concerned in the extraction's SPEF, before the round
(eco_extracted_0) and after it (eco_extracted_1), in the file's units (1.12 pF at the slow
corner)::

    net                                   before   after
    u_cap_obs0_u_macro_clk_core_clock     0.308    0.889   (tap buffer to repeater)
    memory_repeater net of u_cap_obs0     -        0.345   (repeater to B_CLK)
    u_cap_obs1_u_macro_clk_cap_clock      0.320    0.429   (tap buffer to repeater)
    memory_repeater net of u_cap_obs1     -        0.255   (repeater to A_CLK)
    clknet_2_1_0_clk_cap_regs             0.032    0.722   (beat_data[25]'s new leaf)
    clknet_3_2_0_clk_cap_regs             0.380    0.015   (its old leaf)

Each rerouted clock net came out far longer than the net it replaced: the tap wire to the
first repeater, at 40% of the route, had nearly three times the capacitance of the whole
net before. The same move of beat_data[25] in run 22, without held clock wires, stayed
within its window (0.311 ns at the slow corner for the worst port register of clk_cap).
Whether the global router or the detailed router made the detours was not read: the
database of this state was not written.

u_cap_obs1 B_CLK kept its lead (0.467 ns) under the held wires, and the ECO's own removal
took all six delay buffers out of u_cap_obs0 B_CLK's chain ahead of the second round. The
second round was stopped in its detailed routing at 00:00 UTC on 28 December, since its
start was already outside every bound. Run 24 has no route database, views or sign-off.
