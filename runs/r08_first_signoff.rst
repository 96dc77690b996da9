Run 8: first sign-off of the routed design
==========================================

Run 7's detailed routing reached zero violations after 15 passes and wrote
route_detail.odb (about four hours at up to 12 threads, with other runs beside it).
check_antennas then found 339 nets over the ratio, and the repair pass that followed
was still routing when this record was written. The database before that pass was
finished (flow/finish.tcl), its views were built (make views), and the sign-off
command ran on it in four groups (logic, layout, timing, decks) from a scratch copy
of signoff/fpe.toml whose [files] point at that database. The repair stage
(flow/repair.tcl) has not run on it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Group
     - Passed
     - Failed
   * - logic
     - size, structure, equiv, crossings (8 of 8), rtl
     -
   * - layout
     - placement, macros, grid, routing, power (99.0 mW), ir (0.63%, 7.5 mV)
     - antenna (339 nets, worst ratio 265.7 against 200)
   * - timing
     - parasitics, corners, constrained, exceptions, sdc
     - slack, clocks, electrical
   * - decks
     - lvs (11 of 11; the SRAMs are black boxes)
     - drc not finished

From the timing group::

    fail setup/func/slow_1p08V_125C: -8.1368 ns, u_regressor.landing_bank[2]$_DFF_P_/Q to
        u_regressor.row_x[24]$_DFF_P_/D; 2471 of 14247 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.66511 ns, u_capture.state[0]$_DFF_PN1_/Q to
        u_capture.fwd_write_data[18]$_DFF_P_/SCD; 262 of 14236 endpoints miss
    fail capacitance/func/slow_1p08V_125C: 850 pins over; worst u_sequencer.row_load$_SDFF_PP0_/Q 642.5 fF
    fail port_skew/func/slow_1p08V_125C/clk_cap: 1.3963 ns (at most 0.5); 36 of 36 port registers over

The project's own checks passed on the same database: scan shift through all 16
chains, the four-state simulation (6,691 checks, none unknown) and all 12 targets.
check_targets read a clk_cap skew of 3.02 ns and a clk_core skew of 1.30 ns from the
slow SPEF.

Cause
-----

Global routing read clk_core at +0.075 ns, and the extracted design misses by 8.1 ns.
Every stage before extraction estimated wires with set_wire_rc from the technology
LEF, whose capacitance has no coupling term. Extraction gives nets several times the
capacitance that placement, the tree and the global-route repair worked with, so
drive-1 cells were left on long nets (642 fF where Liberty allows 300) and the clock
trees were balanced on the wrong delays. The clk_cap tree is the worst case, because
its registers sit in both west channels and one branch runs around the middle
memory pair.

A scratch session on the same database (build/exp/rc_compare.tcl, not committed)
read both estimates for one net::

    g_cell[0].u_rot.row_load, 9 loads, half-perimeter 954 um
      placement estimate  wire capacitance 0.0924 pF   worst setup +0.505 ns
      extracted (slow)    wire capacitance 0.6213 pF   worst setup -8.221 ns

So the estimate is about six times low on this net. The kit's LEF gives Metal2 about
0.09 fF/um, while the extraction of this dense routing gives several times that.

Next
----

- Estimate wires with per-layer RC that matches the extraction (set_layer_rc from a
  comparison of estimated and extracted nets) at every stage, and run the tree and
  repairs again.
- Run the repair stage on the extracted design (repair_design, setup and hold, port
  register skew) and route its changes.
- Let the antenna repair finish, and run drc to its end.

DRC, finished later
-------------------

The kit's decks were run again on the same GDS with the drc check alone. The front-end
deck found nothing. The back-end deck found 2,070 M2.b markers and the well deck four
NW.b1 markers, every one on the line y = 769.23 um, where u_cap_fwd1 (MX, 769.23 to
989.0 um) sits on u_cap_obs1 (R0, 549.46 to 769.23 um). The two memories' edge shapes
stand 0.06 um apart on Metal2 (the rule asks 0.21 um) and their n-wells 0.01 um (it
asks 1.8 um). The floorplan now keeps 4 um between them (commit 820d4bb). The
deck's "maximal" part, which runs flat on one thread, had not finished after two hours
and was lost with the machine.

Figures: 72,313 placed cells without fill, standard-cell area 1,111,817 um2,
utilization 58.7% on the frozen core.
