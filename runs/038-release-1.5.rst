Run 038: release run of 1.5
===========================

``signoff run signoff/kersantite_hme.toml --release`` ran at the release commit
171a350 on the build of run 037, whose commit bb0b116 differs from it only in
documents, records and ``runs/signoff.csv``. It took 29.5 minutes and ended
with::

    SIGNOFF FAIL kersantite_hme (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults

A release accepts no open item, so the rows of ``tb/pending`` count as
failures here. Each failed check fails on the one run ``retry_edge`` at the
bench's 834 ps, the open item of run 037 (design review R37)::

    fail run/test=retry_edge: BENCH FAIL, after: [37566000] ERROR: retry disable     set: no free landed at w + 1
    fail synth/test=retry_edge: fails from seed1, seed2, seed3, ones
    fail final/test=retry_edge: fails from seed1, seed2, seed3, ones
    error run: run test=retry_edge of khme_tb does not pass (coverage, and mutants with no mutant on)

Every other check passed, among them lock (3 of 3), rebuilt views (8 of 8),
slack, clocks, power, static drop, DRC, LVS and the goals, and the record
check found all 19 figures within the bounds of the ``runs/signoff.csv`` that
run 037 renewed. The 1.2 GHz grade is therefore not signed off. Its coverage
and mutant bars stand on ``make bars`` of run 037.
