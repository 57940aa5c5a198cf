Run 15: release 1.0 rebuilt on a third machine, and the ECO's routing of every net
==================================================================================

Run 15 is ``make build/stamps/rel1.0.txt NUM_CORES=14 RELEASE=1`` on a clean checkout of cb75bdb with an empty build
folder, on a machine with an AMD EPYC processor, 15 CPUs and 47 GiB. The part builds release 1.0's databases with
release 1.0's own ``make eco`` in a worktree of 00274ee, so it shows whether the flow and the kit update repeat on
another machine at 14 threads (review finding F4). The build folders of runs 12 to 14 were lost with their machine.
The part took 4 h 57 min (17,804 s). Release 1.1's fix was not run, because the part alone takes most of a session.

Release 1.0's flow
------------------

The flow took 3 h 0 min (10,739 s in the stage table, runs/15/flow_stages.txt), with detailed routing 4,270 s at a
peak of 36.2 GB. Every stage's database from 1_synth to 6_final has the SHA-1 of run 12's table, and the frozen
6_final.odb is run 12's (62859813f283ee7750ab8ab81ad9f5d1f70dc784), as run 12's was run 09's. The detailed router
read 32,112, 4,334, 3,229, 76, 9, 9 and 0 violations, as in run 09. Only the two synthesis netlists differ, because
their source attributes hold the checkout's path.

The kit update (``make eco``) repeated run 12's second attempt in every figure that its stage prints
(runs/15/eco_stage.txt against runs/12/eco_stage.txt): 36,621 banned cells replaced, -147.4 ps on the slow corner
after replacement and -2.3 ps after repair on the global route's estimate, 30,794, 3,835, 2,701, 60, 19, 18, 18 and 0
violations in the detailed router's eight iterations, no change in the route stage's repair, and +25.6 ps of setup
and +27.0 ps of hold on the slow corner of the ECO layout. Its netlist (6_final.v) has run 12's SHA-1, but its
database does not: 3bf9077a202f6bf2df1834f64bbe1956becff5a8 at 283,772,017 bytes, against run 12's
379465fda1be2294fbf597da42a35770cae2626a at 283,771,993 bytes (runs/15/build_record.txt). The cause of the 24 bytes
is not known. The kit's layer_rc.tcl, which the stage reads, holds the path of the folder it was built in, 14
characters longer here than in run 12, but the databases could not be compared object by object, since run 12's was
lost with its machine. The identity part therefore signs the rebuilt database off with release 1.0's configuration
before the fix starts from it. The GDS files differ from run 12's at equal sizes, as the format carries the time it
was written.

The kit's layer_rc.tcl sources setRC.tcl by the absolute path of the folder that ``make eco`` ran in, which the
rel1.0 part then moves, so the fix could not read the kit (found by the probe below). The part now leaves a link from
the old folder name to the moved one, and this build got the same link by hand.

The ECO's routing
-----------------

Runs 13 and 14 showed that the router does not converge with the untouched wires kept. eco/readback_fix.tcl now
destroys the wire of every signal net after the incremental global route and lets the detailed router route all of
them along their guides, which the untouched nets keep from the kit update. On the rebuilt kit-update database, all
114,370 signal nets with two or more pins have a guide. A net without a guide stops the stage. A probe on the
platform's small gcd design showed that a routed database keeps a guide for every net with two or more pins and that
the detailed router routes it from those guides alone to 0 violations, with every wire destroyed and no new global
route. The route stage's repair on the extraction now repairs setup to a margin of 5 ps before hold
(flow/route_repair.tcl), so that the patch's paths through the weight input meet the sign-off period after routing.
Every signal net then counts as routed again in the frozen figures.

A probe placed the patch on the rebuilt kit-update database, not committed, with one site of padding on each side of
each new cell during its legalization. scripts/new_cell_density.py read 41 new cells at 74% cell area in the window at
(130, 90), against 45 at 76% without padding (the same as run 14), and 26, 21 and 15 in the windows beside it. The
global route's estimate after the patch was -7.5 ps on the slow corner with padding. Padding does not spread the
cells, so the ECO keeps run 13's placement and relies on routing every net.

Build chain
-----------

- A kept build folder is adopted when its files have run 12's SHA-1, or the SHA-1 that the rel1.0 stamp of the
  ``make signoff`` that built it lists. The identity part then signs a kit-update database that differs from run
  12's off with release 1.0's configuration, as for a build of its own. tests/signoff_chain.sh has two more cases:
  a kept build adopted by its stamp and signed off, and one with a kit file changed after its stamp, refused. Since
  run 12's build is gone, the test now builds a stand-in of small files and rewrites its clone's record of run 12
  to their SHA-1. It passes 14 of 14 cases on the change.
- The own checks and views of the fix database are a part of their own, which ``make -j2 signoff`` runs beside the
  fix's sign-off. The clock report and the IR sweeps, which read the sign-off run's extraction and power, follow it.

Not done in this run
--------------------

- No fix, no routed 1.1 database, no sign-off of release 1.1.
- The identity part on the rebuilt kit-update database (release 1.0's sign-off of it) is not part of this record.
- The setup repair in the route stage has not run on any database.
