# Teaberry-CMU

Teaberry-CMU is a checksum-verified matrix tile for block floating-point INT8 operands, implemented flat on ASAP7 at
1.06 GHz. An 8 x 4 weight-stationary systolic array with a fifth checksum column multiplies activation rows by weight
tiles, FP32 partial tiles accumulate in ten two-port SRAMs, and every output row and column that holds no saturated
value is checked against the checksum column and a checksum activation row before it leaves. A row that fails, or that
holds a saturated value, is recomputed from the retained activations, and faults are reported on a port in the safety
island's clock domain.

![run 20, the routed and filled release 1.3 database, which run 21 rebuilt for release 1.3.1](runs/layout.png)

## Status

Release 1.3.1 is the released design: commit f397a5c, built and signed off by run 21 (runs/21-release-1.3.1.rst). Its
RTL, constraints and database are release 1.3's (commit acbe96e, run 20, runs/20-release-1.3.rst); it changes the
flow's make rules alone, so that `make -j2 signoff` runs from an empty build folder (at acbe96e the flow's make stops
at the floorplan under `-j`). Its RTL recomputes a row that holds a saturated value and judges it by its two results:
the data columns bit for bit, the checksum column in k, and saturated values with their signs. Its column check leaves
out only the columns that hold a saturated value (Teaberry-CMU specification, "Drain and checks"). It is built from
its own RTL by the flow, directly on the updated kit (banned cells and raised wire capacitance, section "Kit update"
of the specification), inside release 1.0's frozen outline.

`make -j2 signoff NUM_CORES=14 RELEASE=1` on a clean clone of f397a5c with an empty build folder ran its four parts in
one go in 1 h 51 min (run 21). The flow rebuilt run 20's routed and filled database bit for bit (each stage's SHA-1 as
in run 20, but for the global route's), and the sign-off part gave SIGNOFF PASS for `signoff run signoff/teaberry.toml
--release` with the locked limits: 29 checks passed (frozen, antenna, rebuilt and levels not applicable, and lock,
since the clone had no lock folder beside it; `--only lock` in the same clone passed), with every figure equal to run
20's, whose release run passed 30 checks, among them equiv, rtl, gatesim (24 of 24 runs on the synthesized and routed
netlists, the `saturate` and `overflow_sign` cases among them), lvs, drc, slack, clocks, electrical, ir, faults (a
banned cell planted in the database is found) and the record check against the figures that run 20's own record run
wrote. The project's own checks and the hand-off views pass on the same database, but for the listed IR sweep below.
`make -j2 signoff` with its defaults (`NUM_CORES` 14, `RELEASE=0`, so `--record`) ran the same way on a second clean
clone in 1 h 49 min (run 22): SIGNOFF PASS with 29 checks, lock among them, and the `teaberry` figures it recorded
equal those of runs/signoff.csv byte for byte. At ae9e2b3, where runs/signoff.csv holds the figures of `teaberry` alone,
`signoff run signoff/teaberry.toml --release` on a copy of run 21's build folder gave SIGNOFF PASS with 30 checks, lock
and record among them (run 23).

The design is **not signed off as a whole**: the project's own checks pass on the database of releases 1.3 and 1.3.1
except `ir_offsets_sram_liberty`, which stays listed (see "Open items"). The grid and the pad feed at the exponent
register file set it, and they are release 1.0's.

Release 1.2 is commit 76446f1 (run 19), release 1.1 is commit 887f1c3 (run 18) and release 1.0 is commit 00274ee (run
12); doc/releases.rst lists them. Releases 1.0 and 1.1 took the kit update, and release 1.1 its RTL change, as ECOs on
release 1.0's routed database. Release 1.1's ECO scripts and the sign-off configuration of its level `teaberry_eco`
stay in eco/, outside the build and CI, and `make signoff` at 887f1c3 runs them.

The release 1.3 column is run 20's at acbe96e, whose figures run 21 at f397a5c repeats for release 1.3.1, and the
release 1.2 column run 19's at 76446f1. The figures come from sign-off's own extraction under the updated kit's rules,
and the IR drop at every bump offset from the project's sweep on sign-off's power (run 11's method,
runs/11-ir-offsets.rst).

| target | specification | releases 1.3 and 1.3.1 (runs 20 and 21, one database built fresh on the updated kit) | release 1.2 (run 19, fresh build on the updated kit) |
|---|---|---|---|
| core clock | 1.06 GHz (943 ps) at SS, 0.63 V, 100 C | func WNS +23.4 ps, TNS 0; TT +160.8 ps, FF +224.8 ps | func WNS +19.7 ps, TNS 0; TT +143.0 ps, FF +210.1 ps |
| hold | no miss at SS, TT or FF | +26.1 ps SS, +16.0 ps TT, +5.6 ps FF, func and shift | +20.9 ps SS, +12.2 ps TT, +5.3 ps FF, func and shift |
| safety clock | 250 MHz, asynchronous | setup met | setup met |
| scan shift mode | no miss | setup +613 ps (SS); hold as func | setup +596 ps (SS); hold as func |
| transition | 0.32 ns on data pins, 60 ps on clock pins at TT | worst 0.282 ns (SS); clock 25.9 ps | worst 0.263 ns (SS); clock 24.8 ps |
| clock tree | port registers within 47 ps of the mean arrival | clk skew 54.5 ps (SS), 36.2 ps (FF), mean 348.0 ps (SS); worst group `wgt_*` +26.9 ps | clk skew 44.6 ps (SS), 29.3 ps (FF), mean 353.0 ps (SS); worst groups `act_*` and `scan_*` +21.0 ps |
| throughput | a 256-row pass in 257 cycles | 257 cycles (sign-off's bench run) | 257 cycles (sign-off's bench run) |
| latency | accumulator read to result port at most 14 cycles | 12 to 14, asserted in every bench run | 12 to 14, asserted in every bench run |
| SLVT share | at most 25% of cells | 13.18% of 113,178 cells | 16.56% of 113,704 cells |
| outline | rectangle 1.5:1, utilization 53%, die 40,300 to 40,900 um2 | die 247.10 x 164.16 um (40,565 um2, 1.505:1), release 1.0's outline; 54.3% at the floorplan (the updated kit's cells are larger), 58.5% routed | same outline; 54.4% at the floorplan, 58.7% routed |
| keep-out | northeast, no cells, no routing below M6 | 0 cells, 0 routed shapes below M6 | 0 cells, 0 routed shapes below M6 |
| pin edges | streams west, results east, safety port north west of the keep-out | 417 of 417 ports on their edges | 417 of 417 ports on their edges |
| routing | signals on M1 to M7, no overflow, no DRC marker | 533,854 um; 0 global route overflow; 0 router markers; DRC deck 0 | 534,040 um; 0 global route overflow; 0 router markers; DRC deck 0 |
| LVS | clean | passed (metal traced to the cells' pins; the kit has no LVS deck) | passed |
| power | on the workload | 170.1 mW at TT | 170.5 mW at TT |
| static IR drop | 2.5% per rail at every bump offset, 4 mW per SRAM | anchored VDD 1.87%, VSS 1.85%; every bump offset 1.50% VDD, 1.45% VSS (each SRAM at 4 mW) | anchored VDD 1.88%, VSS 1.85%; every bump offset 1.50% VDD, 1.45% VSS (each SRAM at 4 mW) |
| size | 100,000 cells planned (the specification's size at C = 4, see "Size"); sign-off's bar is 1.5 times that | 102,478 cells after synthesis of RTL 1.3 on the updated kit (95,953 without buffers and ties) | 103,096 cells after synthesis of RTL 1.2 (96,598 without buffers and ties) |
| scan | 15 core chains and one safety chain, no mixed domains | 16 chains of 33 to 1,225 flip-flops, all flushed in the shift simulation | 16 chains of 33 to 1,225 flip-flops, all flushed |
| reset | no control output unknown after reset (four-state) | routed netlist: the 6 control outputs and all 16 `scan_out` known | routed netlist: the 6 control outputs and all 16 `scan_out` known |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| coverage | 90% of lines and branches | 100% lines, 99.3% branches | 100% lines, 99.3% branches |
| kit update | no banned cell, every target met under the new RC | built on the updated kit: 0 banned of 242,723 instances, every figure above under the raised RC | built on the updated kit: 0 banned of 243,933 instances |

The hand-off views' arcs against the block's own STA are in doc/integration.rst ("Timing views").

## Open items

- **IR at the bump offsets with the SRAMs as sign-off counts them** (`ir_offsets_sram_liberty`, listed): with each
  SRAM 4 mW above its Liberty power (9.84 mW for the exponent register file, against the requirement's 4 mW), the
  worst offsets give 3.14% on VDD and 2.92% on VSS on the release 1.3 and 1.2 databases (runs 20 and 19), against
  3.10% and 2.89% on every earlier routed database (runs 11, 12 and 18), at the exponent register file on the west
  edge. Closing it needs a denser grid or a pad column over the west SRAM column, a change to release 1.0's floorplan
  and grid that release 1.3 does not make. Release 1.3 is not signed off as a whole for that reason.
- Limits of the saturated-row rule (Teaberry-CMU specification, "Drain and checks" and "Self-test injection"): a
  persistent self-test injection, or a permanent fault, that saturates a value gives the same row twice and leaves as
  a true overflow with no record; a transient fault on a row that truly overflows gives two different saturated
  results and leaves as uncorrectable, although the recompute's values are right; and a fault that saturates a value
  of the checksum row drops that column's check.
- The bench has no row whose first attempt is marked by an exponent compare and whose saturated checksum value also
  changes sign. An injection into exponent sum copy A of a tile with two or more passes makes one. In
  rtl/drain_check.sv the recheck's compare does not depend on the mark; that was read in the RTL, not simulated.
- Every row with a saturated value costs a recompute of 16P + 295 cycles, and the `wgt_tready` bound of 2400
  cycles assumes at most one failing row per tile, such a row included (Teaberry-CMU interface, "Flow control").
- Utilization is 54.3% at the floorplan, not 53%: the outline stays release 1.0's, on which the bump map and the
  locked die area rest, and the updated kit's cells are larger. The floorplan check allows 53 +- 2.
- The rtl check pairs the fault FIFO's words, the fault output register and the last activation row's delay line by
  its random runs (`[[retimed]]` in signoff/teaberry.toml), because synthesis renumbers their bits; equiv proves the
  routed netlist equal to the synthesized one register by register.
- The timing views' shortest-path arcs are a second timing group flagged `min_delay_flag` beside each output's
  longest, and a `_min` library of their own. OpenSTA and OpenROAD keep only the first group between two pins, so they
  need the `_min` library read with `read_liberty -min`; how other timers read the flagged group is not checked.
- In CI's draw of mutants in the modules of the read-back change, one mutant falls on a changed line (caught);
  other seeds, tried by hand, put 10 on changed lines and caught 9, the survivor a stuck readback hold that no output
  shows. No draw aimed at the saturated-row lines or the sign compare has run beyond CI's two draws, which catch 30 of
  30 and 20 of 20.
- The unit benches, among them the weight input's bench of the drop rule (tests/unit/wgt_input_tb.sv), run in CI
  but not in sign-off.
- Hold at FF is +5.6 ps on release 1.3's database, at the drain's recompute flag (`datapath.row_done_recompute`).
- The route stage's cell move for abutting pairs under M1 markers has never had a marker to act on in a converged
  route (runs 12 and 16 to 20), so whether it clears M1 markers on this block is not shown.
- Release 1.1's notes on its ECO (every signal net routed again, the router's segmentation fault in one session, the
  global route's estimate missing the `scan_out` paths, the 24-byte difference of the rebuilt kit-update database)
  stay in runs 13 to 18; releases 1.2 and 1.3 do not use the ECO.

## RTL freeze

The RTL (rtl/ and the SRAM models in macros/) is at version 1.3. Version 1.0 was frozen at commit 51b0d9b, and
doc/releases.rst lists the later versions with their commits. A later change needs a reason from a report, a review
row or a failing test, named in its commit. CI runs coverage from the freeze on.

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
| flow/ | OpenROAD-flow-scripts configuration, the project's Tcl hooks and the kit update's run-time kit files (flow/kit_update.py) |
| signoff/ | sign-off configuration, the locked limits and the list of open items |
| scripts/ | the project's own checks, the sign-off sequence, the CI sequence, and the counts of run records (router markers, new cells by window) |
| eco/ | release 1.1's functional ECO (the patch, its placement and routing stage, its sign-off configuration) and the macro check, outside the build and CI; `make signoff` at 887f1c3 runs them, and release 1.0's kit update is at 00274ee |
| doc/ | specification, interface, design review and integration notes |
| runs/ | the run table, run records with report excerpts, the layout picture and sign-off's recorded figures |

## Tools

The flow needs OpenROAD-flow-scripts ($FLOW_HOME) with its asap7 platform, Yosys with read_slang, OpenROAD, Verilator,
Python 3 with pytest, and the `signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts as
signed off.

## Use

The test command is `make ci` (CI runs it through `bash .ci/run`, which installs what it needs first). It runs the
model's unit tests, checks that the cases match their generator, runs the IR offset table (scripts/ir_table.py) on its
passing, over-limit and incomplete cases, the four-state reset simulation in Icarus (scripts/reset_xsim.sh) and its
bad-input copy, and the stamp chain of `make signoff` with stub parts (tests/signoff_chain.sh), and writes the kit
update's run-time files (`make kit`). The flow through global placement then runs beside `signoff run
signoff/teaberry.toml --only lock,design,bench,mutants,coverage`, a second draw of mutants in the modules of the
read-back change (signoff/teaberry_readback_mutants.toml) and the unit benches of tests/unit (scripts/unit_benches.sh,
each built with Verilator and judged on its own pass line, not on its exit status alone). On the placed database,
`signoff run --early`, the floorplan and scan checks (scripts/check_floorplan.tcl, on a legalized copy of the global
placement), the scan shift simulation through every chain (scripts/scan_shift_sim.sh) and the check that the two
exponent adders share no cell (scripts/check_exp_copies.tcl) run side by side, with the unit bench runner on a copy of
the row check's bench whose bound is made strict, which must fail; the exponent adder check's bad-input copy runs
last. The flow runs under `make -j2`, as `make -j2 signoff` runs it, so that a stage that a parallel make cannot order
fails CI. Each step that runs beside others writes its log to build/ci, and the log is printed when the step ends. The
flow keeps its 8 threads and the other steps share the rest of the 15 cores. The design is one level, so flat timing
across a hierarchy does not apply. CI places the block without the timing- and routability-driven modes, because its
checks read structure and location only; timing is judged on `make signoff`'s placement.

On a clean clone of f397a5c with an empty HOME and the machine otherwise idle (Intel Xeon at 2.60 GHz, 15 CPUs),
`bash .ci/run` passed 17 of 17 steps in 6.3 minutes (376 s), the flow through global placement 290 s of it. On an AMD
EPYC machine it took 7.1 minutes at f35b681, and 14 to 23 minutes on other machines and commits (runs 12 to 18).

`make signoff` builds and signs off the release in four parts, each a file target in build/stamps whose stamp (commit,
inputs and outputs with their SHA-1, times, machine and thread count) is written only once the part has passed, so a
second `make signoff` on the same build folder redoes only the parts without a stamp, and a build folder stamped at
another commit is refused. The parts are: flow (the flow to the final database on the updated kit, and the banned-cell
count); signoff (`signoff run signoff/teaberry.toml`, with `--release` when `RELEASE=1` and `--record` otherwise);
own_checks beside it with `make -j2` (floorplan, keep-out and scan targets, banned cells, SLVT share, exponent adder
copies, scan shift, four-state reset with `scan_out` and its bad-input copy, and the hand-off views); and checks after
the sign-off, which read its extraction and power (clock skew and port registers, IR at every bump offset in both SRAM
power variants). build/record.txt lists each part's run. Checks with a row in signoff/pending run and count as open.
The flow's results follow the thread count; `NUM_CORES` defaults to 14, the count the release is built with. The
flow's own stages run one at a time under any `-j` (`.NOTPARALLEL` in flow/config.mk), because two of its copy rules
name files that only a step's run writes.

`bash scripts/reset_gate_xsim.sh DATABASE` runs the four-state reset bench on the netlist of a database in Icarus, with
cell models from the slow-corner Liberty. Their flip-flops load D only on a rise from a known low clock (or from the
start of the run) and go to X where D differs on any other rising edge. The verdict is on the six control outputs;
`--scan-out` judges `scan_out` instead, and with `--mutant` the core reset is tied off at the data logic of the
activation input's ready register, and `act_tready` must come out unknown. Each run takes under a minute.

| target | what it does |
|---|---|
| `make cases` | regenerates tests/cases from the model |
| `make bench` | the top-level testbench through `signoff` |
| `make kit` | the kit update's run-time files in build/kit: raised extraction rules and layer RC, banned cell list |
| `make synth`, `floorplan`, `gpl`, `place`, `cts`, `grt`, `route`, `finish` | the flow up to each stage, in build/teaberry, on the updated kit |
| `make route_fix` | the route stage's repair on the extraction and marker clearing, on the routed database in a session of its own |
| `make signoff` | the release in stamped parts: flow, sign-off, own checks and views, clock and IR checks (RELEASE=1 for a release; NUM_CORES is 14 unless named) |
| `make views` | hand-off views of a routed database (VIEWS_DB, VIEWS_DIR) in build/views: GDS, LEF, Liberty for each corner from the model constraints, netlist, SPEF, SDC, and the arcs against the block's STA |
| `make ir_estimate` | the IR estimate on the floorplan |
| `make ir_offsets` | the IR drop at every bump offset on the routed database, at the power of its sign-off run (build/signoff/teaberry), with every SRAM at 4 mW (TEABERRY_IR_SRAM=fixed) or 4 mW above its Liberty power (signoff) |
| `make picture` | the layout picture runs/layout.png from a database (PICTURE_ODB) |
