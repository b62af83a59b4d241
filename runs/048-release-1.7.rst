Run 048: release run of 1.7
===========================

``signoff run signoff/kersantite_hme_store_only.toml --release -j 6`` ran at
the release commit 6eccafd on the build of run 047, in 33.3 minutes. The
release commit differs from run 047's commit 238cb55 only in documents, run
records, ``runs/signoff.csv`` as run 047 renewed it, and a comment of the
change's configuration. The verdict::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 4 s
    PASS  frozen       10 of 10 items passed, 181 s
    PASS  equiv        6 of 6 items passed, 1036 s
    PASS  bench        17 of 17 items passed, 1137 s
    PASS  gatesim      24 of 24 items passed, 1730 s
    PASS  mutants      2 of 2 items passed, 1917 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kersantite_hme_store_only: 31 passed; not applicable: antenna, levels, faults

The record is within its bounds on all 19 figures of the change's rows. A
release counts the mutants by the design's own bench alone, which catches 27
of 30 and 20 of 20. The three survivors are those of release 1.5.1 that cost
only power (a staging write gate's reset term, the move unit's fetch activity
term and a staging macro's read enable), which the probe build catches. The
offer count that release 1.6 left alive is caught.

CI (``.ci/run`` on a fresh clone of 6eccafd with an empty HOME) passed in 9.3
minutes, with the change's lock, design and bench checks on the patched bench.
