# Teaberry-CMU

Teaberry-CMU is a checksum-verified matrix tile for block floating-point INT8 operands, implemented flat on ASAP7 at
1.06 GHz. An 8 x 4 weight-stationary systolic array with a fifth checksum column multiplies activation rows by weight
tiles, FP32 partial tiles accumulate in ten two-port SRAMs, and every output row and column is checked against the
checksum column and a checksum activation row before it leaves. A row that fails is recomputed from the retained
activations, and faults are reported on a port in the safety island's clock domain.

![run 08, the routed and filled block](runs/layout.png)

## Status

The design is **not signed off**. The RTL, its specification, the reference model and the testbench are complete at
full size (COLUMNS = 4, 15 SRAMs, about 100,000 cells), and the RTL is frozen. Run 08 built the block from a clean
checkout to GDS with `make signoff` and ran the whole `signoff` command on it (runs/08-whole-signoff.rst), whose
verdict is SIGNOFF OPEN: 26 checks pass and four are open. Hold misses by 3.8 ps at FF on 8 endpoints into a weight
SRAM, 60 pins exceed the 0.32 ns transition limit and 14 `scan_out` ports have no buffer, 4 clock pins exceed 60 ps of
transition at TT, and one M1 spacing marker is left from detailed routing.

The flow now fixes each of these at its cause (runs/09-clean-closure.rst): repair margins set from a correlation of
the flow's estimates with sign-off's extraction, a route stage that repairs hold and transition on the routed block's
own extraction and moves abutting cells under M1 markers, a leaf buffer for each SRAM's clock pins, and a buffer on
each `scan_out` port. Trials of the route stage on run 08's routed database took its hold from -3.8 ps to +3.0 ps and
cleared its transition misses. Run 09, the whole `make signoff` from a clean checkout with these fixes, has not yet
completed, so sign-off's figures below still come from run 08 at commit e81daf5 (RTL of 51b0d9b, scripts of 2662a69),
from sign-off's own extraction, unless the last column names another run. The kit update's ECO has not run on a routed
database. The hand-off views are written from model constraints without a driving cell on the clock ports.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.06 GHz (943 ps) at SS, 0.63 V, 100 C | func WNS +14.9 ps, TNS 0; TT +132.2 ps, FF +189.9 ps | 08, signoff |
| hold | no miss at SS, TT or FF | +8.3 ps SS, +4.3 ps TT, -3.8 ps FF (8 endpoints, open) | 08, signoff |
| safety clock | 250 MHz, asynchronous | +1.76 ns at SS | 08, signoff |
| scan shift mode | no miss | setup met; hold as func | 08, signoff |
| clock tree | port registers within 47 ps of the mean arrival | clk skew 95.0 ps (SS), 57.4 ps (FF), mean 353.6 ps (SS); worst port group `wgt_*` +40.4 ps | 08, scripts/clock_report.tcl |
| throughput | a 256-row pass in 257 cycles | 257.0 cycles (`FIGURE pass_cycles`) | bench `workload` |
| latency | accumulator read to result port at most 14 cycles | 12 to 14, asserted in every bench run | bench |
| SLVT share | at most 25% of cells | 12.13% of 104,403 cells | 08, scripts/check_vt.tcl |
| outline | rectangle 1.5:1, utilization 53% | die 247.10 x 164.16 um (1.505:1), core 242.78 x 159.84 um, 53.36% placed, 55.6% routed | 08 |
| keep-out | northeast, a quarter of the width by a fifth of the height, no cells, no routing below M6 | 0 cells, M1 to M5 blocked; 0 routed shapes below M6 | 08, scripts/check_floorplan.tcl |
| pin edges | streams west, results east, safety port north west of the keep-out | 417 of 417 ports | 08 |
| routing | signals on M1 to M7, no overflow, no DRC marker | global routing: no overflow; 509,056 um; 1 router marker (M1 spacing, open); DRC deck 0 | 08, signoff |
| LVS | clean | passed (metal traced to the cells' pins; the kit has no LVS deck) | 08, signoff |
| power | on the workload | 167.4 mW at TT, 118.8 mW of it the SRAMs' stated power | 08, signoff |
| static IR drop | 2.5% per rail at every bump offset, 4 mW per SRAM | sign-off at the anchored bumps: VDD 1.85%, VSS 1.84%; worst offset 2.16% VDD, 2.04% VSS | 08, signoff, flow/ir_offsets.tcl |
| size | 100,000 cells at most (the specification's planned size at C = 4, see "Size") | 100,036 cells after synthesis | 08, signoff |
| scan | 15 core chains and one safety chain, no mixed domains | 16 chains of 33 to 1,209 flip-flops, all flushed in the shift simulation | 08, CI |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 08, signoff |
| coverage | 90% of lines and branches | 100% lines, 99.3% branches | 08, signoff |
| ECO for the kit update | no banned cell, targets met under new RC | scripts written, not yet run on a routed database | eco/ |

## Open items

- Sign-off: hold, transition, clock transition and the M1 marker stay open until run 09 gives its verdict.
- The kit update's ECO (`make eco`) has not run on a routed database, and `make signoff` does not yet build it.
- Known limitation of this release: a fourth read-back request between the first and last weight beats of one tile
  hangs the weight stream for good (Teaberry-CMU interface, "Configuration packet"). The host must keep to three.
- The timing views' clock-to-output arcs carry the longest path only: at the fast corner `res_tvalid` reads 401.5 ps in
  the view against 280.5 ps for the block's shortest (run 08, scripts/compare_views.tcl). Hold at the receivers of the
  outputs must be checked flat or with that difference taken off (doc/integration.rst).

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
`bash .ci/run` with an empty HOME on a clean checkout of c499aa5.

`make signoff` builds the block from synthesis to GDS in build/teaberry and then runs scripts/signoff.sh: the whole
`signoff` run, recorded in runs/signoff.csv, and the project's own checks on the routed database (floorplan, keep-out
and scan targets, SLVT share, clock skew and port registers, exponent adder copies, scan shift, four-state reset). It
takes hours and runs outside CI.

| target | what it does |
|---|---|
| `make cases` | regenerates tests/cases from the model |
| `make bench` | the top-level testbench through `signoff` |
| `make synth`, `floorplan`, `gpl`, `place`, `cts`, `grt`, `route`, `finish` | the flow up to each stage, in build/teaberry |
| `make route_fix` | the detailed router's last markers cleared on the routed database, in a session of its own |
| `make signoff` | the flow to GDS, the whole sign-off and the project's own checks |
| `make eco` | the kit update's ECO on the routed block, in build/eco, and its own checks |
| `make views` | hand-off views of a routed database (VIEWS_DB) in build/views: GDS, LEF, Liberty for each corner from the model constraints, netlist, SPEF, SDC |
| `make ir_estimate`, `make ir_offsets` | the IR estimate on the floorplan, and at every bump offset on the placed database |
| `make picture` | the layout picture runs/layout.png from a database (PICTURE_ODB) |
