# fpe: feedback-path estimator

`fpe` estimates the delay and frequency response of a linearization controller's
observation path. It captures 2,048 samples of the predistorter output and of the
feedback receiver, fits a 16-tap aligner by QR-RLS with Givens rotations held in
SRAM, solves for the coefficients in a short floating format and sends them over a
valid/ready port. It is one flat block on IHP SG13G2 at 118 MHz with six two-port
SRAMs, an AXI4-Lite register port and three clocks.

![placed layout](runs/r04_place.png)

## Targets and measured results

Figures are from the runs named, on the commits named. The block is not signed off.
The RTL is frozen at commit 758c321.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Row throughput | at most 76 cycles a row | 76 | bench, `signoff --only bench`, commit ed539f0 |
| 512-row solve | under 40,000 cycles | 39,343 | same run |
| Diagonal step | at most 13 cycles | 13 on all 15 steps, asserted in the RTL | scripts/check_targets.tcl on the schedule of commit 2fcd6f3 |
| clk_core setup after the clock tree (slow corner) | met, within about 5% before routing | +0.509 ns, hold +0.094 ns (fast) | run 7, commit 9fb205c (runs/runs.rst) |
| clk_core setup at global routing, after repair | within about 5% | +0.075 ns | run 7, commit 59c4b47 |
| Setup reserve after routing for the kit update | about 0.4 ns; the trial measured a loss of 0.394 ns | not yet routed in detail | run 6 (runs/r06_kit_update_trial.rst) |
| Placed cells | about 32,000 planned; synthesized at most 1.5 x 64,000 | 60,195 synthesized logic cells, 67,763 placed | `signoff --only size` on the placed design of commit 4dee8b0; run 4 |
| Outline | 1.4:1 at a starting utilization of 53%, fixed at RTL freeze | die 2148.00 x 1538.46 um (3,304,612 um2), 53.0% at floorplan | run 7 |
| Coverage | 90% of lines and branches | 98.5% lines, 97.7% branches | `signoff --only coverage`, commit ed539f0 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 17 of 20 | `signoff --only mutants`, commit ed539f0 |
| Crossings, structure, equivalence, RTL match, gate-level bench | pass | pass on the placed design | `signoff --only` on the placed design of commit 4dee8b0 |
| Coefficient accuracy against float64 | none stated | -73.5 dB on the workload | model/accuracy.txt |
| Routed timing at both corners, IR drop, DRC, LVS | every target | not yet run | |

## Status

Closed: specification, interface and integration documents with the review table;
bit-exact model and float64 accuracy study; schedule generator for one to three
rotation cells; full RTL at two rotation cells, frozen; self-checking testbench
(eleven runs, every coefficient bit-exact against the model); constraints by mode;
flow through the clock tree and global routing with 16 scan chains; hand-off view
targets; kit-update views and the banned-cell swap (eco/); the project's own checks
(scan shift, four-state reset simulation, targets signoff does not measure); CI.

Open:

- Detailed routing of the full design, then the repair stage, GDS, views and the
  whole `signoff` run (`make signoff`), so no signoff/pending list exists yet.
- The clk_cap tree spreads 1.3 ns at global routing, because its registers sit in
  both west channels and the branch between them runs around the middle memories.
  The repair stage delays the clocks of early port registers, but it has not run on
  a routed design yet.
- Three control mutants survive: a sequencer age mark and an age tag at row-0 entry,
  which only ever touch ages that hold no row, and the back-substitution clock-gate
  enable stuck at 1, which only costs power. These are readings of the RTL, not
  finished proofs. SATURATED and SINGULAR cannot be reached from the ports with a
  legal configuration.
- The placed count is about twice the planned 32,000 cells, because the fifteen
  Booth multipliers map to about 2,400 cells each.
- The kit-update ECO on the routed database (only the swap and legalization exist).
- The SRAMs' abstracts carry no antenna values, so nets across their edges are not
  protected by diodes beyond what check_antennas asks for.

The design is one flat level, so flat timing across a hierarchy does not apply.

## Tools

The project needs the installed `signoff` command (the project's sign-off: only
SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Use

The test command, which CI runs:

    make ci

`make place` builds the placed database under `build/flow/`, and `make signoff`
builds every stage to GDS and the hand-off views and runs the sign-off command and
the project's own checks. A stage is rebuilt only when the content of its inputs
changes. The documents are in `doc/`, the run records in `runs/`.
