Run 006: grid fix and second complete sign-off
==============================================

The layout was rebuilt from an empty build by ``make layout`` with the grid of
commit a81795a, in which the M6 to M9 via stacks have two columns of cuts at a
0.34 um pitch. Run 005 had stacked them across the whole 1.6 um M9 strap,
which left M7 landings 1.6 um wide and V6 cuts 34 nm apart. The complete
sign-off then ran on the ECO layout with 10 threads and ``--record``.

DRC
---

Both rules that failed in run 005 read no marker.

=============  ==========  ==========
Rule           Run 005     Run 006
=============  ==========  ==========
M7.W.2         65          0
V6.S.1-2-3     696         0
=============  ==========  ==========

Sign-off
--------

Lock, design, bench, coverage, mutants, size, structure, equivalence, RTL,
crossings, placement, macros, grid, routing, DRC, LVS, parasitics, corners,
slack, electrical and power passed. Setup at SS was +17.6 ps (TT +162.9, FF
+219.7 ps) and hold +23.6, +14.3 and +6.6 ps at SS, TT and FF in both modes.
The workload's power at the typical corner was 98.7 mW. The run took 34
minutes and wrote its main figures to runs/signoff.csv. Two checks stayed open.

- ``ir``: the static drop is 12.1% on VDD (84.5 mV at
  ``u_staging.u_out_ram1``) and 10.1% on VSS, against 2.5%. The median pin
  drops 4.3%, so the grid as a whole, not one spot, is too weak for the
  block's power with fifteen feed points per net.
- ``gatesim``: the forward run fails on the synthesized netlist from every
  start, and passes on the RTL and on the final netlist. Both netlists are
  proved equal to the RTL. The cause is not found.

Project checks
--------------

The cell, scan shift and four-state reset checks passed on the final layout:
hold buffers 308.4 um2 (2.21%), SLVT 3.24%, 56.0% at the floorplan, 22 chains
shifted with no mismatch, no control output unknown after reset. The clock
check missed at SS.

=====================  ==========  ==========  ==========
Figure                 SS          TT          FF
=====================  ==========  ==========  ==========
Insertion clk_core     377.2 ps    270.2 ps    211.4 ps
Insertion clk_dram     205.4 ps    155.9 ps    130.0 ps
Skew clk_core          35.7 ps     24.9 ps     29.0 ps
Sketch read offset     -41.5 ps    -36.0 ps    -33.3 ps
Plan                   -60 ps      -42 ps      -30 ps
=====================  ==========  ==========  ==========

The layout of run 005 had met these at 315.9 ps and 14.6 ps off plan. The new
placement put the staging read clocks later, and the schedule step hung them
early by delaying all of ``clk_core`` 34.8 ps behind its port, which the
insertion limit does not allow. The step should move the staging leaf up the
tree, as it already does for the sketch rows, before delaying a whole domain.

What was not run
----------------

The hand-off views (``make views``) were not rebuilt on this layout. The fixes
of the clock schedule step and of the grid's strength are the next work.
