# fpe: feedback-path estimator

`fpe` estimates the delay and frequency response of a linearization controller's
observation path. It captures 2,048 samples of the predistorter output and of the
feedback receiver, fits a 16-tap aligner by QR-RLS with Givens rotations held in
SRAM, solves for the coefficients in a short floating format and sends them over a
valid/ready port. It is one flat block on IHP SG13G2 at 118 MHz with six two-port
SRAMs, an AXI4-Lite register port and three clocks.

![routed layout](runs/r12_routed.png)

## Targets and measured results

Figures are from the runs named (runs/runs.rst) and from the commits that a row names.
The block is not signed off. The RTL is frozen at commit 758c321. Run 11 took the frozen
RTL through the flow of commit 820d4bb to routing and the repair stage of commit edd8764
to its final database, GDS and hand-off views, and the whole sign-off command ran on it
(runs/signoff.csv, commit 9a78721). The flow of this checkout moves the post-route repair
into the routing session; run 12 took it (route stage of commit 61e5be2, the flow of this
checkout) from run 11's clock-tree database to its final database and views
(runs/r12_route_session_repair.rst), whose figures signoff/pending lists (commits 71e24e7
to 196a51e). Run 12 was signed off in the timing, layout and logic groups
and the decks; the whole run with its record (runs/signoff.csv) is run 11's.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Row throughput | at most 76 cycles a row | 76 | bench, `signoff --only bench`, commit ed539f0 |
| 512-row solve | under 40,000 cycles | 39,343 | same run; run 11's whole sign-off |
| Diagonal step | at most 13 cycles | 13 on all 15 steps, asserted in the RTL | scripts/check_targets.tcl, run 11 |
| clk_core setup after the clock tree (slow corner) | met, within about 5% before routing | -0.105 ns, hold met at both corners | run 11 |
| clk_core setup at global routing, after repair | within about 5% | -0.001 ns, no overflow | runs 11 and 12 |
| Setup after routing, extracted (slow corner) | met, with about 0.4 ns reserve for the kit update | -1.685 ns, 169 endpoints (run 11: -2.104 ns, 108) | run 12, `signoff --only timing,layout,logic` |
| Hold after routing, extracted | met at every corner | -0.832 ns fast on 10 endpoints, cap_credit output -0.050 ns (run 11: -0.168 ns, 33) | run 12 |
| Slew and capacitance | within Liberty and SDC limits | 73 slew and 115 capacitance pins over at the slow corner (an SRAM address pin 2.00 ns at the typical corner against 0.476); clock slew within 150 ps (run 11: 844 ps on 101 pins) | run 12 |
| Port registers against the mean clock arrival | within 0.5 ns | clk_cap 1.72 ns (17 of 36), clk_core 0.53 ns (2 of 63); run 11 was within | run 12 |
| Detailed routing and DRC | clean | clean: router 0, sign-off routing and antenna checks, and the kit's DRC deck (density not checked by the command) | run 12, `signoff --only decks`; run 11 had 59,188 minimum-area markers from patches that extraction dropped, fixed in commit 93414e2 |
| Kit-update loss | inside the reserve | 0.59 ns on the worst path (-2.691 against -2.104 ns), ECO routed in full, without post-route repair | run 13 (runs/r13_eco_on_run11.rst) |
| Placed cells | about 32,000 planned; synthesized at most 1.5 x 64,000 | 60,211 synthesized logic cells, 77,524 in the final database without fill | run 12, `signoff` size |
| Outline | 1.4:1 at a starting utilization of 53%, fixed at RTL freeze | die 2148.00 x 1538.46 um (3,304,612 um2), 53.0% at floorplan, 60.9% final | run 12 |
| Coverage | 90% of lines and branches | 98.5% lines, 97.7% branches | `signoff --only coverage`, commit ed539f0 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 17 of 20 | `signoff --only mutants`, commit ed539f0; run 11's whole sign-off passes the limits |
| Crossings, structure, equivalence | pass | pass on the final database | runs 11 and 12 |
| Gate-level bench | pass | 22 of 22 on the final netlist | run 11 |
| Scan shift, four-state reset, targets signoff does not measure | pass | pass (16 chains; four-state on RTL and netlist; 12 targets) | `make own-checks` on runs 11 and 12 |
| Antennas by layer, kit deck with diodes counted (own check) | clean | fails: 96 markers at about 9 gates, 5 beside the west memory column (run 11: 150) | `make antenna-strict`, run 12 |
| Coefficient accuracy against float64 | none stated | -73.5 dB on the workload | model/accuracy.txt |
| Power, IR drop, LVS | within 2% per rail; clean | power and IR pass on runs 11 and 12 (101.4 mW in run 11); LVS 11 of 11 on both (SRAMs as black boxes) | runs 11, 12 |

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

- Timing after routing. Run 12 misses setup by 1.69 ns on 169 endpoints and hold by
  0.83 ns on 10, with 115 capacitance and 73 slew pins over, and clk_cap's port registers
  spread 1.72 ns from the mean; run 11 missed setup by 2.10 ns and hold by 0.17 ns.
  Global routing reads -0.001 ns, and the extraction of the detailed routes about 0.94 ns
  worse. Repairing the routed design helps setup only in part, because the nets that are
  routed again come out far longer than their estimates: a full new routing in a new
  session (run 11, -0.94 to -2.29 ns) and an incremental one in the routing session
  (run 12, -0.94 to -3.24 ns after its first round, 48 pF more on the rerouted nets, and
  -1.86 ns after its second). Clock nets rerouted so made hold and port skew worse. The
  next step is to reach the margin before detailed routing
  (runs/r12_route_session_repair.rst).
- Clock slew passes in run 12, whose routing session splits leaf nets that reach
  registers over 500 to 750 um of the west channels (run 11: 844 ps at the typical
  corner on 101 pins, against 150 ps).
- The SRAMs of clk_core are clocked 1.38 ns before the registers' mean in run 11's final
  database (scripts/check_targets.tcl), where the plan takes about 0.5 ns.
- DRC density: the sign-off command's deck notes that density was not checked. Run 12 is
  otherwise clean in the deck (run 11's markers came from patches dropped by extraction,
  fixed in commit 93414e2).
- Antennas: none for sign-off in run 12 after three rounds (run 11: 5 nets), but the own
  antenna check (the kit's deck with diodes counted by layer) finds about 9 gates, 5 of
  them beside the west memory column; they were not traced to nets.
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
