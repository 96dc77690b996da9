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

Running; no figure is read yet.
