Run 046: first builds of the store-only change
==============================================

The store-only change of release 1.7 was built on the routed base of run 043,
rebuilt in the development build folder with the same final DEF (digest
ee03282d, as ``eco/store_only/base.md5`` holds). Each build of the change ran
``make store-only-eco`` in about one minute, and the sign-off of
``signoff/kersantite_hme_store_only.toml`` was run on it in parts. Three
builds decided the change file and one rule of the change script, and the
bench patch was folded into the design's runs. The final change is that of
commit 2314c55.

The patched RTL synthesized with the base port times left every module that
the patch does not touch as it was (``make store-only-compare``)::

    kersantite_hme           7221      7142    14470  differs (edited)
    khme_host                1675      1679     3361  differs (edited)
    khme_registers           3102      2923     6208  differs (edited)
    PASS: 3 edited module(s) differ, 17 others identical

``equiv`` proved every register of each build against it, with nothing left
undecided.

Store bit tapped after the pin's buffer
---------------------------------------

The first change file took the store bit from ``net668``, the output of the
``host_req_store`` input buffer, beside the store register at (57, 88) um. The
change rerouted that net, and the router also moved the V1 vias of two nets on
the same in-flight comparator cells (``u_move.u_commit._3887_`` and
``_4495_``), which the change did not touch::

    FAIL  frozen       9 of 10 items passed, 145 s
            fail layer/M1: 2 changes: _06613_ (VIA12 new at 56.268 88.335), net2040 (VIA12 new at 56.079 88.443)

The second build takes the bit from the pin net ahead of the input buffer,
with the BUFx4 spare by the west edge. The comparator nets keep their wires,
and setup from the pin to the count register at SS rose from +74.1 to
+119.9 ps in the change script's own report. The change script now compares
every net's wire before and after routing and lists the nets that the router
moved with the edited ones (69aa1b1). In the second build it moved one,
``u_registers._0554_``, above M1 only.

Scan splice on the nearest link
-------------------------------

The second build spliced the flop into chain 7 after ``u_row2.stamp_q[128]``,
the nearest link. That flop is clocked from the sketch row's early gated tree
at 156.3 ps at FF, against 183.4 ps at the spare, and the new SI link missed
hold in both modes::

    FAIL  slack        34 of 36 items passed, 1137 s
            fail hold/func/FF: -0.002906 ns (at least 0), u_row2.stamp_q[128]$_DFFE_PP_/QN to spare_g44_flop0/SI; 1 of 37124 endpoints miss, by 0.002906 ns in all

A gate line may now ask for ``link=leaf`` (10e53ab), which takes only links
whose first flop hangs on the spare's own clock leaf. The third build splices
the flop between ``u_estimate.epoch_cycle_q[25]`` and ``u_row2.stamp_q[157]``.
Slack then passed, 36 of 36, with setup +19.0 ps at SS and hold +6.5 ps at
FF, as on the base, and the router moved no other net.

Frozen exceptions
-----------------

The frozen check fails an exception that matches no change as well as a
change that is not excepted. The second build listed every net that the
script routed again and failed on ``host_req_store`` and
``u_registers._0554_``, which changed above M1 only. The third build lists
the change's own nets (``store_only_*``) and the 13 base nets whose V1 vias
change. The pin net and the scan link that the flop's SI joins are routed
again without a V1 change and are not listed. ``scripts/frozen_except.py`` passes with each
exception among the 25 nets of ``rerouted_nets.txt``, and fails on the
trial's list and on a planted extra name.

Bench runs
----------

The bench patch first added ``store_only``, ``store_only_edge`` and
``offer_reserve`` as runs of their own, and the design check refused them::

    FAIL  design       13 of 14 items passed, 22 s
            fail bench/runs: 15 runs (at most 12)

The three cases now run inside runs of the same settings: the landing-edge
cases at the end of ``retry_edge``, the store-only cases with 32 more hot
lines at the end of ``retry_burst``, and the outbound-reserve case at the
start of ``migrate``, at THRESHOLD 1, before that run's own work. All 12 runs
and the 17 bench items then passed. The folded runs were seen to fail on the
release 1.6 RTL (``retry_edge``: "load accepted at w + 1 (edge 89137) was
counted, CTRL 0b applies there"; ``retry_burst`` and ``reset_ring``: "register
CTRL written f8 (0000) reads 00, expected 08").

Surviving mutant
----------------

The outbound-reserve case was written for entries 18 and 19, where
``count2[9]`` names the sum of that pair, and it failed on that sum's bit 1
planted at 0 in the RTL ("OCCUPANCY reads 22 and PEAK_OCC 22 with 2 outbound
lines free for the 2 entries waiting for a grant, 20 expected"). The
sign-off's mutant check of the change still listed the survivor::

    note: survivor 16 (all): khme_move_offer.sv:53: u_move.u_offer.count2[9] stuck at 0 (Yosys's $add, pin Y, bit 1 of 2)

The check names a bit of the whole ``count2`` vector, and bit 9 of it is bit
1 of the sum of entries 8 and 9. That fault, planted in the RTL, passed every
run. The case now runs twice: with 14 copies and 4 empty slots (entries 18 and
19 wait with 2 lines free) and with 8 copies (entries 8 to 15 wait with 8
lines free). The second fails on the planted fault ("hot line 16 offered with
8 outbound lines held by victim copies and entries 8 to 15 waiting for a
grant"), and the sign-off's check then caught mutant 16 in ``migrate``, 30 of
30 in all and 27 of 30 by the design bench alone, against 26 of 30 in
release 1.6.

Planted faults
--------------

Before they were folded, the store-only cases ran as runs of their own on
faulty copies of the patched RTL, each seen to fail at the check named:

==========================================  ==================================================
Fault                                       Check that failed
==========================================  ==================================================
Release 1.6 RTL                             read-back, count steps, each probe around w,
                                            and ``reset_ring`` (17 errors with the locked
                                            bench's reserved-bit checks)
store_only gated after the count register   only the probe at w, in four of the six writes
store_only register one edge behind count   only the probe at w + 1, in three writes
read-back of bit 3 stuck at 0               read-back in the register and toggle cases
loads dropped from the pipe while set       EVENT[0] and the hit flag of a moving line
no keep-out for a moving line's loads       "loads of H in flight inserted it"
stores not counted while set, reset to 1    count steps and CTRL after a core reset
model counting loads whatever the bit       "the model counts the line 6, 0 expected"
==========================================  ==================================================

The checks for a missing probe at w - 1, w or w + 1, for no move under one of
the two values and for the moving line's loads missing the move, and the two
checks after the core reset, were not seen to fail. The four writes that
change store_only with count at 1 can show the bit taken one edge late, and
the two that also switch count cannot. The store-only cases probe loads
only, and ran with one seed at one core period.
