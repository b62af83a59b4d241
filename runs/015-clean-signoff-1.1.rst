Run 015: clean sign-off of release 1.1, SIGNOFF PASS
====================================================

``make signoff`` ran from a fresh clone of commit 113e8ff, with ``build/`` a
link to an empty folder and 8 threads, and exited 0 after 53.6 minutes. It
built the layout from synthesis to the ECO and the picture, built the views,
which equalled the committed ones, ran the sign-off with ``--record``, and then
the project's clock, cell, scan shift and four-state reset checks on the same
ECO layout. The ECO layout equals that of the trial of run 013's fourth
attempt. The verdict line was::

    SIGNOFF PASS kersantite_hme: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record was not compared, because ``--record`` wrote it. The project's
checks ended with ``clock_targets SS: PASS``, ``TT: PASS`` and ``FF: PASS``,
``cell_targets: PASS`` in both modes, ``scan_shift: PASS`` on all 22 chains,
and ``reset_check rtl: PASS`` and ``reset_check netlist: PASS``.

1 Worst paths
-------------

The worst paths are given below from the sign-off's timing reports (times in
ns, clock lines only).

Setup, SS, ``func``, ``clk_core``::

    Startpoint: u_staging.u_core.in_fill_q[0]$_SDFF_PP0_
    Endpoint: u_flash.outstanding_q[5]$_SDFF_PP0_
         1    5.4477    0.0298    0.0119    0.0119 ^ clk_core (in)
                        0.0226    0.0008    0.2955 ^ u_staging.u_core.in_fill_q[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                                            1.0835   data arrival time
                        0.0199    0.0006    1.1391 ^ u_flash.outstanding_q[5]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                                            0.0216   slack (MET)

Setup, SS, ``func``, ``clk_dram``::

    Startpoint: u_staging.u_dram.out_read_q[1]$_SDFF_PP0_
    Endpoint: u_dram.cmd_slot_q[16]$_SDFFE_PP0P_
                        0.0140    0.0010    0.2031 ^ u_staging.u_dram.out_read_q[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                                            1.1226   data arrival time
                        0.0188    0.0008    1.4250 ^ u_dram.cmd_slot_q[16]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                                            0.2504   slack (MET)

Hold, FF, ``func``, ``clk_core``::

    Startpoint: u_move.u_dir.head_q[3]$_SDFFE_PP0P_
    Endpoint: u_move.u_dir.head_q[2]$_SDFFE_PP0P_
                        0.0102    0.0003    0.1536 ^ u_move.u_dir.head_q[3]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_SL)
                                            0.1792   data arrival time
                        0.0117    0.0005    0.1774 ^ u_move.u_dir.head_q[2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_SL)
                                            0.0088   slack (MET)

2 Slack per clock
-----------------

The table gives the worst setup and hold slack of each clock, mode and corner
in ps, and the worst of the max-delay paths (scan ports, resets, crossings).

=====  ======  ==========  ==========  ==========  =========  =========  =========  =========
Mode   Corner  Setup core  Setup DRAM  Setup ring  Hold core  Hold DRAM  Hold ring  Max-delay
=====  ======  ==========  ==========  ==========  =========  =========  =========  =========
func   SS      +21.6       +250.4      +1205.9     +25.1      +44.8      +44.5      +298.5
func   TT      +163.6      +434.7      +1437.1     +14.6      +21.7      +23.0      +471.4
func   FF      +215.0      +509.6      +1562.9     +8.8       +10.9      +12.5      +567.0
shift  SS      +6508.0     +6545.9     +6205.9     +25.1      +44.8      +44.5      +6651.9
shift  TT      +6649.2     +6684.7     +6437.1     +14.6      +21.7      +23.0      +6741.9
shift  FF      +6720.0     +6759.6     +6562.9     +8.8       +10.9      +12.5      +6790.2
=====  ======  ==========  ==========  ==========  =========  =========  =========  =========

3 Clocks
--------

The clock check gave these figures, with insertion counted from the clock pin
and the 5% late derate, and skew outside the schedule nominal.

==========================================  ===================================
Figure                                      SS / TT / FF
==========================================  ===================================
Insertion ``clk_core``                      328.6 / 249.3 / 206.3 ps
Insertion ``clk_dram``                      192.9 / 147.4 / 123.1 ps
Pin driver ahead of the first cell          12.0 / 7.6 / 5.6 ps
Skew ``clk_core``, ``clk_dram``             42.8, 5.4 / 29.6, 4.3 / 26.3, 4.5 ps
Worst clock-pin slew, both modes            30.7 ps (``clk_dram`` pin net, SS), limit 32 ps
Hold buffers                                336.7 um2, 2.38% of cell area
==========================================  ===================================

The table gives every macro clock pin's planned offset and realized offset
(ps) from the mean register arrival of its clock.

=========================================  =============  ===============  ===============  ===============
Macro clock pin                            Group          SS plan / real   TT plan / real   FF plan / real
=========================================  =============  ===============  ===============  ===============
``u_flash.u_page_ram0.u_macro/clk``        media, core    -40 / -44.3      -29 / -32.8      -24 / -26.4
``u_flash.u_page_ram1.u_macro/clk``        media, core    -40 / -34.9      -29 / -26.1      -24 / -21.3
``u_staging.u_in_ram0.u_macro/wclk``       media, core    -40 / -51.7      -29 / -38.3      -24 / -30.8
``u_staging.u_in_ram1.u_macro/wclk``       media, core    -40 / -45.9      -29 / -33.5      -24 / -26.5
``u_staging.u_out_ram0.u_macro/rclk``      media, core    -40 / -43.1      -29 / -30.9      -24 / -24.0
``u_staging.u_out_ram1.u_macro/rclk``      media, core    -40 / -44.3      -29 / -31.9      -24 / -25.0
``u_staging.u_in_ram0.u_macro/rclk``       media, DRAM    -40 / -43.6      -30 / -32.8      -25 / -26.8
``u_staging.u_in_ram1.u_macro/rclk``       media, DRAM    -40 / -38.8      -30 / -29.1      -25 / -23.9
``u_staging.u_out_ram0.u_macro/wclk``      media, DRAM    -40 / -40.5      -30 / -29.0      -25 / -22.5
``u_staging.u_out_ram1.u_macro/wclk``      media, DRAM    -40 / -40.6      -30 / -31.1      -25 / -26.1
``u_row0.u_ram0.u_macro/rclk``             sketch read    -60 / -52.3      -49 / -40.9      -42 / -35.0
``u_row0.u_ram1.u_macro/rclk``             sketch read    -60 / -55.7      -49 / -43.9      -42 / -37.7
``u_row1.u_ram0.u_macro/rclk``             sketch read    -60 / -55.8      -49 / -43.7      -42 / -37.2
``u_row1.u_ram1.u_macro/rclk``             sketch read    -60 / -57.3      -49 / -46.3      -42 / -40.7
``u_row2.u_ram0.u_macro/rclk``             sketch read    -60 / -60.4      -49 / -45.5      -42 / -37.0
``u_row2.u_ram1.u_macro/rclk``             sketch read    -60 / -51.2      -49 / -39.4      -42 / -32.9
``u_row3.u_ram0.u_macro/rclk``             sketch read    -60 / -58.8      -49 / -46.3      -42 / -39.6
``u_row3.u_ram1.u_macro/rclk``             sketch read    -60 / -56.3      -49 / -45.0      -42 / -39.4
``u_row0.u_ram0.u_macro/wclk``             sketch write   +40 / +43.1      +28 / +29.2      +22 / +20.7
``u_row0.u_ram1.u_macro/wclk``             sketch write   +40 / +44.6      +28 / +30.5      +22 / +22.0
``u_row1.u_ram0.u_macro/wclk``             sketch write   +40 / +41.3      +28 / +27.7      +22 / +19.5
``u_row1.u_ram1.u_macro/wclk``             sketch write   +40 / +44.0      +28 / +30.1      +22 / +21.3
``u_row2.u_ram0.u_macro/wclk``             sketch write   +40 / +38.8      +28 / +28.9      +22 / +23.2
``u_row2.u_ram1.u_macro/wclk``             sketch write   +40 / +45.1      +28 / +32.9      +22 / +26.0
``u_row3.u_ram0.u_macro/wclk``             sketch write   +40 / +44.0      +28 / +30.3      +22 / +22.1
``u_row3.u_ram1.u_macro/wclk``             sketch write   +40 / +45.4      +28 / +30.6      +22 / +21.6
=========================================  =============  ===============  ===============  ===============

The worst sink of each group lies +8.8, +9.6 and +9.1 ps from plan (sketch
read, row 2 macro 1) at SS, TT and FF, and the worst at any corner is the
core-side write clock of inbound staging macro 0 at -11.7 ps at SS.

4 Other figures
---------------

Power on the sustained workload is 101.6 mW at TT (clock network 10.9 mW),
and the static IR drop 1.59% on VDD and 1.47% on VSS. Coverage is 99.13% of
lines and 98.57% of branches, the mutants 30 of 30 and the control 20 of 20,
and gate-level simulation passed 24 of 24. The sign-off's own clock slew at TT
is 19.7 ps against its 60 ps bar. The layout has 97,319 placed cells and
0 router violations.
