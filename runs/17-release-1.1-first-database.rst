Run 17: release 1.1, the first routed and repaired database
===========================================================

Run 17 is the fix part of 79cd098 and the parts after it, each run by hand with its stamp in build/stamps-17
(``bash scripts/stamp.sh build/stamps-17/PART.txt bash scripts/signoff.sh PART`` with ``NUM_CORES=14 RELEASE=1
REL10_BUILD=`` run 15's build of release 1.0), on the build folder of run 16, whose rel1.0, identity and fix_synth
parts had passed at 2085824 (79cd098 changes none of their inputs). Machine: AMD EPYC, 15 CPUs, 47 GiB. It made the
first routed and repaired database of release 1.1; its sign-off failed on one item, the port buffers of the
``scan_out`` ports. Excerpts are in runs/17/.

The fix part
------------

runs/17/fix_route.txt. The part passed in 5,807 s. It kept the first stage's database of run 16
(6_0_readback_fix.odb, SHA-1 a870af7eae4cda3b45dc9b2891fba29459975b20), as eco/fix.sh found every input of that
stage unchanged. The second stage repeated run 16's repair on the routed extraction with the flow's constraints
(before it: ``scan_out[12]`` at -203.7 ps, four patch pins at transitions up to 460 ps, hold +2.95 ps at FF; after
it: 24 cells added, 1 removed, 242 resized or moved, 1,158 signal nets changed, estimate +13.5 ps setup and +5.0 ps
hold). The detailed route of all 114,573 signal nets read 30,771, 4,015, 2,848, 66, 4, 4 and 0 violations in seven
iterations, 67 min 47 s at 14 threads, peak 40.5 GB, 531,837 um of wire; 0 router markers and 0 antenna violations
were left. After fill and the kit update's extraction the flow's constraints read +13.5 ps of setup at the slow
corner and +5.0 ps of hold at the fast corner. The database has no banned cell (0 of 239,856 instances) and its 15
macros are where release 1.0 has them.

Sign-off
--------

runs/17/fix_signoff.txt: ``signoff run signoff/teaberry_fix.toml --release`` gave SIGNOFF FAIL with 30 checks
passed and one failed, ``electrical``: its item ``port_buffers`` found the 16 ``scan_out`` ports meeting logic with
no buffer or pad between. The patch had put each port's new gate after the port buffer that release 1.0's stitch
placed on it, so the gate drove the port. Every other check passed, among them equiv, gatesim, lvs, drc, slack,
clocks, frozen and the record check (20 of 20 figures within 2% of release 1.0's kit-update figures). Sign-off's
figures of this database: setup +9.7 ps (func, SS), hold +4.1 ps (FF); frozen against release 1.0's kit-update
database: 220 cells added, 17 removed, 11 resized, 5 moved, 42,858 nets routed again.

Own checks
----------

The own-checks part ran beside the sign-off. Its eight steps passed on this database: floorplan, keep-out, pin
edges and scan targets; SLVT 11.30% of 114,363 cells; exponent adder copies apart; the scan shift simulation
through all 16 chains; the four-state reset simulation (control outputs, and ``scan_out``) and its bad-input copy;
and the hand-off views with their arcs and stand-alone constraints. The part itself then stopped with a shell syntax
error: scripts/signoff.sh was changed by the next commit (887f1c3) while the part's shell was still reading it, so
the part wrote no stamp. The clock report and IR sweeps did not run, as they follow a passed sign-off.

Changes after the run
---------------------

- The ECO's second stage swaps each ``scan_out`` gate and release 1.0's port buffer in the chain before the
  repair: the chain's end feeds the gate, the gate the buffer, and the buffer the port. No cell is added or moved,
  and 48 nets change. It is made in the second stage so that the first stage's routed database stays valid.
- The fresh-build stitch places a buffer after each ``scan_out`` gate.
- The fix part takes the first stage's database from the last finished fix as well as from a failed attempt.
