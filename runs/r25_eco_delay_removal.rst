Run 25: kit-update ECO with the ECO's own SRAM clock delay removal
==================================================================

Run 25 takes run 24's antenna database (build/eco/eco_antennas.odb, runs/r24_eco_memory_clock.rst)
on through the ECO's repair stage as committed at d8cc7a4 and the later stages, in run 19's
clone, at 7 threads: ``make signoff-eco FLOW_THREADS=7 SIGNOFF_JOBS=7``, started at 00:02
UTC on 28 December. make found the route and antenna stages current.

The repair stage is run 22's again (the electrical repair may buffer an SRAM clock pin), with
the ECO's own removal of delay buffers from a late SRAM clock's tap chain ahead of each round
(run 24 record), which now also takes the tree builder's balancing buffers where their chain
feeds that one pin. It has no repeater and holds no clock wire.

First round
-----------

The first reading (eco_extracted_0) was run 22's and run 24's (setup -1.060 ns, 129 slew and
capacitance violations, no late SRAM clock). The round then did what run 22's first round
did, with the same counts: 72 drivers resized (u_cap_obs0 B_CLK's and u_cap_obs1 A_CLK's
tap buffers to sg13g2_buf_16 among them), buffers beside those two SRAM clock pins, the late
port register u_capture.beat_data[25] moved to another clock leaf, 224 instances changed
and 1,015 nets to route again. After the first pass of its detailed routing the design held
6,592,540 um of wire, against 6,557,510 um in run 22 after the same pass (Metal5 691,374
against 662,986 um). The second reading (eco_extracted_1, slow corner unless named)::

    eco_extracted_1: tns_setup -44.475
    eco_extracted_1: tns_hold -10.291
    eco_extracted_1: slow clk_core setup_slack -3.246
    eco_extracted_1: slow clk_core hold_slack -1.344
    eco_extracted_1: fast clk_core hold_slack -1.161
    eco_extracted_1: fast clk_cap hold_slack -0.319
    eco_extracted_1: slow clk_cap port_register_offset 1.068 OUTSIDE 0.500 u_capture.beat_data[25]$_DFF_P_/CLK
    eco_extracted_1: slow clk_core memory_lead -1.876 u_cap_obs0.u_macro/B_CLK
    eco_extracted_1: slow clk_cap memory_lead 0.073 u_cap_obs1.u_macro/A_CLK
    eco_extracted_1: slow clk_core memory_lead 0.464 u_cap_obs1.u_macro/B_CLK

Run 22 read, after the same round: setup -0.115 ns, hold -0.247 ns, u_capture.beat_data[25]
within its window, u_cap_obs0 B_CLK 0.007 ns and u_cap_obs1 A_CLK -0.155 ns. The ECO's own
removal took all six delay buffers out of u_cap_obs0 B_CLK's chain ahead of the second round
(lead -1.876 to -1.029 ns on the extraction), which is not enough.

The second round's detailed routing, after the six removals and the reconnections ahead of
the round's incremental global routing, ended without violations (24 drivers resized, 77
instances changed, 321 nets routed again), so the removal path routes. Its antenna round
was still running at 02:44 UTC, and the round's timing was not read.

Like run 24, this run split run 22's repair stage into an antenna stage and a repair stage,
each a session of its own, and ran at 7 threads where run 22 ran at 14. Without the
repeaters and the held clock wires of run 24, the detours came back, so the split (or the
thread count) is the common factor. In run 22's one session, the antenna repair, whose
routing source is the detailed wires, had run before the first round's incremental global
routing. Since d60df8d the ECO's repair is one session again (eco/repair_eco.tcl), as in run 22, with the
delay removal and the tap move kept. Run 25 was left running into its second round; run 26, whose first round would have been the same, was stopped at 01:40 UTC.

Where the detours come from
---------------------------

Sessions of their own at 4 and 8 threads repeated the first round's resizing, port register
move and legalization and then ran only the incremental global routing, and added up the
global routes of the nets to route again (trial scripts outside the project; the figures are from
their logs):

.. list-table::
   :header-rows: 1

   * - Database read
     - Before the round
     - Nets to route again
     - Their global routes
     - u_cap_obs0 B_CLK's tap net
     - u_cap_obs1 A_CLK's tap net
   * - eco_antennas.odb (antenna stage of run 24)
     - nothing
     - 860
     - 394 mm
     - 7.5 mm
     - 7.1 mm
   * - eco_antennas.odb
     - ``repair_antennas`` once, routing source the detailed wires
     - 860
     - 416 mm
     - 6.0 mm
     - 7.8 mm
   * - eco_routed.odb (route stage)
     - nothing
     - 700
     - 247 mm
     - 3.1 mm
     - under 2.3 mm

On the route stage's database the same steps gave routes of about 60% of the length, so the
detours come from the global router reading the antenna stage's database, not from the
split of the work as such. That database holds 688,427 guide boxes on 81,675 nets, against
677,746 on the same nets in the route stage's database; what in it makes the global router
detour was not found. Fewer nets change on the route stage's database (700 against 860),
because its timing differs before the round. The one-session repair starts its rounds in
the session that read the route stage's database, as run 22 did.
