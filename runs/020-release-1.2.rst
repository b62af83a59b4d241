Run 020: the release run of 1.2
===============================

``signoff run signoff/kersantite_hme_eco.toml --release`` ran at the release
commit 2a4f059 on the layout of run 019, with 10 threads, and took 30.9
minutes. The release commit differs from run 019's d41ac7f in documents,
records, the tools' notes, the wording of the tool row, the CI target, the
picture and ``runs/signoff.csv``. It ended with::

    ERROR equiv        5 of 6 items passed, 867 s
            error registers: 1 of 17769 registers' next states are undecided: u_move.offer_open_q [open: tool: ...]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL kersantite_hme_eco (not signed off): 30 passed; failed: equiv; not applicable: antenna, levels, faults

A release run takes nothing as open, so the tool row of equiv, which made
run 019 SIGNOFF OPEN, fails it here. The point is the one of runs 017 to
019: ``u_move.offer_open_q``, which the ECO does not touch, is undecided at
the check's conflict limit and equal at twenty times that limit, and the
project's equivalence run proves the whole ECO netlist equal to the patched
RTL. Every other check passed. The record lies within 2% on all 19 figures.
The mutants count 28 of 30 (control 20 of 20) at a release, since survivors
22 and 25, as in release 1.1, are caught only by the probe bench, which a
release does not count. Coverage by the design's own bench is 99.1% of lines
and 98.6% of branches.

Release 1.2 is therefore not signed off. It stands with the one open row of
``signoff/pending``, whose cause is the check's fixed limit, not the design.
