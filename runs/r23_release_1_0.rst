Run 23: release 1.0, one ``make signoff`` from a clean checkout
===============================================================

Run 23 is the release run: ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=8`` in a fresh clone
of commit 7251bc1 with an empty build folder, started at 19:37 UTC on 27 December. It
builds the frozen RTL to GDS and views, runs the sign-off command on signoff/fpe.toml and
the own checks, then builds the kit-update ECO and its views and runs the sign-off command
on signoff/fpe_eco.toml, the own checks on the ECO database and ``make eco-banned``.

The whole run takes longer than one working period of the machine, about 14 hours at
this thread count, so it is resumed by make after an interruption. A stage that was
running when the machine stopped is built again from its start; a finished stage is kept
because its input sums are unchanged. Each resumption is listed here.

Checkout
--------

The clone was made at 7251bc1. At 00:10 UTC on 28 December, while the frozen part ran its
antenna stage, the clone's checkout was moved to 8ef5ec8, which differs from 7251bc1 only in
eco/, in the Makefile's ECO rules and in runs/. No frozen stage reads those files, so every
frozen stage has the same inputs at either commit, and the ECO's stages, which had not
started, run the scripts of 8ef5ec8 or of a later commit named here.

Stage times
-----------

Read from build/flow/logs/*.time as the stages end (8 threads)::

    floorplan 3.90 s
    scan 0.95 s
    pdn 6.05 s
    global_place 167.30 s
    stitch 7.22 s
    place 25.09 s
    cts 1151.20 s
    global_route 987.46 s
    route 12251.97 s
    repair 1534.20 s

Frozen figures so far
---------------------

The route stage read setup +0.300 ns and hold +0.100 ns before detailed routing, as run 19
did. The repair stage read setup +0.207 ns and hold +0.038 ns on its first extraction, took
two delay buffers out of u_cap_obs1 B_CLK's tap chain and ended::

    repair: round 2, setup 0.219 ns, hold 0.083 ns, 0 slew and capacitance violations, 0 port register clocks outside their window, 0 memory clock pins too early or late with a delay to remove

These are run 19's figures at the same stages (runs/r19_rebuild.rst), which ran at 10 and 11
threads. Whether the final database is the same to the last cell has not been compared.

Running; the later stages are not read yet.
