Run 026: release run of 1.3
===========================

``signoff run signoff/kersantite_hme.toml --release -j 10`` ran at the release
commit ee5049f, in the clone of run 025 with that run's build, and took 26.4
minutes. The release commit differs from 4ce8a01, the commit of run 025, only
in documents, run records and ``runs/signoff.csv``, which run 025 had renewed.
It ended with::

    PASS  mutants      2 of 2 items passed, 1129 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kersantite_hme: 30 passed; not applicable: frozen, antenna, levels, faults

A release run counts only the design's own bench. Coverage stayed at 99.497%
of lines and 99.04% of branches, and the mutants came to 28 of 30 and 20 of
20. The two survivors are the same as in releases 1.1 and 1.2::

    survivor 22 (all): rtl/khme_move_fetch.sv:115: u_move.u_fetch.pending_q inverted in 'pending_q || valid_q', in the logic of u_move.u_fetch.active
    survivor 25 (all): rtl/lib/khme_staging_ram.sv:18: u_staging.u_out_ram0.ren stuck at 1 at pin ren_in of u_staging.u_out_ram0.u_macro

Both change only power rules: the move unit's clock gate enable and a staging
macro's read enable. The probe bench catches both, but its probes name cells
inside the block, so the design bench, which also runs on the netlists,
cannot hold them. The record check found all 19 figures of run 025 within
their bounds.

CI, ``.ci/run`` on a fresh clone of ee5049f with an empty HOME, passed in 7.6
minutes. It ran lock, design, bench, coverage and mutants, the flow through
placement, the placed netlist's equivalence (exit 0), the early check and the
floorplan and scan check.
