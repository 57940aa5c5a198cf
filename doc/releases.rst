Releases
========

Each release is one commit of this repository. Its databases are built by that commit's own files, and the runs named
here signed them off with ``signoff run --release``.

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
     - not yet released
     - RTL 1.1: a read-back request that would hang the weight stream is dropped and counted, and ``scan_out`` is
       gated with ``scan_en``. A functional ECO on release 1.0's kit-update database.
     - Not yet signed off. In run 13 the patch is placed and proved equivalent to RTL 1.1; its detailed routing with
       the untouched wires kept did not converge in runs 13 and 14 (run 14: 1,585 router markers after the router's
       last iteration, where the new cells are crowded). Run 15 rebuilt release 1.0's databases for it. In run 16 the
       route of every net again converged to 0 violations, but the route after the repair on it did not finish.
