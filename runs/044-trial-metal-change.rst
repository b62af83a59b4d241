Run 044: trial of the metal-only change path
============================================

``make trial`` ran at the release commit aa430ad on the build of run 043, the
routed base of release 1.6, and wrote only into ``build/trial``. It
synthesized the patched RTL (``eco/trial/rtl.patch``) with the base run's
port times, made the change of ``eco/trial/changes.txt`` on the base's final
database, built the trial's final report, DEF and GDS, and ran the trial's
sign-off and the project's checks, in 44.6 minutes with exit 0. The trial
is recorded and not released.
Its final DEF is byte for byte that of the development run made before it on
a base of the same DEF.

The trial synthesis left every unit that the patch does not touch as it was
(``make trial-compare``)::

    kersantite_hme           7221      7142    14470  differs (edited)
    khme_move                1862      1810     3730  differs (edited)
    khme_move_offer           204       204        0  identical
    khme_registers           3102      2905     6200  differs (edited)
    PASS: 3 edited module(s) differ, 17 others identical

The top differs because it holds the filter and the ring station flat
(specification, section 17.3).

The change took eight spares from three groups, freed one inverter, and
spliced the flag's flop into chain 8, which grew to 854 flops::

    Metal: offer_free_n (inv) takes spare_g29_inv0
    Metal: offer_free (nor2) takes spare_g29_nor0
    Metal: status_rd_n (inv) takes spare_g51_inv1
    Metal: status_sel_n (nand2) takes spare_g51_nand1
    Metal: status_rd_d (oai22) takes spare_g51_oai
    Metal: abort_seen (flop) takes spare_g51_flop0
    Metal: abort_seen_d (aoi22) takes spare_g51_aoi
    Metal: abort_pulse_n (inv) takes spare_g41_inv0
    Metal: u_move.u_commit._5833_ (INVx1_ASAP7_75t_R) freed, inputs tied low
    Metal: spare_g51_flop0 spliced into chain 8 between u_estimate.epoch_cycle_q[3] and u_estimate.epoch_cycle_q[2]

The table gives each spare, its distance to the nearest other pin of each net
that it joins (the change script's figures), and the worst slack through its
pins at SS (setup) and FF (hold) on the trial's final layout with the flow's
parasitics (``make spare-paths``, 0fbecb3).

=================  ========================================  ============  ===========
Spare              Distance to the pins joined (um)          Setup SS      Hold FF
                                                             (ps)          (ps)
=================  ========================================  ============  ===========
spare_g29_inv0     A 12.70, Y 0.87                           +55.7         +125.9
spare_g29_nor0     A 0.87, B 1.76, Y 8.72                    +55.7         +118.0
spare_g51_inv1     A 5.02, Y 0.95                            +65.0         +82.7
spare_g51_nand1    A 3.08, B 10.06, Y 0.76                   +297.6        +99.9
spare_g51_oai      A1 0.95, A2 0.75, B1 0.76, B2 0.54,       +65.0         +37.3
                   Y 3.72
spare_g51_aoi      A1 6.40, A2 2.79, B1 59.05, B2 0.54,      +397.2        +41.4
                   Y 0.82
spare_g41_inv0     A 22.48, Y 59.05                          +397.2        +111.8
spare_g51_flop0    D 0.82, QN 1.34, SE 1.04, SI 1.61         +397.2 (D)    +27.5 (QN),
                                                                           +17.9 (SI)
=================  ========================================  ============  ===========

The offer term went on the input of the OA211 ahead of ``offer_open_q`` with
the most setup slack at SS (108.9 ps against 25.1 ps on its other AND input).
On the development base the term put straight on the flop's D pin missed
setup by 23.4 ps. The 59 um from the abort pulse's inverter to the AOI22 has
397 ps of setup slack, so no buffer spare was needed.

The trial's sign-off (``signoff/kersantite_hme_trial.toml``) passed every
check that it ran::

    PASS  frozen       10 of 10 items passed, 185 s
            note: layer/M1: frozen.except allows 22 changes
    PASS  equiv        6 of 6 items passed, 515 s
    PASS  rtl          7 of 7 items passed, 786 s
    PASS  slack        36 of 36 items passed, 1210 s
    PASS  drc          3 of 3 items passed, 1774 s
    SIGNOFF PARTIAL kersantite_hme_trial (not signed off): 18 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, macros, antenna, power, ir, rebuilt, levels, goals, faults, record

``frozen`` found no cell added, removed, resized or moved, the clock tree,
ports, pins, their order and the outline unchanged, and no change on V0 or M1
but the V1 vias of the 22 listed nets; 25 nets were routed again. ``equiv``
proved all 17,740 registers' next states, their clocks and resets, 496
outputs and 2,022 macro inputs equal to the patched RTL synthesized, with no
point undecided. ``rtl`` rests one point (``u_move.offer_open_q``) on random
cycles, as on the base. Setup at SS is +19.1 ps and hold at FF +6.5 ps, as on
the base. Structure, crossings, routing, placement, grid, LVS, DRC,
parasitics, corners, electrical, clocks, constraints and exceptions passed as
well. The project's clock check passed at SS, TT and FF, the cell check in
both modes with 11 spare cells in use (the eight taken and three tie cells
whose nets now feed cells in use), and scan shift on all 22 chains with chain 8
at 854 flops.

Not run, and why: the bench, gate-level simulation, coverage and mutants,
because the locked testbench tests the released function, which the trial
changes (the inverted retry disable, the STATUS bit); power and IR drop,
whose activity comes from the bench's workload; the lock, design, size,
macros, rebuilt and record checks, which judge the release and not the
trial. The trial used no buffer or XOR2 spare. Its change file and the
``[frozen]`` exceptions name repair cells and nets of this base (such as
``remap10796`` and ``rebuffer6036``), and hold only for a base of the same
DEF.
