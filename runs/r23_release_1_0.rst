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

The antenna stage took 253.66 s and the finish stage 11.58 s. From ``make signoff``'s start
at 19:37 UTC to the end of the frozen part's own checks at 01:04 UTC took about 5.5 hours.

Frozen block
------------

The route stage read setup +0.300 ns and hold +0.100 ns before detailed routing, as run 19
did. The repair stage read setup +0.207 ns and hold +0.038 ns on its first extraction, took
two delay buffers out of u_cap_obs1 B_CLK's tap chain and ended::

    repair: round 2, setup 0.219 ns, hold 0.083 ns, 0 slew and capacitance violations, 0 port register clocks outside their window, 0 memory clock pins too early or late with a delay to remove

The final database (build/flow/final.odb) has the same MD5 sum as run 19's
(7e0120815dd5a33d652a3f0ca639e212), and so has the final netlist (build/views/fpe.v); the
GDS files differ in their bytes, which were not compared further. Run 19 ran at 10 and 11
threads and was resumed at later commits; this run ran at 8 threads from one start.

``signoff run signoff/fpe.toml -j 8``, run by ``make signoff`` (about 43 minutes)::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  bench        16 of 16 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      12 of 12 items passed
    PASS  macros       11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       22 of 22 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          22 of 22 items passed
    PASS  power        5 of 5 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS fpe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures from build/signoff/fpe/report.json: setup +0.315 ns and hold +0.211 ns at the slow
corner, hold +0.098 ns at the fast corner (func and shift modes alike), 60,211 synthesized
cells, 78,213 placed, utilization 61.0%, 6.27 m of wire, no router violation, 101.1 mW,
IR drop 1.011 mV (0.084%), clock slew 117.3 ps, port skew 0.399 ns. These equal run 19's
(runs/signoff.csv). The own checks that ``make signoff`` runs next all passed: scan shift
on 16 chains (6,936 flops, no mismatch), four-state reset simulation of the RTL and the
netlist (6,691 checks each, none unknown) and 13 of 13 targets (clk_core register spread
0.825 ns, clk_cap 0.761 ns, SRAM clock leads 0.449 to 0.722 ns).

Kit-update ECO
--------------

``make signoff`` went on into the ECO. Its route stage had replaced the banned instances
and was routing the guides' global routing when its make was stopped at 01:06 UTC,
so that runs 25 and 26 could use the threads; that stage would not have ended before the
machine's working period did. The ECO part resumes with ``make signoff-eco``, the second
half of ``make signoff``'s recipe, in this clone; ``signoff-frozen`` is not run again.
