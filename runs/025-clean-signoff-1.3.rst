Run 025: clean sign-off of release 1.3
======================================

``make signoff`` ran at commit 4ce8a01 in a fresh clone with ``build/``
linked to an empty folder and 8 threads, and exited 0 after 47.1 minutes. It
synthesized the RTL, built the layout to GDS with the timing ECO (the same
layout as run 023, with the copied clock driver's net renamed), built the
views, ran the sign-off and then the project's own checks::

    PASS  equiv        6 of 6 items passed, 100 s
    PASS  bench        17 of 17 items passed, 116 s
    PASS  rtl          7 of 7 items passed, 925 s
    PASS  slack        36 of 36 items passed, 973 s
    PASS  gatesim      24 of 24 items passed, 1217 s
    PASS  mutants      2 of 2 items passed, 1392 s
    PASS  clocks       22 of 22 items passed, 1911 s
    SIGNOFF PASS kersantite_hme: 29 passed; not applicable: frozen, antenna, levels, faults, record

    clock_targets SS: PASS
    clock_targets TT: PASS
    clock_targets FF: PASS
    cell_targets: PASS
    scan_shift: PASS
    reset_check rtl: PASS
    reset_check netlist: PASS

The cell check passed in both modes, the scan shift check on all 22 chains,
and the four-state reset check on the RTL and the final netlist (1,675
samples, none unknown). ``signoff/pending`` is empty. The views rebuilt equal
the committed ones (rebuilt 8 of 8).

Function: bench 12 runs of 12 pass, gatesim all 12 on the synthesized and the
final netlist from three random starts and from all ones, coverage 99.497%
of lines and 99.04% of branches, mutants 30 of 30 and 20 of 20 (28 of 30 and
20 of 20 by the design bench alone). The rtl check proves 17,728 of 17,729
register next states and rests ``u_move.offer_open_q`` on 64 random runs of
20,000 cycles with no difference, and equiv proves all 17,729 against the
synthesized netlist.

The figures against release 1.2 (run 019) are below, at SS unless stated.

=========================================  =====================  =====================
Figure                                     Release 1.2 (run 019)  Release 1.3 (run 025)
=========================================  =====================  =====================
Setup, func, SS / TT / FF (ps)             +21.6 / +163.4 /       +21.3 / +165.6 /
                                           +215.3                 +221.8
Hold, worst of both modes, SS / TT / FF    +25.1 / +14.6 / +8.8   +30.4 / +18.0 / +7.8
(ps)
Worst sink off plan, SS / TT / FF (ps)     -11.7 / +9.6 / +9.1    -10.9 / -7.6 / +5.0
Skew outside the schedule, ``clk_core``,   42.8 / 29.6 / 26.3     41.9 / 31.0 / 26.1
SS / TT / FF (ps)
Insertion, ``clk_core``, SS (ps)           328.6                  335.3
Clock-pin slew, worst (ps)                 30.7                   30.4
Cells after synthesis                      86,986                 86,317
Placed cells                               97,335                 97,109
Hold buffers                               336.7 um2 (2.38%)      327.4 um2 (2.32%)
SLVT cells                                 2.67%                  2.82%
Utilization at the floorplan               56.17%                 56.04%
Power on the workload, TT (mW)             101.6                  101.4
Static IR drop, VDD / VSS                  1.59% / 1.47%          1.59% / 1.38%
=========================================  =====================  =====================

The worst hold is now +7.8 ps on ``clk_ring`` in the shift mode at FF, where
release 1.2 had +12.5 ps; the functional worst is +9.8 ps on ``clk_core``.
The per-clock figures of both modes and the port slack of each interface are
in the README and the integration notes. Insertion from the clock pin,
counting the pin's driver of the constraints, is 347.5 ps at SS, 2.5 ps under
the limit.

Not run here: the release run (run 026) and the protocol models, which run
outside the sign-off (``make model`` on the same commit's models passed:
3,485,890 and 2,361,511 states, no error).
