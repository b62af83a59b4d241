Run 056: release run of 1.9.1
=============================

``signoff run signoff/kersantite_hme.toml --release -j 8`` ran at the release
commit 07f0198 on the build of run 055, in 62.1 minutes beside CI. The
release commit differs from run 055's commit cbfef10 in ``make ring-faults``,
documents and run records. The verdict::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 10 s
    PASS  equiv        6 of 6 items passed, 1056 s
    PASS  coverage     3 of 3 items passed, 1910 s
    PASS  bench        17 of 17 items passed, 2458 s
    PASS  gatesim      24 of 24 items passed, 3210 s
    PASS  mutants      2 of 2 items passed, 3486 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kersantite_hme: 30 passed; not applicable: frozen, antenna, levels, faults

The record is within its bounds on all 19 figures. The design's own bench
catches 27 of 30 mutants and 20 of 20. The three survivors are those of
releases 1.5.1 to 1.9, which cost only power and which the probe build
catches::

    22,all,survived,,"rtl/lib/khme_clock_gate.sv:17: '~rst_n' stuck at 1 in 'enable | ~rst_n', in the logic of u_staging.u_in_ram0.u_wgate.open_gate"
    23,all,survived,,"rtl/khme_move_fetch.sv:115: u_move.u_fetch.pending_q inverted in 'pending_q || valid_q', in the logic of u_move.u_fetch.active"
    26,all,survived,,rtl/lib/khme_staging_ram.sv:43: u_staging.u_out_ram0.u_rgate.enable stuck at 1 at pin ren_in of u_staging.u_out_ram0.u_macro

The sign-off's own mutants do not include the two clear faults of run 054,
which ``make ring-faults`` plants.

CI (``.ci/run`` on a fresh clone of 07f0198 with an empty HOME) passed with
rc 0 in 17.5 minutes, beside this run on the same machine.
