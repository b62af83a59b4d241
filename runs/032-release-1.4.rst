Run 032: release run of 1.4
===========================

``signoff run --release`` ran at the release commit 1bb917c, in the clone of
run 031, on its layout and views. The release commit differs from c59d34c,
which run 031 built, only in documents, records and ``runs/signoff.csv``. It
took 42.4 minutes at six jobs and ended with::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kersantite_hme: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure of the record lies within its bound of ``runs/signoff.csv`` as
run 031 renewed it, ``power_mw`` at 75.26 mW among them. At a release only the
design bench counts for coverage and mutants: lines 99.5%, branches 99.0%,
mutants 27 of 30 (90%, bar 85%) and 20 of 20 in control logic. The
survivors::

    survivor 21 (all): rtl/lib/khme_clock_gate.sv:17: '~rst_n' stuck at 1 in 'enable | ~rst_n', in the logic of u_staging.u_in_ram0.u_wgate.open_gate
    survivor 22 (all): rtl/khme_move_fetch.sv:115: u_move.u_fetch.pending_q inverted in 'pending_q || valid_q', in the logic of u_move.u_fetch.active
    survivor 25 (all): rtl/lib/khme_staging_ram.sv:43: u_staging.u_out_ram0.u_rgate.enable stuck at 1 at pin ren_in of u_staging.u_out_ram0.u_macro

Each leaves a clock gate open or a macro read enabled in idle cycles, which
costs only power and changes no port. The probe build catches all three in
runs 031 and in CI: 22 and 25 by the probes of release 1.3, and 21 by the
media gate probes. CI (``.ci/run`` on a fresh clone of the release commit with
an empty HOME) passed in 7.8 minutes.
