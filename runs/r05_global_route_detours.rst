Run 5: clock detours at global routing
======================================

Global routing of the clock-tree database converged without overflow but broke the
trees. Run 3's global route, with layer adjustments of 0.35 on Metal2, 0.5 on Metal3,
0.1 on Metal4 and 0.15 on Metal5 and the clocks held to Metal4 and Metal5, read::

    route_global: slow clk_core mean_arrival 2.400 register_spread 4.690
    route: before repair, worst setup -4.711 ns, worst hold -4.023 ns

The same tree had 0.38 ns of register spread on placement parasitics.

Cause
-----

Two faults added up.

The tree builder starts each gated tree at the centre of its registers, and leaves the
wire from the clock gate to that point without a buffer. Synthesis places the gate
beside its enable logic, so a sg13g2_slgcp_1 drove up to 645 um (pin box) of wire.

The clock nets themselves were detoured. A probe that routed only the clock nets, in
an empty core, still read 3.8 ns of spread, and the guides of one three-pin net with a
half-perimeter of 725 um ran 8 mm. The net sits beside the middle pair of capture
memories, which block Metal1 to Metal4, and the clock layers allowed only Metal4 for
vertical runs. The wide rule of the tree nets (double spacing) then needed free tracks
that the middle of the core did not have, so the router took the nets east across the
core and back.

Fix
---

- cts.tcl moves each clock gate to the median of its registers and legalises it before
  the tree is built.
- route.tcl takes the wide rule off the tree nets and routes clocks on Metal2 to Metal5,
  like signals.
- The layer adjustments are now 0.15 on Metal2 and Metal3 and 0.05 on Metal4 and
  Metal5. With the heavier adjustments the router met its capacity by detours.

Probes
------

Each probe is a global route of one clock-tree database with no repair. Probes a to c
use the placement of the older RTL (run 3's netlist) with the gates moved; d and e use
the placement of commit 4dee8b0. Spread is the clk_core register arrival spread at the
slow corner.

.. list-table::
   :header-rows: 1

   * - Probe
     - Adjustments M2/M3/M4/M5
     - Clock layers, rule
     - Wire length (m)
     - Spread (ns)
     - Setup (ns)
     - Hold, fast (ns)
   * - a
     - 0.35/0.5/0.1/0.15
     - Metal4-5, wide
     - 8.63
     - 4.33
     - -5.49
     - -2.91
   * - b
     - 0.05 on all
     - Metal4-5, wide
     - 7.18
     - 1.14
     - -1.74
     - -0.40
   * - c
     - 0.2/0.2/0.05/0.05
     - Metal4-5, wide
     - 7.43
     - 1.37
     - -0.83
     - -0.48
   * - d
     - 0.05 on all
     - Metal2-5, wide
     - 7.50
     - 0.64
     - -1.58
     - -0.19
   * - e
     - 0.05 on all
     - Metal2-5, default
     - 7.34
     - 0.51
     - -1.14
     - +0.03

The worst setup path of probe e is in the regressor. Drive-1 cells drive long wires
between the capture channels and the middle of the core (an o21ai_1 reads 1.75 ns), which
is what the repair at global routing is for.

Not settled
-----------

The clk_cap tree still spreads 1.2 ns in probes d and e, because its registers sit in
both west channels and its branches run around the middle memory pair. The routed wire
is still 1.5 times the half-perimeter length in every probe.
