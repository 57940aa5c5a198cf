# Teaberry-CMU

Teaberry-CMU is a checksum-verified matrix tile for block floating-point INT8 operands, implemented flat on ASAP7 at
1.06 GHz. An 8 x 4 weight-stationary systolic array with a fifth checksum column multiplies activation rows by weight
tiles, FP32 partial tiles accumulate in ten two-port SRAMs, and every output row and column is checked against the
checksum column and a checksum activation row before it leaves. A row that fails is recomputed from the retained
activations, and faults are reported on a port in the safety island's clock domain.

![run 09, the routed and filled block](runs/layout.png)

## Status

The frozen design is **signed off**: run 09, `make signoff` on a clean checkout of commit cf76dba (RTL of 51b0d9b),
gives SIGNOFF PASS for signoff/teaberry.toml with 29 checks passed, and the project's own checks pass on its routed
database (runs/09-clean-closure.rst). Run 08 had left hold, transition, clock transition and one router marker open;
each was fixed at its cause in the flow (repair margins set from a correlation of the flow's estimates with sign-off's
extraction, a route stage that repairs on the routed block's own extraction, a leaf buffer for each SRAM's clock pins,
and a buffer on each `scan_out` port). The kit update's ECO is still open: it has not run on the signed-off database,
and `make signoff` does not yet build it. Figures below come from run 09 and sign-off's own extraction unless the last
column names another run.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.06 GHz (943 ps) at SS, 0.63 V, 100 C | func WNS +30.3 ps, TNS 0; TT +157.0 ps, FF +222.6 ps | 09, signoff |
| hold | no miss at SS, TT or FF | +20.9 ps SS, +7.9 ps TT, +0.8 ps FF, in func and shift | 09, signoff |
| safety clock | 250 MHz, asynchronous | setup met; worst of every group +627 ps at SS | 09, signoff |
| scan shift mode | no miss | setup +627 ps (SS); hold as func | 09, signoff |
| transition | 0.32 ns on data pins, 60 ps on clock pins at TT | worst 0.274 ns (SS); clock 34.5 ps | 09, signoff |
| clock tree | port registers within 47 ps of the mean arrival | clk skew 78.8 ps (SS), 50.9 ps (FF), mean 355.8 ps (SS); worst port group `wgt_*` +22.2 ps | 09, scripts/clock_report.tcl |
| throughput | a 256-row pass in 257 cycles | 257.0 cycles (`FIGURE pass_cycles`) | bench `workload` |
| latency | accumulator read to result port at most 14 cycles | 12 to 14, asserted in every bench run | bench |
| SLVT share | at most 25% of cells | 11.41% of 111,492 cells | 09, scripts/check_vt.tcl |
| outline | rectangle 1.5:1, utilization 53%, die 40,300 to 40,900 um2 | die 247.10 x 164.16 um (40,565 um2, 1.505:1), core 242.78 x 159.84 um, 53.45% placed, 57.3% routed | 09 |
| keep-out | northeast, a quarter of the width by a fifth of the height, no cells, no routing below M6 | 0 cells, M1 to M5 blocked; 0 routed shapes below M6 | 09, scripts/check_floorplan.tcl |
| pin edges | streams west, results east, safety port north west of the keep-out | 417 of 417 ports | 09 |
| routing | signals on M1 to M7, no overflow, no DRC marker | global routing: no overflow; 518,898 um; 0 router markers; DRC deck 0 | 09, signoff |
| LVS | clean | passed (metal traced to the cells' pins; the kit has no LVS deck) | 09, signoff |
| power | on the workload | 167.7 mW at TT, 118.8 mW of it the SRAMs' stated power | 09, signoff |
| static IR drop | 2.5% per rail at every bump offset, 4 mW per SRAM | sign-off at the anchored bumps: VDD 1.85%, VSS 1.84%; worst offset VDD 2.17%, VSS 2.05% | 09, signoff, flow/ir_offsets.tcl |
| size | 100,000 cells at most (the specification's planned size at C = 4, see "Size") | 100,036 cells after synthesis | 09, signoff |
| scan | 15 core chains and one safety chain, no mixed domains | 16 chains of 33 to 1,209 flip-flops, all flushed in the shift simulation | 09 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 09, signoff |
| coverage | 90% of lines and branches | 100% lines, 99.3% branches | 09, signoff |
| ECO for the kit update | no banned cell, targets met under new RC | scripts written, not yet run on a routed database | eco/ |

## Open items

- The kit update's ECO (`make eco`) has not run on the signed-off database, and `make signoff` does not yet build it
  or sign it off (signoff/pending, `eco_kit_update`).
- Known limitation of this release: a fourth read-back request between the first and last weight beats of one tile
  hangs the weight stream for good (Teaberry-CMU interface, "Configuration packet"). The host must keep to three.
- The timing views' clock-to-output arcs carry the longest path only: at the fast corner `res_tvalid` reads 401.5 ps in
  the view against 280.5 ps for the block's shortest (run 08's database, scripts/compare_views.tcl). Hold at the
  receivers of the outputs must be checked flat or with that difference taken off (doc/integration.rst). The views of
  run 09's database have not been written.
- The route stage's cell move for abutting pairs under M1 markers, its delay cells at hold endpoints and its retry after
  a pin without an access point did not run in run 09, which needed none of them; the move has not yet cleared a marker
  on this block.
- Hold at FF is +0.8 ps, on the first flip-flop of a scan chain behind its `scan_in` port.
- The four-state reset simulation fails on `scan_out` on run 09's routed netlist (scripts/reset_gate_xsim.sh). Twelve
  of the 16 chains (bits 0 to 5, 7 and 10 to 14) end at a flip-flop without reset, whose value is unknown after reset
  in the RTL simulation as well. The RTL ties `scan_out` to 0, so only the netlist shows it. The other control outputs
  are known, and the copy with the activation input's reset tied off is detected.
- The flow here differs from cf76dba by one refactor of flow/route_fix.tcl (dc97a21), which gives the same nets on run
  08's marker report but has not been through a full run.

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
| scripts/ | the project's own checks and the CI sequence |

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
`signoff` run, recorded in runs/signoff.csv, and the project's own checks on the routed database (floorplan, keep-out
and scan targets, SLVT share, clock skew and port registers, exponent adder copies, scan shift, four-state reset, IR
drop at every bump offset). It takes about three hours on 14 threads and runs outside CI.

`bash scripts/reset_gate_xsim.sh DATABASE` runs the four-state reset bench on the netlist of a database in Icarus, with
cell models from the slow-corner Liberty. Their flip-flops load D only on a rise from a known low clock (or from the
start of the run) and go to X where D differs on any other rising edge. With
`--mutant` the core reset is tied off at the data logic of the activation input's ready register, and `act_tready` must
come out unknown. On run 09's routed database each run takes under a minute and about 2 GB. It runs outside CI.

| target | what it does |
|---|---|
| `make cases` | regenerates tests/cases from the model |
| `make bench` | the top-level testbench through `signoff` |
| `make synth`, `floorplan`, `gpl`, `place`, `cts`, `grt`, `route`, `finish` | the flow up to each stage, in build/teaberry |
| `make route_fix` | the route stage's repair on the extraction and marker clearing, on the routed database in a session of its own |
| `make signoff` | the flow to GDS, the whole sign-off and the project's own checks |
| `make eco` | the kit update's ECO on the routed block, in build/eco, and its own checks |
| `make views` | hand-off views of a routed database (VIEWS_DB) in build/views: GDS, LEF, Liberty for each corner from the model constraints, netlist, SPEF, SDC |
| `make ir_estimate`, `make ir_offsets` | the IR estimate on the floorplan, and at every bump offset on the placed database |
| `make picture` | the layout picture runs/layout.png from a database (PICTURE_ODB) |
