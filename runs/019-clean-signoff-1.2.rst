Run 019: the clean sign-off of release 1.2
==========================================

``make signoff`` ran from a fresh clone of commit d41ac7f with an empty
``build/``, with 8 threads, and took 56.1 minutes. It rebuilt release 1.1's
layout through the timing ECO, applied the functional ECO (the same DEF, byte
for byte, as run 018), synthesized the patched copy, built the views, which
equalled the committed ones, and ran the sign-off of the ECO configuration
and the project's checks on the ECO layout. It ended with::

    OPEN  equiv        5 of 6 items passed, 1055 s
            error registers: 1 of 17769 registers' next states are undecided: u_move.offer_open_q [open: tool: ...]
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN kersantite_hme_eco (not signed off): 29 passed; open: equiv; not applicable: antenna, levels, faults, record

The make exit was 0. The one open item is the tool row of ``signoff/pending``
(runs 017 and 018). The rtl check passed, with that one point resting on
20,000 random cycles, and ``make equiv-eco`` proved the ECO netlist equal to
the patched RTL (exit 0, certificate accepted, 27 s). Every other check
passed, and so did the project's clock, cell (both modes), scan shift and
four-state reset checks.

The ECO
-------

The sign-off's own figures of the change are the plan's bounds.

==================  ========  ========
Figure              Plan      Run 019
==================  ========  ========
cells_added         16        16
cells_removed       0         0
cells_resized       0         0
cells_moved         0         0
nets_rerouted       44        44
==================  ========  ========

The frozen check kept ports, pins, pin order, outline, placement, clock tree
and logic, each with 0 changes outside the five named objects, and none of
the five names went unused. CTRL bit 2 sits in scan chain 7 after CTRL bit 1
(856 flops, so the chain no longer inverts), on ``clknet_leaf_180_clk_core``.
Its clock arrives 0.04 ps before bit 1's at every corner.

==========  ========================  ========================
Corner      Arrival of CTRL bit 2     Arrival of CTRL bit 1
==========  ========================  ========================
SS          273.2 ps                  273.3 ps
TT          209.1 ps                  209.1 ps
FF          175.0 ps                  175.1 ps
==========  ========================  ========================

Before and after
----------------

The worst setup and hold slack of each clock, mode and corner is given below,
before the ECO (run 016, release 1.1's layout) and after it (run 019), in ps.
The endpoints at the sketch macros' data pins are counted under
``clk_core``, which clocks them.

=====  ======  ==========  ================  ================  ================  ================
Mode   Corner  Clock       Setup before      Setup after       Hold before       Hold after
=====  ======  ==========  ================  ================  ================  ================
func   SS      clk_core    +21.6             +21.6             +25.1             +25.1
func   SS      clk_dram    +250.4            +250.4            +44.8             +44.8
func   SS      clk_ring    +543.5            +543.5            +44.5             +44.5
func   TT      clk_core    +163.6            +163.4            +14.6             +14.6
func   TT      clk_dram    +434.7            +434.7            +21.7             +21.7
func   TT      clk_ring    +654.1            +654.1            +23.0             +23.0
func   FF      clk_core    +215.0            +215.3            +8.8              +8.8
func   FF      clk_dram    +509.7            +509.7            +10.9             +10.9
func   FF      clk_ring    +714.0            +714.0            +12.5             +12.5
shift  SS      clk_core    +6508.0           +6507.9           +25.1             +25.1
shift  SS      clk_dram    +6545.9           +6545.9           +44.8             +44.8
shift  SS      clk_ring    +6205.9           +6205.9           +44.5             +44.5
shift  TT      clk_core    +6649.2           +6649.0           +14.6             +14.6
shift  TT      clk_dram    +6684.7           +6684.7           +21.7             +21.7
shift  TT      clk_ring    +6437.1           +6437.1           +23.0             +23.0
shift  FF      clk_core    +6720.1           +6720.4           +8.8              +8.8
shift  FF      clk_dram    +6759.6           +6759.6           +10.9             +10.9
shift  FF      clk_ring    +6562.9           +6562.9           +12.5             +12.5
=====  ======  ==========  ================  ================  ================  ================

The worst sink offset from the written schedule, from the project's clock
check, did not move.

==========  ==========================================  ==========================================
Corner      Before (run 015)                            After (run 019)
==========  ==========================================  ==========================================
SS          -11.7 ps (inbound staging 0 wclk)           -11.7 ps (inbound staging 0 wclk)
TT          +9.6 ps (sketch row 2, macro 1 rclk)        +9.6 ps (sketch row 2, macro 1 rclk)
FF          +9.1 ps (sketch row 2, macro 1 rclk)        +9.1 ps (sketch row 2, macro 1 rclk)
==========  ==========================================  ==========================================

The other figures are those of release 1.1 but for the 16 cells: 97,335
placed cells, 14,159.9 um2 of cells, 101.6 mW on the workload at TT, 1.59% and
1.47% static drop, hold buffers 2.38% of the cell area, SLVT 2.67%, a clock
pin slew of 30.7 ps at worst (limit 32), insertion from the pin of 328.6,
249.3 and 206.3 ps on ``clk_core`` and skew of 42.8 ps on ``clk_core`` and
5.4 ps on ``clk_dram`` at SS. Coverage of the patched copy is 99.127% of lines
and 98.574% of branches, and the mutants were all caught (30 of 30, control 20
of 20). The uncovered branches include the second place of the retry queue,
which the commit stage never fills.
