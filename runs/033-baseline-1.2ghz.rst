Run 033: baseline of the 1.2 GHz grade
======================================

The release 1.4 RTL and scripts were built at the new core period of 833.3 ps
(commit 875a764, ``make layout`` at 8 threads), from synthesis through the ECO
to the routed layout. Synthesis gives 86,848 cells as the sign-off counts them
(86,862 in its report, which counts the macros) and 17,725 registers, with
11,811.9 um2 of standard cells against 11,787 um2 in release 1.4. That is
56.17% at the floorplan, inside the area budget of the grade (specification,
section 16.4). Synthesis's own estimate, with fan-out wires and its 12% derate,
was -80.3 ps at ``u_move.u_dir.oldest_index_q[4]``.

1 Slack by path class
---------------------

``make path-classes`` gives the slack at SS with the constraints' 5% OCV for each
class of the grade's table. The placed design is timed with ideal clocks, the
written schedule and placement parasitics, and the routed one with its built
trees and the flow's extraction of the final layout. No class fails at either
stage, so the failing-endpoint and TNS columns are 0 throughout and left out.

======================================  ============  ============  ===============================================
Class                                   Placed (ps)   Routed (ps)   Worst endpoint, routed
======================================  ============  ============  ===============================================
Counter loop, ``u_row0.u_ram0``         +57.0         +99.6         ``wdata_in[54]``
Counter loop, ``u_row0.u_ram1``         +65.4         +39.6         ``wdata_in[63]``
Counter loop, ``u_row1.u_ram0``         +118.0        +36.2         ``wdata_in[10]``
Counter loop, ``u_row1.u_ram1``         +90.7         +39.3         ``wdata_in[50]``
Counter loop, ``u_row2.u_ram0``         +65.4         +68.6         ``wdata_in[21]``
Counter loop, ``u_row2.u_ram1``         +124.7        +48.0         ``wdata_in[3]``
Counter loop, ``u_row3.u_ram0``         +90.1         +34.4         ``wdata_in[1]``
Counter loop, ``u_row3.u_ram1``         +127.5        +97.2         ``wdata_in[38]``
Sketch read address and enable          +182.0        +151.9        ``u_row0.u_ram0.u_macro/raddr_in[6]``
Clock-gate enables                      +132.0        +49.8         ``u_move.u_gate.u_cell/ENA``
Media macro inputs                      +227.3        +176.5        ``u_staging.u_in_ram1.u_macro/wen_in``
Host inputs                             +52.1         +37.7         ``u_move.u_commit.check_cur_q``
Host outputs                            +123.4        +111.2        ``host_req_ready``
Directory inputs                        +68.7         +38.7         ``u_inflight.state_q[8]``
Directory outputs                       +149.2        +151.0        ``dir_upd_slot[17]``
Flash inputs                            +94.9         +37.6         ``u_flash.stream_credit_q[1]``
Flash outputs                           +73.8         +65.1         ``flash_wdata[50]``
DRAM inputs                             +343.6        +274.2        ``u_dram.u_wdata.head_data_q[127]``
DRAM outputs                            +367.6        +376.8        ``dram_cmd_valid``
Ring inputs                             +1,107.9      +1,106.5      ``u_ring.hold_q[3][1]``
Ring outputs                            +1,593.0      +1,603.9      ``ring_out_valid``
Other registers, ``clk_core``           +46.7         +24.3         ``u_move.u_fetch.pick_index_q[4]``
Other registers, ``clk_dram``           +322.5        +209.2        ``u_dram.reads_q[4]``
Other registers, ``clk_ring``           +535.8        +535.6        ``u_ring.hold_q[3][7]``
======================================  ============  ============  ===============================================

The ring registers' class holds the bounded crossings into ``clk_ring``, timed
at the core period. The sign-off's own timing of the same routed layout
(``signoff run --only slack,electrical``) reads::

    pass setup/func/SS: 0.03252 ns, u_inflight.state_q[6] to u_move.u_page.pick_index_q[4]
    pass setup/func/TT: 0.14458 ns, flash_wdata_ready to u_flash.stream_credit_q[1]
    pass setup/func/FF: 0.1927 ns, flash_wdata_ready to u_flash.u_wdata.head_data_q[1]
    pass hold/func/FF: 0.008527 ns, u_hash0.index_q[3] to u_registers.data_q[2]/SI

The classes read up to 8 ps worse in the flow's extraction than at sign-off.
The plan's table (architecture plan, section 13) had estimated the flash
write-ready input at -44.1 ps, the host and directory inputs at -11.3 and -6.3
ps and the worst register path at -29.6 ps by taking 55.5 ps off release
1.4's slack. The grade's synthesis and repair, which work to the new period,
made up that difference: the measured figures are +37.6, +37.7, +38.7 and
+24.3 ps. Of the early-clocked sinks (design review G4), the clock-gate enables
are the tightest at +49.8 ps, at the move unit's gate.

2 Clock, cell and power targets
-------------------------------

The project's clock check passes at SS, TT and FF. Insertion of ``clk_core`` is
342.7 ps at SS from the pin with its 11.8 ps driver, the worst sink lies 9.3 ps
off plan (``u_row1.u_ram1`` write clock at SS), and skew outside the schedule
is 17.1, 13.1 and 14.6 ps at SS, TT and FF. The cell check gives hold buffers of
327.7 um2 (2.32%), SLVT 3.72% of cells, 56.17% at the floorplan and 30.4 ps at
the worst clock pin. Power, static drop, DRC and LVS were judged only at the
complete sign-off of run 035.

3 The shift-mode hold cells of release 1.4
------------------------------------------

The worst path of release 1.4 ran from ``flash_wdata_ready`` to
``u_flash.u_wdata.head_data_q[16]`` through two hold cells of the shift-mode
ECO pass (``hold13091`` behind the input buffer and ``hold13018`` ahead of the
flop). The log of that pass reads::

    [INFO RSZ-0033] No hold violations found.
    [INFO RSZ-9495] 252 endpoints meet hold too narrowly for coupling and variation. They are padded ...
    [INFO RSZ-0032] Inserted 138 hold buffers.

No endpoint missed hold in shift. The repair padded endpoints that met it,
among them the flash write-data head register, whose hold slack on the final
layout of release 1.4 is +40.8 ps at FF in both modes with both cells and
about +21 ps without them. The hold need was not real. The baseline's shift
pass again found no miss and padded 46 endpoints, so from commit b9fdf7a the
shift pass repairs hold only when an endpoint misses the margin (run 034).
