# Teaberry-CMU

Teaberry-CMU is a checksum-verified matrix tile for block floating-point INT8 operands, implemented flat on ASAP7 at
1.06 GHz. An 8 x 4 weight-stationary systolic array with a fifth checksum column multiplies activation rows by weight
tiles, FP32 partial tiles accumulate in ten two-port SRAMs, and every output row and column is checked against the
checksum column and a checksum activation row before it leaves. A row that fails is recomputed from the retained
activations, and faults are reported on a port in the safety island's clock domain.

![run 09, the routed and filled block](runs/layout.png)

## Status

Release 1.0 is the released design. Release 1.1 is in progress: RTL 1.1 drops a read-back request that would hang
the weight stream and counts it in the next read-back word, and every `scan_out` port is gated with `scan_en`. The
bench, the model and CI pass on RTL 1.1 (CI at bfd210f and e56e644: 13 of 13 steps), and the read-back runs hang on release 1.0's
RTL. RTL 1.1 is applied as a functional ECO on release 1.0's kit-update database (`make fix`, 196 cells added and 16
removed). Placed and before routing, the patch passes sign-off's equiv, rtl, structure, crossings and gatesim checks
and the project's scan, reset, SLVT and floorplan checks, but its routing with the untouched wires kept did not
converge in runs 13 and 14 (runs/13-release-1.1-eco.rst, runs/14-release-1.1-routing.rst; run 14 is `make signoff`
at 7805b50). In run 16 (runs/16-release-1.1-full-route.rst, at 2085824 and 06b3c14) the ECO routed every signal net
again along its kept guide, and the router converged to 0 violations in seven iterations (67 min at 14 threads). The
route stage's repair on that routing then added 24 cells for a `scan_out` path and four transitions of the patch,
and routing its 1,158 changed nets with every other wire kept did not finish: once a router fault in the same
session, once pins without an access point and 1,997 violations when the session ended. The ECO now routes every
net again after the repair as well (30,771 violations after the first iteration when the session ended), and keeps
its first stage's database while that stage's inputs are unchanged, so release 1.1 has no finished database and no
sign-off yet. Run 15 rebuilt release 1.0 on
another machine at 14 threads: the frozen database is bit-identical to run 12's, and the kit update repeats every
figure of run 12's stage, but its database differs from run 12's by 24 bytes; run 16's identity part signed it off
with release 1.0's configuration (SIGNOFF PASS, record 20 of 20), so the fix may start from it
(runs/15-release-1.0-rebuild.rst). The figures below are release 1.0's.

Release 1.0 is commit 00274ee. Run 12 built it on a clean checkout: `make signoff NUM_CORES=14 RELEASE=1` rebuilt the
frozen database bit-identical to run 09's, and then, in a second piece after a stop, the kit update's ECO and its
checks (runs/12-release-1.0.rst). Both `signoff run --release` runs give SIGNOFF PASS: signoff/teaberry.toml with 30
checks passed and signoff/teaberry_eco.toml with 31 (both as at 00274ee), each with its record check (20 of 20 figures within 2% of
runs/signoff.csv). The ECO database has no banned cell and meets every target under the new RC. doc/releases.rst
lists the releases.

The design is **not signed off as a whole**: the project's own checks pass on release 1.0's databases except two that
are listed with their cause. `scan_out` is partly unknown after reset in their routed netlists, and the IR drop at
some bump offsets exceeds the limit when each SRAM is counted 4 mW above its Liberty power, as sign-off counts it,
rather than at the requirement's 4 mW.

The frozen column is run 12's, whose figures equal run 09's (`make signoff` on a clean checkout of cf76dba, RTL of
51b0d9b; runs/09-clean-closure.rst). The ECO column is run 12's; run 10, the first ECO at f9a4b00, is within 2 ps
of it in every mode and corner (runs/10-kit-update-eco.rst). The IR drop at every bump offset is run 12's, with the
sweep of run 11 (runs/11-ir-offsets.rst). The figures come from sign-off's own extraction.

| target | specification | frozen database (run 12, as run 09) | kit update ECO (run 12, new RC) |
|---|---|---|---|
| core clock | 1.06 GHz (943 ps) at SS, 0.63 V, 100 C | func WNS +30.3 ps, TNS 0; TT +157.0 ps, FF +222.6 ps | func WNS +25.6 ps, TNS 0; TT +152.0 ps, FF +209.2 ps |
| hold | no miss at SS, TT or FF | +20.9 ps SS, +7.9 ps TT, +0.8 ps FF, func and shift | +25.8 ps SS, +12.3 ps TT, +4.0 ps FF, func and shift |
| safety clock | 250 MHz, asynchronous | setup met | setup met |
| scan shift mode | no miss | setup +627 ps (SS); hold as func | setup +612 ps (SS); hold as func |
| transition | 0.32 ns on data pins, 60 ps on clock pins at TT | worst 0.274 ns (SS); clock 34.5 ps | worst 0.276 ns (SS); clock 35.1 ps |
| clock tree | port registers within 47 ps of the mean arrival | clk skew 78.8 ps (SS), 50.9 ps (FF), mean 355.8 ps (SS); worst group `wgt_*` +22.2 ps | clk skew 78.7 ps (SS), 49.5 ps (FF), mean 361.4 ps (SS); worst group `wgt_*` +24.7 ps |
| throughput | a 256-row pass in 257 cycles | 257.0 cycles (`FIGURE pass_cycles`) | 257 cycles (sign-off's bench run) |
| latency | accumulator read to result port at most 14 cycles | 12 to 14, asserted in every bench run | as frozen |
| SLVT share | at most 25% of cells | 11.41% of 111,492 cells | 11.30% of 114,160 cells |
| outline | rectangle 1.5:1, utilization 53%, die 40,300 to 40,900 um2 | die 247.10 x 164.16 um (40,565 um2, 1.505:1), 53.45% placed, 57.3% routed | same outline; 59.45% routed |
| keep-out | northeast, no cells, no routing below M6 | 0 cells, 0 routed shapes below M6 | 0 cells, 0 routed shapes below M6 |
| pin edges | streams west, results east, safety port north west of the keep-out | 417 of 417 ports | 417 of 417; sign-off's frozen check: 0 port, pin, pin order or outline changes |
| routing | signals on M1 to M7, no overflow, no DRC marker | 518,898 um; 0 router markers; DRC deck 0 | 525,198 um; 0 router markers; DRC deck 0 |
| LVS | clean | passed (metal traced to the cells' pins; the kit has no LVS deck) | passed, as frozen |
| power | on the workload | 167.7 mW at TT | 169.3 mW at TT |
| static IR drop | 2.5% per rail at every bump offset, 4 mW per SRAM | sign-off at the anchored bumps VDD 1.85%, VSS 1.84% (each SRAM 4 mW above its Liberty power); every bump offset 1.46% VDD, 1.44% VSS | anchored VDD 1.86%, VSS 1.84%; every bump offset 1.46% VDD, 1.45% VSS |
| size | 100,000 cells at most (the specification's planned size at C = 4, see "Size") | 100,036 cells after synthesis | the frozen synthesized netlist, proved equivalent |
| scan | 15 core chains and one safety chain, no mixed domains | 16 chains of 33 to 1,209 flip-flops, all flushed in the shift simulation | all 16 flushed |
| reset | no control output unknown after reset (four-state) | RTL and routed netlist: the 6 control outputs known | routed netlist: the 6 control outputs known |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | passed (same RTL) |
| coverage | 90% of lines and branches | 100% lines, 99.3% branches | as frozen |
| kit update | no banned cell, every target met under the new RC | not applicable | 0 banned cells; 36,621 replaced; 2,678 cells added, 10 removed, 36,944 resized, 14,431 moved, 85,735 nets routed again |

The hand-off views' arcs against the block's own STA are in doc/integration.rst ("Timing views").

## Open items

- **IR at the bump offsets with the SRAMs as sign-off counts them** (`ir_offsets_sram_liberty`, listed): with each
  SRAM 4 mW above its Liberty power (9.84 mW for the exponent register file, against the requirement's 4 mW), the
  worst offsets give 3.10% on VDD and 2.89% on VSS on both databases, at the exponent register
  file on the west edge (runs 11 and 12). Closing it needs a denser grid or a pad column over the west SRAM column, a change to
  the frozen floorplan and grid.
- **`scan_out` after reset** on release 1.0's databases: in their routed netlists 12 of the 16 `scan_out` bits are
  unknown after reset, because their chains end on flip-flops without reset. Release 1.1 gates each `scan_out` with
  `scan_en`, in the scan stitch and in its ECO.
- **Release 1.0's `make signoff` ran in two pieces**: run 12 was stopped after the ECO's cell replacement and resumed
  on the same clean build with the ECO part's commands; no single uninterrupted `make signoff` of 00274ee has run.
- Release 1.0 has no read-back drop: there a fourth read-back request between the first and last weight beats of one
  tile hangs the weight stream for good (Teaberry-CMU interface, "Configuration packet").
- **Release 1.1's ECO routing** (runs 13 to 16): with every untouched wire kept, the router's count stopped falling
  at 1,585 markers (run 14), where 45 of the 196 new cells stand in one 10 um window at 76% cell area
  (runs/14/new_cell_density.txt). With every signal net routed again along its kept guide it reached 0 violations
  (run 16), so the frozen figures will count every net as routed again, not hundreds. The route stage's repair on
  that routing added 24 cells (1,158 changed nets); in the same session the next route stopped with a segmentation
  fault in the router's pin access, whose cause is not known, and in a session of its own those nets, routed with
  every other wire kept, met two pins without an access point and stood at 1,997 violations when the session ended
  (runs/16/fix_second_attempt.txt). The ECO's second stage now routes every net again after the repair and stops on
  any marker left; it was stopped after its first iteration (30,771 violations, runs/16/fix_third_start.txt). One site of padding around each new cell did not spread them (run 15's probe),
  so it is not used.
- Before the repair, on the routed extraction with the flow's constraints, `scan_out[12]` missed setup by 203.7 ps
  through its new gate, whose second input comes from the scan enable's buffer tree, and four pins of the patch's
  drop logic had transitions up to 460 ps (run 16). The global route's estimate had shown -8.1 ps at worst. Why the
  estimate missed them by so much is not known.
- The kit update's database, rebuilt at 14 threads on another machine (run 15), differs from run 12's by 24 bytes,
  although its netlist and every figure of its stage equal run 12's; the cause is not known. Release 1.0's
  configuration signs it off (run 16's identity part, runs/16/identity_signoff.txt). Release 1.0's flow
  repeats bit for bit (runs 09, 12 and 15).
- The timing views' shortest-path arcs are a second timing group flagged `min_delay_flag` beside each output's
  longest, and a `_min` library of their own. OpenSTA and OpenROAD keep only the first group between two pins, so they
  need the `_min` library read with `read_liberty -min`; how other timers read the flagged group is not checked. The
  views with these arcs and the stand-alone SDC have run on run 12's kit-update database only (doc/integration.rst).
- The `wgt_tready` bound of 2400 cycles assumes at most one row per tile that fails its first check (Teaberry-CMU
  interface, "Flow control"); each further failing row adds 16P + 295 cycles.
- In CI's draw of mutants in the modules of the read-back change, one mutant falls on a changed line (caught);
  other seeds, tried by hand, put 10 on changed lines and caught 9, the survivor a stuck readback hold that no output
  shows. Across seeds 1 to 7 the draw in those modules ranges down to 25 of 30 because of older drain logic.
- The unit benches, among them the weight input's bench of the drop rule (tests/unit/wgt_input_tb.sv), run in CI
  but not in sign-off.
- Hold at FF is +0.8 ps on the frozen database, on the first flip-flop of a scan chain behind its `scan_in` port.
- The route stage's cell move for abutting pairs under M1 markers ran only in run 14, on a routing that did not
  converge (8 and 5 cells moved by one site; M1 markers 71 before, 93 after round 1), so whether it clears M1
  markers on this block is not shown. Its retry after a pin without an access point ran four times in run 14 on
  cells that the patch did not touch, and each rerun reached the pins (runs/14/fix_stage_route.txt). Its delay cells
  at hold endpoints found nothing to do in run 12's ECO and in run 14.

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
366 s, and the scan shift simulation after it 212 s. That is under the sequence's 20-minute aim.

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
