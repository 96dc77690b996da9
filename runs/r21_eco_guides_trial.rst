Run 21: kit-update ECO on run 17 with guides from a full global routing (trial)
===============================================================================

Run 21 is a second trial of the ECO on a copy of run 17's final database, at 4 threads,
with the scripts of commit 28d314d (the ECO's scripts are those of 711a0bd). It differs
from run 20 (runs/r20_eco_incremental_trial.rst) in one step: the changed nets are not
routed globally by incremental global routing on the routed database. A session of its
own (eco/guides_eco.tcl) takes a copy of the swapped and legalized database, removes every
signal wire, routes the whole design globally with the flow's layer adjustments, and
writes the guides; the ECO session reads them and routes in detail. Every other step is
run 20's: the banned cells are replaced, only the replacements and the cells they displace
move, only the nets on them lose their wires, and the clock wires are held except within
0.5 um of a changed cell.

Route stage
-----------

::

    swap: 13850 banned instances
    eco: 1173 clock nets with wires within 0.5 um of a changed cell released, the others held
    eco: global routes of the whole design read for 41604 changed nets, 3.6 min
    eco: detailed routing done with 4 violations left, 361.8 min
    eco: 10129 nets that the update did not touch were routed again
    clock_wires: eco_routed, 2465 clock nets, 1718 unchanged, 747 changed, 0 without wires

The guides' global routing took 2 min 25 s for 82,878 nets (7.97 m) with no overflow
left. Detailed routing started at 122,078 violations after its first pass (run 20:
114,427) and needed 20 passes, which the route stage allows, to come down to 4; run 20
ended at 0 in 241 minutes. It took 362 minutes at 4 threads, while an 11-thread routing
of run 19 shared the machine. The repair stage routes on from the 4 violations in a
session of its own.

Before repair
-------------

The repair stage routed the 4 violations clean in 14.5 minutes, then extracted with the
updated kit's rules and read the ECO before any repair::

    eco_replaced: slow clk_core mean_arrival 3.224 register_spread 1.247
    eco_replaced: slow clk_cap mean_arrival 1.746 register_spread 0.689
    eco_replaced: tns_setup -20.470
    eco_replaced: slow clk_core setup_slack -1.091
    eco_replaced: slow clk_cap setup_slack 0.175
    eco_replaced: fast clk_core hold_slack -0.004
    eco_replaced: slow clk_core port_register_offset 0.409 within 0.500 u_vectoring.g_square_level[2].g_group[2].y[17]$_DFF_P_/CLK
    eco_replaced: slow clk_cap port_register_offset 0.235 within 0.500 u_capture.obs_write_data[22]$_DFF_P_/CLK

.. list-table::
   :header-rows: 1

   * - Slow corner, before repair
     - Run 17 (frozen, sign-off)
     - Run 20 (incremental global routing)
     - Run 21 (guides of a full global routing)
   * - worst setup, clk_core
     - +0.274 ns
     - -9.174 ns
     - -1.091 ns
   * - setup TNS
     - 0
     - -1,540 ns
     - -20.47 ns
   * - clk_core, clk_cap register spread
     - 1.17, 0.60 ns (own check)
     - 1.255, 0.694 ns
     - 1.247, 0.689 ns
   * - clock nets with unchanged wires
     - all 2,465
     - 1,769
     - 1,718

The loss to the update before repair is thus about 1.37 ns of clk_core setup on run 17,
against its reserve of 0.274 ns. The two ends come from different timers: run 17's figure
is the sign-off command's, and run 21's is the flow's own extraction on the updated kit,
so the loss is approximate. That is the figure for design review R5. The guides cut the loss
that run 20 read by 8.1 ns, so run 20's loss came almost all from the detours of the
incremental global routing, not from the update. The clock spreads and port registers
stay where run 20 had them.

Not run or open
---------------

The repair stage was killed in its first antenna round (202 nets over 90% of the antenna
limit, 279 diodes inserted, detailed routing at its fourth pass), and run 21 was not run
again. No figure after repair exists for it: fill, views, the sign-off command on
signoff/fpe_eco.toml and the own checks on the ECO did not run. The ECO went on to the
rebuilt frozen database, which the ECO's sign-off judges, as run 22
(runs/r22_eco_on_run19.rst).
