# Teaberry-CMU

Teaberry-CMU is a checksum-verified matrix tile for block floating-point INT8 operands, implemented flat on ASAP7 at
1.06 GHz. An 8 x 4 weight-stationary systolic array with a fifth checksum column multiplies activation rows by weight
tiles, FP32 partial tiles accumulate in ten two-port SRAMs, and every output row and column is checked against the
checksum column and a checksum activation row before it leaves. A row that fails is recomputed from the retained
activations, and faults are reported on a port in the safety island's clock domain.

![run 18, the routed and filled release 1.1 database](runs/layout.png)

## Status

Release 1.1 is the released design: commit 887f1c3, built and signed off by run 18
(runs/18-release-1.1-signoff.rst). RTL 1.1 drops a read-back request that would hang the weight stream, counts it in
the next read-back word, and gates every `scan_out` port with `scan_en`. It is applied as a functional ECO on release
1.0's kit-update database (`make fix`): a patch of only the changed logic, then the route stage's repair on the
routed extraction, with every signal net routed again along the guides kept from the kit update, because with the
untouched wires kept the router did not converge (runs 13, 14 and 16). `signoff run signoff/teaberry_fix.toml
--release` gives SIGNOFF PASS on the 1.1 database with the locked limits: 31 checks passed, among them equiv against
a resynthesis of RTL 1.1, gatesim, lvs, drc, slack, clocks, electrical, frozen (0 port, pin, pin order or outline
changes against release 1.0's kit-update database) and the record check (20 of 20 figures within 2% of release 1.0's
kit-update figures). The read-back runs that hang on release 1.0's RTL pass on RTL 1.1, on its resynthesized netlist
and on the routed 1.1 netlist in sign-off's gate-level runs. The first routed 1.1 database (run 17, at 79cd098)
failed sign-off's electrical check on one item, the 16 `scan_out` ports, whose new gates drove them with no buffer
between; 887f1c3 puts each gate ahead of the port buffer of release 1.0's stitch
(runs/17-release-1.1-first-database.rst). doc/releases.rst lists the releases.

The design is **not signed off as a whole**: the project's own checks pass on the 1.1 database except
`ir_offsets_sram_liberty`, which stays listed (see "Open items"). A functional ECO cannot close it, because the
grid and the pad feed at the exponent register file set it.

Release 1.0 is commit 00274ee (run 12, runs/12-release-1.0.rst): signoff/teaberry.toml on the frozen database and
signoff/teaberry_eco.toml on the kit-update database, SIGNOFF PASS each, with `scan_out` partly unknown after reset
in their routed netlists and the same IR item listed. Release 1.1's `make signoff` builds release 1.0's databases
with release 1.0's own files; run 15 rebuilt them on another machine at 14 threads, and the kit-update database,
24 bytes apart from run 12's, was signed off again with release 1.0's configuration before the patch (run 16).

The frozen column is run 12's, whose figures equal run 09's (`make signoff` on a clean checkout of cf76dba, RTL of
51b0d9b; runs/09-clean-closure.rst). The kit-update column is run 12's (runs/12-release-1.0.rst). The release 1.1
column is run 18's at 887f1c3. The figures come from sign-off's own extraction, and the IR drop at every bump offset
from the project's sweep on sign-off's power (run 11's method, runs/11-ir-offsets.rst).

| target | specification | frozen database (run 12, as run 09) | kit update ECO (run 12, new RC) | release 1.1 (run 18, new RC) |
|---|---|---|---|---|
| core clock | 1.06 GHz (943 ps) at SS, 0.63 V, 100 C | func WNS +30.3 ps, TNS 0; TT +157.0 ps, FF +222.6 ps | func WNS +25.6 ps, TNS 0; TT +152.0 ps, FF +209.2 ps | func WNS +13.5 ps, TNS 0; TT +135.8 ps, FF +202.3 ps |
| hold | no miss at SS, TT or FF | +20.9 ps SS, +7.9 ps TT, +0.8 ps FF, func and shift | +25.8 ps SS, +12.3 ps TT, +4.0 ps FF, func and shift | +26.7 ps SS, +12.5 ps TT, +4.2 ps FF, func and shift |
| safety clock | 250 MHz, asynchronous | setup met | setup met | setup met |
| scan shift mode | no miss | setup +627 ps (SS); hold as func | setup +612 ps (SS); hold as func | setup +609 ps (SS); hold as func |
| transition | 0.32 ns on data pins, 60 ps on clock pins at TT | worst 0.274 ns (SS); clock 34.5 ps | worst 0.276 ns (SS); clock 35.1 ps | worst 0.305 ns (SS); clock 35.3 ps |
| clock tree | port registers within 47 ps of the mean arrival | clk skew 78.8 ps (SS), 50.9 ps (FF), mean 355.8 ps (SS); worst group `wgt_*` +22.2 ps | clk skew 78.7 ps (SS), 49.5 ps (FF), mean 361.4 ps (SS); worst group `wgt_*` +24.7 ps | clk skew 78.0 ps (SS), 49.0 ps (FF), mean 362.6 ps (SS); worst group `wgt_*` +24.4 ps |
| throughput | a 256-row pass in 257 cycles | 257.0 cycles (`FIGURE pass_cycles`) | 257 cycles (sign-off's bench run) | 257 cycles (sign-off's bench run) |
| latency | accumulator read to result port at most 14 cycles | 12 to 14, asserted in every bench run | as frozen | 12 to 14, asserted in every bench run of RTL 1.1 |
| SLVT share | at most 25% of cells | 11.41% of 111,492 cells | 11.30% of 114,160 cells | 11.29% of 114,369 cells |
| outline | rectangle 1.5:1, utilization 53%, die 40,300 to 40,900 um2 | die 247.10 x 164.16 um (40,565 um2, 1.505:1), 53.45% placed, 57.3% routed | same outline; 59.45% routed | same outline; 59.53% routed |
| keep-out | northeast, no cells, no routing below M6 | 0 cells, 0 routed shapes below M6 | 0 cells, 0 routed shapes below M6 | 0 cells, 0 routed shapes below M6 |
| pin edges | streams west, results east, safety port north west of the keep-out | 417 of 417 ports | 417 of 417; sign-off's frozen check: 0 port, pin, pin order or outline changes | 417 of 417; sign-off's frozen check against the kit-update database: 0 port, pin, pin order or outline changes |
| routing | signals on M1 to M7, no overflow, no DRC marker | 518,898 um; 0 router markers; DRC deck 0 | 525,198 um; 0 router markers; DRC deck 0 | 531,990 um; 0 router markers; DRC deck 0 |
| LVS | clean | passed (metal traced to the cells' pins; the kit has no LVS deck) | passed, as frozen | passed, as frozen |
| power | on the workload | 167.7 mW at TT | 169.3 mW at TT | 169.4 mW at TT |
| static IR drop | 2.5% per rail at every bump offset, 4 mW per SRAM | sign-off at the anchored bumps VDD 1.85%, VSS 1.84% (each SRAM 4 mW above its Liberty power); every bump offset 1.46% VDD, 1.44% VSS | anchored VDD 1.86%, VSS 1.84%; every bump offset 1.46% VDD, 1.45% VSS | anchored VDD 1.86%, VSS 1.84%; every bump offset 1.46% VDD, 1.45% VSS (each SRAM at 4 mW) |
| size | 100,000 cells planned (the specification's size at C = 4, see "Size"); sign-off's bar is 1.5 times that | 100,036 cells after synthesis | the frozen synthesized netlist, proved equivalent | 100,211 cells after synthesis of RTL 1.1, proved equivalent |
| scan | 15 core chains and one safety chain, no mixed domains | 16 chains of 33 to 1,209 flip-flops, all flushed in the shift simulation | all 16 flushed | 16 chains of 33 to 1,250 flip-flops, all flushed |
| reset | no control output unknown after reset (four-state) | RTL and routed netlist: the 6 control outputs known | routed netlist: the 6 control outputs known | routed netlist: the 6 control outputs and all 16 `scan_out` known |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | passed (same RTL) | 30 of 30, 20 of 20 |
| coverage | 90% of lines and branches | 100% lines, 99.3% branches | as frozen | 100% lines, 99.3% branches |
| kit update | no banned cell, every target met under the new RC | not applicable | 0 banned cells; 36,621 replaced; 2,678 cells added, 10 removed, 36,944 resized, 14,431 moved, 85,735 nets routed again | 0 banned cells; against the kit-update database 226 cells added, 17 removed, 17 resized, 5 moved, 42,994 nets with changed wires (every signal net routed again) |

The hand-off views' arcs against the block's own STA are in doc/integration.rst ("Timing views").

## Open items

- **IR at the bump offsets with the SRAMs as sign-off counts them** (`ir_offsets_sram_liberty`, listed): with each
  SRAM 4 mW above its Liberty power (9.84 mW for the exponent register file, against the requirement's 4 mW), the
  worst offsets give 3.10% on VDD and 2.89% on VSS on the release 1.1 database (run 18) and 3.10% on VDD and 2.89% on VSS on both release
  1.0 databases (runs 11 and 12), at the exponent register file on the west edge. Closing it needs a denser grid or a
  pad column over the west SRAM column, a change to the frozen floorplan and grid, which a functional ECO does not
  make. Release 1.1 is not signed off as a whole for that reason.
- **The ECO routes every signal net again.** With the untouched wires kept, the router's count stopped falling at
  1,585 markers (run 14), where 45 of the 196 new cells stand in one 10 um window at 76% cell area
  (runs/14/new_cell_density.txt); one site of padding around each new cell did not spread them (run 15's probe). So
  both stages of the ECO destroy every signal wire and route it again along its kept guide, which converges to 0
  violations (runs 16 to 18). Sign-off's frozen figures therefore count 42,994 nets with changed wires against release
  1.0's kit-update database, not hundreds; the cells changed are hundreds (226 added, 17 removed, 17 resized, 5
  moved).
- The swap of each `scan_out` gate with its port buffer is made in the ECO's second stage, not in the patch, so that
  the first stage's routed database of run 16 could be kept (runs/17-release-1.1-first-database.rst). A patch that
  does it from the start is the same netlist but has not run.
- In the same session as a full detailed route, the route stage's repair followed by a second route stopped with a
  segmentation fault in the router's pin access (run 16); the cause is not known. The ECO's second stage therefore runs
  in a session of its own.
- Before the repair, on the routed extraction with the flow's constraints, `scan_out` paths missed setup by up to 220
  ps through their new gates, whose second input comes from the scan enable's buffer tree, and four pins of the
  patch's drop logic had transitions up to 460 ps (runs 16 to 18). The global route's estimate had shown -8.1 ps at
  worst. Why the estimate missed them by so much is not known. In sign-off's modes `scan_en` is held in func, and
  shift mode has +609 ps.
- The kit update's database, rebuilt at 14 threads on another machine (run 15), differs from run 12's by 24 bytes,
  although its netlist and every figure of its stage equal run 12's; the cause is not known. Release 1.0's
  configuration signs it off (run 16's identity part, runs/16/identity_signoff.txt). Release 1.0's flow
  repeats bit for bit (runs 09, 12 and 15).
- **Release 1.0's `make signoff` ran in two pieces** (run 12), and release 1.1's parts ran over three sessions at
  three commits (runs 16 to 18): rel1.0, identity and fix_synth at 2085824, fix, sign-off and checks at 887f1c3, whose
  changes leave the inputs of the earlier parts as they were. No single uninterrupted `make signoff` has run.
- The timing views' shortest-path arcs are a second timing group flagged `min_delay_flag` beside each output's
  longest, and a `_min` library of their own. OpenSTA and OpenROAD keep only the first group between two pins, so they
  need the `_min` library read with `read_liberty -min`; how other timers read the flagged group is not checked.
- The `wgt_tready` bound of 2400 cycles assumes at most one row per tile that fails its first check (Teaberry-CMU
  interface, "Flow control"); each further failing row adds 16P + 295 cycles.
- In CI's draw of mutants in the modules of the read-back change, one mutant falls on a changed line (caught);
  other seeds, tried by hand, put 10 on changed lines and caught 9, the survivor a stuck readback hold that no output
  shows. Across seeds 1 to 7 the draw in those modules ranges down to 25 of 30 because of older drain logic.
- The unit benches, among them the weight input's bench of the drop rule (tests/unit/wgt_input_tb.sv), run in CI
  but not in sign-off.
- Hold at FF is +0.8 ps on release 1.0's frozen database and +4.2 ps on release 1.1's, on the first flip-flop of a
  scan chain behind its `scan_in` port.
- The route stage's cell move for abutting pairs under M1 markers ran only in run 14, on a routing that did not
  converge (8 and 5 cells moved by one site; M1 markers 71 before, 93 after round 1), so whether it clears M1
  markers on this block is not shown. Its retry after a pin without an access point ran four times in run 14 on
  cells that the patch did not touch, and each rerun reached the pins (runs/14/fix_stage_route.txt). Its delay cells
  at hold endpoints found nothing to do in run 12's ECO and in runs 14 and 16 to 18.
- The fresh-build stitch's port buffer after each `scan_out` gate has run through CI's placement and scan checks
  only; no fresh build has been routed and signed off with it.

## RTL freeze

The RTL (rtl/ and the SRAM models in macros/) is at version 1.1. Version 1.0 was frozen at commit 51b0d9b, and 1.1
changes it for two reasons only: a read-back request could hang the weight stream, and `scan_out` was unknown after
reset in the routed netlists. A later change needs a reason from a report, a review row or a failing test, named in
its commit. CI runs coverage from the freeze on.

## Documents

- doc/plan.rst: the specification (number formats, passes, checks, recompute, units, latency, memories, clocking,
  floorplan, power).
- doc/interface.rst: ports, packets, flags, fault records, ordering and resets, sufficient to verify from.
- doc/design_review.rst: the review of the plan, each finding with its fix and the test or run that covers it.
- doc/releases.rst: the releases, their commits and the runs that signed them off.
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
| scripts/ | the project's own checks, the sign-off sequence, the CI sequence, and the counts of run records (router markers, new cells by window) |
| eco/ | the functional ECO of release 1.1 (the patch, its placement and routing stage) and the macro check; release 1.0's kit update is at 00274ee |
| doc/ | specification, interface, design review and integration notes |
| runs/ | the run table, run records with report excerpts, the layout picture and sign-off's recorded figures |

## Tools

The flow needs OpenROAD-flow-scripts ($FLOW_HOME) with its asap7 platform, Yosys with read_slang, OpenROAD, Verilator,
Python 3 with pytest, and the `signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts as
signed off.

## Use

The test command is `make ci` (CI runs it through `bash .ci/run`, which installs what it needs first). It runs the
model's unit tests, checks that the cases match their generator, runs the IR offset table (scripts/ir_table.py) on
its passing, over-limit and incomplete cases, and runs the four-state reset simulation in Icarus
(scripts/reset_xsim.sh) and its bad-input copy. The flow through global placement then runs beside `signoff run
signoff/teaberry.toml --only lock,design,bench,mutants,coverage`, a second draw of mutants in the modules of the
read-back change (signoff/teaberry_readback_mutants.toml) and the unit benches of tests/unit
(scripts/unit_benches.sh, each built with Verilator and judged on its own pass line, not on its exit status alone).
On the placed database, `signoff run --early`, the floorplan and scan checks (scripts/check_floorplan.tcl), the scan
shift simulation through every chain (scripts/scan_shift_sim.sh) and the check that the two exponent adders share no
cell (scripts/check_exp_copies.tcl) run side by side, with the unit bench runner on a copy of the row check's bench
whose bound is made strict, which must fail; the exponent adder check's bad-input copy runs last. Each step that
runs beside others writes its log to build/ci, and the log is printed when the step ends. The flow keeps its 8
threads and the other steps share the rest of the 15 cores. The design is one level, so flat timing across a
hierarchy does not apply. CI places the block without the timing- and routability-driven modes (which alone took 33
minutes), because its checks read structure and location only; timing is judged on `make signoff`'s placement.

Run one step after another on the slower machine of runs 12 and 13, the sequence took 22.1 minutes through `bash
.ci/run` with an empty HOME on a clean checkout of e3d69f7, 22.7 minutes on bfd210f and 23.0 minutes on e56e644, the
last two with the second draw of mutants, while an ECO's detailed routing shared the machine; the flow through global
placement took 757 s and 706 s of it. With the steps side by side and the unit benches added, one run through `bash
.ci/run` with an empty HOME, on a 15-core machine and on cb75bdb with the change not yet committed, took 14.3 minutes
(859 s, 15 of 15 steps) while a 14-thread build of release 1.0's flow, in its global placement, shared the machine
(load average 1.2 to 8.8). The flow through global placement took 633 s of it, the first sign-off run beside it
366 s, and the scan shift simulation after it 212 s. That is under the sequence's 20-minute aim. On a clean clone of
887f1c3 (empty HOME, same machine) it took 17.9 minutes (15 of 15 steps, the flow through global placement 791 s)
while run 18's ECO (its repair and the start of its detailed routing, at 14 threads) shared the machine, which is
under the aim but closer to it.

`make signoff` builds release 1.1 in parts, each a file target in build/stamps whose stamp (commit, inputs and
outputs with their SHA-1, times, machine and thread count) is written only once the part has passed, so a second
`make signoff` on the same build folder redoes only the parts without a stamp, and a build folder stamped at another
commit is refused. The parts are: release 1.0's flow and kit update, built by release 1.0's own files in a worktree of
00274ee (build/rel1.0), or a kept build taken with `REL10_BUILD=FOLDER` when its kit-update database, chain list and
kit files have run 12's SHA-1 (runs/12/sha1.txt) or the SHA-1 that the rel1.0 stamp of the make signoff that built
them lists (FOLDER/../../stamps/rel1.0.txt); the identity check of that kit-update database against run
12's, which signs a differing one off with release 1.0's configuration in its own checkout; the resynthesis of RTL 1.1
for equivalence; the functional ECO (`make fix`, build/fix); the `signoff` run of signoff/teaberry_fix.toml; the
project's own checks and the hand-off views of the fix database (floorplan, keep-out and scan targets, SLVT share,
exponent adder copies, scan shift, four-state reset with `scan_out`), which `make -j2 signoff` runs beside the
sign-off; and, after it, the checks that read the sign-off run's extraction and power (clock skew and port registers,
IR at every bump offset in both SRAM power variants). build/record.txt lists each part's run. With `RELEASE=1` the sign-off applies the release
bars. Checks with a row in signoff/pending run and count as open. Run 12 built release 1.0's databases on 14 threads
(`NUM_CORES=14`), and the flow's results follow the thread count.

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
| `make signoff` | release 1.1 in stamped parts: release 1.0's databases, their identity, the functional ECO, its sign-off and own checks |
| `make fix` | the functional ECO of release 1.1 on release 1.0's kit-update database (FIX_START, FIX_KIT, FIX_CHAINS), in build/fix |
| `make views` | hand-off views of a routed database (VIEWS_DB, VIEWS_DIR) in build/views/frozen: GDS, LEF, Liberty for each corner from the model constraints, netlist, SPEF, SDC, and the arcs against the block's STA |
| `make ir_estimate` | the IR estimate on the floorplan |
| `make fix_ir_offsets` | the IR drop at every bump offset on the fix database, at the power of its sign-off run, with every SRAM at 4 mW (TEABERRY_IR_SRAM=fixed) or 4 mW above its Liberty power (signoff) |
| `make picture` | the layout picture runs/layout.png from a database (PICTURE_ODB) |
