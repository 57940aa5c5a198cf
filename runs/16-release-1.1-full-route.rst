Run 16: release 1.1, the ECO with every signal net routed again
===============================================================

Run 16 is ``make -j2 signoff NUM_CORES=14 RELEASE=1 REL10_BUILD=/var/cache/teaberry/m12/rel1.0/build`` on a clean
checkout of 2085824, on the build folder whose rel1.0, identity and fix_synth parts had passed at that commit, and
then, after its fix part stopped, the fix part of 06b3c14 run by hand with its stamp in a folder of its own
(``bash scripts/stamp.sh build/stamps-16/fix.txt bash scripts/signoff.sh fix``, same settings). Machine: AMD EPYC,
15 CPUs, 47 GiB. It is the first run of the ECO that routes every signal net again along the guides kept from the
kit update. Release 1.1 still has no finished database and no sign-off: the fix part was stopped at the end of the
session, in the second detailed route, and a third start at b28d865 was stopped in its first iterations.
Excerpts are in runs/16/.

Parts before the fix
--------------------

The rel1.0 part adopted run 15's build of release 1.0 by the SHA-1 of its stamp. fix_synth passed in 771 s. The
identity part took 2,543 s: run 15's kit-update database (SHA-1 3bf9077a202f6bf2df1834f64bbe1956becff5a8) is not run
12's, so the part ran ``signoff run signoff/teaberry_eco.toml --release`` on it in a worktree of 00274ee, which gave
SIGNOFF PASS with 30 checks passed, lock, antenna, rebuilt and levels not applicable (lock because that worktree
has no copy of the locked limits to compare with), and the record check 20 of 20 within 2% of run 12's figures; setup +25.6 ps and hold
+4.0 ps as run 12's (runs/16/identity_signoff.txt).

The fix, first attempt (2085824)
--------------------------------

runs/16/fix_first_attempt.txt. The patch is run 13's (196 cells added, 16 removed, 293 signal nets changed); the
global route's estimate after it is -8.1 ps of setup on the slow corner with the flow's constraints. The wires of all
114,550 signal nets were destroyed and the detailed router routed them along their guides: 30,987, 3,937, 2,771,
89, 15, 15 and 0 violations in seven iterations, 67 min 10 s at 14 threads, peak 39.0 GB. With every net routed
again the router converges as it did in the kit update (30,794 to 0 in eight iterations), where with the untouched
wires kept it stopped at 1,585 (run 14).

The route stage's repair on the routed extraction (flow constraints, slow and fast corner) then read:

- setup: the worst endpoint ``scan_out[12]`` at -203.7 ps on the slow corner, through the patch's ``scan_out`` gate,
  whose second input comes from the scan enable's buffer tree; the worst register endpoint was not printed. In
  sign-off's modes ``scan_en`` is held, so this path is timed only by the flow's constraints, which leave it free;
- transition: four pins of the patch's read-back drop logic (``readback_keep_or/B`` 460 ps, ``readback_drop_nand/B``,
  ``readback_check_and/A``, ``dropped_count/A``) above the 320 ps limit;
- hold on the fast corner +2.95 ps before its 5 ps margin.

After the repair (24 cells added, 1 removed, 242 resized or moved, 1,158 signal nets changed) the estimate on the
changed nets read +13.5 ps of setup on the slow corner and +5.0 ps of hold on the fast corner. The second detailed
route, in the same session, stopped with a segmentation fault in the router's pin access
(``drt::FlexPA::genInstRowPattern``) before its first iteration. Run 14's repair had added 18 cells in one session
with its route, without a fault, so the cause is not known. The part failed after 4,915 s.

The fix, second attempt (06b3c14)
---------------------------------

The repair and its route now run in a session of their own (eco/readback_fix_route.tcl) on the first stage's database,
6_0_readback_fix.odb (SHA-1 a870af7eae4cda3b45dc9b2891fba29459975b20). The first stage repeated the first attempt's
figures exactly: the same estimate, the same seven violation counts in 70 min 14 s, the same repair (24 cells added,
1 removed, 242 resized or moved). In the new session the router's pin access passed. The 1,158 changed nets, routed
with every other wire kept, then met pins without an access point twice (a scan enable pin of the exponent adder and
a data pin of a processing element; 67 and then 139 nets around them routed again), and read 3,841 and 1,798
violations in the second attempt's first two iterations and 4,086 and 1,997 in the third attempt's first two
(runs/16/fix_second_attempt.txt). The run was stopped there, 10,720 s into the part, to end the session.

Changes after the run
---------------------

- The second stage routes every signal net again after the repair, as the first stage does, since that route
  converged and the partial ones did not finish (runs 14 and 16). It stops if a router marker is left.
- eco/fix.sh keeps the first stage's database and scan chain list with the SHA-1 of what the stage read (start
  database, kit, chains, its scripts, the flow's settings and constraints, the router's binary, the thread count),
  and uses them again while those are unchanged, so a failed second stage does not cost the first stage's hour. The
  fix part keeps them across a failed attempt.

Both ran once at b28d865 (runs/16/fix_third_start.txt), with the fix part's stamp in build/stamps-16b. The first
stage's database of the second attempt was kept: its list of inputs was written by hand with eco/fix.sh's own list of
files, since that database was made at 06b3c14, and b28d865 changes none of those files. The second stage repeated
the repair (24 cells added, 1,158 nets changed), found a guide for every net, and routed all 114,573 signal nets
again: 30,771 violations after the first iteration, against 30,987 in the first stage. The run was stopped there to
end the session, so whether this route converges is not shown.

Not done in this run
--------------------

- No routed and repaired 1.1 database, no 6_final views, no ``signoff run --release`` of release 1.1, no own checks
  on it.
