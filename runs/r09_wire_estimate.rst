Run 9: wire estimates fitted to the extraction, and the flow run again
======================================================================

Run 8 showed that every stage before extraction had estimated wires with the technology
LEF's RC, which reads about a quarter of the extracted capacitance on long nets. Run 9
fits the estimates to the extraction of run 7's routed database and takes the design
from global placement through the flow again with them.

The fit
-------

scripts/steiner_length.tcl wrote each net's Steiner length at placement for run 7's
routed database (build/flow_r/final.odb of run 8), and scripts/fit_wire_rc.py compared
it, and each net's routed length per layer from the routed DEF, with the nominal
extraction (OpenRCX, the kit's rules) of the same database::

    nets 71721 routed length m 6.438 per layer m [0. 1.816 2.212 1.802 0.608] vias 601403
    cap fF per um by layer {Metal2 0.16532, Metal3 0.19559, Metal4 0.19741, Metal5 0.17813, via 0.15618} fit R2 0.988
    res ohm per um by layer {Metal2 0.44197, Metal3 0.44113, Metal4 0.43819, Metal5 0.44138, via 20.08787} fit R2 0.99997
    routed / Steiner length 1.19997 median 1.02127
    long nets (>300 um Steiner): 4384 routed/Steiner 1.3345 cap per Steiner um 0.2589 per routed um 0.1940
    clock nets: 2102 routed/Steiner 1.1171 cap per Steiner um 0.2172 res per Steiner um 2.3147
    Steiner > 100 um: 12053 nets, res per Steiner um 1.751, cap per Steiner um 0.2424
    Steiner > 1000 um: 409 nets, res per Steiner um 1.169, cap per Steiner um 0.2389

flow/parasitics.tcl now sets, for placement estimates, 0.259 fF and 1.2 ohm per Steiner um
on signal nets and 0.217 fF and 1.5 ohm on clock nets; for global-route estimates the
per-layer values above; capacitance scaled by 1.12 at the slow corner.

On run 7's routed database (build/exp/rc/compare.tcl, a scratch session)::

    estimate                     worst setup, slow    g_cell[0].u_rot.row_load wire capacitance
    technology LEF (before)      +0.505 ns            0.0924 pF
    fitted (now)                 -4.844 ns            0.2884 pF
    extracted                    -8.221 ns            0.6213 pF

The fitted estimate still reads that net at half its extracted capacitance: it was routed
at more than twice its Steiner length. The repair at placement and after the tree now sees
most of what extraction shows.

First tree with the fitted estimates
------------------------------------

Placement's repair now found 354 capacitance and 70 slew violations and inserted 598
buffers. The tree stage (cts.tcl of commit 8792f04) took 24.6 minutes and ended with
setup -0.102 ns (clk_core, slow) and hold met at both corners on placement estimates::

    cts: slow clk_core mean_arrival 3.528 register_spread 0.859
    cts: slow clk_cap mean_arrival 1.619 register_spread 0.464
    cts: slow clk_axi mean_arrival 4.189 register_spread 0.133

Global-route probes
-------------------

Each probe routed that tree's database globally without repair (build/exp/gr_probe.tcl,
scratch), with a different layer adjustment on Metal2 to Metal5:

.. list-table::
   :header-rows: 1

   * - Probe
     - Adjustments M2/M3/M4/M5
     - Extra iterations to clear overflow
     - Wire (m)
     - Setup, slow (ns)
     - Hold, worst corner (ns)
     - clk_core / clk_cap spread, slow (ns)
   * - a
     - 0.15/0.15/0.05/0.05
     - a few
     - 7.73
     - -1.911
     - -0.725
     - 1.717 / 1.195
   * - b
     - 0.30/0.25/0.10/0.10
     - over 20
     - 8.39
     - -2.718
     - -0.569
     - 1.394 / 1.356

A third probe at 0.45/0.35/0.15/0.15 was stopped while b was still clearing overflow. The
heavier adjustment detours the wires by 9% and costs 0.8 ns of setup, so the light one stays.
In probe a, Metal2 carried 53% of its capacity and Metal5 11%.

The worst clk_core path of probe a showed the clock gates: each sg13g2_slgcp_1 drove the
roots of its trees over up to 400 um, and took 0.68 ns (g_cell[0].u_rot) and 1.16 ns
(u_regressor) at the slow corner::

    0.26    1.18 ^ delaybuf_64_clk_core/X (sg13g2_buf_16)
    0.68    1.86 ^ g_cell[0].u_rot.u_clock_gate.u_cell/GCLK (sg13g2_slgcp_1)
    ...
    0.14    1.57 ^ delaybuf_63_clk_core/X (sg13g2_buf_16)
    1.16    2.72 ^ u_regressor.u_clock_gate.u_cell/GCLK (sg13g2_slgcp_1)

Run 7's extracted clk_cap tree (build/exp/capclk2.tcl, scratch) showed the same fault at its
worst: 73 registers in the south channel arrived at 4.22 to 4.60 ns behind a clock gate fed
across the memory column, against 1.43 to 1.84 ns for the registers beside the pin.

Global routing and repair
-------------------------

The route stage of commit 8792f04 ran on the tree's database at six threads. Global
routing used 7.73 m of wire with no overflow. Setup repair on the global-route estimates
took clk_core from -1.911 ns to -0.393 ns in the first round and -0.008 ns in the second,
at the slow corner. Hold was left at -0.373 ns (clk_axi, slow) and -0.329 ns (clk_cap,
fast) for the repair stage, which works on extracted wires. Every port register stood
within 0.5 ns of its clock's mean arrival.

Detailed routing from that database at 13 threads found 79,912 violations after the first
pass, in 24 minutes. The second pass was running when the machine was replaced, and every
result of the run was lost with it, logs included. The figures above were read from the
logs while the run went on. The repair stage, fill, views and sign-off did not run.

The floorplan of run 9 still stacked the middle capture pair edge to edge. From commit
820d4bb it leaves 4 um between them (run 8's record shows the DRC markers along that edge).
