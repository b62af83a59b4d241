Run 022: macro gates locked at their macros
===========================================

The pre-tree hook now locks the four sketch row gates through the tree build,
and the post-tree hook places them again afterwards. The trials ran on the
working tree after run 021, each from the placement of run 021 through the
ECO layout, and were judged by the project's clock check.

In the first trial every read leaf met its plan (leaf of row 3's first macro
+2.3 ps at the tree step), but the tree's latency rose from 233.6 to 247.5 ps
to 265.6 to 275.6 ps, since the builder now balanced the whole clock to the
registers behind the gates, which lie up to 60 um from their macros. Only
row 2's gate still had to move up for its read leaves, and the three others
kept the delay of the head cell that drives their registers and leaves,
which only the move-up gave back. The insertion failed::

    clk_core     17093      17071       12.0      356.3    350.0  MISS

In the second trial every macro gate that no read leaf moved up was moved
up by its head cell's delay. Skew fell to 29.7 ps and every sink lay within
9.1 ps of plan, but the sketch write clocks, at the mean register arrival
plus their 40 ps offset, still came 1.3 ps over the limit::

    clk_core     17093      17071       12.0      351.3    350.0  MISS

=====================================  ============  ============  ============
Figure, SS                             Run 021       Trial 1       Trial 2
=====================================  ============  ============  ============
Worst sink off plan (ps)               +19.3         +13.4         +9.1
Skew outside the schedule (ps)         33.0          52.1          29.7
Insertion (ps)                         326.5         356.3         351.3
Mean register arrival at the tree      267.2         293.7         293.7
step (ps)
=====================================  ============  ============  ============

A gate at its macros reaches its read clocks early, but its register tree
grows by the distance to its registers, and that sets the latency of the
whole clock. Run 023 puts each gate between the two. Neither trial was
kept, and the rest of the sign-off was not run on them.
