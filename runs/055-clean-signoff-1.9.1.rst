Run 055: clean sign-off of release 1.9.1
========================================

Release 1.9.1 is release 1.9 with the bench case of design review R56. One
``make signoff`` at 8 threads from a fresh clone of commit cbfef10 with an
empty ``build/`` synthesized the RTL, built the layout to GDS with the timing
ECO, built the views, and ran the sign-off of ``signoff/kersantite_hme.toml``
with ``--record`` and the project's checks, in 94 minutes. CI and run 054
shared the machine with it. Its final DEF is byte for byte that of runs 051
and 052 (digest 03f5ff2b), so the views, the spare table and the picture
committed for release 1.9 stand. The verdict::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 7 s
    PASS  equiv        6 of 6 items passed, 682 s
    PASS  bench        17 of 17 items passed, 1644 s
    PASS  coverage     3 of 3 items passed, 2200 s
    PASS  gatesim      24 of 24 items passed, 2970 s
    PASS  mutants      2 of 2 items passed, 3144 s
    SIGNOFF PASS kersantite_hme: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst paths of the sign-off are those of run 052::

    setup/func/SS 0.028434 ns (at least 0), u_filter.est_q[9][1]$_SDFFE_PP0P_/QN to u_filter.max1_est_q[2][2]$_SDFF_PP0_/D
    hold/func/FF 0.005484 ns (at least 0), u_registers.addr_q[13]$_SDFFE_PP0P_/QN to u_registers.addr_q[10]$_SDFFE_PP0P_/SI
    hold/shift/FF 0.005144 ns (at least 0), scan_in[21] to u_ring.in_byte_q[1][1]$_SDFFE_PP0P_/SI

Every project check passed with the figures of run 052. The clock check by
sink reads insertion of 329.1, 246.3 and 206.0 ps at SS, TT and FF, skew of
19.0 ps outside the schedule at SS, and every scheduled sink within 9.9 ps
of plan. The cell check reads 221.8 um2 of hold buffers (1.57%), 5.40%
SLVT cells and 56.84% at the floorplan, and 30.3 ps at the worst clock pin.
Scan shift passes on all 22 chains and the four-state reset check on the
RTL and the final netlist::

    clock_targets SS: PASS
    clock_targets TT: PASS
    clock_targets FF: PASS
    cell_targets: PASS
    cell_targets: PASS
    scan_shift: PASS
    reset_check rtl: PASS
    reset_check netlist: PASS

``--record`` wrote the 17 figures of ``runs/signoff.csv`` with the values of
run 052, so the file is unchanged. Coverage stays at 99.5% of lines and
98.9% of branches, and the mutants at 27 of 30 and 20 of 20 by the design
bench alone. The bench check ran 17 runs on the RTL, ``reset_ring`` with the
new case among them, and the gate-level check 24 on the two netlists.

CI (``.ci/run`` on a fresh clone of cbfef10 with an empty HOME) passed with
rc 0 in 18.8 minutes, beside this run on the same machine.
