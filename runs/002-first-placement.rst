Run 002: first placement
========================

Commit 9921766 with 32 filter entries, taken through floorplan, power grid,
scan swap, global placement, stitching and detailed placement. The stitching
limit was raised to 1,100 flops a chain on the command line for this run only,
because the RTL still had 16 core chains (see run 001).

Failing paths
-------------

Setup at the slow corner missed on ``clk_core`` only.

==========  ==========  ==========  =========
Clock       WNS (ps)    TNS (ps)    Endpoints
==========  ==========  ==========  =========
clk_core    -84.6       -2,061      58
clk_dram    met         met         0
clk_ring    met         met         0
==========  ==========  ==========  =========

The worst endpoint was ``u_row2.lag_q``. The registered update flag chose
between the update index and the sweep pointer ahead of the 128-way stamp
lookup, so its fan-out and the select sat in front of the lookup. The next
group were the move unit's pick and commit registers. Hold at the fast corner
before the clock tree missed by 43.6 ps on 801 endpoints, all at the sketch
macros' write inputs, as the +40 ps write-clock offset predicts.

Fix
---

The sketch row now looks up the update word and the sweep word side by side
and selects by index bit 10 at the cycle-2 registers (7b2e857). The count sent
to the estimate got its own byte selects (97e957b), the filter drives
``offer_valid`` from its own register (4228bb8), and the hash index register
loads every cycle (65882b8). On the same trial flow the worst slack went from
-84.6 ps to -36.6 ps (TNS -37.9 ps, 3 endpoints). The sketch loop's worst slack
over the eight macros is +120.9 ps, inside the 585 ps logic budget, with no
stage added. Placement moved single endpoints by up to 80 ps between runs that
differed only in small RTL changes, so these figures are single samples.
