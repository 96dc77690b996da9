# fpe: feedback-path estimator

`fpe` estimates the delay and frequency response of a linearization controller's
observation path. It captures 2,048 samples of the predistorter output and of the
feedback receiver, fits a 16-tap aligner by QR-RLS with Givens rotations held in
SRAM, solves for the coefficients in a short floating format and sends them over a
valid/ready port. It is one flat block on IHP SG13G2 at 118 MHz with six two-port
SRAMs, an AXI4-Lite register port and three clocks.

![routed layout](runs/r27_routed.png)

## Targets and measured results

The RTL is frozen at commit 77b4b8e. The frozen block is signed off on run 27
(runs/r27_port_reset_rebuild.rst): a fresh clone with an empty build folder, built by
`make views FLOW_THREADS=12` with the flow of commit ce131da (the route stage's earlier
starts stopped on faults of its scripts, each fixed before ce131da), then
`signoff run signoff/fpe.toml -j 11 --record`: SIGNOFF PASS with 29 checks, and
`make own-checks` passed on the same database. runs/signoff.csv holds run 27's figures.
Every figure in the frozen column below comes from run 27.

The kit-update ECO is not signed off. Its runs so far (runs 22 to 26) took the final
database of run 19, the previous RTL's block (758c321, signed off on runs 19 and 23), and
it has not run on run 27's database. The ECO column gives run 22's figures, on the flow's
own extraction, before repair and after the first resize round; the sign-off command has
not run on it.

| Target | Specification | Frozen block, RTL 77b4b8e, run 27 (ce131da) | Kit-update ECO on run 19's database (RTL 758c321), run 22 (b8cfeec) | Source |
|---|---|---|---|---|
| Row throughput | at most 76 cycles a row | 76 | same schedule | bench, run 27's sign-off |
| 512-row solve | under 40,000 cycles | 39,343 | same schedule | same |
| Diagonal step | at most 13 cycles | 13 on all 15 steps, asserted in the RTL | same schedule | scripts/check_targets.tcl, run 27 |
| Setup, extracted, slow corner | met, with about 0.4 ns reserve for the kit update | +0.044 ns (clk_cap, cap_data[19] to u_capture.beat_data[19]), far under the reserve; +1.382 ns at the typical corner | before repair: -1.107 ns, TNS -13.80 ns, a loss of 1.326 ns on the flow's own extraction (+0.219 to -1.107); -0.115 ns after the first resize round, -0.364 ns (TNS -2.50 ns) after the second | run 27, sign-off; runs/r22_eco_on_run19.rst |
| Hold, extracted | met at every corner | +0.074 ns at the fast corner (u_vectoring.r_new[24] to g_cell[1] B_DIN[24]), +0.171 ns at the slow corner | before repair +0.052 ns; after the first round -0.247 ns at clk_cap (u_cap_obs1 inputs) | same |
| Slew and capacitance | within Liberty and SDC limits | within (worst 298.7 fF against 300; worst data slew 0.530 ns at u_cap_obs1 B_ADDR[2] against 0.595); clock slew 83.8 ps against 150 | not measured after repair | run 27, sign-off |
| Port registers against the mean clock arrival | within 0.5 ns | clk_core 0.213, clk_cap 0.278, clk_axi 0.075 ns (slow corner; no register outside at any corner) | before repair: clk_core 0.322, clk_cap 0.490, clk_axi 0.050 ns (flow's figures) | same |
| SRAM clock lead on the registers' mean | about 0.5 ns, checked as 0.5 +- 0.25 ns per pin | 0.383 to 0.717 ns on all 12 pins | before repair 0.401 to 0.738 ns; after the first round 0.007 ns (u_cap_obs0 B_CLK) and -0.155 ns (u_cap_obs1 A_CLK), outside, from slew buffers at the pins | `make own-checks`, run 27 |
| Clock register spread (own check, slow corner) | no target | clk_core 0.817, clk_cap 0.751, clk_axi 0.113 ns | before repair: clk_core 0.937, clk_cap 0.896 ns (flow's figures) | `make own-checks`, run 27 |
| Routing, DRC, antennas, LVS | clean | router 0; kit DRC deck 3 of 3 (862 rules, density not checked); antennas pass; LVS 11 of 11 (SRAMs as black boxes) | routed clean after 28 violations left by the route stage; DRC and LVS not run yet | run 27, sign-off |
| Power and IR drop | within 2% per rail | 101.9 mW on the workload; 0.094% (VDD), 0.085% (VSS) | not run | run 27, sign-off |
| Banned cells after the update | none | not counted on run 27's database (run 19's had 13,850, by design) | checked by `make eco-banned` | eco/check_banned.tcl |
| Coverage | 90% of lines and branches | 98.6% lines, 98.0% branches | RTL 758c321: 98.5% lines, 97.7% branches (runs 19 and 23) | run 27, sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 17 of 20 | RTL 758c321: 30 of 30, 17 of 20 (runs 19 and 23) | run 27, sign-off |
| Crossings, structure, equivalence, gate-level bench | pass | pass; gate-level bench 24 of 24 | not run | run 27, sign-off |
| Scan shift, four-state reset, targets signoff does not measure | pass | pass (16 chains, 6,936 flops; 13 targets) | not run | `make own-checks`, run 27 |
| Placed cells | about 32,000 planned; synthesized at most 1.5 x 64,000 | 60,229 synthesized (60,213 as sign-off counts them), 78,640 placed without fill | | run 27, sign-off |
| Outline | 1.4:1 at a starting utilization of 53%, fixed at RTL freeze | die 2148.00 x 1538.46 um (3,304,612 um2), 53.0% at floorplan, 61.2% final | kept | run 27 |
| Coefficient accuracy against float64 | none stated | -73.5 dB on the workload | same | model/accuracy.txt |

The frozen design synthesizes to 60,229 cells and places 78,640 cells without fill
(run 27), against the planned 32,000. Each of the fifteen radix-4 Booth multipliers maps
to about 2,400 cells. Two rotation cells stay, because they carry the sixth SRAM and the
76-cycle row.

The fast corner reads the cells at 1.32 V and -40 C and the SRAMs at 1.32 V and -55 C,
which is the kit's only fast SRAM view, in the flow and in sign-off alike. Sign-off reads
the cell Liberty of the installed flow's platform (revision 0.1.3), and the flow reads the
kit's (revision 0.1.4), whose pin capacitance ranges differ.

## Status

Closed: specification, interface and integration documents with the review table;
bit-exact model and float64 accuracy study; schedule generator; full RTL, frozen at
77b4b8e; self-checking testbench (twelve runs, every coefficient bit-exact against the
model, and the ports closed from the third edge of a reset at random phases); constraints
by mode; flow from synthesis through detailed routing with 16 scan chains, antenna repair,
fill, GDS and hand-off views; sign-off of the frozen block of 77b4b8e on run 27 (flow at
ce131da: SIGNOFF PASS, 29 checks, own checks passed); kit-update views; the project's own
checks (scan shift, four-state reset simulation and the targets that signoff does not
measure); CI with coverage, 376 s on a clean clone of 01e08f4 at FLOW_THREADS 4 and
signoff -j 8 (784 s at beeaac9 at FLOW_THREADS 2 and -j 3).

Open (signoff/pending lists each sign-off miss of the kit-update ECO with its figure):

- No release run exists for RTL 77b4b8e. Run 27 was built by `make views` and signed off
  by the sign-off command and `make own-checks` run by hand in the same clone, not by one
  `make signoff` from a clean clone. Release 1.0's run (run 23, 7251bc1) signed off the
  previous RTL's frozen block, and its ECO part did not run to its end. A whole release
  run, frozen part and ECO part, takes longer than one working period of the machine.
- Setup on run 27 is +0.044 ns at the slow corner, far under the 0.4 ns reserve for the kit
  update, which the ECO's own repair must answer. Hold is +0.074 ns at the fast corner,
  and the worst capacitance 298.7 fF against 300.
- The capture registers of cap_data[16] to [31] sit about 500 um below the clk_cap tree's
  buffers, and their clock buffers sit beside them at the end of long unrepeated clock
  wires. On run 27's routed database (route.odb) those wires gave 1.18 to 1.47 ns of slew
  at the buffers' inputs at the slow corner, and the registers came 0.47 to 0.84 ns after
  the clock's mean. The repair rounds brought them into the window by hanging those buffers
  from the top two levels of the tree, which lengthens the wires: on the final database the
  slew at those three buffers' inputs is 0.95, 0.95 and 0.54 ns at the slow corner, from
  drivers 650 to 790 um away (views' extraction, read in a session of its own; sign-off's
  clock slew at the registers, at the typical corner, is 83.8 ps against 150). Sign-off's worst setup
  path ends at one of them (cap_data[19], whose input also carries three hold delay cells).
  A repeater on each wire was tried only on wire estimates (runs/r27_port_reset_rebuild.rst)
  and is not in the flow.
- The tree stage inserts many hold cells (run 27: 848, run 19: about 990, run 15: 87), mostly on scan data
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
- The kit's antenna deck read one place differently from OpenROAD in run 17 (not run on runs 19 or 27). At the input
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
The flow runs at `FLOW_THREADS` threads (8 unless set; run 27 used 12), and results repeat
exactly only at the same count. A stage is rebuilt only when the content of its inputs
changes. The whole rebuild takes about eight hours. The documents are in `doc/`, the run
records in `runs/`.
