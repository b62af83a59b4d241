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

The placement stage reports the groups against their plan::

    Spares: 70 groups created, 1050 cells, 132.7 um2
    Spares: flops by clock clk_core 132 clk_dram 6 clk_ring 2
    Spares: worst control register 28.4 um from a group (u_inflight.hot_q[976])
    Spares: 1027 control registers in closed channels, up to 44.5 um from a group
    Spares: 1050 of 1050 cells placed, worst displacement 1.57 um (spare_g64_xor)

The plan's aim of about 15 um from every control register is not met: the
in-flight table spreads farther than 70 groups reach at that distance, and no
group may stand in a sketch channel.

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

The table compares run 043 with run 040, release 1.5.1. Setup by class is
``make path-classes`` with the sign-off's parasitics at SS. The layout picture
(``doc/layout.png``, drawn by ``make flow-image`` from this layout) marks each
spare group with a ring.

==========================================  ======================  ======================
Figure                                      Run 040                 Run 043
==========================================  ======================  ======================
Synthesized cells / placed cells            86,848 / 97,353         87,998 / 98,631
Registers                                   17,725                  17,725 and 140 spare
                                                                    flops
Synthesized cell area                       11,811.9 um2            11,812.5 um2
Spare groups, cells, area                   none                    70, 1,050, 132.7 um2
Utilization at floorplan                    56.17%                  56.59% with spares
Routed standard-cell area                   14,113.6 um2            14,213.1 um2
Setup SS / TT / FF                          +16.4 / +137.4 /        +19.0 / +128.6 /
                                            +184.0 ps               +181.0 ps
Hold SS / TT / FF, both modes               +30.8 / +18.2 /         +21.7 / +11.5 /
                                            +10.7 ps                +6.5 ps
Counter loops, worst of 8                   +51.8 ps                +54.3 ps
Sketch read address and enable              +150.4 ps               +130.4 ps
Clock-gate enables                          +61.2 ps                +73.9 ps
Media macro inputs                          +142.1 ps               +193.7 ps
Host inputs / outputs                       +44.6 / +117.4 ps       +50.4 / +135.8 ps
Directory inputs / outputs                  +30.7 / +149.3 ps       +46.6 / +89.2 ps
Flash inputs / outputs                      +42.2 / +77.1 ps        +37.0 / +81.4 ps
DRAM inputs / outputs                       +293.5 / +344.0 ps      +288.1 / +451.4 ps
Ring inputs / outputs                       +1102.1 / +1606.6 ps    +1346.5 / +1652.1 ps
Registers of ``clk_core``                   +16.4 ps                +18.9 ps
Insertion ``clk_core`` SS / TT / FF         344.6 / 257.4 /         309.6 / 229.9 /
                                            211.5 ps                191.1 ps
Worst sink off plan SS / TT / FF            +11.0 / +8.0 / +7.5 ps  +8.4 / +8.3 / +7.1 ps
Skew ``clk_core`` SS / TT / FF              17.2 / 14.6 / 16.4 ps   17.4 / 16.5 / 16.0 ps
Hold buffers                                233.2 um2 (1.65%)       216.1 um2 (1.53%)
SLVT                                        3.36%                   4.17%
Clock-pin slew, worst                       30.3 ps                 30.6 ps
Power on the workload, TT                   78.14 mW                78.38 mW
IR drop, VDD / VSS                          0.90% / 1.42%           0.90% / 1.42%
==========================================  ======================  ======================

The hold-buffer figure of run 040 is given as the corrected check counts it;
release 1.5.1 recorded 293.0 um2 (2.08%) with the in-flight table's
``hold_q`` flops among the buffers.
