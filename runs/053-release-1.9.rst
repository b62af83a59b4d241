Run 053: release run of 1.9
===========================

``signoff run signoff/kersantite_hme.toml --release -j 8`` ran at the release
commit a961fed on the build of run 052, in 34.8 minutes. The release commit
differs from run 052's commit 7d1f67d only in documents, run records and
``runs/signoff.csv`` as run 052 renewed it. The verdict::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 7 s
    PASS  equiv        6 of 6 items passed, 662 s
    PASS  bench        17 of 17 items passed, 1201 s
    PASS  gatesim      24 of 24 items passed, 1745 s
    PASS  mutants      2 of 2 items passed, 1955 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kersantite_hme: 30 passed; not applicable: frozen, antenna, levels, faults

The record is within its bounds on all 19 figures. A release counts the
mutants by the design's own bench alone, which catches 27 of 30 and 20 of
20. The three survivors are those of releases 1.5.1 to 1.8 that cost only
power (a staging write gate's reset term, the move unit's fetch activity
term and a staging macro's read enable), which the probe build catches::

    22,all,survived,,"rtl/lib/khme_clock_gate.sv:17: '~rst_n' stuck at 1 in 'enable | ~rst_n', in the logic of u_staging.u_in_ram0.u_wgate.open_gate"
    23,all,survived,,"rtl/khme_move_fetch.sv:115: u_move.u_fetch.pending_q inverted in 'pending_q || valid_q', in the logic of u_move.u_fetch.active"
    26,all,survived,,rtl/lib/khme_staging_ram.sv:43: u_staging.u_out_ram0.u_rgate.enable stuck at 1 at pin ren_in of u_staging.u_out_ram0.u_macro

CI (``.ci/run`` on a fresh clone of a961fed with an empty HOME) passed with
rc 0 in 12.0 minutes, beside this run on the same machine.
