# fpe: feedback-path estimator

`fpe` estimates the delay and frequency response of a linearization controller's
observation path. It captures 2,048 samples of the predistorter output and of the
feedback receiver, fits a 16-tap aligner by QR-RLS with Givens rotations held in
SRAM, solves for the coefficients in a short floating format and sends them over a
valid/ready port. It is one flat block on IHP SG13G2 at 118 MHz with six two-port
SRAMs, an AXI4-Lite register port and three clocks.

![routed layout](runs/r14_routed.png)

## Targets and measured results

Figures are from the runs named (runs/runs.rst) and from the commits that a row names.
The block is not signed off. The RTL is frozen at commit 758c321. Run 11 took the frozen
RTL to its final database, GDS and hand-off views, and the whole sign-off command ran on
it (runs/signoff.csv, commit 9a78721). Run 12 (route stage of commit 61e5be2) was signed
off in the timing, layout, logic and decks groups (runs/r12_route_session_repair.rst).
Run 14 (runs/r14_clock_gates_and_margins.rst) takes the flow of this checkout from the
placed database: buffered clock gates and split long clock nets at the tree stage, repair
with margins at global routing, and port register clocks moved on the route stage's own
global routes. Its figures below name the try and commit they come from.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Row throughput | at most 76 cycles a row | 76 | bench, `signoff --only bench`, commit ed539f0 |
| 512-row solve | under 40,000 cycles | 39,343 | same run; run 11's whole sign-off |
| Diagonal step | at most 13 cycles | 13 on all 15 steps, asserted in the RTL | scripts/check_targets.tcl, run 11 |
| clk_core setup after the clock tree (slow corner) | met, within about 5% before routing | -0.096 ns, hold met at both corners | run 14, commit cf61fcd (run 11: -0.105 ns) |
| clk_core setup at global routing, after repair | within about 5% | +0.204 ns, hold +0.075 ns, TNS 0, no overflow | run 14, global-route stage of commit cf61fcd (run 12: -0.001 ns, hold -0.340 ns) |
| Setup after routing, extracted (slow corner) | met, with about 0.4 ns reserve for the kit update | -0.804 ns, 16 of 14,247 endpoints, TNS -8.06 ns (run 12: -1.685 ns, 169) | run 14, route stage of commit fbf249a, `signoff --only timing,layout,logic` |
| First extraction after detailed routing, before post-route repair | (no target) | setup -0.062 ns (TNS -0.10), hold +0.012 ns, port registers within 0.42 ns (run 12: setup -0.942, hold -0.460 ns) | run 14, route stage of commit fbf249a |
| Hold after routing, extracted | met at every corner | met at every corner, both modes (run 12: -0.832 ns) | run 14 |
| Slew and capacitance | within Liberty and SDC limits | 16 slew and 25 capacitance pins over at the slow corner, u_cap_obs1 A_ADDR[1] 0.841 ns at the typical corner against 0.476; clock slew within 150 ps | run 14 |
| Port registers against the mean clock arrival | within 0.5 ns | within: sign-off's clocks check passes (extraction: clk_core 0.411, clk_cap 0.402 ns at the slow corner) | run 14 |
| Detailed routing and DRC | clean | clean in run 14: router 0, sign-off routing and antenna checks, and the kit's DRC deck, 3 of 3 (density not checked by the command) | run 14, `signoff --only decks` |
| Kit-update loss | inside the reserve | 0.59 ns on the worst path (-2.691 against -2.104 ns), ECO routed in full, without post-route repair | run 13 (runs/r13_eco_on_run11.rst) |
| Placed cells | about 32,000 planned; synthesized at most 1.5 x 64,000 | 60,211 synthesized logic cells, 78,340 in the final database without fill | run 14, `signoff` size |
| Outline | 1.4:1 at a starting utilization of 53%, fixed at RTL freeze | die 2148.00 x 1538.46 um (3,304,612 um2), 53.0% at floorplan, 61.5% final | run 14 |
| Coverage | 90% of lines and branches | 98.5% lines, 97.7% branches | `signoff --only coverage`, commit ed539f0 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 17 of 20 | `signoff --only mutants`, commit ed539f0; run 11's whole sign-off passes the limits |
| Crossings, structure, equivalence | pass | pass on the final database | runs 11, 12 and 14 |
| Gate-level bench | pass | 22 of 22 on the final netlist | run 11 |
| Scan shift, four-state reset, targets signoff does not measure | pass | pass (16 chains; four-state on RTL and netlist; 12 targets, clock skew clk_core 1.20, clk_cap 0.73, clk_axi 0.10 ns) | `make own-checks`, run 14 |
| Antennas by layer, kit deck with diodes counted (own check) | clean | fails: 62 markers (run 12: 96 at about 9 gates) | `make antenna-strict`, run 14 |
| Coefficient accuracy against float64 | none stated | -73.5 dB on the workload | model/accuracy.txt |
| Power, IR drop, LVS | within 2% per rail; clean | power and IR pass on runs 11, 12 and 14 (101.4 mW in run 11); LVS 11 of 11 on runs 11, 12 and 14 (SRAMs as black boxes) | runs 11, 12, 14 (`signoff --only decks` on run 14's GDS) |

## Status

Closed: specification, interface and integration documents with the review table;
bit-exact model and float64 accuracy study; schedule generator for one to three
rotation cells; full RTL at two rotation cells, frozen; self-checking testbench
(eleven runs, every coefficient bit-exact against the model); constraints by mode;
flow from synthesis through detailed routing with 16 scan chains, antenna repair, fill,
GDS and hand-off views; the whole sign-off command run on the final database (run 11,
runs/signoff.csv), with LVS, power, IR, crossings, equivalence, gate-level simulation,
structure and mutants passing; in run 14, hold, the port register window and clock slew
after routing; kit-update views and the ECO scripts (eco/), routed in full once (run 13); the project's own checks (scan shift, four-state reset simulation,
targets signoff does not measure, and the kit's antenna deck with diodes counted by
layer); CI.

Open (signoff/pending lists each sign-off miss with its figure):

- Setup after routing. Run 14 misses setup by 0.80 ns on 16 endpoints and has 16 slew and
  25 capacitance pins over at the slow corner. Hold, the port register window and clock
  slew pass. Its first extraction after detailed routing was within 0.06 ns of setup
  closure, with hold met and every port register in its window. Its post-route round
  (88 instances, 421 nets) and three antenna rounds (366 nets) routed nets again, and some
  came back long, such as the net that a new buf_1 (fanout40517) drives on the worst
  path. Runs 11 and 12 lost more the same way. The next step is to keep the first
  routes: repair the last paths and the electrical misses by resizing only, and put the
  antenna diodes in before detailed routing with enough margin that no reroute follows
  (runs/r14_clock_gates_and_margins.rst).
- Port registers of clk_cap depend on how each global routing routes the clk_cap tree.
  u_capture.beat_data[24] was extracted 0.24 ns after the mean in run 14's first routing,
  and a new global routing of the same repaired database put it 0.70 ns after. The route
  stage therefore moves port registers on its own global routes, just before detailed
  routing.
- The plan clocks the SRAMs about 0.5 ns ahead of their registers. In run 14's final
  database the SRAMs of clk_core lead the registers' mean by 1.19 ns and those of clk_cap
  trail it by 0.09 ns (scripts/check_targets.tcl; run 11: clk_core 1.38 ns). Hold passes
  at the memories, and the five worst setup paths run between registers of u_vectoring.
- DRC density is not checked. The sign-off command runs the kit's density rules only when
  the configuration asks for them, and the block has no metal fill, which the chip adds.
  Run 12 is otherwise clean in the deck.
- Antennas: none for sign-off in runs 12 and 14 after three rounds (run 11: 5 nets), but
  the own antenna check (the kit's deck with diodes counted by layer) finds about 9 gates, 5 of
  them beside the west memory column in run 12 (96 markers). On run 14's GDS it finds 62
  markers. They were not traced to nets, and diodes beside the SRAMs' pins are not added.
- The kit-update ECO: run 13 routed it in full without repair and lost 0.59 ns against
  run 11, more than the 0.4 ns reserve. The ECO now repairs with margins at global
  routing, as the main flow does, and its sign-off configuration reads the synthesized
  netlist with the same replacements (eco/map_netlist.py, commit 931289a), but it has not
  been run again.
- Three control mutants survive, and no test can see them at the block's ports: all
  eleven bench runs pass on hand-mutated copies of each. tests/formal/run.sh proves at
  the sequencer's outputs that the age-mark mutant changes read_initial and diag_init only
  while their enables are low, and that the age-tag mutant shifts the row tags by one
  fixed offset per solve, modulo 6 (sby, abc pdr, 853 s and 704 s). That the rotation and
  vectoring cells ignore those values and use the tags only modulo 1, 2 or 3 is read from
  the RTL, not proved. The back-substitution clock-gate enable stuck at 1 costs power
  only; its proof stayed undecided after 30 minutes, and a bench check would have to
  reach inside the design, which sign-off does not allow.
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
