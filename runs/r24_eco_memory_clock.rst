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

Running; no figure is read yet.
