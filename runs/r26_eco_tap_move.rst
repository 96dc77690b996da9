Run 26: kit-update ECO with the tap buffer move for u_cap_obs1 A_CLK
====================================================================

Run 26 is run 25 (runs/r25_eco_delay_removal.rst) with the scripts of 8ef5ec8, in a clone of
its own with a copy of run 19's clone's build folder (frozen stages, updated kit views, and
the ECO's route and antenna databases of run 24), at 8 threads:
``make signoff-eco FLOW_THREADS=8 SIGNOFF_JOBS=8``, started at 01:06 UTC on 28 December.
make found every stage before the ECO's repair stage current.

Against run 25, the ECO's repair rounds also move a late SRAM clock's tap buffer one
balancing buffer up a chain that it shares with a register branch, where the chain has no
delay of its own. u_cap_obs1 A_CLK is such a pin: its tap buffer hangs on
delaybuf_15_clk_cap beside clkbuf_regs_6_clk_cap, at the end of six balancing buffers from
the clk_cap port. On run 22's repair database this took the pin from -0.127 to 0.396 ns in
five moves (global routing ended clean; detailed routing not run there).

The first round of run 26 is the same as run 25's: no pin is late at the first reading, so
neither the removal nor the move acts before it.

Run 26 was stopped at 01:40 UTC on 28 December, in its first round, once run 25's second
reading showed that the split repair stage, which run 26 shares, routed the first round's
clock nets with long detours (runs/r25_eco_delay_removal.rst). It read nothing beyond the
first reading.
