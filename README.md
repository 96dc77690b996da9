# fpe: feedback-path estimator

`fpe` estimates the delay and frequency response of a linearization controller's
observation path. It captures 2,048 samples of the predistorter output and of the
feedback receiver, fits a 16-tap aligner by QR-RLS with Givens rotations held in
SRAM, solves for the coefficients in a short floating format and sends them over a
valid/ready port. It is one flat block on IHP SG13G2 at 118 MHz with six two-port
SRAMs, an AXI4-Lite register port and three clocks.

![placed layout](runs/r02_place.png)

## Targets and measured results

Figures are from the runs named, on the commits named. The block is not signed off.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Row throughput | at most 76 cycles a row | 76 | bench workload run, `signoff --only bench`, commit 6a6c026 |
| 512-row solve | under 40,000 cycles | 39,343 | same run |
| clk_core setup after placement (slow corner) | within about 5% of 8.474 ns | -0.143 ns | run 1 (runs/r01_first_placement.rst) |
| clk_axi, clk_cap setup after placement | met | +4.536, +2.347 ns | run 1 |
| Placed cells | about 32,000 planned, 64,000 ceiling | 66,206 | run 1 |
| Outline | 1.4:1 at 53% | 2121 x 1516 um core, 53.0% at floorplan | run 1 |
| Diagonal step | at most 13 cycles | 13 by the schedule, asserted in the RTL | model/schedule.py, rtl/fpe_sequencer.sv |
| Coefficient accuracy against float64 | none stated | -73.5 dB on the workload | model/accuracy.txt |
| Routed timing, IR drop, DRC, LVS | every target | not yet run | |

## Status

Closed: specification and interface documents, bit-exact model, schedule generator,
full RTL, self-checking testbench (ten runs, bit-exact against the model), flow
through detailed placement with scan chains, CI.

Open: clock tree, routing, GDS and the whole `signoff` run; timing reserve of about
0.4 ns for the late kit update; the cell count above the plan; the kit-update ECO.

## Tools

The project needs the installed `signoff` command (the project's sign-off: only
SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Use

The test command, which CI runs:

    make ci

`make place` builds the placed database under `build/flow/`. The documents are in
`doc/`, the run records in `runs/`.
