# fpe: feedback-path estimator

`fpe` estimates the delay and frequency response of a linearization controller's
observation path. It captures 2,048 samples of the predistorter output and of the
feedback receiver, fits a 16-tap aligner by QR-RLS with Givens rotations held in
SRAM, solves for the coefficients in a short floating format and sends them over a
valid/ready port. It is one flat block on IHP SG13G2 at 118 MHz with six two-port
SRAMs, an AXI4-Lite register port and three clocks.

![routed layout](runs/r11_routed.png)

## Targets and measured results

Figures are from the runs named (runs/runs.rst) and from the commits that a row names.
The block is not signed off. The RTL is frozen at commit 758c321. Run 11 took the frozen
RTL through the flow of commit 820d4bb to routing and the repair stage of commit edd8764,
which is the flow of this checkout. Its sign-off figures were read on the repair stage's
routed database before the antenna rounds, filled in a scratch folder.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Row throughput | at most 76 cycles a row | 76 | bench, `signoff --only bench`, commit ed539f0 |
| 512-row solve | under 40,000 cycles | 39,343 | same run |
| Diagonal step | at most 13 cycles | 13 on all 15 steps, asserted in the RTL | scripts/check_targets.tcl on the schedule of commit 2fcd6f3 |
| clk_core setup after the clock tree (slow corner) | met, within about 5% before routing | -0.105 ns, hold met at both corners | run 11 |
| clk_core setup at global routing, after repair | within about 5% | -0.001 ns, no overflow | run 11 |
| Setup after routing, extracted (slow corner) | met, with about 0.4 ns reserve for the kit update | -1.929 ns, 103 endpoints | run 11, `signoff --only timing` |
| Hold after routing, extracted | met at every corner | -0.170 ns fast, -0.103 ns typical (32 and 12 endpoints, clk_cap) | run 11 |
| Slew and capacitance | within Liberty and SDC limits | 94 capacitance and 82 slew pins over at the slow corner; clock slew 844 ps at the typical corner on 101 clock pins | run 11 |
| Port registers against the mean clock arrival | within 0.5 ns | within, every clock and corner | run 11 |
| Detailed routing | no violation | 0 after 10 passes; 309 antenna nets before the antenna rounds | run 11 |
| Kit-update loss | inside the reserve | 0.394 ns at placement; not measured on a routed database | run 6 (runs/r06_kit_update_trial.rst) |
| Placed cells | about 32,000 planned; synthesized at most 1.5 x 64,000 | 60,211 synthesized logic cells, 76,555 routed without fill | run 11, `signoff --only size` |
| Outline | 1.4:1 at a starting utilization of 53%, fixed at RTL freeze | die 2148.00 x 1538.46 um (3,304,612 um2), 53.0% at floorplan, 60.6% routed | run 11 |
| Coverage | 90% of lines and branches | 98.5% lines, 97.7% branches | `signoff --only coverage`, commit ed539f0 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 17 of 20 | `signoff --only mutants`, commit ed539f0 |
| Crossings, structure, equivalence | pass | pass on the routed design | run 11 |
| Gate-level bench | pass | pass on the synthesized and placed netlists | `signoff --only gatesim`, commit 4dee8b0 |
| Scan shift, four-state reset, targets signoff does not measure | pass | pass (16 chains; 6,691 checks; 12 targets) on run 7's routed database; not run on run 11 | `make own-checks`, run 8 |
| Coefficient accuracy against float64 | none stated | -73.5 dB on the workload | model/accuracy.txt |
| IR drop, LVS | within 2% per rail; clean | 0.63% (7.5 mV) at 99.0 mW; pass (SRAMs as black boxes), on run 7's routing; not run on run 11 | run 8 |
| DRC | clean | not run on run 11; run 8 found 2,070 M2.b and 4 NW.b1 markers at the abutting middle capture pair, now 4 um apart | runs/r08_first_signoff.rst |

## Status

Closed: specification, interface and integration documents with the review table;
bit-exact model and float64 accuracy study; schedule generator for one to three
rotation cells; full RTL at two rotation cells, frozen; self-checking testbench
(eleven runs, every coefficient bit-exact against the model); constraints by mode;
flow from synthesis through detailed routing with 16 scan chains, fill and hand-off
views; a post-route repair stage that routes the whole design again after its changes;
kit-update views and the ECO scripts (eco/); the project's own checks (scan shift,
four-state reset simulation, targets signoff does not measure, and the kit's antenna
deck with diodes counted by layer); CI.

Open (signoff/pending lists each sign-off miss with its figure):

- Timing after routing. Run 11 misses setup by 1.93 ns on 103 endpoints and hold by
  0.17 ns on 32, and has 94 capacitance pins over, down from 8.1 ns, 2,471 endpoints and
  850 pins in run 8. The repair stage legalizes its buffers with every other cell locked
  (one moved 219 um), and the full routing after it gives some nets detours of three
  times their extent. The 0.4 ns reserve for the kit update is not there.
- Clock slew of 844 ps at the typical corner on 101 clock pins, against 150 ps.
- Antennas: 309 nets before the repair stage's antenna rounds, 29 after the first. The
  final database of run 11 was still being routed when these figures were written.
- DRC, LVS, power, IR, the own checks and the hand-off views have not been run on run
  11, and no whole `make signoff` run exists, so runs/signoff.csv does not exist yet.
- The kit-update ECO on the routed database. eco/route_eco.tcl was tried up to global
  routing on run 11's placed and routed-ready database (13,871 instances replaced, no
  banned instance left); its detailed routing, repair, views and sign-off
  (signoff/fpe_eco.toml) have not run.
- The own antenna check (scripts/antenna_strict.py) fails as it should on its test case
  but has not been run on a routed GDS. The SRAMs' abstracts carry no antenna values, so
  check_antennas cannot judge nets at their edges.
- Three control mutants survive: a sequencer age mark and an age tag at row-0 entry,
  which only ever touch ages that hold no row, and the back-substitution clock-gate
  enable stuck at 1, which only costs power. These are readings of the RTL, not
  finished proofs. SATURATED and SINGULAR cannot be reached from the ports with a
  legal configuration.
- The placed count is about twice the planned 32,000 cells, because the fifteen
  Booth multipliers map to about 2,400 cells each.

The design is one flat level, so flat timing across a hierarchy does not apply.

## Tools

The project needs the installed `signoff` command (the project's sign-off: only
SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Use

The test command, which CI runs:

    make ci

`make place` builds the placed database under `build/flow/`, and `make signoff`
builds every stage to GDS and the hand-off views, takes the routed design through the
kit-update ECO (`make eco`, `make eco-views`, in `build/eco/`), and runs the sign-off
command on both (signoff/fpe.toml, signoff/fpe_eco.toml) and the project's own checks. A stage is rebuilt only when the content of its inputs
changes. The documents are in `doc/`, the run records in `runs/`.
