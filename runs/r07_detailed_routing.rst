Run 7: first detailed routing of the full design
================================================

Run 7 took the frozen RTL (commit 758c321) from synthesis through the clock tree
(flow of commit 9fb205c) and routing (route.tcl of commit 59c4b47, layer adjustments
0.15, 0.15, 0.05 and 0.05 on Metal2 to Metal5, clocks on Metal2 to Metal5 without
the wide rule).

Clock tree and global routing
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree
     - Global route
     - After two setup repair rounds
   * - clk_core setup, slow (ns)
     - +0.509
     - -1.621
     - +0.075
   * - Hold, fast, worst clock (ns)
     - +0.086
     - -0.418 (clk_cap)
     - -0.415 (clk_cap)
   * - clk_core register spread, slow (ns)
     - 0.334
     - 0.567
     - 0.482
   * - clk_cap register spread, slow (ns)
     - 0.236
     - 1.287
     - 1.362
   * - Wire length (m)
     -
     - 7.63
     -

Global routing ended with no overflow. The first setup repair reached +0.037 ns, and
rerouting its changes took clk_core to -0.701 ns, so route.tcl now repairs in up to two
rounds. A hold repair at this stage spent 45 minutes on 160 endpoints and stalled on
one scan input (u_capture.fwd_even[14]/SCD at -0.174 ns), so hold repair moved to the
new stage after detailed routing (flow/repair.tcl).

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Violations
     - 77,262
     - 54,489
     - 51,717
     - 5,300
     - 948
     - 266
     - 107
     - 69

The first pass left mostly Metal2 shorts (38,770) and Metal2 spacing errors
(12,046). Metal2 carries 2.03 m of the 6.47 m of wire, because the light adjustment
on Metal2 let global routing put vertical runs there instead of on Metal4. The first
three passes took about 2.5 hours at 12 threads while other runs shared the machine.
From the eighth pass on, the router works on the remaining markers in one thread.
It reached 9 violations after pass 11 and none after pass 14, about four hours after
it started. check_antennas then found 339 nets over the ratio.

A global route with 0.5 on Metal2 and 0.25 on Metal3 was tried beside it, to move the
vertical runs to Metal4. It still had overflow after 30 extra iterations and was
stopped. A placement at 45% utilization (a 2314.56 x 1651.86 um core) was also taken
through the tree and global routing as a fallback: setup +0.052 ns after repair, first
pass with about 25,000 violations at 70%. It was stopped to give the machine to run 7.
