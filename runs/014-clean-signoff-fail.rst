Run 014: a clean sign-off that fails on the clock pins' driver
==============================================================

``make signoff`` ran from a fresh clone of commit 308ecaa with an empty
``build/``, with 8 threads, and took 56.7 minutes. It rebuilt the layout of
run 013's kept attempt byte for byte (the same ECO DEF as the two trial
builds), built the views, which equalled the committed ones, and ran the
sign-off and the project's checks. It ended with::

    FAIL  sdc          20 of 22 items passed, 2298 s
            fail driver/func: clk_core, clk_dram, clk_ring: no set_driving_cell for both edges, min and max
            fail driver/shift: clk_core, clk_dram, clk_ring: no set_driving_cell for both edges, min and max
    SIGNOFF FAIL kersantite_hme (not signed off): 28 passed; failed: sdc; not applicable: frozen, antenna, levels, faults, record

The locked limits give every port, the clock pins included, the BUFx4 driving
cell of the constraints, and the constraints of commit 6096640 had replaced it
on the clock pins by a 20 ps input edge. Every other check of the sign-off
passed, among them slack, electrical (with the 30 ps clock-path limit),
clocks, equivalence, mutants (30 of 30) and gate-level simulation (24 of 24),
and so did the project's clock, cell, scan shift and four-state reset checks.
The clock check read the worst sink 12.3, 10.0 and 8.4 ps from plan at SS, TT
and FF, and the insertion of ``clk_core`` 317.5 ps at SS.

The clock pins go back to the BUFx4 driving cell (run 015). The weak driver
needs a cell of small input beside each pin to keep the pin's net under
30 ps, and that cell and the driver add their delay to every clock path.
