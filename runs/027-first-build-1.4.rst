Run 027: first build of release 1.4, media macro clocks gated
=============================================================

Release 1.3 (run 025) drew 101.44 mW on the sustained workload at TT. The
split by ``scripts/power_budget.py`` from that run's instance table and
activity reproduces the figure to 0.01 mW.

=================================  ==========  ============  ==========
Group                              Internal    Switching     Power
                                   (mW)        (mW)          (mW)
=================================  ==========  ============  ==========
Macros, from their Liberty         38.62       0.01          38.63
Macro plan power (fixed)                                     32.00
Clock network (1,119 cells)        5.03        5.75          10.78
Registers (17,725)                 16.75       0.14          16.89
Combinational logic                0.48        0.78          1.26
Leakage of every cell                                        1.89
Total (``power_mw``)                                         101.44
=================================  ==========  ============  ==========

Nearly all the macro figure is clock pin power. A macro clock pin draws
1.345 pJ at each edge, so 3.03 mW at 1.125 GHz and 2.15 mW at 800 MHz,
whether or not the macro is enabled. The ten page buffer and staging pins
toggled in every cycle and drew 26.8 mW, with their enables high in 1.8% to
2.6% of cycles. The sixteen sketch pins toggle in the 24.4% of cycles in
which their row gate opens, while each macro is read in 11% to 15% of them.

=====================================  =====  ========  =========  ========
Pins                                   Count  Edges     Enabled    Power
                                              (%)       (%)        (mW)
=====================================  =====  ========  =========  ========
Page buffer ``clk``                    2      100.0     1.8        6.06
Staging, ``clk_core`` side             4      100.0     1.8        12.12
Staging, ``clk_dram`` side             4      100.0     2.6        8.60
Sketch ``rclk`` and ``wclk``           16     24.4      11 to 15   11.81
=====================================  =====  ========  =========  ========

The registers' power is clock pin power too. 256 register banks (11,152 flops,
14.6 mW) are clocked in every cycle and load a new value in under 10% of
cycles: the in-flight table's victim line, hot line and slot (3,328 flops,
4.4 mW, loaded in 0.01% to 0.02% of cycles), the candidate filter's lines
(0.86 mW), the four hash seeds (2.36 mW, loaded only by register writes) and
the staging slots (1.02 mW). The specification, section 11.3, weighs each kind
of change against these figures. The first, a gate on each page buffer and
staging clock pin opened by that port's own enable, was estimated at 26.2 mW.

The RTL change is commit 62fe93c and the tree's handling of the gates commit
c7cfe3e. The twelve design runs pass on the new RTL. Synthesis with the same
settings gives 86,474 cells as the sign-off counts them (86,488 in the
synthesis report, which counts the macros) and 17,725 registers, against
86,317 and 17,725 for release 1.3. Ten of the 157 new cells are the
clock gates. The layout was built through the ECO on the development build
and judged with ``signoff run --only power,ir,slack,clocks,electrical`` and
the project's clock and cell checks.

Power came to 75.30 mW, 26.14 mW less than release 1.3, and the static drop
to 1.38% on VSS. The macros drew 12.5 mW from their Liberty in place of 38.6.
Three misses stood against the other targets::

    fail setup/func/SS: -0.006469 ns, flash_wdata_ready to u_flash.stream_credit_q[1]
    fail slew/func/SS: 6 pins over; worst u_row0.stamp_q[366]$_DFFE_PP_/SI 0.3427 ns (at most 0.32)
    u_staging.u_in_ram1.u_macro/wclk   media_core   -40.0   -22.6   +17.4  MISS

The staging write leaf was late because global-route repair had put a buffer
on the leaf gate's output as on a long wire. The gate had been legalized 16 um
from its leaf, and a gate's output net is no tree net, so repair did not skip
it. The setup miss came from a hold cell that the shift-mode ECO pass put on
the flash write-ready input, which cost the functional path 11 ps after the
flow pass had closed it. The slew misses were data nets that the ECO, which
repaired setup and hold only, left over the limit after routing. Commit
76c5868 moves each gate to its leaf and holds its output from repair, repairs
slew in the ECO's flow passes 10% inside the limit, and adds a third ECO pass
that repairs the flow mode again after the shift pass.
