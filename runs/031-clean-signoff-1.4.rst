Run 031: clean sign-off of release 1.4
======================================

A fresh clone of commit c59d34c with an empty ``build/`` ran ``make
signoff``: synthesis, the layout to GDS with the three-pass timing ECO, the
views, the sign-off of ``signoff/kersantite_hme.toml`` and the project's own
checks, in 48.8 minutes. The layout equals that of run 030. The sign-off ended
with::

    SIGNOFF PASS kersantite_hme: 29 passed; not applicable: frozen, antenna, levels, faults, record
    clock_targets SS: PASS
    clock_targets TT: PASS
    clock_targets FF: PASS
    cell_targets: PASS
    cell_targets: PASS
    scan_shift: PASS
    reset_check rtl: PASS
    reset_check netlist: PASS

The lock check compared the testbench and the workload's seeds with their
locked copies (3 of 3 items). The bench passed 17 of 17 items, gate-level
simulation 24 of 24, coverage 99.5% of lines and 99.0% of branches by the
design bench alone, and mutants 30 of 30 and 20 of 20. By the design bench
alone the mutants are 27 of 30 (90%) and 20 of 20. The three caught only by
the probe build are a move-unit enable and a staging macro's read enable held
at 1, as in release 1.3, and a staging write gate's reset term held at 1,
which leaves that gate open. All three cost only power. The rebuilt check found the
committed views equal to the new ones (8 of 8). ``runs/signoff.csv`` was
renewed with the figures that moved.

Power on the workload at TT is 75.26 mW (``power_mw``), against 101.44 mW in
release 1.3 and the target of 90.0 mW. The split by ``make power-budget``
reproduces it to 0.01 mW.

=================================  ==============  ==============
Figure (mW)                        Run 025         Run 031
=================================  ==============  ==============
Macros, Liberty                    38.63           12.51
Macro plan (fixed)                 32.00           32.00
Clock network                      10.78           10.68
Registers                          16.89           16.90
Combinational logic                1.26            1.28
Leakage                            1.89            1.89
``power_mw``                       101.44          75.26
Staging unit                       28.83           8.64
Page packer unit                   13.24           7.32
Sketch rows (4)                    34.70           34.69
In-flight table                    5.36            5.36
=================================  ==============  ==============

The ten gated clock pins draw 0.67 mW from their Liberty, against 26.8 mW,
and the estimate of 26.2 mW saved was met within 0.1 mW. The clock network
is 0.1 mW lower, since the media leaves' delay cells and drivers run only
behind their gates.

=====================================  ==================  ==================
Figure                                 Run 025             Run 031
=====================================  ==================  ==================
Setup, SS / TT / FF, func (ps)         +21.3 / +165.6 /    +11.4 / +132.4 /
                                       +221.8              +199.1
Hold, SS / TT / FF (ps)                +30.4 / +18.0 /     +29.6 / +17.6 /
                                       +7.8                +9.6
Worst sink off plan, SS / TT / FF      -10.9 / -7.6 /      -8.2 / -7.6 /
(ps)                                   +5.0                -8.1
Skew, clk_core, SS / TT / FF (ps)      41.9 / 31.0 / 26.1  22.7 / 20.1 / 21.5
Insertion, clk_core, SS, with the      347.5               334.4
pin driver (ps)
Clock-pin slew (ps)                    30.4                30.4
Hold buffers                           2.32%               2.19%
SLVT cells                             2.82%               3.26%
Static IR drop, VDD / VSS              1.59% / 1.38%       0.87% / 1.38%
Cells after synthesis / placed         86,317 / 97,109     86,474 / 97,201
=====================================  ==================  ==================

Setup at SS fell by 9.9 ps. The worst path is now the flash write-ready input
to ``u_flash.u_wdata.head_data_q[16]`` (+11.4 ps), a port path that carries
two hold cells that the shift-mode ECO pass added and that the recheck pass
sized around. The worst path between registers has +25.9 ps, better than
release 1.3's worst (+21.3 ps). Hold at FF fell on ``clk_dram`` (11.6 to
9.6 ps) and ``clk_ring`` (14.2 to 10.9 ps) in ``func`` with the new trees, and
rose on ``clk_ring`` in ``shift`` (7.8 to 10.9 ps), which was the worst hold
of release 1.3. The placement's setup at SS was +42.6 ps on ``clk_core``
(``make flow-timing``).
