Run 12: timing repair inside the routing session
================================================

Run 12 took run 11's clock-tree database (the same RTL, floorplan, placement and trees)
through the routing stage of commits 93414e2 to 61e5be2 at 10 threads: global routing and
its setup repair as in run 11, detailed routing, and then up to two rounds of repair on
the extraction inside the same session (flow/route_repair.tcl), each followed by a
detailed-routing ECO of the changed nets, and up to three antenna rounds.

Why
---

Run 11's repair stage repaired the extracted routed design in a new session and then
routed every net again, which took setup from -0.942 ns to -2.294 ns: the new routes
were not the ones it had repaired (runs/r11_full_flow.rst). A new session can neither read
the router's wires back (DRT-1010) nor route the changed nets incrementally without
detours, so the repair moved into the session that routed the design.

Two tries stopped in the first round
------------------------------------

- First try (93414e2): the first port-skew buffer stopped the session::

      repair: route_extracted_0 on extraction, worst setup -0.942 ns, worst hold -0.460 ns
      [ERROR EST-0104] inconsistent parasitics state

  Detailed routing and legalization after the last estimate had left nets that the
  estimator marked invalid. Commit 9fc9428 estimated every net from the global routes
  before reading the extraction.
- That estimate was tried on run 11's database in a scratch session (detailed routing
  skipped) and repair_design then stopped at a net whose antenna diode shares its gate's
  routing cell::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place20081/X' and
          net 'net20081' at grid (615600, 1054800): found route to 3 pins, expected 4

  Commit 61e5be2 estimates from Steiner trees instead; the extraction read after it
  replaces the estimate (the scratch session read -2.294 ns, as without the estimate) and
  the round ran there to its end. The route stage was started again from the clock-tree
  database with that flow.

Routing and the first round
---------------------------

Global routing and its two repair rounds repeated run 11 exactly (-1.359, -0.507,
-0.001 ns). Detailed routing took 56.8 minutes (74,296 violations after the first pass,
none after the last). The first round then read, on the extraction::

    repair: route_extracted_0 on extraction, worst setup -0.942 ns, worst hold -0.460 ns
    repair: 12 port skew buffers
    repair: 23 clock nets with register pins over 0.160 ns, 27 buffers
    repair_design: 33 buffers in 102 nets, 5 resized (86 capacitance, 15 slew violations)
    repair_timing -setup: WNS 0.152 after 10 resizes
    repair: route_extracted_0 changed 1616 instances, 3925 nets to route again

The ECO routing of those 3,925 nets took 18.4 minutes (36,236 violations after its first
pass, none after its seventh).

Result: the rerouted nets came out far longer
---------------------------------------------

The second extraction read::

    route_extracted_1: slow clk_core register_spread 3.776   (1.453 before the round)
    route_extracted_1: slow clk_cap register_spread 2.458    (0.764 before)
    route_extracted_1: tns_setup -304.773
    repair: route_extracted_1 on extraction, worst setup -3.242 ns, worst hold -2.318 ns

Comparing the two extractions net by net (a scratch script over the two SPEF files) shows
the cause. Total capacitance rose from 1,188.6 pF to 1,237.1 pF, all of it on the
rerouted nets; the leaf clock nets that the round split came back at two to three times
their capacitance::

    change   before   after  (pF)  net
    0.540    0.318    0.857        clknet_5_2_0_u_regressor.clk_regs
    0.485    0.226    0.711        clknet_5_11_0_u_regressor.clk_regs
    0.469    0.278    0.747        clknet_4_5__leaf__035406_

Incremental global routing inside the routing session gives the changed nets detours
too: they are routed alone into what capacity the unchanged nets leave, without the
negotiation of a full global route. Run 11 saw the same in a new session. The slack that
the repairs reported (WNS +0.152 ns in the first round, +0.173 ns in the second) was
judged on estimates of the changed nets that these detours did not bear out.

A full global route instead?
----------------------------

A scratch session read run 12's routed database before its rounds, routed it globally,
made the same first round (the same 1,616 changed instances and 3,925 nets, so the round
repeats exactly) with the detailed routing left out, and wrote the guides three times:
after the first global route, after the round's incremental global route, and after a
second full global route in the same session. Summed over gcell boxes (a scratch script):

.. list-table::
   :header-rows: 1

   * - Guides
     - All nets (um)
     - Nets whose guides the round changed (10,813)
   * - First full global route
     - 10,598,062
     - 1,196,898
   * - Incremental after the round
     - 11,200,278
     - 1,799,114
   * - Second full global route
     - 11,965,794
     - 2,288,743

Incremental routing gave 31 of the changed nets more than twice their guides from the
second full route (up to 5,083 um against 1,267 um), but the second full route was longer
in all, and 178 nets came out more than twice as long there. A second full global route
in the same session is no cure as it stands; why it is 13% longer than the first was not
found.

Second round, antennas and the final database
---------------------------------------------

The second round split three more clock nets, resized 29 cells for 89 capacitance and 46
slew violations, and mended hold with 113 delay cells; hold repair itself stopped at
-1.862 ns (RSZ-0064). Its ECO routing of 1,567 nets took 22.8 minutes. Three antenna
rounds followed (427 nets, then 20, then 2, then none; 20.5, 8.8 and 2.9 minutes).
The route stage took 9,033 s in all. The extraction stage (flow/repair.tcl) read::

    repair: slow clk_core register_spread 3.973
    repair: tns_setup -113.032
    repair: repair on extraction, worst setup -1.862 ns, worst hold -1.776 ns

Fill gave 77,524 cells without fill and 150,243 fill cells, 1,183,123 um2 of standard
cells, 60.9% of the core; every hand-off view was written. Picture: runs/r12_routed.png.

Sign-off of the final database, groups timing, layout and logic
(``signoff run signoff/fpe.toml --only timing,layout,logic -j 6``, 10 minutes):

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - size, placement, structure, grid, equiv, crossings, macros, parasitics, corners,
       power, constrained, exceptions, sdc, rtl, ir; routing and antenna themselves (the
       check failed only on their pending rows, which no longer had a miss)
   * - open
     - slack, electrical, clocks

::

    fail setup/func/slow_1p08V_125C: -1.6846 ns, u_regressor.landing_bank[2]$_DFF_P_/Q to
        u_regressor.row_x[13]$_DFF_P_/D; 169 of 14247 endpoints miss, by 47.25 ns in all
    fail hold/func/fast_1p32V_m40C: -0.83207 ns, u_regressor.obs_data[39]$_DFF_P_/Q to
        u_regressor.obs_data[38]$_DFF_P_/SCD; 10 of 14236 endpoints miss
    fail output_hold/func/fast_1p32V_m40C: -0.050053 ns, u_capture.cap_credit$_DFF_PN0_/Q to cap_credit
    fail capacitance/func/slow_1p08V_125C: 115 pins over; worst hold39286/X 705.4 fF
    fail port_skew/func/slow_1p08V_125C/clk_cap: 1.7191 ns (at most 0.5), 17 of 36 port registers over

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 11
     - Run 12
   * - Worst setup (slow)
     - -2.104 ns, 108 endpoints, -135.5 ns in all
     - -1.685 ns, 169 endpoints, -47.25 ns in all
   * - Worst hold (fast)
     - -0.168 ns, 33 endpoints
     - -0.832 ns, 10 endpoints
   * - Clock slew (typical)
     - 844 ps, 101 pins over
     - within 150 ps
   * - clk_cap port registers
     - within 0.5 ns
     - 1.72 ns, 17 of 36 over
   * - Capacitance pins over (slow)
     - 117
     - 115
   * - Routing check, minimum area
     - 15,832 Metal2 and more (patches dropped)
     - pass
   * - Antenna nets
     - 5
     - 0

The decks (``signoff run signoff/fpe.toml --only decks -j 4``, 37 minutes): LVS passes
(11 of 11, SRAMs as black boxes), and the kit's DRC deck finds nothing; its only failing
item was the pending row written for run 11's markers. The command notes that density
was not checked.

The own antenna check (``make antenna-strict``, the kit's deck with diodes counted by
layer) fails on run 12's GDS with 96 markers (run 11: 150)::

    antenna_strict: Ant.b_Metal2 10 markers
    antenna_strict: Ant.b_Metal3 14 markers
    antenna_strict: Ant.b_Metal4 18 markers
    antenna_strict: Ant.b_Metal5 18 markers
    antenna_strict: Ant.b_TopMetal1 18 markers
    antenna_strict: Ant.b_TopMetal2 18 markers
    antenna_strict: FAIL 96 markers

Read from its report, the markers come in pairs at 9 places, each marked again on every
layer above the first, so they stand for about 9 gates: 5 on Metal2 at x = 327 to 487 um,
beside the west memory column, and 4 from Metal3 up elsewhere. They were not traced to
nets. The own scan shift, four-state and target checks pass on run 12's database.

Setup, clock slew, the patches, the DRC and the antennas seen by sign-off came out better; hold and the capture
clock's port registers worse, because the rerouted clock nets of clk_cap and of the
regressor's registers are longer than the tree built them.


Next
----

- Route the changed nets inside the session with a full global route, so that they are
  negotiated with the others, before the detailed-routing ECO; or
- leave the routed design alone and reach the post-route targets before detailed routing:
  repair setup at global routing with a margin for the 0.94 ns that extraction reads
  worse, repair hold there too, and split the long leaf clock nets at the tree stage.
