Run 012: the skew schedule read per sink on release 1.0
=======================================================

Release 1.0 met the written schedule by the mean of each group of macro
clock pins. The clock check now judges every sink with a scheduled offset
against its group's plan (commit ee07840), and the cell check judges the
clock-pin slew against the new 30 ps limit of the constraints in both modes
(commit d06f10d). Both ran on the ECO layout of release 1.0 (the layout of run
010) with its final SPEF, and both fail there, as they must.

The clock check passes at SS and TT, where the worst sinks lie -11.7 and
-12.9 ps from plan (the core-side read clock of outbound staging macro 0). At
FF it fails on three pins, against the plan of release 1.0, which scaled the
SS offsets by 0.5 for FF::

    u_row1.u_ram0.u_macro/rclk        sketch_read      -30.0     -47.9   -17.9  MISS
    u_row1.u_ram1.u_macro/rclk        sketch_read      -30.0     -48.1   -18.1  MISS
    u_staging.u_out_ram0.u_macro/rclk media_core       -20.0     -35.4   -15.4  MISS
    worst sink error -18.1 ps at u_row1.u_ram1.u_macro/rclk, window 15.0 ps
    clock_targets FF: FAIL (3 misses)

The cell check fails on the clock-pin slew in both modes::

    clock-pin slew (ps)                    92.7          19590   787 over      <= 30  MISS
      worst at leaf_6_driver8448/Y, over SS, TT and FF, mode func

The slow edges were on the leaves that drove two or three macro pins over
long wires (up to 92.7 ps at SS), on the port nets that the BUFx4 driving
cell of the constraints drove (55 to 70 ps), on the outputs of the row clock
gates (52 ps) and on the upper nets of the register trees (30 to 50 ps).

Corner ratios
-------------

The clock path script (``make clock-paths``, commit 4f6f390) split every
register clock path of the same layout into cell delay and wire delay below
its first cell, with nominal delays and each corner's library on the final
SPEF. The table gives the means, from which the rewritten schedule takes its
ratios (specification, section 10.2).

============  ===========  ===========================  ===========================
Clock         Registers    Cell, SS / TT / FF (ps)      Wire, SS / TT / FF (ps)
============  ===========  ===========================  ===========================
``clk_core``  17,122       185.5 / 136.4 / 109.3        31.6 / 31.5 / 32.3
``clk_dram``  515          167.0 / 126.5 / 103.8        12.2 / 12.4 / 13.0
============  ===========  ===========================  ===========================

The cell ratios are 0.735 and 0.589 (``clk_core``) and 0.757 and 0.622
(``clk_dram``) at TT and FF. The wire delay stays within 7% at every corner,
since the kit has one set of extraction rules. Release 1.0's plan assumed
0.7 and 0.5 for whole offsets, which is what put the early clocks 10 to 18 ps
before their FF plan.
