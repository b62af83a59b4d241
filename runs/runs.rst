Runs
====

Each run of the flow that decided something is listed below, newest last. The
figures are at the slow corner in the functional mode unless the column says
otherwise. Hold before the clock tree is read with ideal clocks at the fast
corner. Area is the standard-cell area of the synthesized netlist.

=====  =======  ==================  ============  ============  ==============  ========  =====  ==========
Run    Commit   Stage reached       WNS (ps)      TNS (ps)      Hold FF (ps)    Overflow  DRC    Area (um2)
=====  =======  ==================  ============  ============  ==============  ========  =====  ==========
001    9921766  synthesis           -356 (est.)   not read      not read        n/a       n/a    11,775
002    9921766  detailed placement  -84.6         -2,061        -43.6           n/a       n/a    11,775
003    6064793  detailed placement  -60.3         -533.9        -32.7           n/a       n/a    11,464
004    c0cda1f  ECO after routing   +21.0         0             +5.1            0         0      14,053
005    7140102  complete sign-off   +29.1         0             +7.1            0         761    14,029
006    a81795a  complete sign-off   +17.6         0             +6.6            0         0      13,940
007    13c8d9d  complete sign-off   +30.4         0             +8.1            0         0      14,087
008    fb8b287  complete sign-off   +30.4         0             +8.1            0         0      14,087
009    ce613c9  slack, clocks       +23.0         0             +8.1            0         0      14,082
010    fb8008f  complete sign-off   +30.4         0             +8.1            0         0      14,087
011    22742a4  release sign-off    +30.4         0             +8.1            0         0      14,087
012    ee07840  per-sink check      n/a           n/a           n/a             n/a       n/a    n/a
013    3b7789b  ECO (trials)        +17.1         0             +8.3            0         0      14,187
014    308ecaa  complete sign-off   +17.1         0             +8.3            0         0      14,187
015    113e8ff  complete sign-off   +21.6         0             +8.8            0         0      14,158
017    adc1518  ECO check on 1.1    n/a           n/a           n/a             n/a       n/a    n/a
018    adc1518  functional ECO      +21.6         0             +8.8            0         0      14,160
019    d41ac7f  complete sign-off   +21.6         0             +8.8            0         0      14,160
020    2a4f059  release sign-off    +21.6         0             +8.8            0         0      14,160
021    d05005d  slack, clocks       +24.1         0             +8.1            0         0      not read
022    d05005d  clocks (trials)     not read      not read      not read        0         0      not read
023    f85fc3b  slack, clocks       +21.3         0             +7.8            0         0      14,088
024    1a6efbc  complete sign-off   +21.3         0             +7.8            0         0      14,088
025    4ce8a01  complete sign-off   +21.3         0             +7.8            0         0      14,088
026    ee5049f  release sign-off    +21.3         0             +7.8            0         0      14,088
027    c7cfe3e  slack, power        -6.5          -6.5          +9.5            0         0      14,096
028    76c5868  slack, power        +34.8         0             +8.1            0         0      14,083
029    0d2436e  slack, power        +15.0         0             +9.6            0         0      14,081
030    a5e9857  slack, clocks       +11.4         0             +9.6            0         0      14,098
031    c59d34c  complete sign-off   +11.4         0             +9.6            0         0      14,109
032    1bb917c  release sign-off    +11.4         0             +9.6            0         0      14,109
033    875a764  slack, clocks       +32.5         0             +8.5            0         0      14,128
034    b9fdf7a  slack, function     +32.5         0             +8.5            0         0      14,128
035    e75b6e5  complete sign-off   +32.5         0             +8.5            0         0      14,127
036    21a7eb5  slack, clocks       +16.4         0             +10.7           0         0      14,114
037    bb0b116  complete sign-off   +16.4         0             +10.7           0         0      14,114
038    171a350  release sign-off    +16.4         0             +10.7           0         0      14,114
039    fc36f5d  function checks     n/a           n/a           n/a             n/a       n/a    n/a
040    fc36f5d  complete sign-off   +16.4         0             +10.7           0         0      14,114
041    79565ea  release sign-off    +16.4         0             +10.7           0         0      14,114
042    1dc671b  complete sign-off   +19.0         0             +6.5            0         0      14,213
043    07a7334  complete sign-off   +19.0         0             +6.5            0         0      14,213
044    aa430ad  metal-only trial    +19.1         0             +6.5            0         0      14,213
045    aa430ad  release sign-off    +19.0         0             +6.5            0         0      14,213
046    2314c55  metal-only change   +19.0         0             +6.5            0         0      14,213
047    238cb55  complete sign-off   +19.0         0             +6.5            0         0      14,213
048    6eccafd  release sign-off    +19.0         0             +6.5            0         0      14,213
049    d018074  complete sign-off   +32.7         0             +4.2            0         0      14,213
050    4c80f16  complete sign-off   +33.4         0             +5.2            0         0      14,302
051    b323474  complete sign-off   +28.4         0             +5.1            0         0      14,255
052    7d1f67d  complete sign-off   +28.4         0             +5.1            0         0      14,255
053    a961fed  release sign-off    +28.4         0             +5.1            0         0      14,255
054    83e8aeb  planted faults      n/a           n/a           n/a             n/a       n/a    n/a
055    cbfef10  complete sign-off   +28.4         0             +5.1            0         0      14,255
056    07f0198  release sign-off    +28.4         0             +5.1            0         0      14,255
=====  =======  ==================  ============  ============  ==============  ========  =====  ==========

Run 001's slack is synthesis's own estimate before buffering, which counts
fan-out alone and reads far worse than placement. Run 004's figures are the
sign-off's, on the placement of run 002, and its area is the routed
standard-cell area with the tree and repair cells. The overflow column counts
global-route edges over their physical capacity, and the DRC column the
router's violations; the KLayout deck was not run there. The records are
001-first-synthesis.rst, 002-first-placement.rst,
003-placement-16-entries.rst, 004-first-route.rst, 005-first-signoff.rst,
006-grid-fix-signoff.rst, 007-closure-signoff.rst, 008-signoff-pass.rst,
009-dram-pin-trial.rst, 010-clean-signoff.rst and 011-release-1.0.rst.
From run 005 on, the DRC column is the sign-off deck's markers outside the
stock rules. Run 008 signed off the layout of run 007 with the bench of its
own commit. Run 009 is a trial of the ``clk_dram`` pin, with one edit to the
pin script on top of its commit, and was not kept. Its DRC column is the
router's, since the deck was not run. Run 010 rebuilt the whole layout from a
fresh clone and signed it off with the project's checks in one ``make
signoff``; its layout equals that of runs 007 and 008. Run 011 is the release
run on the layout of run 010. Run 012 ran the new per-sink clock check and
the clock slew limit on the layout of run 010, and run 013 records four
attempts at the tree, judged at the tree step and on trial layouts, with the
figures of the third attempt's trial in this table. Run 014 failed its
sign-off on the clock pins' driver, and run 015 is the clean sign-off of
release 1.1. Their records are 012-per-sink-check.rst,
013-tree-per-sink.rst, 014-clean-signoff-fail.rst and
015-clean-signoff-1.1.rst, and the release run of 1.1 is recorded in
016-release-1.1.rst. Run 017 ran the configuration of the retry-disable ECO
on release 1.1's unchanged layout, where it fails the equivalence check, and
run 018 applied the ECO to that layout and signed it off before the bench
patch; their area column is the routed standard-cell area. Run 019 is the
clean sign-off of release 1.2 and run 020 its release run. Their records are
017-eco-start-fails.rst, 018-functional-eco.rst, 019-clean-signoff-1.2.rst
and 020-release-1.2.rst.
Runs 021 to 026 build release 1.3 from its RTL. Run 021 is the first build,
which missed one read clock's offset, and runs 022 and 023 placed the sketch
row gates for the tree. Their area column is the routed standard-cell area,
and their DRC column the router's. Run 024 is a clean sign-off that failed on
a name, run 025 is the clean sign-off of release 1.3 and run 026 its release
run. Their records are 021-first-build-1.3.rst, 022-macro-gates-locked.rst,
023-gates-between.rst, 024-clean-signoff-fail.rst, 025-clean-signoff-1.3.rst
and 026-release-1.3.rst.
Runs 027 to 030 build release 1.4, which gates the clock pins of the page
buffers and staging macros. Each was built from synthesis or from the routed
layout of the run before, and judged with the sign-off's slack, power and
electrical checks and the project's clock and cell checks. Run 027 met the
power target and missed setup, data slew and one sink, run 028 the clock-pin
slew on twelve pins, and run 029 on one. Run 030 is the ECO of commit a5e9857
on run 029's routed layout, and passed every check it ran. Their area column
is the routed standard-cell area, and their DRC column the router's. Their
records are 027-first-build-1.4.rst, 028-eco-recheck.rst,
029-trunk-head.rst and 030-eco-copy.rst.
Run 031 is the clean sign-off of release 1.4 and run 032 its release run,
recorded in 031-clean-signoff-1.4.rst and 032-release-1.4.rst; their DRC
column is the sign-off deck's markers outside the stock rules, and their area
the routed standard-cell area.
Runs 033 to 038 build release 1.5, the 1.2 GHz grade. Run 033 is the
baseline at 833.3 ps with the slack of every path class, and run 034 the
shift pass without padding, with the bench miss of ``retry_edge`` at 834 ps
and the bars of ``make bars``. Run 035 is a clean sign-off whose insertion,
counted with the pin's driver, was 4.5 ps over, and run 036 the layout with
the +25 ps write plan. Run 037 is the clean sign-off of release 1.5 and run
038 its release run. Their area column is the routed standard-cell area, and
the DRC column of runs 035, 037 and 038 the sign-off deck's markers outside
the stock rules, of the others the router's. Their records are
033-baseline-1.2ghz.rst, 034-shift-pass-bars.rst,
035-clean-signoff-fail-1.5.rst, 036-write-plan-25.rst,
037-clean-signoff-1.5.rst and 038-release-1.5.rst.
Run 039 is the function part of the sign-off on the corrected testbench of
release 1.5.1, with the period sweep of the retry runs and the planted
retry-disable faults, run 040 the clean sign-off of release 1.5.1, whose
layout is run 037's, and run 041 its release run. Their records are
039-bench-1.5.1.rst, 040-clean-signoff-1.5.1.rst and 041-release-1.5.1.rst;
the area of runs 040 and 041 is the routed standard-cell area and their DRC
column the sign-off deck's markers outside the stock rules.
Runs 042 and 043 build release 1.6 with spare cells. Run 042 is the first
layout with spares, whose sign-off failed only on the views that were not yet
committed, and run 043 the clean sign-off of release 1.6, whose final layout
is run 042's. Their records are 042-first-build-1.6.rst and
043-clean-signoff-1.6.rst; their area is the routed standard-cell area and
their DRC column the sign-off deck's markers outside the stock rules.
Run 044 is the trial of the metal-only change path on run 043's layout,
which is not released, and run 045 the release run of 1.6. Their records are
044-trial-metal-change.rst and 045-release-1.6.rst; their area is the
routed standard-cell area, the same in both, since the trial adds no cell.
Runs 046 to 048 build release 1.7, the store-only change on the spares of
release 1.6. Run 046 is the first builds of the change on the base of run
043, run 047 the clean sign-off of the base and the change, and run 048 the
release run of the change's configuration. Their records are
046-first-build-1.7.rst, 047-clean-signoff-1.7.rst and 048-release-1.7.rst;
their figures are those of the changed layout, and their area the routed
standard-cell area, the base's, since the change adds no cell.
Runs 049 and 050 build release 1.8, the respin that takes the store-only
mode into the RTL and mends design review R49 to R51. Run 049 is the first
builds, with the full sign-off of the first layout (three-flop write done),
whose only failure was the record of release 1.6's wire length, and run 050
the clean sign-off of release 1.8. Their records are 049-first-build-1.8.rst
and 050-clean-signoff-1.8.rst; their area is the routed standard-cell area
and their DRC column the sign-off deck's markers outside the stock rules.
Runs 051 and 052 build release 1.9, the respin that mends the request order
and the count of flash reads outstanding (design review R53 and R54). Run
051 is the first build, with the full sign-off of its layout on the bench of
release 1.8, whose only failure was the record of release 1.8's wire length,
run 052 the clean sign-off of release 1.9, and run 053 its release run on
run 052's build. Their records are 051-first-build-1.9.rst,
052-clean-signoff-1.9.rst and 053-release-1.9.rst; their area is the routed
standard-cell area and their DRC column the sign-off deck's markers outside
the stock rules.
Runs 054 to 056 build release 1.9.1, release 1.9 with the bench case of
design review R56. Run 054 plants two faults of the ring error clear and
runs ``reset_ring`` on the benches of 1.9 and 1.9.1, and run 055 is the
clean sign-off of release 1.9.1, whose final DEF is that of run 052, and
run 056 its release run on run 055's build. Their records are
054-bench-1.9.1.rst, 055-clean-signoff-1.9.1.rst and 056-release-1.9.1.rst;
the area of runs 055 and 056 is the routed standard-cell area and their DRC
column the sign-off deck's markers outside the stock rules.
