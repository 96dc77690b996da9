# fpe: feedback-path estimator

`fpe` estimates the delay and frequency response of a linearization controller's
observation path. It captures 2,048 samples of the predistorter output and of the
feedback receiver, fits a 16-tap aligner by QR-RLS with Givens rotations held in
SRAM, solves for the coefficients in a short floating format and sends them over a
valid/ready port. It is one flat block on IHP SG13G2 at 118 MHz with six two-port
SRAMs, an AXI4-Lite register port and three clocks.

![routed layout](runs/r07_routed.png)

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
| Setup after routing, extracted (slow corner) | met, with about 0.4 ns reserve for the kit update | -8.137 ns, 2,471 endpoints | run 8 on run 7's routed database (runs/r08_first_signoff.rst) |
| Hold after routing, extracted | met at every corner | -0.665 ns fast, -1.811 ns slow (clk_cap scan inputs) | run 8 |
| Port registers against the mean clock arrival | within 0.5 ns | clk_cap 1.40 ns, clk_core 0.72 ns | run 8 |
| Detailed routing | no violation | 0 after 15 passes; 339 antenna nets before repair | run 7 |
| Kit-update loss | inside the reserve | 0.394 ns at placement | run 6 (runs/r06_kit_update_trial.rst) |
| Placed cells | about 32,000 planned; synthesized at most 1.5 x 64,000 | 60,195 synthesized logic cells, 72,313 routed without fill | `signoff --only size`, run 8; run 7 |
| Outline | 1.4:1 at a starting utilization of 53%, fixed at RTL freeze | die 2148.00 x 1538.46 um (3,304,612 um2), 53.0% at floorplan, 58.7% routed | run 7 |
| Coverage | 90% of lines and branches | 98.5% lines, 97.7% branches | `signoff --only coverage`, commit ed539f0 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 17 of 20 | `signoff --only mutants`, commit ed539f0 |
| Crossings, structure, equivalence, RTL match | pass | pass on the routed design | run 8 |
| Gate-level bench | pass | pass on the synthesized and placed netlists | `signoff --only gatesim`, commit 4dee8b0 |
| Scan shift, four-state reset, targets signoff does not measure | pass | pass (16 chains; 6,691 checks; 12 targets) | `make own-checks` on run 7's routed database |
| Coefficient accuracy against float64 | none stated | -73.5 dB on the workload | model/accuracy.txt |
| IR drop, LVS | within 2% per rail; clean | 0.63% (7.5 mV) at 99.0 mW; pass (SRAMs as black boxes) | run 8 |
| DRC | clean | not finished in run 8 | |

## Status

Closed: specification, interface and integration documents with the review table;
bit-exact model and float64 accuracy study; schedule generator for one to three
rotation cells; full RTL at two rotation cells, frozen; self-checking testbench
(eleven runs, every coefficient bit-exact against the model); constraints by mode;
flow from synthesis through detailed routing with 16 scan chains, fill and hand-off
views; kit-update views and the banned-cell swap (eco/); the project's own checks
(scan shift, four-state reset simulation, targets signoff does not measure); CI.

Open (signoff/pending lists each sign-off miss with its figure):

- Timing after extraction. Every stage estimated wires with the technology LEF's RC,
  which has no coupling, so the routed design misses setup by 8.1 ns and has 850
  capacitance and 1,529 slew violations (run 8). The estimate must be corrected and
  the tree, repairs and routing run again, and the post-route repair stage
  (flow/repair.tcl) has not run yet.
- The clk_cap tree spreads 3.0 ns once extracted, because its registers sit in both
  west channels, so its port registers fall 1.4 ns from the mean.
- Antenna repair of run 7, DRC, and a whole `make signoff` from
  build/flow; runs/signoff.csv does not exist yet.
- Detailed routing took about four hours, mostly on Metal2, where the light
  layer adjustment left 38,770 shorts after the first pass.
- Three control mutants survive: a sequencer age mark and an age tag at row-0 entry,
  which only ever touch ages that hold no row, and the back-substitution clock-gate
  enable stuck at 1, which only costs power. These are readings of the RTL, not
  finished proofs. SATURATED and SINGULAR cannot be reached from the ports with a
  legal configuration.
- The placed count is about twice the planned 32,000 cells, because the fifteen
  Booth multipliers map to about 2,400 cells each.
- The kit-update ECO on the routed database (only the swap and legalization exist),
  and the trial of its cost on a routed database.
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
