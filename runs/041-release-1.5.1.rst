Run 041: release run of 1.5.1
=============================

``signoff run signoff/kersantite_hme.toml --release`` ran at the release
commit 79565ea on the build of run 040, whose commit fc36f5d differs from it
only in documents, records, ``runs/signoff.csv`` and the wording of the period
sweep's verdict line. A release accepts no open item, counts coverage and
mutants by the design bench alone and compares the recorded figures with
``runs/signoff.csv``. It took 39 minutes and ended with::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      8 of 8 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       22 of 22 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS kersantite_hme: 30 passed; not applicable: frozen, antenna, levels, faults

The mutant check kills 27 of 30 and 20 of 20 by the design bench alone. It
names the three others as survivors, as in release 1.4: a staging write
gate's reset term, the move unit's fetch enable and a staging macro's read
enable held at 1, which cost only power and which the probe build catches
(run 040). The record matched all 19 figures of ``runs/signoff.csv``, with
power_mw at 78.137 mW.
