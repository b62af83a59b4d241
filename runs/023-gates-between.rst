Run 023: macro gates between macros and registers, slow clock pins on a copy of their driver
============================================================================================

Each sketch row gate now goes halfway from the middle of its macro clock pins
toward the middle of its 1,295 registers, and stays there through the tree
build. The move-up of every macro gate by its head's delay from run 022 is
kept. The run went from the placement of run 021 through the ECO layout on
the working tree of commit f85fc3b, which holds both changes and the one
below.

The gates moved 9.7 to 31.8 um, and the tree's latency came to 243.4 to
263.7 ps, with the registers at 275.5 ps on average at the tree step (267.2
in run 021, 293.7 in run 022). All four gates moved up, by 37.9 to 67.9 ps.

The timing ECO then found one clock driver at the strongest size with pins
over the 27 ps slew aim, and, as in release 1.1, put a buffer in series ahead
of five of its leaf buffers, which made their registers one level late. The
ECO now hands such pins to a copy of the driver, fed from the same net and
placed at their middle, so that they keep their level. After that change,
on the same routed layout::

    ECO: 4 clock drivers made stronger and 1 clock drivers copied for slew
    clk_core     17093      17071       12.2      335.3    350.0  pass
    worst sink error -10.9 ps at u_staging.u_in_ram1.u_macro/wclk, window 15.0 ps
    clock_targets SS: PASS

No register of the sketch rows now sits behind a buffer added for slew.
In release 1.1, eleven registers of row 0 sat behind such a buffer about
20 ps late. The latest register at SS is now ``u_row0.valid_q[250]`` at the
end of its row's register tree, not behind an added buffer.

=====================================  ============  ============  ============
Figure                                 Release 1.1   Run 021       Run 023
=====================================  ============  ============  ============
Worst sink off plan, SS / TT / FF      -11.7 / 9.6   +19.3 / 19.3  -10.9 / -7.5
(ps)                                   / 9.1         / 19.1        / +5.1
Skew outside the schedule, SS / TT /   42.8 / 29.6   33.0 / 27.8   41.9 / 31.0
FF (ps)                                / 26.3        / 27.8        / 26.1
Insertion, SS (ps)                     328.6         326.5         335.3
Setup, SS (ps)                         +21.6         +24.1         +21.3
Hold, worst corner (ps)                +8.8          +8.1          +7.8
Hold buffers (% of cell area)          2.38          not read      2.32
SLVT cells (%)                         2.67          not read      2.82
=====================================  ============  ============  ============

The skew of ``clk_core`` at SS is 41.9 ps, against 42.8 in release 1.1 and
33.0 in run 021. It now comes from the spread inside the row gates' register
trees (row 3's earliest at 263.6 ps, row 0's latest at 305.5 ps), which the
move-up restores only as a mean. Setup and hold of the sign-off's timing
(``--only slack,electrical``) passed, and the cell check passed (utilization
56.04% at the floorplan, clock-pin slew 30.4 ps). Runs 024 and 025
rebuild this layout from a fresh clone. Run 024 failed on a name that the
ECO gave twice, and run 025 signed the layout off after the fix.
