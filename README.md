# Teaberry-CMU

Teaberry-CMU is a checksum-verified matrix tile for block floating-point INT8 operands, implemented flat on ASAP7 at
1.06 GHz. An 8 x 4 weight-stationary systolic array with a fifth checksum column multiplies activation rows by weight
tiles, FP32 partial tiles accumulate in ten two-port SRAMs, and every output row and column is checked against the
checksum column and a checksum activation row before it leaves. A row that fails is recomputed from the retained
activations, and faults are reported on a port in the safety island's clock domain.

![run 09, the routed and filled block](runs/layout.png)

## Status

The frozen design passes sign-off but is **not signed off** as a whole: run 09, `make signoff` on a clean checkout of
commit cf76dba (RTL of 51b0d9b), gives SIGNOFF PASS for signoff/teaberry.toml with 29 checks passed
(runs/09-clean-closure.rst), but the project's own IR sweep across bump offsets is now found to miss. Its earlier
passes left the SRAMs' power out (below).

The kit update's ECO on run 09's database passes sign-off but is **not signed off** as a whole either: run 10, `make
eco` at f9a4b00 with its sign-off and own checks from the scripts up to c10cd97, gives SIGNOFF PASS for
signoff/teaberry_eco.toml with 30 checks passed and no banned cell, and meets every target under the new RC except the
same IR sweep (runs/10-kit-update-eco.rst).

Release 1.0 is **not yet made**: `make signoff` now builds the frozen block, its ECO and both sets of hand-off views in
one run, but that run has not yet completed from a clean checkout, and `signoff run --release` has not run on either
configuration. The figures below come from sign-off's own extraction in the runs named.

| target | specification | frozen database (run 09) | kit update ECO (run 10, new RC) |
|---|---|---|---|
| core clock | 1.06 GHz (943 ps) at SS, 0.63 V, 100 C | func WNS +30.3 ps, TNS 0; TT +157.0 ps, FF +222.6 ps | func WNS +23.9 ps, TNS 0; TT +152.0 ps, FF +210.0 ps |
| hold | no miss at SS, TT or FF | +20.9 ps SS, +7.9 ps TT, +0.8 ps FF, func and shift | +26.0 ps SS, +12.3 ps TT, +4.8 ps FF, func and shift |
| safety clock | 250 MHz, asynchronous | setup met | setup met |
| scan shift mode | no miss | setup +627 ps (SS); hold as func | setup +612 ps (SS); hold as func |
| transition | 0.32 ns on data pins, 60 ps on clock pins at TT | worst 0.274 ns (SS); clock 34.5 ps | worst 0.276 ns (SS); clock 35.2 ps |
| clock tree | port registers within 47 ps of the mean arrival | clk skew 78.8 ps (SS), 50.9 ps (FF), mean 355.8 ps (SS); worst group `wgt_*` +22.2 ps | clk skew 78.7 ps (SS), 49.5 ps (FF), mean 361.4 ps (SS); worst group `wgt_*` +24.6 ps |
| throughput | a 256-row pass in 257 cycles | 257.0 cycles (`FIGURE pass_cycles`) | 257 cycles (sign-off's bench run) |
| latency | accumulator read to result port at most 14 cycles | 12 to 14, asserted in every bench run | as frozen |
| SLVT share | at most 25% of cells | 11.41% of 111,492 cells | 11.30% of 114,160 cells |
| outline | rectangle 1.5:1, utilization 53%, die 40,300 to 40,900 um2 | die 247.10 x 164.16 um (40,565 um2, 1.505:1), 53.45% placed, 57.3% routed | same outline; 59.45% routed |
| keep-out | northeast, no cells, no routing below M6 | 0 cells, 0 routed shapes below M6 | 0 cells, 0 routed shapes below M6 |
| pin edges | streams west, results east, safety port north west of the keep-out | 417 of 417 ports | 417 of 417; sign-off's frozen check: 0 port, pin, pin order or outline changes |
| routing | signals on M1 to M7, no overflow, no DRC marker | 518,898 um; 0 router markers; DRC deck 0 | 525,190 um; 0 router markers; DRC deck 0 |
| LVS | clean | passed (metal traced to the cells' pins; the kit has no LVS deck) | passed, as frozen |
| power | on the workload | 167.7 mW at TT | 169.3 mW at TT |
| static IR drop | 2.5% per rail at every bump offset, 4 mW per SRAM | sign-off at the anchored bumps VDD 1.85%, VSS 1.84%; bump offsets **up to 3.90% VDD, 2.68% VSS** (3 offsets, open) | anchored VDD 1.86%, VSS 1.84%; bump offsets **up to 3.79% VDD, 2.70% VSS** (2 offsets, open) |
| size | 100,000 cells at most (the specification's planned size at C = 4, see "Size") | 100,036 cells after synthesis | the frozen synthesized netlist, proved equivalent |
| scan | 15 core chains and one safety chain, no mixed domains | 16 chains of 33 to 1,209 flip-flops, all flushed in the shift simulation | all 16 flushed |
| reset | no control output unknown after reset (four-state) | RTL and routed netlist: the 6 control outputs known | routed netlist: the 6 control outputs known |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | passed (same RTL) |
| coverage | 90% of lines and branches | 100% lines, 99.3% branches | as frozen |
| kit update | no banned cell, every target met under the new RC | not applicable | 0 banned cells; 36,621 replaced; 2,678 cells added, 10 removed, 36,944 resized, 14,431 moved, 85,736 nets routed again |

The hand-off views' arcs against the block's own STA are in doc/integration.rst ("Timing views").

## Open items

- **IR drop at every bump offset** (signoff/pending, `ir_bump_offsets`), on both databases. Up to run 10 the sweep
  (flow/ir_offsets.tcl) set each SRAM's power as a difference to its Liberty power, but PSM leaves the macros' Liberty
  power out at the slow corner, so the SRAMs counted for half their power or less: its total was 137 mW on run 09's
  routed database where the logic alone draws 153.5 mW, and 68.3 mW on the placed one with 38 mW of logic. Its passes (2.17% on the placed database, 2.37% routed) and the ECO's
  2.55% are void. With each SRAM set to the whole 4 mW, the logic at an input activity of 0.2 and the slow corner,
  the worst offsets tried give 3.90% on VDD and 2.68% on VSS (run 09, 3 offsets) and 3.79% and 2.70% (run 10's ECO,
  2 offsets), at the exponent register file on the west edge. The full sweep with the corrected script has not run.
  Sign-off's own drop at the anchored bumps, with the workload's power, is 1.85% and 1.86%. A trial sweep with the
  workload's own gate-level activity did not match sign-off's power (108.5 mW against 169.3 mW at TT) and was not
  adopted. Power recovery in the ECO was tried and stopped as too slow for what it changed.
- **IR with the SRAMs at their Liberty power** (`ir_sram_liberty_power`, listed): the register files read 5.86 mW each
  on a routed database, above the requirement's 4 mW, so this variant gives more than the 4 mW sweep.
- **`scan_out` after reset** (`reset_scan_out`, listed): in the routed netlists 12 of the 16 `scan_out` bits are
  unknown after reset, because their chains end on flip-flops without reset. The RTL ties `scan_out` to 0, so only the
  netlist shows it. In func mode `scan_out` carries no meaning.
- **Release 1.0**: the clean-checkout `make signoff` with the ECO and both `signoff run --release` runs are still to
  come.
- Known limitation of this release: a fourth read-back request between the first and last weight beats of one tile
  hangs the weight stream for good (Teaberry-CMU interface, "Configuration packet"). The host must keep to three.
- The timing views' clock-to-output arcs carry the longest path only: at the fast corner the ECO's model reads
  351.1 ps for `res_tvalid` against 273.2 ps for the block's shortest path. Hold at the receivers of the outputs must
  be checked flat or with that difference taken off (doc/integration.rst).
- Hold at FF is +0.8 ps on the frozen database, on the first flip-flop of a scan chain behind its `scan_in` port.
- The route stage's cell move for abutting pairs under M1 markers, its delay cells at hold endpoints and its retry after
  a pin without an access point have not yet run on this block; the ECO's route stage ran only its repair and a second
  route.

## RTL freeze

The RTL (rtl/ and the SRAM models in macros/) is frozen at commit 51b0d9b. A later change to it needs a reason from a
report, a review row or a failing test, named in its commit. CI runs coverage from the freeze on.

## Documents

- doc/plan.rst: the specification (number formats, passes, checks, recompute, units, latency, memories, clocking,
  floorplan, power).
- doc/interface.rst: ports, packets, flags, fault records, ordering and resets, sufficient to verify from.
- doc/design_review.rst: the review of the plan, each finding with its fix and the test or run that covers it.
- runs/: the run table and a record of each run that decided something.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top `teaberry` |
| macros/ | simulation models of the four SRAM macros, written from their LEF pins |
| model/ | bit-exact reference model (Python) and its unit tests |
| tests/ | top-level testbench, unit testbenches, generated cases (tests/cases, with their generator), fault tests |
| constraints/ | SDC for the func and shift modes and for the flow |
| flow/ | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| signoff/ | sign-off configuration, the locked limits and the list of open items |
| scripts/ | the project's own checks, the sign-off sequence and the CI sequence |
| eco/ | the kit update's ECO: the kit change, the cell replacements and the macro check |
| doc/ | specification, interface, design review and integration notes |
| runs/ | the run table, run records with report excerpts, the layout picture and sign-off's recorded figures |

## Tools

The flow needs OpenROAD-flow-scripts ($FLOW_HOME) with its asap7 platform, Yosys with read_slang, OpenROAD, Verilator,
Python 3 with pytest, and the `signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts as
signed off.

## Use

The test command is `make ci` (CI runs it through `bash .ci/run`, which installs what it needs first). It runs the
model's unit tests, checks that the cases match their generator, runs the four-state reset simulation in Icarus
(scripts/reset_xsim.sh) and its bad-input copy, runs `signoff run signoff/teaberry.toml --only
lock,design,bench,mutants,coverage`, the flow through global placement, `signoff run --early` on the placed database,
the floorplan and scan checks (scripts/check_floorplan.tcl), the scan shift simulation through every chain
(scripts/scan_shift_sim.sh), and the check that the two exponent adders share no cell (scripts/check_exp_copies.tcl)
with its bad-input copy. The design is one level, so flat timing across a hierarchy does not apply. CI places the
block without the timing- and routability-driven modes (which alone took 33 minutes), because its checks read
structure and location only; timing is judged on `make signoff`'s placement. The sequence took 14.6 minutes through
`bash .ci/run` with an empty HOME on a clean checkout of c499aa5, and 14.5 minutes on one of c464e40 while a flow run
shared the machine.

`make signoff` builds the block from synthesis to GDS in build/teaberry and then runs scripts/signoff.sh: the whole
`signoff` run of the frozen database beside the project's own checks on it (floorplan, keep-out and scan targets,
SLVT share, clock skew and port registers, exponent adder copies, scan shift, four-state reset on the RTL and on the
routed netlist, IR drop at every bump offset, hand-off views), then the kit update's ECO in build/eco, then the ECO's
whole `signoff` run beside the same checks on its database. Both sign-off runs record their figures in
runs/signoff.csv, and `RELEASE=1` applies the release bars. Checks with a row in signoff/pending run and count as open.
It takes about five and a half hours on 14 threads and runs outside CI.

`bash scripts/reset_gate_xsim.sh DATABASE` runs the four-state reset bench on the netlist of a database in Icarus, with
cell models from the slow-corner Liberty. Their flip-flops load D only on a rise from a known low clock (or from the
start of the run) and go to X where D differs on any other rising edge. The verdict is on the six control outputs;
`--scan-out` judges `scan_out` instead, and with `--mutant` the core reset is tied off at the data logic of the
activation input's ready register, and `act_tready` must come out unknown. Each run takes under a minute.

| target | what it does |
|---|---|
| `make cases` | regenerates tests/cases from the model |
| `make bench` | the top-level testbench through `signoff` |
| `make synth`, `floorplan`, `gpl`, `place`, `cts`, `grt`, `route`, `finish` | the flow up to each stage, in build/teaberry |
| `make route_fix` | the route stage's repair on the extraction and marker clearing, on the routed database in a session of its own |
| `make signoff` | the flow to GDS, the ECO, both sign-off runs, the project's own checks and the views of both databases |
| `make eco` | the kit update's ECO on the routed block, in build/eco, with the banned-cell and macro checks |
| `make views` | hand-off views of a routed database (VIEWS_DB, VIEWS_DIR) in build/views/frozen: GDS, LEF, Liberty for each corner from the model constraints, netlist, SPEF, SDC, and the arcs against the block's STA |
| `make ir_estimate`, `make ir_offsets`, `make eco_ir_offsets` | the IR estimate on the floorplan, and at every bump offset on the routed frozen or ECO database (TEABERRY_IR_SRAM=fixed or liberty) |
| `make picture` | the layout picture runs/layout.png from a database (PICTURE_ODB) |
