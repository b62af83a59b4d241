Run 047: clean sign-off of release 1.7
======================================

One ``make signoff`` at 8 threads from a fresh clone of commit 238cb55 with an
empty ``build/`` rebuilt and signed off the base, then built and signed off
the store-only change on it, in 100.4 minutes with exit 0. The base's final
DEF is byte for byte run 043's (``md5sum -c eco/store_only/base.md5``:
``6_final.def: OK``), and the change's final DEF is byte for byte that of the
last build of run 046. The verdicts::

    SIGNOFF PASS kersantite_hme: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS kersantite_hme_store_only: 30 passed; not applicable: antenna, levels, faults, record

Every project check passed on both layouts: the clock check by sink at SS, TT
and FF, the cell check in both modes, scan shift on all 22 chains, the
four-state reset check on the RTL and the final netlist (the patched RTL for
the change), and on the change ``frozen_except`` and the paths through the
spares. The lock check passed in both configurations (3 of 3 and 2 of 2), and
``--record`` added the change's 17 rows to ``runs/signoff.csv`` and left the
base's as they were.

The change
----------

The patched synthesis left 17 modules identical, and the change took ten
spares, freed no cell and routed 25 nets again, none of them moved by the
router for room::

    PASS: 3 edited module(s) differ, 17 others identical
    Metal: spare_g44_flop0 spliced into chain 7 between u_estimate.epoch_cycle_q\[25\]$_SDFFE_PP0P_ and u_row2.stamp_q\[157\]$_DFFE_PP_, 4.10 um of links
    Metal: 0 other nets changed by the router:
    Metal: 10 spares used, 0 cells freed, 25 nets routed again (0 of them by the router)

The frozen check kept base layers, placement, clock tree, ports, pins, pin
order, outline and the layers V0 and M1, with 0 cells added, removed, resized
and moved. Of the 25 nets routed again, the 23 whose V1 vias changed are the
listed exceptions (the change's own ten and 13 base nets), and the pin net of
``host_req_store`` and the scan link that the flop's SI joins changed above
M1 only::

    PASS  frozen       10 of 10 items passed, 182 s
            note: layer/M1: frozen.except allows 23 changes
    PASS  equiv        6 of 6 items passed, 825 s
    frozen_except: PASS, 14 exceptions against 25 rerouted nets

``equiv`` proved every register of the changed netlist against the patched RTL
synthesized, with nothing undecided. ``rtl`` rests one of 55,710 points
(``u_move.offer_open_q``) on random cycles, as in release 1.6.

The table gives each spare, its distance to the nearest other pin of each net
that it joins (the change script's figures), and the worst slack through its
pins at SS (setup) and FF (hold) on the final layout with the flow's
parasitics (``make spare-paths``). The host input class runs through the
BUFx4 and the count gate, at +130.8 ps, against the class's worst of
+50.4 ps.

=================  =========================================  ============  ============
Spare              Distance to the pins joined (um)           Setup SS      Hold FF
                                                              (ps)          (ps)
=================  =========================================  ============  ============
spare_g44_flop0    D 0.55, QN 1.13, SE 1.30, SI 2.01          +165.4 (D)    +30.1 (QN),
                                                                            +47.7 (SI)
spare_g44_aoi      A1 8.99, A2 0.84, B1 9.22, B2 1.36,        +165.4        +61.0
                   Y 0.55
spare_g44_inv1     A 6.84, Y 0.84                             +299.2        +149.0
spare_g51_inv1     A 5.02, Y 0.95                             +61.7         +82.7
spare_g51_nand1    A 3.08, B 11.29, Y 0.76                    +268.9        +101.1
spare_g51_oai      A1 0.95, A2 0.58, B1 0.76, B2 17.28,       +61.7         +60.7
                   Y 3.72
spare_g35_nand1    A 1.64, B 11.35, Y 10.72                   +130.8        +72.1
spare_g35_nand0    A 10.64, B 24.39, Y 1.64                   +466.3        +80.2
spare_g34_nand1    A 10.64, B 141.96, Y 11.35                 +130.8        +72.1
spare_g04_buf4     A 17.08, Y 141.96                          +130.8        +72.1
=================  =========================================  ============  ============

Function
--------

The patched bench passed every run on the patched RTL (17 of 17 bench items)
and on both netlists (24 of 24), and coverage read 99.5% of lines and 99.0% of
branches by the design bench alone. The mutant check caught 30 of 30 and 20
of 20, and the design bench alone 27 of 30 and 20 of 20. Mutant 16, the
offer count that release 1.6 left alive, is caught by ``migrate``.

Before and after
----------------

The table compares the change (run 047) with release 1.6 (run 043). Setup by
class is ``make path-classes`` with the sign-off's parasitics at SS, and the
clock and cell figures are the project's checks with the final SPEF.

==========================================  ======================  ======================
Figure                                      Run 043 (1.6)           Run 047 (1.7)
==========================================  ======================  ======================
Cells added, removed, resized, moved        (base)                  0, 0, 0, 0
Nets routed again                           (base)                  25
Spares in use                               none                    9 logic, 1 flop
Setup SS / TT / FF                          +19.0 / +128.6 /        +19.0 / +128.6 /
                                            +181.0 ps               +181.0 ps
Counter loop, worst of eight, SS            +54.3 ps                +54.6 ps
Sketch read address and enable, SS          +130.4 ps               +130.4 ps
Clock-gate enables, SS                      +73.9 ps                +73.9 ps
Host inputs / outputs, SS                   +50.4 / +135.8 ps       +50.4 / +135.8 ps
Directory inputs / outputs, SS              +46.6 / +89.2 ps        +46.6 / +89.2 ps
Flash inputs / outputs, SS                  +37.0 / +81.4 ps        +37.0 / +81.4 ps
DRAM inputs / outputs, SS                   +288.1 / +451.4 ps      +288.1 / +451.4 ps
Ring inputs / outputs, SS                   +1346.5 / +1652.1 ps    +1346.5 / +1652.1 ps
Registers clk_core / clk_dram / clk_ring    +18.9 / +307.0 /        +19.0 / +307.0 /
                                            +546.3 ps               +546.3 ps
Hold SS / TT / FF, func and shift           +21.7 / +11.5 / +6.5    +21.7 / +11.5 / +6.5
                                            ps                      ps
Insertion clk_core SS / TT / FF             309.6 / 229.9 / 191.1   309.6 / 229.9 / 191.1
                                            ps                      ps
Worst sink off plan SS / TT / FF            +8.4 / +8.3 / +7.1 ps   +8.4 / +8.3 / +7.1 ps
Skew clk_core SS / TT / FF                  17.4 / 16.5 / 16.0 ps   17.4 / 16.5 / 16.0 ps
Hold buffers                                216.1 um2, 1.53%        216.1 um2, 1.53%
SLVT                                        4.17%                   4.17%
Clock-pin slew                              30.6 ps                 30.6 ps
Scan chains                                 0, 5, 10, 15: 852;      chain 7: 854, the
                                            others of 0-19: 853;    others as in 1.6
                                            20: 500; 21: 137
Power on the workload, TT                   78.377 mW               78.377 mW
Static IR drop, VDD / VSS                   0.90% / 1.42%           0.90% / 1.42%
Mutants, design bench alone                 26 of 30, 20 of 20      27 of 30, 20 of 20
Sign-off deck markers outside stock rules   48,496                  48,513
==========================================  ======================  ======================

The workload runs with the bit at 0, so the power is release 1.6's to within
0.4 uW. The 17 more deck markers lie in the classes that stock blocks break
too, which the DRC check does not judge.
