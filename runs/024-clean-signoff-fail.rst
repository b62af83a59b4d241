Run 024: clean sign-off of the 1.3 layout fails on one name
===========================================================

``make signoff`` ran at commit 1a6efbc in a fresh clone with ``build/``
linked to an empty folder and 8 threads, and exited 2 after 39.8 minutes. It
rebuilt the layout of run 023 and the views (rebuilt 8 of 8) and ended with::

    SIGNOFF FAIL kersantite_hme (not signed off): 21 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics; not applicable: frozen, antenna, levels, faults, record

Every failure has one cause. The timing ECO's copy of a clock driver
(run 023) took the name ``clkbuf_4_0__f__018752__copy`` for both the cell and
its output net. The netlist readers refuse a cell and a net of one name::

    ERROR equiv        0 of 1 items passed, 36 s
            error run: yosys exited with 1: .../layout/final.v:401790: ERROR: Cannot add cell `\clkbuf_4_0__f__018752__copy' because a signal with the same name was already created at .../layout/final.v:86486
    FAIL  parasitics   0 of 3 items passed, 674 s
            fail SS: 1 of 98549 loaded nets have no or partial parasitics (unrouted or open?): clkbuf_4_0__f__018752__copy

gatesim passed every run on the synthesized netlist and stopped on the final
one, and rtl, structure, crossings, power and ir stopped on reading it. The
project's scan shift check failed for the same reason (its simulator refuses
an instance named like a variable). The checks that do not read the final
netlist passed: bench 17 of 17, coverage, mutants, slack 36 of 36,
electrical, clocks, DRC, LVS, routing, macros and the rest, the project's
clock and cell checks at SS, TT and FF, and the four-state reset check on the
RTL and the final netlist.

The ECO now names the net ``_copy_clock`` (commit 4ce8a01). On the
development build with that change, equiv (17,729 of 17,729 registers),
rtl, structure, crossings, power (101.4 mW) and ir (1.59% / 1.38%) passed.
Run 025 is the clean sign-off at that commit.
