Run 010: clean sign-off at one commit, SIGNOFF PASS
===================================================

The whole sign-off ran from a fresh clone of commit fb8008f, with ``build/`` a
link to an empty folder. ``make signoff`` built the layout from synthesis to
the ECO and the picture, built the views, ran the complete sign-off with
``--record`` and 8 jobs, and then the project's clock, cell, scan shift and
four-state reset checks on the same ECO layout. It took 74.6 minutes with 8
threads, and exited 0.

The layout came out equal to layout 009 of runs 007 and 008 in every file
compared (synthesized netlist, ECO DEF and netlist), and the views equal to
the committed ones. The verdict line was::

    SIGNOFF PASS kersantite_hme: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record was not compared, because ``--record`` wrote it. The configuration
freezes nothing, the kit has no antenna rules, no macro is a hardened block and
no fault is planted, which leaves the other three with nothing to judge.

1 Worst paths
-------------

The worst setup path of each clock at SS in ``func`` is given below, from the
sign-off's timing report (times in ns). The first clock-pin line is the
launch arrival, or for a port the reference register whose arrival is nearest
the mean, and the second one is the capture arrival.

Setup, SS, ``func``, ``clk_core``::

    Startpoint: u_estimate.epoch_cycle_q[0]$_SDFFE_PP0P_
                (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_estimate.epoch_cycle_q[30]$_SDFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk_core)
                        0.0239    0.0020    0.2607 ^ u_estimate.epoch_cycle_q[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                                            1.0612   data arrival time
                        0.0200    0.0008    1.1098 ^ u_estimate.epoch_cycle_q[30]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                                            0.0304   slack (MET)

Setup, SS, ``func``, ``clk_dram``::

    Startpoint: dram_cmd_ready (input port clocked by clk_dram)
    Endpoint: u_dram.queue_line0_q[1]$_SDFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk_dram)
                        0.0146    0.0005    0.2077 ^ u_staging.u_dram.in_write_q[3]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.5000    0.7077 ^ input external delay
         1   12.3394    0.0562    0.0293    0.7369 ^ dram_cmd_ready (in)
                                            1.0472   data arrival time
                        0.0118    0.0004    1.4287 ^ u_dram.queue_line0_q[1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                                            0.3074   slack (MET)

Setup, SS, ``func``, ``clk_ring``::

    Startpoint: ring_out_ready (input port clocked by clk_ring)
    Endpoint: u_ring.hold_q[3][3]$_SDFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk_ring)
                        0.0166    0.0007    0.0713 ^ u_ring.in_byte_q[1][4]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                                  2.0000    2.0713 ^ input external delay
         1    4.9780    0.0283    0.0109    2.0822 ^ ring_out_ready (in)
                                            2.7175   data arrival time
                        0.0140    0.0006    4.0605 ^ u_ring.hold_q[3][3]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                                            1.2065   slack (MET)

The worst hold path at FF is the same in both modes.

Hold, FF, ``func`` and ``shift``::

    Startpoint: u_move.u_page.state_q[5]$_SDFFE_PP0P_
                (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_move.u_page.u_pick.above_q[17]$_SDFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk_core)
                        0.0120    0.0010    0.1462 ^ u_move.u_page.state_q[5]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_SL)
                                            0.1708   data arrival time
                        0.0136    0.0011    0.1704 ^ u_move.u_page.u_pick.above_q[17]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                                            0.0081   slack (MET)

2 Slack per clock
-----------------

The table gives the worst slack of each clock's path group in ps, in each mode
and at each corner. Paths under a maximum delay (scan ports, reset pins and the
crossings between clocks) form a group of their own, which the last column
gives for setup.

======  ======  ==========  ==========  ==========  ===========  ==========  ==========  ==========
Mode    Corner  Setup core  Setup DRAM  Setup ring  Setup bound  Hold core   Hold DRAM   Hold ring
======  ======  ==========  ==========  ==========  ===========  ==========  ==========  ==========
func    SS      +30.4       +307.4      +1206.5     +335.9       +25.9       +38.0       +49.6
func    TT      +179.7      +441.0      +1438.0     +501.1       +15.4       +18.8       +27.4
func    FF      +235.0      +513.7      +1564.3     +593.0       +8.1        +8.6        +16.5
shift   SS      +6512.0     +6557.4     +6206.5     +6674.5      +25.9       +38.0       +41.0
shift   TT      +6657.9     +6691.0     +6438.0     +6760.2      +15.4       +18.8       +25.0
shift   FF      +6727.0     +6763.7     +6564.3     +6804.4      +8.1        +8.6        +11.7
======  ======  ==========  ==========  ==========  ===========  ==========  ==========  ==========

3 Project checks
----------------

The project's own checks passed on the ECO layout. The table gives their
figures.

===========================================  ===============================
Figure                                       Run 010
===========================================  ===============================
Insertion, clk_core, SS / TT / FF            315.0 / 229.6 / 184.8 ps
Insertion, clk_dram, SS / TT / FF            209.4 / 158.4 / 131.6 ps
Skew, clk_core, SS / TT / FF                 30.1 / 20.9 / 26.4 ps
Skew, clk_dram, SS / TT / FF                 10.3 / 12.4 / 14.8 ps
Worst group offset error, SS / TT / FF       6.9 / 8.7 / 11.8 ps (limit 15)
Hold buffers                                 271.0 um2, 1.92% of cell area
SLVT cells                                   2,897 of 96,763, 2.99%
Utilization at floorplan                     56.21%
Scan shift                                   22 chains, no mismatch
Four-state reset                             RTL and ECO netlist, 0 unknown
===========================================  ===============================

The insertion figures are the latest sink with the 5% late derate, scheduled
offsets included. The offset check judges each group by the mean of its sinks.
The sinks themselves lie up to 9.3, 12.9 and 18.1 ps from their group's plan at
SS, TT and FF. At FF three of the 26 macro clock pins are more than 15 ps off:
the read clocks of sketch row 1 (-17.9 and -18.1 ps, plan -30 ps) and the
core-side read clock of outbound staging macro 0 (-15.4 ps, plan -20 ps). The
plan scales the SS offsets by 0.5 for FF, but the trunks that make the early
read clocks carry wire delay that does not shrink with the cells, so the FF
offsets come out larger than planned. The sign-off times every path with the
real arrivals, so the slack figures are unaffected, but a reading of the
offset target by sink is not met at FF, and it is listed as open. The clock-pin slew is not limited by the constraints, so the
cell check left it out, as in earlier runs.

4 Changes against run 008
-------------------------

The layout, the timing, the IR drop and the project checks equal those of run
008. The bench changed, with a random stream for each neighbour model and the
checks of the move unit clock gate and the staging read enables, run as an
extra bench with probes. The table gives the figures that moved.

=======================================  ==============  ==============
Figure                                   Run 008         Run 010
=======================================  ==============  ==============
Mutants caught, all                      28 of 30        30 of 30
Mutants caught, control                  20 of 20        20 of 20
RTL bench time                           13.9 s          21.2 s
Workload length                          50.17 us        50.75 us
Power, sustained workload, TT            101.2 mW        101.0 mW
Rebuilt views                            none            8 of 8
Checks passed                            28              29
=======================================  ==============  ==============

Mutants 22 (the fetch status in the move unit's gate enable) and 25 (an
outbound staging read enable stuck at 1) are caught only by the extra bench,
whose probes name cells inside the block. The sign-off counts an extra bench
for mutants except at a release, so a release run counts them as survivors
(28 of 30, above the bar of 85%). The sign-off's clock check took 55 minutes
of the run.
