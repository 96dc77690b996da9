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

Stage times
-----------

Read from build/flow/logs/*.time as the stages end.

::

    floorplan 3.90 s
    scan 0.95 s
    pdn 6.05 s
    global_place 167.30 s
    stitch 7.22 s
    place 25.09 s

Running; the later stages are not read yet.
