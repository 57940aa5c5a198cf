Run 23: sign-off of the one level teaberry
==========================================

``make signoff`` on main builds and signs off the level ``teaberry``. Until ae9e2b3, signoff/ also held release
1.1's configuration of the level ``teaberry_eco`` (the functional ECO on release 1.0's kit-update database, with a
``[frozen]`` table), and runs/signoff.csv held that level's 18 figures. A run from a clean checkout therefore ended
with one recorded level that nothing had signed off. Since release 1.2 the block is laid out from its own RTL on the
updated kit and needs no ECO.

ae9e2b3 moves that configuration, unchanged but for its comments, to eco/ beside release 1.1's other ECO scripts,
outside the build and CI, and removes its rows from runs/signoff.csv. At 887f1c3 the configuration stands in signoff/
and runs/signoff.csv holds the same 18 rows, so ``make signoff`` at that commit still runs both ECOs. No limit or
check of ``teaberry`` changed.

Run 23 ran ``signoff run signoff/teaberry.toml --release -j 14`` at ae9e2b3 on a copy of run 21's build folder
(release 1.3.1's database, with the lock folder beside the clone). It took 19 min 3 s:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS teaberry: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure equals run 21's (setup +23.4 ps at SS, hold +5.6 ps at FF, 170.08 mW, 533,854 um of wire). The
excerpt is in runs/23/. The flow, the project's own checks and the checks after sign-off did not run, as nothing they
read changed. On a clean clone of ae9e2b3 with an empty HOME, ``bash .ci/run`` passed 17 of 17 steps in 7.1 minutes
(428 s).
