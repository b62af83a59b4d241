Run 021: first build of the 1.3 RTL
===================================

The RTL of release 1.3 (CTRL bit 2, CTRL.count taken with the request, one
retry place) was synthesized with release 1.1's script and libraries and
taken through the unchanged flow: floorplan, pins, scan, power grid, clock
tree, routing and the timing ECO. It ran on the working tree of commit
d05005d with 8 threads, in 5.2 minutes for synthesis to the ECO layout.

Synthesis gave 86,317 cells as the sign-off counts them (86,331 in the
synthesis log, which counts a few more), 17,725 of them registers, against
86,777 and 17,764 for release 1.1's RTL. The sign-off's count is that of run
025 on the same netlist, since synthesis gives the same netlist each time. The retry place loses 41 registers (the second
line of 40 bits and one of the two count bits, against a full flag), and
CTRL bit 2 and the registered count bit add two.

The sign-off's timing (``--only slack,electrical``) passed with setup +24.1 ps
and hold +8.1 ps, but the project's clock check failed on one sink at every
corner::

    u_row3.u_ram0.u_macro/rclk                   sketch_read      -60.0     -40.7   +19.3  MISS
    worst sink error +19.3 ps at u_row3.u_ram0.u_macro/rclk, window 15.0 ps
    clock_targets SS: FAIL (1 misses)

The read clock of row 3's first macro arrived 19.3 ps after its plan at SS
(+19.3 ps at TT and +19.1 ps at FF). Its leaf hangs behind the row's clock
gate, which the pre-tree hook had put at the middle of the row's macro clock
pins (77.4, 71.5 um). The tree builder then moved the gate to (135.3, 30.2),
toward the row's registers, 58 um east and 41 um south of its macros. The
gate was moved up to the clock pin's own net, the earliest there is, and
still gained only 55.0 ps, and the leaf to the farther macro needed four
repeater stages of about 22 ps each from the gate. The other read leaf of the
row, one stage shorter, met its plan. In release 1.1 the builder had left the
same gate at (116.4, 47.8), where both leaves reached their plan.

=====================================  ============  =============
Figure                                 Release 1.1   Run 021
=====================================  ============  =============
Cells / registers after synthesis      86,777 /      86,317 /
                                       17,764        17,725
Setup, SS (ps)                         +21.6         +24.1
Hold, worst corner (ps)                +8.8          +8.1
Worst sink off plan, SS (ps)           -11.7         +19.3
Skew outside the schedule, SS (ps)     42.8          33.0
Insertion, SS (ps)                     328.6         326.5
=====================================  ============  =============

The fix (run 022) keeps the macro gates where the hook puts them through the
tree build. The rest of the sign-off was not run on this layout.
