Run 045: release run of 1.6
===========================

``signoff run signoff/kersantite_hme.toml --release -j 8`` ran at the release
commit aa430ad on the build of run 043, in 30.6 minutes. The release commit
differs from run 043's commit 07a7334 only in documents, run records and
``runs/signoff.csv``, and in the trial's files (``flow/metal_eco.tcl``,
``flow/trial.mk``, ``eco/trial/``, ``signoff/kersantite_hme_trial.toml``),
which the sign-off of the block does not read. The verdict::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      8 of 8 items passed, 4 s
    PASS  equiv        6 of 6 items passed, 246 s
    PASS  slack        36 of 36 items passed, 810 s
    PASS  mutants      2 of 2 items passed, 1455 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kersantite_hme: 30 passed; not applicable: frozen, antenna, levels, faults

The record is within its bounds on all 19 figures of ``runs/signoff.csv``,
which run 043 renewed. A release counts the mutants by the design's own bench
alone, which catches 26 of 30 and 20 of 20. The four survivors are the offer
count of entries 18 and 19 (``u_move.u_offer.count2[9]``, new in this
release's module) and the three of release 1.5.1 that cost only power (a
staging write gate's reset term, the move unit's fetch activity term and a
staging macro's read enable), which the probe build catches.
