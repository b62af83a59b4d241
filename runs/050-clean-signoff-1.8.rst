Run 050: clean sign-off of release 1.8
======================================

One ``make signoff`` at 8 threads from a fresh clone of commit 4c80f16 with
an empty ``build/`` synthesized the RTL, built the layout to GDS with the
timing ECO, built the views, ran the sign-off of
``signoff/kersantite_hme.toml`` with ``--record`` and the project's checks,
in 72.9 minutes. Its final DEF is byte for byte that of the development
build of run 049 (digest fe88185b), whose views and picture are committed.
The verdict::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 8 s
    PASS  equiv        6 of 6 items passed, 234 s
    PASS  slack        36 of 36 items passed, 1123 s
    PASS  mutants      2 of 2 items passed, 2709 s
    SIGNOFF PASS kersantite_hme: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst paths of the sign-off::

    setup/func/SS 0.033437 ns (at least 0), host_req_line[28] to u_move.u_commit.check_cur_q$_SDFFE_PP0P_/D
    hold/func/FF 0.005173 ns (at least 0), u_inflight.victim_q[820]$_DFFE_PP_/QN to u_inflight.victim_q[944]$_DFFE_PP_/SI
    hold/shift/FF 0.005173 ns (at least 0), u_inflight.victim_q[820]$_DFFE_PP_/QN to u_inflight.victim_q[944]$_DFFE_PP_/SI

Every project check passed. The clock check by sink passes at SS, TT and FF
with insertion of 314.8, 241.5 and 207.4 ps from the ``clk_core`` pin with
its driver, skew outside the schedule of 18.6, 22.9 and 29.7 ps, and every
scheduled sink within 10.8 ps of plan. The cell check in both modes reads
257.0 um2 of hold buffers (1.81%), 8.49% SLVT cells, 56.63% at the
floorplan with 132.7 um2 of spares, and 30.5 ps at the worst clock pin, the
``clk_dram`` pin net, with the 140 spare flop clock pins counted. Scan shift
passes on all 22 chains, with the 140 waiting spare flops left out, and the
four-state reset check passes on the RTL and the final netlist at
833.300 ps::

    clock_targets SS: PASS
    clock_targets TT: PASS
    clock_targets FF: PASS
    cell_targets: PASS
    cell_targets: PASS
    spares left out: 70 groups, 1050 cells (waiting)
    scan flops: 17836 in the netlist, 140 waiting spares left out, 17696 in the order file
    scan_shift: PASS
    reset_check rtl: clk_core 833.300 ps, clk_dram 1250.000 ps, clk_ring 4000.000 ps over 895, 597 and 187 edges
    reset_check rtl: PASS
    reset_check netlist: clk_core 833.300 ps, clk_dram 1250.000 ps, clk_ring 4000.000 ps over 895, 597 and 187 edges
    reset_check netlist: PASS

``--record`` renewed ``runs/signoff.csv``: synthesized cells 87,984 to 87,856,
cell area 14,213.1 to 14,301.7 um2, wire length 678,222 to 710,345 um, power
78.38 to 79.06 mW, setup +19.0 to +33.4 ps, hold +6.5 to +5.2 ps.

The coverage and mutant checks ran the crossing and retry runs at 830 and 834
ps as well. The mutants are 27 of 30 and 20 of 20 by the design bench alone,
and the rtl check again rests ``u_move.offer_open_q`` on random cycles, 1 of
55,713 points.

The DRC check passes; the sign-off deck's markers in the classes that stock
blocks break too, which it does not judge, number 47,282, against 48,513 in
run 047.

Path classes at SS from ``make path-classes`` with the sign-off's
parasitics::

    class                                 worst  failing        TNS  worst endpoint
    loop row0.ram0                        161.4        0        0.0  u_row0.u_ram0.u_macro/wdata_in[5]
    loop row0.ram1                        103.9        0        0.0  u_row0.u_ram1.u_macro/wdata_in[17]
    loop row1.ram0                         96.9        0        0.0  u_row1.u_ram0.u_macro/wdata_in[5]
    loop row1.ram1                         64.7        0        0.0  u_row1.u_ram1.u_macro/wdata_in[16]
    loop row2.ram0                        128.6        0        0.0  u_row2.u_ram0.u_macro/wdata_in[19]
    loop row2.ram1                         98.5        0        0.0  u_row2.u_ram1.u_macro/wdata_in[32]
    loop row3.ram0                        120.1        0        0.0  u_row3.u_ram0.u_macro/wdata_in[40]
    loop row3.ram1                         63.7        0        0.0  u_row3.u_ram1.u_macro/wdata_in[58]
    sketch read address and enable        150.9        0        0.0  u_row3.u_ram1.u_macro/raddr_in[1]
    clock-gate enables                     71.4        0        0.0  u_move.u_gate.u_cell/ENA
    media macro inputs                    212.6        0        0.0  u_staging.u_in_ram1.u_macro/wen_in
    host inputs                            31.1        0        0.0  u_move.u_commit.check_cur_q$_SDFFE_PP0P_/D
    host outputs                          182.9        0        0.0  host_req_ready
    dir inputs                             71.4        0        0.0  u_move.u_gate.u_cell/ENA
    dir outputs                           143.3        0        0.0  dir_grant_ready
    flash inputs                           34.8        0        0.0  u_flash.u_wdata.skid_valid_q$_SDFFE_PP0P_/D
    flash outputs                          77.4        0        0.0  flash_wdata[100]
    dram inputs                           278.9        0        0.0  u_dram.u_wdata.head_data_q[114]$_SDFFE_PP0P_/D
    dram outputs                          427.3        0        0.0  dram_cmd_valid
    ring inputs                          1289.0        0        0.0  u_ring.state_q[1]$_SDFFE_PP0P_/D
    ring outputs                         1716.5        0        0.0  ring_out_data[4]
    registers clk_core                     47.9        0        0.0  u_row0.mask_q[9]$_DFF_P_/D
    registers clk_dram                    298.6        0        0.0  u_dram.reads_q[4]$_SDFF_PP0_/D
    registers clk_ring                    504.6        0        0.0  u_ring.u_core_up_sync.stage1_q$_DFF_P_/D
