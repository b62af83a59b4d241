Run 043: clean sign-off of release 1.6
======================================

One ``make signoff`` at 8 threads from a fresh clone of commit 07a7334 with an
empty ``build/`` synthesized the RTL, built the layout to GDS with the timing
ECO, built the views, ran the sign-off of ``signoff/kersantite_hme.toml``
with ``--record`` and the project's checks, in 43.6 minutes. Its final DEF is
byte for byte that of run 042, so the committed views and table of spare groups
hold for it. The verdict::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 4 s
    PASS  equiv        6 of 6 items passed, 742 s
    PASS  slack        36 of 36 items passed, 776 s
    PASS  mutants      2 of 2 items passed, 1553 s
    SIGNOFF PASS kersantite_hme: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst paths of the sign-off are a path between registers of ``clk_core``
and a scan link at FF::

    setup/func/SS 0.01895 ns (at least 0), u_registers.page_timer_q[4] to u_move.u_page.state_q[1]
    hold/func/FF 0.006467 ns (at least 0), u_row0.pointer_q[5] to u_row0.pointer_q[2]/SI

Every project check passed. The clock check by sink passes at SS, TT and FF
with insertion of 309.6, 229.9 and 191.1 ps from the ``clk_core`` pin with its
driver, and every scheduled sink within 8.4 ps of plan. The cell check in
both modes reads 216.1 um2 of hold buffers (1.53%), 4.17% SLVT cells, 56.59%
at the floorplan with 132.7 um2 of spares, and 30.6 ps at the worst clock pin,
the 140 spare flop clock pins included. Scan shift passes on all 22 chains,
with the 140 waiting spare flops left out, and the four-state reset check
passes on the RTL and the final netlist at 833.300 ps::

    spares left out: 70 groups, 1050 cells (waiting)
    scan flops: 17833 in the netlist, 140 waiting spare flops left out, 17693 in the order file
    reset_check netlist: clk_core 833.300 ps, clk_dram 1250.000 ps, clk_ring 4000.000 ps over 895, 597 and 187 edges
    reset_check netlist: PASS

``--record`` renewed ``runs/signoff.csv``: synthesized cells 86,848 to
87,984, cell area 14,113.6 to 14,213.1 um2, power 78.14 to 78.38 mW, setup
+16.4 to +19.0 ps, hold +10.7 to +6.5 ps. The placed design, timed with ideal
clocks (``make flow-timing``), meets setup at SS by +33.3 ps on ``clk_core``
and +329.4 ps on ``clk_dram``, ports left out.

A first clean run of the same commit was made from a clone outside the
folder that holds the locked files. It passed every other check, but its lock
check had nothing to compare (``not applicable: lock``), so it was not taken
as the sign-off and run 043 was made from a clone beside them.

The coverage and mutant checks ran the crossing and retry runs at 830 and
834 ps as well. One mutant survives, in the new offer-count module
(``u_move.u_offer.count2[9]`` bit 1 stuck at 0); the design bench alone
catches 26 of 30 and 20 of 20. The rtl check again rests
``u_move.offer_open_q`` on random cycles, 1 of 55,710 points.
