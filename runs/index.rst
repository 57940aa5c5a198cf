Runs
====

Each run that decided something has a record beside this table. Slack is at the slow corner (SS, 0.63 V, 100 C) with
placement parasitics, 5% derates and 28 ps of setup uncertainty, on the flow's constraints (``scan_en`` free) unless
the record says otherwise. Hold, overflow at global routing and DRC come with the clock tree and routing, which run 07
is the first to reach. The figures of runs 08 to 12 come from sign-off's extracted parasitics, the ECO's (runs 10
and 12) under the kit update's raised capacitance.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area with scan (um2)
   * - 01 first synthesis
     - working copy between 4f22063 and 2bf2564
     - synthesis
     - not timed
     -
     -
     -
     -
     - 12,319
   * - 02 first placement
     - working copy between 4f22063 and 2bf2564
     - detailed placement
     - -88.4
     - -33.7
     - not run
     - 0.099 (placement)
     - not run
     - 12,319
   * - 03 drain stall fix
     - 0dc6722
     - detailed placement
     - -20.9 (func: +9.3)
     - -0.68 (func: 0)
     - not run
     - 0.099 (placement)
     - not run
     - 12,911
   * - 04 datapath split
     - cbaba63
     - detailed placement
     - -68.7 (func: -68.7)
     - -3.07 (func: -2.81)
     - not run
     - 0.100 (placement)
     - not run
     - 13,007
   * - 05 stock clock tree probe
     - 0dc6722
     - clock tree, stopped in hold repair
     - not reported
     - not reported
     - -495 ps, 23,418 endpoints
     - not run
     - not run
     - 12,911
   * - 06 descriptor fullness registered
     - 51b0d9b
     - detailed placement
     - -26.4 (func: +17.8)
     - -1.92 (func: 0)
     - not run
     - 0.100 (placement)
     - not run
     - 13,000
   * - 07 clean build, clock tree and routing
     - 51b0d9b (flow bb91c4e)
     - detailed routing (1 violation after 64 iterations); fill and final not finished
     - +0.4 (func: +25.8)
     - 0 (func: 0)
     - func +13.0 (SS), +5.0 (FF)
     - 0
     - 1 (router, M1 spacing)
     - 13,860 (design area 21,572 with the SRAMs)
   * - 08 routed block, whole sign-off
     - 51b0d9b (flow e81daf5, scripts 2662a69)
     - GDS and the whole sign-off run (SS, TT and FF from sign-off's extraction)
     - func +14.9 (SS)
     - 0
     - func and shift +8.3 (SS), -3.8 (FF, 8 endpoints)
     - 0
     - 1 (router, M1 spacing); deck 0
     - 13,867
   * - 09 closure at the causes, clean sign-off run
     - 51b0d9b (flow and scripts cf76dba)
     - GDS and the whole sign-off run, SIGNOFF PASS (SS, TT and FF from sign-off's extraction)
     - func +30.3 (SS)
     - 0
     - func and shift +20.9 (SS), +0.8 (FF)
     - 0
     - 0 (router); deck 0
     - 14,543
   * - 10 kit update ECO on run 09's database
     - 51b0d9b (ECO f9a4b00, checks c10cd97)
     - ECO to GDS and its whole sign-off run, SIGNOFF PASS (new RC)
     - func +23.9 (SS)
     - 0
     - func and shift +26.0 (SS), +4.8 (FF)
     - 0
     - 0 (router); deck 0
     - 15,375
   * - 11 IR drop at every bump offset on sign-off's power
     - 51b0d9b (sweep 39d1137)
     - IR sweeps on the routed databases of runs 09 and 10: 1.46% VDD at worst with the SRAMs at 4 mW
     - as runs 09 and 10
     -
     -
     -
     -
     -
   * - 12 release 1.0, clean build at 00274ee
     - 51b0d9b (scripts 00274ee)
     - frozen database to GDS and its release sign-off run, SIGNOFF PASS; stopped during the ECO
     - func +30.3 (SS), as run 09
     - 0
     - func and shift +20.9 (SS), +0.8 (FF)
     - 0
     - 0 (router); deck 0
     - 14,543
   * - 12 release 1.0, ECO part, resumed on the same build
     - 51b0d9b (scripts 00274ee)
     - kit update ECO and its release sign-off run under the new RC, SIGNOFF PASS; release 1.0 (00274ee)
     - func +25.6 (SS)
     - 0
     - func and shift +25.8 (SS), +4.0 (FF)
     - 0
     - 0 (router); deck 0
     - 15,375
   * - 13 release 1.1, functional ECO on run 12's kit-update database
     - 1.1 (7c8ff3d to e56e644)
     - patch placed and proved equivalent to RTL 1.1; three detailed routes stopped before converging
     - not timed by sign-off
     -
     -
     -
     - 3,248 router violations after the first iteration (5,425 with crossing nets rerouted)
     -
   * - 14 release 1.1, the ECO's routing with untouched wires kept, to the router's last iteration
     - 1.1 (7805b50)
     - detailed route and one repair round; the count stops falling, stopped in the second round
     - not timed by sign-off
     -
     -
     -
     - 1,585 router markers after the first route, 2,425 after round 1, crowded at the new cells
     -
   * - 15 release 1.0 rebuilt on another machine for release 1.1's ECO
     - 1.0 (00274ee, built from cb75bdb)
     - frozen database bit-identical to run 12's; kit update equal in its stage's figures, database 24 bytes apart
     - not timed by sign-off
     -
     -
     -
     - kit update: 30,794 router violations after the first iteration to 0, as run 12
     -
   * - 16 release 1.1, every signal net routed again
     - 1.1 (2085824, then 06b3c14)
     - identity signed off with release 1.0's configuration; first route of every net to 0 violations; the route
       after the repair stopped (a router fault in one session, not converging in a second), stopped at the end of
       the session
     - flow constraints, routed extraction: -203.7 before the repair (``scan_out[12]``), +13.5 estimated after it
     -
     - +2.95 ps FF before the repair, +5.0 estimated after it
     -
     - 30,987 router violations after the first iteration to 0 in seven; after the repair, the changed nets alone:
       1,997 when stopped; every net again (b28d865): 30,771 after the first iteration when stopped
     -
   * - 17 release 1.1, first routed and repaired database
     - 1.1 (79cd098)
     - fix part passed (first stage kept, every net routed again after the repair); sign-off failed on port buffers
       at the 16 ``scan_out`` ports
     - sign-off: +9.7 (func, SS)
     - 0
     - +4.1 ps FF
     -
     - 0 router markers; DRC deck 0
     - 15,405
   * - 18 release 1.1, signed off
     - 1.1 (887f1c3)
     - ``signoff run signoff/teaberry_fix.toml --release``: SIGNOFF PASS, 31 checks; own checks passed but the
       listed IR sweep
     - sign-off: +13.5 (func, SS)
     - 0
     - +4.2 ps FF
     -
     - 0 router markers; DRC deck 0
     - 15,406
   * - 19 release 1.2, laid out again on the updated kit
     - 1.2 (7f9490d's flow inputs; signed off at 76446f1)
     - ``signoff run signoff/teaberry.toml --release``: SIGNOFF PASS (30 checks, record 20 of 20); own checks passed
       but the listed IR sweep
     - sign-off: +19.7 (func, SS)
     - 0
     - +5.3 ps FF
     - 0 (global route)
     - 0 router markers; DRC deck 0
     - 15,073
   * - 20 release 1.3, laid out again on the updated kit
     - 1.3 (flow at 739e5dc; signed off at acbe96e)
     - ``signoff run signoff/teaberry.toml --release``: SIGNOFF PASS (30 checks, record 20 of 20); own checks passed
       but the listed IR sweep
     - sign-off: +23.4 (func, SS)
     - 0
     - +5.6 ps FF
     - 0 (global route)
     - 0 router markers; DRC deck 0
     - 15,017
   * - 21 release 1.3.1, ``make -j2 signoff NUM_CORES=14 RELEASE=1`` from an empty build folder
     - 1.3 (f397a5c)
     - every part in one go; ``signoff run signoff/teaberry.toml --release``: SIGNOFF PASS (29 checks, record 20 of 20;
       lock in a run of its own); own checks passed but the listed IR sweep; run 20's database bit for bit
     - sign-off: +23.4 (func, SS)
     - 0
     - +5.6 ps FF
     - 0 (global route)
     - 0 router markers; DRC deck 0
     - 15,017
   * - 22 ``make -j2 signoff`` with its defaults, from an empty build folder
     - 1.3 (f397a5c)
     - every part in one go; ``signoff run signoff/teaberry.toml --record``: SIGNOFF PASS (29 checks, lock among
       them); the record equals the committed one; own checks passed but the listed IR sweep; run 21's database
     - sign-off: +23.4 (func, SS)
     - 0
     - +5.6 ps FF
     - 0 (global route)
     - 0 router markers; DRC deck 0
     - 15,017
   * - 23 sign-off of the one level ``teaberry``, on run 21's build folder
     - 1.3 (ae9e2b3)
     - ``signoff run signoff/teaberry.toml --release``: SIGNOFF PASS (30 checks, lock and record 20 of 20 among them)
       with runs/signoff.csv holding ``teaberry``'s figures alone; flow and own checks not run
     - sign-off: +23.4 (func, SS)
     - 0
     - +5.6 ps FF
     - not run
     - DRC deck 0
     - 15,017
