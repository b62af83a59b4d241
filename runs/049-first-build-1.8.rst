Run 049: first builds of release 1.8
====================================

Release 1.8 takes the store-only mode of release 1.7 into the RTL and the
testbench of record (commit cf1354a, the two patches of ``eco/store_only``
applied unchanged) and mends three defects of that RTL (design review R49 to
R51). Two layouts were built in the development build folder with
``make layout`` and ``make views`` at 8 threads, in 10.8 and 10.3 minutes.
The first, of the three-flop write done (e60a5ef), was signed off in full.
The second, of the four-flop write done (f4645d2), missed the clock-path slew
limit, and a third clock-slew round of the ECO (d8b07d6) made it the layout
of record: its views and picture are those of commit 841a49d, and run 050
builds it again from a clean clone.

Mends
-----

``khme_inflight`` masks the victim term of the hit flag with the entry's
aborted bit (R51), and counts an entry in COPY_START in the outbound reserve,
aborted or not, until staging accepts its copy command (R49). ``khme_dram_side``
holds the done of a hot-line write's last beat longer, so that a beat that the
DRAM controller dropped at its reset never steps the inbound pointer (R50).

The first mend of R50 added one flop, for a DRAM reset that clears the DRAM
side two or three edges after the controller's first ignoring edge. The
testbench case written for it also asserts the block's pin two edges after
the controller's reset, as a pin that arrives late and then takes an edge to
resolve does, and there the three-flop done still let a dropped beat through
at two of the four core phases::

    ERROR: promote of line 7ed9770537 to slot 40e1f9, whose write had 3 of its 4 beats taken by the DRAM controller and the rest dropped in its reset
    ERROR: late DRAM pin: line 7ed9770537 promoted at edge 2934, its last write beat offered at core phase 0.27 as the DRAM controller entered its reset, pin 2 edges later

The done now passes four flops (f4645d2), and all 8 trials are released
empty. The other crossings between the domains rest on data received (DRAM
read beats, flash beats) or on the core's own decisions, so no other pointer
step needed the change.

Testbench
---------

Each new case was built against the 1.7 RTL (cf1354a) and fails there, with
its own message, and passes on the RTL of record. All 12 runs pass in 17.3 s.

==================  ===============================================  ==============================
Run                 Case                                             On the 1.7 RTL
==================  ===============================================  ==============================
``reset_dram``      last write beat dropped at the controller's      6 of 8 trials promote H with
                    reset, pin one and two edges later, four core    three beats in S
                    phases each
``store_offsets``   20 loads of V after a store to V aborted its     every judged load hits, and
                    move, victim copy held; model hit check in       the model check fails 30
                    every run                                        accesses in six runs
``migrate``         40 hot lines at spacings of 2 to 5 edges, every  PEAK_OCC 17 at every spacing
                    DRAM read held, occupied slots only
==================  ===============================================  ==============================

The model's hit check cannot place an abort by a store to a hot line that
the bench does not know, or by a DRAM reset, so the victim of such a move is
not judged until its release; the directed case carries the exact check.
``dram_abort_case`` in ``reset_dram`` ignores the result of its slot pick, and
by the end of that run the region has no empty slot left, so its two moves
are granted slot 000000, outside the region. The model also marks flash reads
as discarded at the controller's first reset edge, one edge before the
block's own flush when the controller's reset runs ahead; no flash read is
outstanding in the new case.

Sign-off of the first layout
----------------------------

``signoff run`` on the first layout, with the views committed at d018074,
passed every check but the record, in 46 minutes::

    PASS  slack        36 of 36 items passed, 1454 s
    PASS  mutants      2 of 2 items passed, 2663 s
    FAIL  record       18 of 19 items passed, 0 s
            fail wire_length_um: 7.2823e+05, recorded as 6.7822e+05 (within 1.36e+04)

The record holds release 1.6's figures, and a new layout renews it with
``--record``. Wire length grew 7.4% with the new placement of the changed
netlist, while setup at SS rose from +19.0 to +32.7 ps and power from 78.38
to 79.26 mW. The project's clock, cell, scan-shift and reset checks passed.
The rtl check again rests ``u_move.offer_open_q`` on random cycles, 1 of
55,713 points.

==========================================  ======================  ======================
Figure                                      Release 1.7 (run 047)   First layout of 1.8
==========================================  ======================  ======================
Synthesized cells / registers               87,984 / 17,725         87,853 / 17,727
Setup SS / TT / FF                          +19.0 / +128.6 /        +32.7 / +131.7 /
                                            +181.0 ps               +181.4 ps
Hold SS / TT / FF                           +21.7 / +11.5 / +6.5    +18.6 / +9.7 / +4.2 ps
                                            ps
Insertion clk_core SS / TT / FF             309.6 / 229.9 / 191.1   312.1 / 234.4 / 196.8
                                            ps                      ps
Hold buffers / SLVT                         1.53% / 4.17%           1.68% / 8.11%
Power, workload, TT                         78.38 mW                79.26 mW
Wire length                                 678,222 um              728,228 um
Worst control register from a spare group   28.4 um                 12.6 um
==========================================  ======================  ======================

Second layout and the clock-path slew
-------------------------------------

The second layout differs from the first by one flop. Placed, with ideal
clocks (``make flow-timing``), it meets setup at SS by +32.6 ps on
``clk_core`` and +327.2 ps on ``clk_dram``, and its placement puts every
control register outside the sketch channels within 13.0 um of a spare
group, and the 216 inside them within 41.3 um. Its tree differs from the
first in the south-west, and the cell check found two clock pins over the
32 ps limit of the constraints::

    clock-pin slew (ps)                    34.6          20536     2 over      <= 32  MISS
      worst at clkbuf_2_0__f_clk_core/A, over SS, TT and FF, mode func

The net is the level-1 ``clknet_1_0__f_clk_core``, about 21 um long with
seven loads. Its routed resistance, about 800 ohm to the far pins, is mostly
the V1 to V4 stacks of a clock net on M5 and above, so the ECO's two rounds
took its driver from BUFx12f to BUFx24 and the far pins fell only from 35.8
to 34.6 ps. The copy that the ECO gives the slow pins of a driver at the
strongest size needed a third round. Eight rounds went too far: each copy
loaded the net above it with a BUFx24 input, and copies of copies followed
(12 copies, 34.8 ps at the last). Three rounds with no copy of a copy make
6 drivers stronger and copy 2, and the layout then passes::

    clock-pin slew (ps)                    30.5          20540     0 over      <= 32  pass
    worst sink error -10.8 ps at u_row1.u_ram0.u_macro/wclk, window 15.0 ps
    clock_targets FF: PASS

Scan chain 20 has 502 flops, two more than in release 1.7, for the write
done's two new flops, and chains 0 to 19 hold 852 or 853 flops each as
before.

Landing calibration at 834 ps
-----------------------------

CI on the second layout's commit (841a49d) failed in the coverage and mutant
checks, which run ``retry_edge`` at 834 ps as well::

    ERROR coverage     1 of 2 items passed, 263 s
            error run: run test=retry_edge,period_ns=0.8340 of khme_tb does not pass: BENCH FAIL, after: [29726000000] ERROR: CTRL write at a free: access accepted at the landing edge 35186 of a CTRL write was counted under the new CTRL.count 1

The same bench passes at 834 ps on the three-flop RTL. There its 12
landing trials gave "3 core edges after the first core edge that follows 2
ring edges after its last byte"; on the four-flop RTL the trials fell at
other phases, every ring period that they spanned held 5 core edges, and
the relation of 1 ring edge and 8 core edges fitted them too. The bench kept
the fewest ring edges, and 24 later checks found landings one edge off. The
calibration now takes more trials while more than one relation fits: at
834 ps 36 trials leave only the first relation, and the run passes. At
833.3 ps the trials never tell the two apart, since five ring periods take
24 core periods almost exactly, so the fewest ring edges is kept as before
(design review R52). A first guess, that ring edges falling on core edges at
834 ps left the sampling order to the simulator, was tried by moving the
ring clock by 0.5 ps; the same 24 errors came back, so the clocks were left
as they were.
