Runs 21 and 22: release 1.3.1, make -j2 signoff from an empty build folder
==========================================================================

Release 1.3.1 (f397a5c) has release 1.3's RTL, constraints and layout settings. It changes how the flow's stages are
ordered under a parallel make, so that ``make -j2 signoff`` runs on a clean clone with an empty build folder. Run 21
is the release command, ``make -j2 signoff NUM_CORES=14 RELEASE=1``; run 22 is ``make -j2 signoff`` with its
defaults. Machine: Intel Xeon at 2.60 GHz, 15 CPUs, 47 GiB, 14 threads throughout. Excerpts are in runs/21/ and
runs/22/.

The flow under make -j2
-----------------------

The flow's rules copy 2_1_floorplan.sdc to 2_floorplan.sdc and 5_1_grt.sdc to 5_route.sdc, and no rule makes either
source: the floorplan and global route steps write them beside their databases. ``make -j2 signoff`` hands its job
server to the flow's make, which reaches the copy while synthesis still runs. On a clean clone of 5a5f3f9 with an
empty build folder it stopped 6 s after the start, and ``make -j2 gpl`` stopped the same way:

.. code-block:: text

   make[2]: *** No rule to make target '.../build/teaberry/results/asap7/teaberry/base/2_1_floorplan.sdc',
            needed by '.../build/teaberry/results/asap7/teaberry/base/2_floorplan.sdc'.  Stop.
   stamp: flow failed (exit 1) after 6 s; no stamp written

flow/config.mk now holds ``.NOTPARALLEL:``, which the flow's make and each of its recursive makes read with the
configuration, so the stages run one at a time whatever ``-j`` the caller gives; the top level still runs the
sign-off beside the own checks. ``NUM_CORES`` defaults to 14, the count the release is built with, so that
``make -j2 signoff`` alone rebuilds the release's database. CI runs its flow through global placement under
``make -j2`` with ``NUM_CORES=8`` named, so the same race would fail CI; on a clean clone of f397a5c with an empty
HOME, ``bash .ci/run`` passed 17 of 17 steps in 6.3 minutes (376 s), that flow step 290 s of it.

Run 21: the release command
---------------------------

``make -j2 signoff NUM_CORES=14 RELEASE=1`` ran once, without a stop, on a clean clone of f397a5c with no build
folder, from 17:40 to 19:31 UTC (1 h 51 min). Each part passed on its first run (runs/21/build_record.txt):

.. list-table::
   :header-rows: 1

   * - part
     - elapsed
     - result
   * - flow
     - 5,186 s
     - every stage from synthesis to the final views; 0 banned of 242,723 instances
   * - signoff, beside own_checks
     - 1,000 s
     - **SIGNOFF PASS** for ``signoff run signoff/teaberry.toml --release``: 29 checks passed, record 20 of 20
   * - own_checks
     - 839 s
     - passed, every verdict line as in run 20 (runs/21/own_checks.txt)
   * - checks
     - 475 s
     - passed; ``ir_offsets_sram_liberty`` ran and stays listed

The flow rebuilt run 20's database. Every stage's database has run 20's SHA-1, from synthesis's (ef27d043) through
placement (7b5279bc), the clock tree (ae87551d), the detailed route (61b55616) and the filled database (58caa560),
except the global route's (9abb2489 against d2f73e22), whose cause was not looked into; the detailed route that reads
it gives the same database again (runs/21/flow_stages.txt). The detailed router's counts, 33,071 to 0 violations in
seven iterations, the route stage's repair (nothing to change) and the wire length, 533,853 um, repeat run 20's
(runs/21/flow_route.txt).

The clone had no lock folder beside it, so in the sign-off part ``lock`` was not applicable and 29 checks passed
against run 20's 30; ``signoff run signoff/teaberry.toml --only lock``, run afterwards in the same clone with the lock
beside it, passed 2 of 2 (runs/21/release_signoff.txt). Every figure of the sign-off part equals run 20's: setup func
+23.4 ps at SS, hold +5.6 ps at FF, 170.08 mW, 0.282 ns data slew, the record check 20 of 20 against the committed
record. The clock report (runs/21/clock_report.txt) and both IR sweeps (runs/21/ir_offsets_fixed.txt,
runs/21/ir_offsets_signoff.txt) repeat run 20's lines but for their run times: clk skew 54.5 ps at SS and 36.2 ps at
FF, 1.50% VDD and 1.45% VSS with every SRAM at 4 mW, 3.14% and 2.92% with each SRAM 4 mW above its Liberty power.

Run 22: make -j2 signoff with its defaults
------------------------------------------

``make -j2 signoff``, the command as a user types it, ran once without a stop on a second clean clone of f397a5c with
no build folder, from 19:45 to 21:34 UTC (1 h 49 min), with ``NUM_CORES`` at its default of 14 and ``RELEASE`` at 0
(runs/22/build_record.txt). The lock folder was beside this clone. The flow (5,078 s) gave the same SHA-1 as run 21 at
every stage, the global route's included (runs/22/flow_stages.txt). The sign-off part (945 s) ran ``signoff run
signoff/teaberry.toml --record`` and gave **SIGNOFF PASS**: 29 checks passed, lock among them, with frozen, antenna,
rebuilt, levels and record not applicable, the last because a record run writes its figures rather than comparing
them. The clone's ``git status`` listed no change afterwards, so the 18 figures written to runs/signoff.csv equal the
committed record byte for byte (runs/22/record_signoff.txt). The own checks (813 s), the clock report and both IR
sweeps (493 s) gave run 21's lines but for their run times.

What did not run or stays open
------------------------------

- ``ir_offsets_sram_liberty`` stays listed (3.14% on VDD and 2.92% on VSS with each SRAM 4 mW above its Liberty
  power), so the block is not signed off as a whole.
- ``make signoff`` on main signs off ``teaberry``. The ``teaberry_eco`` rows of runs/signoff.csv are the record of
  release 1.1's ECO, read by signoff/teaberry_fix.toml; ``make signoff`` at 887f1c3 runs that ECO and did not run here.
  Its documented command, ``make signoff NUM_CORES=14 RELEASE=1``, has no ``-j``; whether that commit meets the same
  race under ``-j`` was not tried.
- Why the global route's database differs from run 20's in its SHA-1 alone was not looked into.
