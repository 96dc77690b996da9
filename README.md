# fpe: feedback-path estimator

`fpe` estimates the delay and frequency response of a linearization controller's
observation path. It captures 2,048 samples of the predistorter output and of the
feedback receiver, fits a 16-tap aligner by QR-RLS with Givens rotations held in
SRAM, solves for the coefficients in a short floating format and sends them over a
valid/ready port. It is one flat block on IHP SG13G2 at 118 MHz with six two-port
SRAMs, an AXI4-Lite register port and three clocks.

![routed layout](runs/r19_routed.png)

## Targets and measured results

The RTL is frozen at commit 77b4b8e, which clears the ready and valid flops of the register
and coefficient ports asynchronously with the synchronized reset, so that each port closes
one edge before the logic behind it is reset (specification, section Resets). The block
with that RTL is not signed off yet. Run 27 (runs/r27_port_reset_rebuild.rst) routed it
with no router violation, and its route stage stopped in its first repair round, so no
final database exists yet. Every layout figure below belongs to the previous RTL (commit
758c321), which differs only in those six flops. The bench figures hold for both RTLs
(a CI run on a clean clone of beeaac9: bench 76 cycles a row and 39,343 a solve, coverage
98.6% of lines and 98.0% of branches, mutants 30 of 30 and 17 of 20).

The previous RTL's block is signed off on run 23 (runs/r23_release_1_0.rst), release 1.0's run:
one `make signoff` from a fresh clone of commit 7251bc1 with an empty build folder, at 8
threads, took the frozen RTL to GDS and views and ended SIGNOFF PASS with 30 checks on
signoff/fpe.toml, and the own checks passed. Its final database and netlist are byte for
byte those of run 19 (runs/r19_rebuild.rst, b4cdc70, SIGNOFF PASS with 29 checks), a
rebuild that had been resumed at later commits, so every frozen figure below is the same
in both; runs/signoff.csv holds run 19's record. The kit-update ECO is not signed off: run
23's ECO part has not run yet, and the figures below come from run 22, the ECO on run 19's
final database (runs/r22_eco_on_run19.rst), on the flow's own extraction, before repair and
after the first resize round; the sign-off command has not run on it yet.

| Target | Specification | Frozen block of RTL 758c321, run 23 (7251bc1), same as run 19 (b4cdc70) | Kit-update ECO on run 19's database, run 22 (b8cfeec) | Source |
|---|---|---|---|---|
| Row throughput | at most 76 cycles a row | 76 | same RTL | bench, run 19's whole sign-off |
| 512-row solve | under 40,000 cycles | 39,343 | same RTL | same |
| Diagonal step | at most 13 cycles | 13 on all 15 steps, asserted in the RTL | same RTL | scripts/check_targets.tcl |
| Setup, extracted, slow corner | met, with about 0.4 ns reserve for the kit update | +0.315 ns (clk_core, u_regressor.landing_bank[2] to row_x[17]), under the reserve | before repair: -1.107 ns, TNS -13.80 ns, a loss of 1.326 ns on the flow's own extraction (+0.219 to -1.107); -0.115 ns after the first resize round, -0.364 ns (TNS -2.50 ns) after the second | runs 23 and 19, sign-off; runs/r22_eco_on_run19.rst |
| Hold, extracted | met at every corner | +0.098 ns at the fast corner (u_capture.fwd_write_data[23] to u_cap_fwd0 A_DIN[23]) | before repair +0.052 ns; after the first round -0.247 ns at clk_cap (u_cap_obs1 inputs) | same |
| Slew and capacitance | within Liberty and SDC limits | within (worst 299.5 fF against 300); clock slew 117.3 ps against 150 | not measured after repair | runs 23 and 19, sign-off |
| Port registers against the mean clock arrival | within 0.5 ns | clk_core 0.225, clk_cap 0.399, clk_axi 0.058 ns | before repair: clk_core 0.322, clk_cap 0.490, clk_axi 0.050 ns (flow's figures) | same |
| SRAM clock lead on the registers' mean | about 0.5 ns, checked as 0.5 +- 0.25 ns per pin | 0.449 to 0.722 ns on all 12 pins | before repair 0.401 to 0.738 ns; after the first round 0.007 ns (u_cap_obs0 B_CLK) and -0.155 ns (u_cap_obs1 A_CLK), outside, from slew buffers at the pins | `make own-checks`, runs 23 and 19 |
| Clock register spread (own check, slow corner) | no target | clk_core 0.825, clk_cap 0.761, clk_axi 0.097 ns (run 17: 1.17, 0.60, 0.10) | before repair: clk_core 0.937, clk_cap 0.896 ns (flow's figures) | `make own-checks`, runs 23 and 19 |
| Routing, DRC, antennas, LVS | clean | router 0; kit DRC deck 3 of 3 (density not checked); antennas pass; LVS 11 of 11 (SRAMs as black boxes) | routed clean after 28 violations left by the route stage; DRC and LVS not run yet | runs 23 and 19, sign-off |
| Power and IR drop | within 2% per rail | 101.1 mW; 0.084% (VDD) | not run | runs 23 and 19 |
| Banned cells after the update | none | 13,850 in the frozen database (by design) | checked by `make eco-banned` | eco/check_banned.tcl |
| Coverage | 90% of lines and branches | 98.5% lines, 97.7% branches | same RTL | runs 23 and 19 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 17 of 20 | same RTL | runs 23 and 19 |
| Crossings, structure, equivalence, gate-level bench | pass | pass; bench 22 of 22 | not run | runs 23 and 19 |
| Scan shift, four-state reset, targets signoff does not measure | pass | pass (16 chains; 13 targets) | not run | `make own-checks`, runs 23 and 19 |
| Placed cells | about 32,000 planned; synthesized at most 1.5 x 64,000 | 60,211 synthesized, 78,213 placed without fill | | runs 23 and 19, `signoff` size |
| Outline | 1.4:1 at a starting utilization of 53%, fixed at RTL freeze | die 2148.00 x 1538.46 um (3,304,612 um2), 53.0% at floorplan, 61.0% final | kept | runs 23 and 19 |
| Coefficient accuracy against float64 | none stated | -73.5 dB on the workload | same RTL | model/accuracy.txt |

The frozen design synthesizes to 60,211 logic cells and places 78,213 cells without fill
(run 19), against the planned 32,000. Each of the fifteen radix-4 Booth multipliers maps
to about 2,400 cells. Two rotation cells stay, because they carry the sixth SRAM and the
76-cycle row.

The fast corner reads the cells at 1.32 V and -40 C and the SRAMs at 1.32 V and -55 C,
which is the kit's only fast SRAM view, in the flow and in sign-off alike. Sign-off reads
the cell Liberty of the installed flow's platform (revision 0.1.3), and the flow reads the
kit's (revision 0.1.4), whose pin capacitance ranges differ.

## Status

Closed: specification, interface and integration documents with the review table;
bit-exact model and float64 accuracy study; schedule generator; full RTL, frozen;
self-checking testbench (twelve runs, every coefficient bit-exact against the model, and
the ports closed from the third edge of a reset at random phases);
constraints by mode; flow from synthesis through detailed routing with 16 scan chains,
antenna repair, fill, GDS and hand-off views; sign-off of the frozen block of the previous RTL (758c321) by one `make
signoff` from a clean clone (run 23 at 7251bc1: SIGNOFF PASS, 30 checks, own checks
passed; the same database as run 19's, which had been resumed at later commits);
kit-update views; the project's own checks (scan shift,
four-state reset simulation and the targets that signoff does not measure); CI with
coverage, about 13 minutes on a clean clone at reduced thread counts (784 s at beeaac9).

Open (signoff/pending lists each sign-off miss with its figure):

- The frozen block with the RTL of 77b4b8e is not signed off. Run 27 built it to its
  detailed routing with no router violation (setup +0.304 ns before detailed routing). Its
  first extraction read setup -0.983 ns at clk_cap and -0.548 ns at clk_core, with 14
  clk_cap port registers beyond 0.45 ns of their clock's mean, and the first resize round's
  incremental global routing ended with congestion (GRT-0116), which stopped the stage.
  The routed rounds now hand such overflow to the detailed router (6e39f23), and the route
  stage is split at detailed routing (f250e15). From route_detailed.odb the detailed
  router cleared the first round's overflow, and the antenna round after it stopped with
  DRT-0352 (congested guides). The route stage's end, the repair, views, sign-off and own
  checks are still to run.

- Release 1.0's run (run 23) has signed off the frozen part only. It started at 7251bc1,
  and its checkout moved to 8ef5ec8 while the frozen part ran (only ECO files and records
  differ). Its ECO part was stopped in the ECO's route stage to free the threads
  for the ECO trials, runs 25 and 26, and resumes with `make signoff-eco` in the same clone.
  The whole run is longer than one working period of the machine.
- Setup on runs 23 and 19 is +0.315 ns, under the 0.4 ns reserve for the kit update, which the
  ECO's own repair must answer. Hold is +0.098 ns at the fast corner, and the worst
  capacitance 299.5 fF against 300.
- Port registers of clk_cap depend on how each global routing routes the clk_cap tree.
  Their leaf nets run about 520 um from the tree's last buffers near the clk_cap pin down
  to the capture registers, across the busy west channel, where a detour moves them by
  tenths of a nanosecond (runs/r18_tree_balance.rst). The route stage moves port
  registers that leave their window.
- The tree stage now inserts about 990 hold cells (run 15: 87), mostly on scan data
  inputs, because halving the spread gives more neighbouring chain flops a small positive
  skew.
- The kit-update ECO is not signed off (signoff/pending keeps run 22's figures). Its script
  replaces the banned cells, keeps the clock nets' routes where no changed cell lies
  within 0.5 um of them, routes only the changed nets on guides from a global routing of
  the whole design in an OpenROAD run of its own, and a check fails on any banned instance
  left. Run 22 (runs/r22_eco_on_run19.rst) ran it on run 19's final database: routed in
  164 minutes at 12 threads, 9,751 untouched nets routed again, 768 of 2,436 clock nets
  with changed wires, and setup -1.107 ns (TNS -13.80 ns) before repair on the updated
  kit. Resizing took it to -0.115 ns in its first round. The same round buffered
  u_cap_obs0 B_CLK and u_cap_obs1 A_CLK, which the update put over the SRAM's 0.595 ns
  slew limit, and their clocks came 0.39 to 0.55 ns later, outside the lead bounds (0.25
  to 0.75 ns). The frozen repair stage, next in the ECO's folder, then stopped with
  GRT-0703 while it removed delay buffers from two SRAM clock tap chains; the stop was
  reproduced on one removal from u_cap_obs1 B_CLK's chain. Run 24
  (runs/r24_eco_memory_clock.rst) tried a stronger tap buffer with a repeater halfway
  along each of the two tap wires, and clock wires held while the changed nets were
  routed. Its first round made u_cap_obs0 B_CLK 1.7 ns late and a moved port register
  leaf 1.6 ns late (hold -1.496 ns), and it was stopped. The ECO now lets the electrical
  repair buffer such a pin and takes delay out of the pin's own tap chain ahead of the
  next round, before the round's incremental global routing, which on run 22's repair
  database brought all four late pins back to 0.40 to 0.42 ns without the router's error
  (routing not run there); u_cap_obs1 A_CLK, whose chain is shared with a register
  branch, gets its tap buffer moved up that chain instead. Runs 24 and 25 had split the
  ECO's repair into an antenna stage and a repair stage, and in both the first round routed
  clock nets with long detours (run 25: 35 mm more wire than run 22 after the same round's
  first pass, u_cap_obs0 B_CLK lead -1.876 ns, setup -3.246 ns). The repair is one session
  again, as in run 22, since d60df8d; that version has not run yet.
- port_reset resets the coefficient port only at tap 0 of a stalled set, with no set
  waiting behind it, and holds test_mode high only through reset entry. A mutant draw with
  `--seed 2` caught 25 of 30 (the bar is 85%). Its survivors include mutant 101, a lost
  reset on commit-state flops in fpe_backsub. The default draw, which sign-off and CI use,
  caught 30 of 30.
- DRC density is not checked. The sign-off command runs the kit's density rules only when
  the configuration asks for them, and the block has no metal fill, which the chip adds.
- The kit's antenna deck read one place differently from OpenROAD in run 17 (not run on run 19). At the input
  of place22667 (sg13g2_buf_4) the deck reads a cumulative ratio of 217.2 where OpenROAD
  reads 106.7 on the same wire, because the deck counts about half of the gate area that
  the cell's LEF gives (0.3146 um2). Sign-off's antenna check passes. The project's own
  checks no longer run the deck, because antennas are a check of the sign-off command.
- Three control mutants survive, and no test can see them at the block's ports: all
  eleven bench runs pass on hand-mutated copies of each. tests/formal/run.sh proves at
  the sequencer's outputs that the age-mark mutant changes read_initial and diag_init only
  while their enables are low, and that the age-tag mutant shifts the row tags by one
  fixed offset per solve, modulo 6 (sby, abc pdr, 853 s and 704 s). That the rotation and
  vectoring cells ignore those values and use the tags only modulo 1, 2 or 3 is read from
  the RTL, not proved. The back-substitution clock-gate enable stuck at 1 costs power
  only; its proof (mutant 98, `tests/formal/run.sh backsub_gate_enable`) stayed undecided
  at sby's 3,600 s timeout with abc pdr when run again at commit bccf7f2, and a bench check would
  have to reach inside the design, which sign-off does not allow.

The design is one flat level, so flat timing across a hierarchy does not apply.

## Tools

The project needs the installed `signoff` command (the project's sign-off: only
SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Use

The test command, which CI runs:

    make ci

CI runs its steps side by side on 15 cores, with six threads for the flow through
placement (`FLOW_THREADS`) and nine cores for the sign-off runs (`SIGNOFF_CORES`). On a
smaller machine, set both in the environment, for example `FLOW_THREADS=2 SIGNOFF_CORES=6
make ci`. Each step's log is written to `build/ci/`.

`make place` builds the placed database under `build/flow/`. `make signoff` runs
`make signoff-frozen`, which builds every stage to GDS and the hand-off views and runs the
sign-off command (signoff/fpe.toml) and the own checks on the frozen block, and then
`make signoff-eco`, which takes the routed design through the kit-update ECO (`make eco`,
`make eco-views`, in `build/eco/`) and runs signoff/fpe_eco.toml, the own checks and the
banned-instance check (`make eco-banned`) on it.
The flow runs at `FLOW_THREADS` threads (8 unless set; run 19 used 10 through global routing and 11 after), and results repeat
exactly only at the same count. A stage is rebuilt only when the content of its inputs
changes. The whole rebuild takes about eight hours. The documents are in `doc/`, the run
records in `runs/`.
