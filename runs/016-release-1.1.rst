Run 016: release 1.1
====================

``signoff run --release`` ran at commit f711171 on the layout of run 015, in
the same clone and ``build/`` folder, with 10 jobs. Commit f711171 differs
from 113e8ff only in documents, records, ``runs/signoff.csv`` and the layout
picture. It took 40.8 minutes and ended with::

    SIGNOFF PASS kersantite_hme: 30 passed; not applicable: frozen, antenna, levels, faults

The record, written by run 015, held on all 19 figures (``PASS  record       19 of
19 items passed``), and the rebuilt check passed on all 8 views.

A release does not count the extra bench, whose probes name cells inside the
block, so mutants 22 and 25 count as survivors here (28 of 30, 93.3%, as the mutants check's notes on survivors 22 and 25 show), against a bar of
85%. CI (``.ci/run`` on a fresh clone of f711171 with an empty HOME) passed in
14 minutes 10 seconds.
