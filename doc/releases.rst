Releases
========

Each release is one commit of this repository. Its databases are built by that commit's own files, and the runs named
here signed them off with ``signoff run --release``. Releases 1.0 and 1.1 took the kit update as an ECO on release
1.0's routed database; releases 1.2, 1.3 and 1.3.1 are built on the updated kit.

.. list-table::
   :header-rows: 1
   :widths: 8 10 42 40

   * - version
     - commit
     - change
     - signed off by
   * - 1.0
     - 00274ee
     - The block at 1.06 GHz, and the ECO for the kit update (banned cells replaced, raised wire capacitance).
     - Run 12: signoff/teaberry.toml on the frozen database and signoff/teaberry_eco.toml on the kit-update database,
       SIGNOFF PASS each. Listed as open: ``scan_out`` after reset and the IR sweep with the SRAMs at their Liberty
       power.
   * - 1.1
     - 887f1c3
     - RTL 1.1: a read-back request that would hang the weight stream (a fourth between the first and last weight
       beats of one tile, which release 1.0 leaves waiting for good) is dropped and counted in the next read-back
       word, and ``scan_out`` is gated with ``scan_en`` behind its port buffer, so it is known after reset. A
       functional ECO on release 1.0's kit-update database, with every signal net routed again.
     - Run 18: signoff/teaberry_fix.toml on the release 1.1 database, SIGNOFF PASS (31 checks, record 20 of 20), and
       the project's own checks passed. Listed as open: the IR sweep with the SRAMs at their Liberty power.
   * - 1.2
     - 76446f1
     - RTL 1.2: a row that holds a saturated value is recomputed and judged by its two results, and the column check
       leaves out only the columns that hold a saturated value. Laid out again from its own synthesis, directly on
       the updated kit, in release 1.0's outline.
     - Run 19: signoff/teaberry.toml on the release 1.2 database, SIGNOFF PASS (30 checks, record 20 of 20), and the
       project's own checks passed. Listed as open: the IR sweep with the SRAMs at their Liberty power.
   * - 1.3
     - acbe96e
     - RTL 1.3: the recheck of an overflowed row compares a saturated checksum value with its sign. Laid out again
       from its own synthesis, directly on the updated kit, in release 1.0's outline.
     - Run 20: signoff/teaberry.toml on the release 1.3 database, SIGNOFF PASS (30 checks, record 20 of 20), and the
       project's own checks passed. Listed as open: the IR sweep with the SRAMs at their Liberty power.
   * - 1.3.1
     - f397a5c
     - Release 1.3's RTL, constraints and layout settings. The flow's stages run one at a time under any ``-j``, so
       ``make -j2 signoff`` runs from an empty build folder (at acbe96e the flow's make stops at the floorplan under
       ``-j``), and ``NUM_CORES`` defaults to the release's 14.
     - Run 21: ``make -j2 signoff NUM_CORES=14 RELEASE=1`` from an empty build folder in one go; the flow rebuilt
       release 1.3's database bit for bit, signoff/teaberry.toml SIGNOFF PASS (29 checks, record 20 of 20; lock
       passed in a run of its own), and the project's own checks passed. Run 22: ``make -j2 signoff`` with its defaults from an empty
       build folder in one go, SIGNOFF PASS with ``--record`` (29 checks), its record equal to the committed one. Listed as open: the IR sweep
       with the SRAMs at their Liberty power.
