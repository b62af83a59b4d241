Run 005: first complete sign-off
================================

The frozen RTL (e73706a) was laid out from an empty build by ``make layout``
with the flow of commit 7140102: synthesis, frozen floorplan, grid, scan,
placement, clock tree, routing, fill, GDS and the ECO. The complete sign-off
(``signoff run signoff/kersantite_hme.toml -j 6``) then ran on the ECO layout
in 34 minutes.

Layout
------

=====================================  ================================
Figure                                 Value
=====================================  ================================
Synthesized cells                      86,169 (17,764 registers)
Placed standard cells                  97,111, 14,029 um2
Die, core                              223.344 x 149.040 um, 219.024 x 144.720 um
Utilization at floorplan, final        56.0%, 63.6%
Router violations                      0
Global-route edges over capacity       1,099, none short of physical tracks
Hold cells                             3,517 cells, 282.3 um2, 2.0%
SLVT cells                             4.6%
=====================================  ================================

Sign-off
--------

Every check but four passed, among them equivalence, the RTL check, crossings,
LVS, routing, placement, grid, electrical, coverage and mutants. The slack
check read the figures below.

=====  =====  ==========  ==========  ==========
Mode   Check  SS (ps)     TT (ps)     FF (ps)
=====  =====  ==========  ==========  ==========
func   setup  +29.1       +149.2      +205.3
func   hold   +24.0       +14.7       +7.1
shift  hold   +24.0       +14.7       +7.1
=====  =====  ==========  ==========  ==========

The failing checks and their causes:

- ``drc``: 65 markers of M7.W.2 (M7 wider than 640 nm) and 696 of V6.S.1-2-3
  (V6 spacing), all in the grid's via stacks from the M6 straps to the M9
  straps, whose M7 landings are as wide as the 1.6 um M9 strap. Stock markers
  (32,332 in 15 rules) are not judged.
- ``gatesim``: on the final netlist every run stopped at the bench's check that
  ``scan_out`` stays low, which holds in the RTL only; in the stitched netlist
  the port follows the last flop of its chain. On the synthesized netlist the
  forward run failed from every start: 13 lines of the word sweep counted
  twice at THRESHOLD 2 were not offered.
- ``power`` and ``ir`` did not run, because the workload stopped at the same
  ``scan_out`` check on the final netlist.

Fixes
-----

The bench no longer judges ``scan_out``. The grid connects the M6 straps to the
M9 straps without M7 landings wider than the rule allows (run 006). The forward
run on the synthesized netlist is investigated in run 006.
