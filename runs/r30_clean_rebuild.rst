r30: make signoff from a clean checkout of the release commit
=============================================================

Class: closure (reproduction). RTL commit ae540ba, commit 1b49ee6. ``make signoff THREADS=14`` in a
fresh clone with an empty build folder, every stage from synthesis to the sign-off checks at that one
commit, after r29's views and figures had been committed.

Every stage summary from placement to global route was the same as r29's line for line, and the
sign-off figures equal r29's (setup +17.0 ps at SS, hold +16.0 ps at FF, 50,131 placed cells,
power 34.7 mW, IR drop 1.00%). The run took 2 h 11 min.

.. code-block:: text

   SIGNOFF PASS veu_slice: 30 passed; not applicable: lock, frozen, antenna, levels

Our own checks in the same run: ``scripts/scan_shift``, ``scripts/xprop_reset`` and
``scripts/bypass_group`` passed, and ``scripts/measure_targets`` failed on the clk spread alone
(91.3 ps at SS against 60 ps), so ``make signoff`` exited with an error.
