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
RTL through the flow of commit 820d4bb to routing and the repair stage of commit edd8764
to its final database, GDS and hand-off views, and the whole sign-off command ran on it
(runs/signoff.csv, commit 9a78721). The flow of this checkout moves the post-route repair
into the routing session; run 12 took it (runs/r12_route_session_repair.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Row throughput | at most 76 cycles a row | 76 | bench, `signoff --only bench`, commit ed539f0 |
| 512-row solve | under 40,000 cycles | 39,343 | same run; run 11's whole sign-off |
| Diagonal step | at most 13 cycles | 13 on all 15 steps, asserted in the RTL | scripts/check_targets.tcl, run 11 |
| clk_core setup after the clock tree (slow corner) | met, within about 5% before routing | -0.105 ns, hold met at both corners | run 11 |
| clk_core setup at global routing, after repair | within about 5% | -0.001 ns, no overflow | runs 11 and 12 |
| Setup after routing, extracted (slow corner) | met, with about 0.4 ns reserve for the kit update | -2.104 ns, 108 endpoints | run 11, whole sign-off |
| Hold after routing, extracted | met at every corner | -0.168 ns fast, -0.101 ns typical (33 and 12 endpoints, clk_cap) | run 11 |
| Slew and capacitance | within Liberty and SDC limits | 118 slew and 117 capacitance pins over at the slow corner (worst an SRAM address pin, 2.31 ns against 0.595); clock slew 844 ps at the typical corner on 101 clock pins | run 11 |
| Port registers against the mean clock arrival | within 0.5 ns | within, every clock and corner | run 11 |
| Detailed routing and DRC | clean | router 0; 5 antenna nets; the sign-off routing check and the kit's deck find 59,188 M2.d and other minimum-area markers (patches dropped by extraction before the database was written, fixed in commit 93414e2) and 18 spacing or width markers | run 11 |
| Kit-update loss | inside the reserve | 0.59 ns on the worst path (-2.691 against -2.104 ns), ECO routed in full, without post-route repair | run 13 (runs/r13_eco_on_run11.rst) |
| Placed cells | about 32,000 planned; synthesized at most 1.5 x 64,000 | 60,211 synthesized logic cells, 77,197 in the final database without fill | run 11, `signoff` size |
| Outline | 1.4:1 at a starting utilization of 53%, fixed at RTL freeze | die 2148.00 x 1538.46 um (3,304,612 um2), 53.0% at floorplan, 60.7% final | run 11 |
| Coverage | 90% of lines and branches | 98.5% lines, 97.7% branches | `signoff --only coverage`, commit ed539f0 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 17 of 20 | `signoff --only mutants`, commit ed539f0; run 11's whole sign-off passes the limits |
| Crossings, structure, equivalence | pass | pass on the final database | run 11 |
| Gate-level bench | pass | 22 of 22 on the final netlist | run 11 |
| Scan shift, four-state reset, targets signoff does not measure | pass | pass (16 chains; four-state on RTL and netlist; 12 targets) | `make own-checks` on run 11's final database |
| Antennas by layer, kit deck with diodes counted (own check) | clean | see Status | scripts/antenna_strict.py on run 11's GDS |
| Coefficient accuracy against float64 | none stated | -73.5 dB on the workload | model/accuracy.txt |
| Power, IR drop, LVS | within 2% per rail; clean | 101.4 mW; IR pass; LVS 11 of 11 (SRAMs as black boxes) | run 11 |

## Status

Closed: specification, interface and integration documents with the review table;
bit-exact model and float64 accuracy study; schedule generator for one to three
rotation cells; full RTL at two rotation cells, frozen; self-checking testbench
(eleven runs, every coefficient bit-exact against the model); constraints by mode;
flow from synthesis through detailed routing with 16 scan chains, antenna repair, fill,
GDS and hand-off views; the whole sign-off command run on the final database (run 11,
runs/signoff.csv), with LVS, power, IR, crossings, equivalence, gate-level simulation,
structure and mutants passing; kit-update views and the ECO scripts (eco/), routed in
full once (run 13); the project's own checks (scan shift, four-state reset simulation,
targets signoff does not measure, and the kit's antenna deck with diodes counted by
layer); CI.

Open (signoff/pending lists each sign-off miss with its figure):

- Timing after routing. Run 11 misses setup by 2.10 ns on 108 endpoints and hold by
  0.17 ns on 33, with 117 capacitance and 118 slew pins over. Global routing reads
  -0.001 ns, and the extraction of the detailed routes reads about 0.94 ns worse. Every
  way tried to repair the routed design has lost more than it gained, because the nets
  that are routed again come out far longer than their estimates: a full new routing in
  a new session (run 11, -0.94 to -2.29 ns) and an incremental one in the routing
  session (run 12, -0.94 to -3.24 ns, 48 pF more on the rerouted nets). The next step is
  to reach the margin before detailed routing (runs/r12_route_session_repair.rst).
- Clock slew of 844 ps at the typical corner on 101 clock pins of 21 leaf nets that run
  500 to 750 um along the west channels, against 150 ps. The routing session now splits
  such nets; run 12 shows the split nets rerouted with detours.
- The SRAMs of clk_core are clocked 1.38 ns before the registers' mean in run 11's final
  database (scripts/check_targets.tcl), where the plan takes about 0.5 ns.
- Minimum-area DRC: run 11's final database lost the router's patches to an extraction
  before it was written (59,188 M2.d markers). The flow now extracts in a session of its
  own; run 12's database shows the result. 18 spacing and width markers (M2.b, M2.a,
  M3.b) are not traced.
- Antennas: 5 nets in run 11 after two rounds.
- The kit-update ECO: run 13 routed it in full, but its repair round stopped (its
  script was edited while it ran), and without repair it loses 0.59 ns against run 11,
  more than the 0.4 ns reserve. Its sign-off configuration names the frozen synthesized
  netlist, which holds the banned cells, so size and equiv cannot run on it.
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
