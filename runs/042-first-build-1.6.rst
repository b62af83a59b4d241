Run 042: first layout with spare cells
======================================

The first layout of release 1.6 was built with ``make layout`` at 8 threads
from the RTL with the offer-count module (0da096a), synthesis that keeps the
unit boundaries (810811c), the spare groups (caa27c7) and the sketch write plan
of +10 ps (1dc671b), and signed off with ``make views`` and ``signoff run``
before its views were committed. The layout took 14 minutes and the sign-off
30 minutes.

Synthesis gave 87,998 cells, 17,725 registers and 11,812.5 um2 of standard
cells, against 86,862 cells and 11,811.9 um2 in run 040. The floorplan
stage planned 70 spare groups of 15 cells (132.7 um2) and stopped nowhere::

    Spares: 70 groups of 15 cells, 1.895 um2 each, 132.7 um2 in all
    Floorplan: utilization 56.17% of the frozen core, target 56% +- 1

With the spares counted, the cell check reads 56.59% at the floorplan. Every
spare was legalized within 1.57 um of its point, the flow's repairs changed
none of the 910 logic spares and ties, and each of the 140 spare flops took a
tree leaf of its own clock (132 ``clk_core``, 6 ``clk_dram``, 2 ``clk_ring``).

The tree came out one level shallower, not deeper (path depth 10 to 11 against
11 to 12 in run 040), so the mean register arrival fell and the write plan
of +10 ps left insertion far under the limit::

    clock        sinks  registers     driver  insertion    limit  result
    clk_core     17225      17203       11.9      309.6    350.0  pass
    clk_dram       523        519       12.6      212.0    350.0  pass
    sketch_write   clk_core       8   +10.0      +9.0    -1.0
    worst sink error +8.4 ps at u_row3.u_ram1.u_macro/rclk, window 15.0 ps

The sign-off passed every check but ``rebuilt``, since the views of release
1.5.1 were still committed. The abstract equalled release 1.5.1's::

    PASS  structure    6 of 6 items passed, 53 s
    PASS  crossings    12 of 12 items passed, 397 s
    PASS  slack        36 of 36 items passed, 722 s
    PASS  rtl          7 of 7 items passed, 1236 s
    PASS  mutants      2 of 2 items passed, 1628 s
    SIGNOFF FAIL kersantite_hme (not signed off): 29 passed; failed: rebuilt; ...

No entry was needed for the spares in ``structure``, ``crossings``, ``rtl``
or ``equiv``. The ``rtl`` check still rests one point on random cycles
(``u_move.offer_open_q``), as in every release since 1.3. The mutant check
drew one survivor in the new module, ``u_move.u_offer.count2[9]`` stuck at 0,
a pair of entries 18 and 19 that both still need a victim copy. It passes
with 86.7% by the design's own bench.

The table compares run 042 with run 040. Setup by class is ``make
path-classes`` with the sign-off's parasitics at SS.

========================================  ==================  ==================
Figure                                    Run 040             Run 042
========================================  ==================  ==================
Setup SS / TT / FF                        +16.4 / +137.4 /    +19.0 / +128.6 /
                                          +184.0 ps           +181.0 ps
Hold SS / TT / FF                         +30.8 / +18.2 /     +21.7 / +11.5 /
                                          +10.7 ps            +6.5 ps
Counter loops, worst of 8                 +51.8 ps            +54.3 ps
Registers of ``clk_core``                 +16.4 ps            +18.9 ps
Host / directory / flash inputs           +44.6 / +30.7 /     +50.4 / +46.6 /
                                          +42.2 ps            +37.0 ps
Insertion ``clk_core`` SS, with driver    344.6 ps            309.6 ps
Skew ``clk_core`` SS / TT / FF            17.2 / 14.6 /       17.4 / 16.5 /
                                          16.4 ps             16.0 ps
Hold buffers                              293.0 um2 (2.08%)   216.1 um2 (1.53%)
SLVT                                      3.36%               4.17%
Power on the workload, TT                 78.14 mW            78.38 mW
IR drop, worst rail                       1.42%               1.42%
========================================  ==================  ==================

The hold-buffer figure of run 040 counted 164 functional flops named
``hold_q`` of the in-flight table, which the check no longer does (2a941da);
without them run 040 reads 233.2 um2 (1.65%). Hold at FF fell by 4.2 ps, with
the tree and the repairs built again, and stays positive in both modes.
