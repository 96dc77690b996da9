# fpe: feedback-path estimator

`fpe` estimates the delay and frequency response of a linearization controller's
observation path. It captures 2,048 samples of the predistorter output and of the
feedback receiver, fits a 16-tap aligner by QR-RLS with Givens rotations held in
SRAM, solves for the coefficients in a short floating format and sends them over a
valid/ready port. It is one flat block on IHP SG13G2 at 118 MHz with six two-port
SRAMs, an AXI4-Lite register port and three clocks.

![placed layout](runs/r04_place.png)

## Targets and measured results

Figures are from the runs named, on the commits named. The block is not signed off:
the clock tree, routing and the whole `signoff` run are still ahead.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Row throughput | at most 76 cycles a row | 76 | bench workload run, `signoff --only bench`, commit 758c321 |
| 512-row solve | under 40,000 cycles | 39,343 | same run |
| Diagonal step | at most 13 cycles | 13 on all 15 steps, asserted in the RTL | scripts/check_targets.tcl on the schedule of commit 2fcd6f3 |
| clk_core setup after placement (slow corner) | within about 5% of 8.474 ns | +0.583 ns | run 4, the CI flow of commit 70d167b at placement density 0.50 (runs/runs.rst); +0.673 ns at 0.62 in run 2 |
| clk_axi, clk_cap setup after placement | met | +4.869, +2.371 ns | run 4 |
| Setup and hold after the clock tree | met at both corners | setup +0.083 ns (slow), hold +0.095 ns (fast) | run 3 on run 1's placement, commit 70d167b (runs/r03_clock_tree_and_global_route.rst) |
| Setup reserve after routing for the kit update | about 0.4 ns | not yet routed: global routing did not converge at density 0.62 | run 3 |
| Placed cells | about 32,000 planned, 64,000 ceiling | 67,763 | run 4 |
| Outline | 1.4:1 at 53% | 2148.00 x 1538.46 um die, 53.0% at floorplan, 54.7% placed | run 4 |
| Coverage | 90% of lines and branches | 98.5% lines, 97.7% branches | `signoff --only coverage`, commit eb6b44b |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | `signoff --only mutants`, CI runs of commits 2fcd6f3 and 70d167b |
| Coefficient accuracy against float64 | none stated | -73.5 dB on the workload | model/accuracy.txt |
| Routed timing at both corners, IR drop, DRC, LVS | every target | not yet run | |

## Status

Closed: specification, interface and integration documents with the review table;
bit-exact model and float64 accuracy study; schedule generator for one to three
rotation cells; full RTL at two rotation cells; self-checking testbench (ten runs,
every coefficient bit-exact against the model); constraints by mode; flow through
detailed placement with 16 scan chains; the project's own checks (scan shift,
four-state reset simulation, targets signoff does not measure); CI.

Open:

- Routing (run 3's global route did not converge; placement now spreads to density 0.50), GDS, hand-off views and the whole `signoff` run
  (`make signoff`); so far only lock, design, bench, coverage, mutants and the
  early checks have run.
- The 0.4 ns setup reserve after routing, and a trial of the kit update's
  cell swaps and +10% wire capacitance on a routed database before RTL freeze.
- The placed count is about twice the planned 32,000 cells (runs/r01 gives the
  cause) and above the 64,000 ceiling's intent, although the synthesised count
  stays within the sign-off bar of 1.5 times that ceiling.
- Two mutants survive: a carry-save bit of a rotation cell that only saturation
  reaches, and a normalisation bit of the vectoring cell that needs a case with a
  small DELTA and zero leading samples. SATURATED and SINGULAR cannot be reached
  from the ports with a legal configuration, so their logic is covered only by
  unit benches.
- The kit-update ECO.

## Tools

The project needs the installed `signoff` command (the project's sign-off: only
SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Use

The test command, which CI runs:

    make ci

`make place` builds the placed database under `build/flow/`. The documents are in
`doc/`, the run records in `runs/`.
