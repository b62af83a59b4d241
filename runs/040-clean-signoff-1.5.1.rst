Run 040: clean sign-off of release 1.5.1
========================================

A fresh clone of commit fc36f5d with an empty ``build/`` ran ``make
signoff``: synthesis at 833.3 ps, the layout to GDS with the three-pass timing
ECO, the views, the sign-off of ``signoff/kersantite_hme.toml`` and the
project's own checks, in 41 minutes. Release 1.5.1 changes only the testbench,
its runs in the sign-off configuration and the documents, so the RTL, the
constraints and the flow are those of release 1.5. The sign-off ended with::

    SIGNOFF PASS kersantite_hme: 29 passed; not applicable: frozen, antenna, levels, faults, record
    clock_targets SS: PASS
    clock_targets TT: PASS
    clock_targets FF: PASS
    cell_targets: PASS
    cell_targets: PASS
    scan_shift: PASS
    reset_check rtl: PASS
    reset_check netlist: PASS

The lock check found the limits and the workload seed file equal to their
locked copies (2 of 2). The bench passed 17 of 17 items with every run at
0.8333 ns, gate-level simulation 24 of 24 on the synthesized and final
netlists, coverage 99.5% of lines and 99.0% of branches, and the mutant check
30 of 30 and 20 of 20 (27 of 30 and 20 of 20 by the design bench alone). The
rebuilt check found the committed views equal to the new ones (8 of 8), as in
release 1.5. ``runs/signoff.csv`` was renewed; of its figures only power_mw
changed.

Same layout
-----------

The final DEF of run 040 is byte for byte that of run 037, so every timing,
clock, cell and physical figure of run 037 holds, and the sign-off's reports
give the same values::

    setup/func/SS | 0.016427 ns (at least 0), u_estimate.epoch_cycle_q[0]$_SDFFE_PP0P_/QN to u_estimate.epoch_cycle_q[29]$_SDFFE_PP0P_/D
    hold/func/FF | 0.010702 ns (at least 0), u_move.u_dir.head_q[3]$_SDFFE_PP0P_/QN to u_move.u_dir.oldest_q[25]$_DFF_P_/SI
    clk_core     17093      17071       11.8      344.6    350.0  pass
    worst sink error +11.0 ps at u_staging.u_in_ram1.u_macro/wclk, window 15.0 ps
    clk_core      17.2    80.0     pass  u_row3.stamp_q[517]$_DFFE_PP_/CLK 288.4  u_staging.u_in_ram1.u_macro/wclk 305.6
    hold buffers (um2)                    293.0        14113.6       2.08     < 10.0  pass
    SLVT cells                             3267          97353       3.36    <= 32.0  pass
    utilization at floorplan            17804.3        31697.2      56.17 55.0..57.0  pass
    clock-pin slew (ps)                    30.3          20391     0 over      <= 32  pass

Power
-----

Power and IR drop come from the workload's activity, which the bench now
simulates at 833.3 ps in place of 834 ps. The workload run is 47,790 ns long.

================================  ================  ==================
Figure (TT, workload)             Run 037 (834 ps)  Run 040 (833.3 ps)
================================  ================  ==================
``power_mw``                      78.61 mW          78.14 mW
Macros from their Liberty         13.68 mW          13.34 mW
Clock network                     11.63 mW          11.60 mW
Registers                         18.00 mW          17.95 mW
Combinational logic               1.40 mW           1.34 mW
Leakage                           1.90 mW           1.90 mW
Static IR drop, VDD / VSS         0.91% / 1.44%     0.90% / 1.42%
================================  ================  ==================

The group figures are ``make power-budget`` on each run, with the macros'
plan power of 32 mW on top.

Not changed
-----------

The picture of the layout (``doc/layout.png``) and the committed views stay
as they are. ``make path-classes`` on run 040's final layout with its SS
parasitics gives run 037's figure for every class: loops +51.8 ps at the
worst (``u_row0.u_ram0``), host inputs +44.6 ps, directory inputs +30.7 ps,
flash inputs +42.2 ps, registers of ``clk_core`` +16.4 ps.
