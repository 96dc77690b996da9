Run 13: the kit-update ECO on run 11's final database, to GDS without post-route repair
=======================================================================================

The ECO (eco/route_eco.tcl of commit 93414e2, updated kit tree from eco/kit_update.py)
took run 11's final database at 4 threads, in a scratch folder, beside runs 11 and 12.

Cell replacement and routing
----------------------------

::

    swap: 13871 banned instances
    swap: replaced 5638 sg13g2_a21oi_1 by sg13g2_a21oi_2
    swap: replaced 3707 sg13g2_a22oi_1 by sg13g2_a221oi_1
    swap: replaced 4526 sg13g2_o21ai_1 by sg13g2_or2_1 + sg13g2_nand2_1
    swap: 5638 masters swapped, 12759 cells and 858 tie cells added
    eco: no banned instance left
    eco: 76022 nets to route again

Global routing put 152 diodes on 115 nets' antenna violations, and detailed routing of the
whole design converged to no violation in 2 hours 20 minutes at 4 threads (run 12's
full detailed routing took 57 minutes at 10). This is the first ECO database routed in
detail.

The session then stopped before its repair round::

    Error: route_eco.tcl, 118 wrong # args: should be "for start test next command"

eco/route_eco.tcl had been edited (one line added, commit 9fc9428) while the session
was running it, and the interpreter read the changed file in the middle. The script of
the checkout is whole; the run was not repeated, as the repair round was the part that
run 12 showed to lose timing.

To GDS without the round
------------------------

The database written after detailed routing was taken, in a scratch script, through the
flow's own extraction stage (flow/repair.tcl), fill (flow/finish.tcl) and GDS
(flow/gds.py) on the updated kit, without antenna repair or timing repair::

    repair: repair on extraction, worst setup -2.691 ns, worst hold -0.558 ns
    finish: placed_cells 82734, fill cells 150668
    finish: cell_area_um2 1260378, macro_area_um2 795134
    finish: utilization_pct 63.3

Sign-off groups frozen, timing and logic on it (signoff/fpe_eco.toml with the scratch
folder's paths, ``--only frozen,timing,logic``):

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - frozen (ports, pins, pin order, outline against run 11), structure, crossings,
       parasitics, corners (the updated kit's Liberty and extraction rules), rtl,
       constrained, sdc, exceptions
   * - fail
     - slack, electrical, clocks, size, equiv

::

    fail setup/func/slow_1p08V_125C: -2.691 ns, g_cell[1].u_rot.operand_x[19]$_DFF_P_/Q to
        g_cell[1].u_rot.a_r_sum[33]$_DFF_P_/D; 792 of 14247 endpoints miss, by 502.2 ns in all
    fail hold/func/slow_1p08V_125C: -0.44555 ns, u_capture.obs_write_data[11]$_DFF_P_/Q to
        u_cap_obs1.u_macro/A_DIN[11]; 22 of 14236 endpoints miss
    fail port_skew/func/slow_1p08V_125C/clk_core: 0.62653 ns (at most 0.5)
    fail slew/func/typ_1p20V_25C: 595 ps (at most 150); 97 of 6936 pins over
    fail mapped: 3 cell types with no Liberty and no [[macro]] entry: sg13g2_a21oi_1,
        sg13g2_a22oi_1, sg13g2_o21ai_1
    error run (equiv): these cells are in no Liberty file and no [[macro]]: sg13g2_a21oi_1, ...

Against run 11's final database (-2.104 ns, 108 endpoints) setup lost 0.59 ns on the
same worst path, more than the 0.4 ns reserve. The figure mixes the update with a new
routing of every net, since the ECO routes the whole design again.

size and equiv fail because signoff/fpe_eco.toml names the frozen synthesized netlist
(build/flow/synth.v), which holds the three banned cells, while the ECO's corners hold
the updated Liberty without them. The ECO configuration needs a synthesized netlist that
the updated Liberty maps, or the banned cells' function from another source; neither
exists yet.

Not run on this database: antenna repair, the repair round, the drc, lvs, power and ir
checks, the hand-off views and the own checks.
