Run 052: clean sign-off of release 1.9
======================================

One ``make signoff`` at 8 threads from a fresh clone of commit 7d1f67d with
an empty ``build/`` synthesized the RTL, built the layout to GDS with the
timing ECO, built the views, ran the sign-off of
``signoff/kersantite_hme.toml`` with ``--record`` and the project's checks,
in 79.0 minutes. Its final DEF is byte for byte that of the development
build of run 051 (digest 03f5ff2b), whose views and picture are committed,
and its SS parasitics differ from run 051's only in the date line. The
verdict::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 7 s
    PASS  equiv        6 of 6 items passed, 255 s
    PASS  slack        36 of 36 items passed, 1248 s
    PASS  mutants      2 of 2 items passed, 2661 s
    SIGNOFF PASS kersantite_hme: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst paths of the sign-off::

    setup/func/SS 0.028434 ns (at least 0), u_filter.est_q[9][1]$_SDFFE_PP0P_/QN to u_filter.max1_est_q[2][2]$_SDFF_PP0_/D
    hold/func/FF 0.005484 ns (at least 0), u_registers.addr_q[13]$_SDFFE_PP0P_/QN to u_registers.addr_q[10]$_SDFFE_PP0P_/SI
    hold/shift/FF 0.005144 ns (at least 0), scan_in[21] to u_ring.in_byte_q[1][1]$_SDFFE_PP0P_/SI

Every project check passed. The clock check by sink passes at SS, TT and FF
with insertion of 329.1, 246.3 and 206.0 ps from the ``clk_core`` pin with
its driver, skew outside the schedule of 19.0, 17.8 and 18.7 ps, and every
scheduled sink within 9.9 ps of plan. The cell check in both modes reads
221.8 um2 of hold buffers (1.57%), 5.40% SLVT cells, 56.84% at the
floorplan with 132.7 um2 of spares, and 30.3 ps at the worst clock pin, the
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
    scan flops: 17829 in the netlist, 140 waiting spares left out, 17689 in the order file
    scan_shift: PASS
    reset_check rtl: clk_core 833.300 ps, clk_dram 1250.000 ps, clk_ring 4000.000 ps over 895, 597 and 187 edges
    reset_check rtl: PASS
    reset_check netlist: clk_core 833.300 ps, clk_dram 1250.000 ps, clk_ring 4000.000 ps over 895, 597 and 187 edges
    reset_check netlist: PASS

``--record`` renewed ``runs/signoff.csv``: synthesized cells 87,856 to 88,164,
cell area 14,301.7 to 14,254.6 um2, wire length 710,345 to 729,005 um, power
79.06 to 78.06 mW, setup +33.4 to +28.4 ps, hold +5.2 to +5.1 ps.

The coverage and mutant checks ran the crossing and retry runs at 830 and 834
ps as well, with the two new cases in ``reinsert`` and ``reset_dram``.
Coverage is 99.5% of lines and 98.9% of branches. Among the branches not
covered is the one of the request order for an entry allocated while its old
place is still held (``rtl/khme_move_dir.sv`` line 81). An entry can be
allocated again only after its release and the eight-cycle hold, and the
order takes one leaving entry a cycle, so no bench run reaches it. The
mutants are 27 of 30 and 20 of 20 by the design bench alone, and the rtl
check again rests ``u_move.offer_open_q`` on random cycles, 1 of 55,695
points.

The DRC check passes; the sign-off deck's markers in the classes that stock
blocks break too, which it does not judge, number 49,387, against 47,282 in
run 050.

Path classes at SS from ``make path-classes`` with the sign-off's
parasitics (run on run 051's, which differ only in their date line)::

    class                                 worst  failing        TNS  worst endpoint
    loop row0.ram0                        100.5        0        0.0  u_row0.u_ram0.u_macro/wdata_in[6]
    loop row0.ram1                        113.4        0        0.0  u_row0.u_ram1.u_macro/wdata_in[32]
    loop row1.ram0                         80.5        0        0.0  u_row1.u_ram0.u_macro/wdata_in[57]
    loop row1.ram1                         64.7        0        0.0  u_row1.u_ram1.u_macro/wdata_in[33]
    loop row2.ram0                        105.7        0        0.0  u_row2.u_ram0.u_macro/wdata_in[57]
    loop row2.ram1                        101.9        0        0.0  u_row2.u_ram1.u_macro/wdata_in[10]
    loop row3.ram0                         90.5        0        0.0  u_row3.u_ram0.u_macro/wdata_in[1]
    loop row3.ram1                         68.1        0        0.0  u_row3.u_ram1.u_macro/wdata_in[10]
    sketch read address and enable        112.5        0        0.0  u_row3.u_ram0.u_macro/raddr_in[5]
    clock-gate enables                     65.3        0        0.0  u_move.u_gate.u_cell/ENA
    media macro inputs                    168.6        0        0.0  u_staging.u_in_ram1.u_macro/wen_in
    host inputs                            38.1        0        0.0  u_host.flash_q$_SDFFE_PP0P_/D
    host outputs                          162.8        0        0.0  host_req_ready
    dir inputs                             34.1        0        0.0  u_inflight.state_q[3]$_SDFFE_PP0P_/D
    dir outputs                           159.6        0        0.0  dir_grant_ready
    flash inputs                           41.2        0        0.0  u_flash.u_wdata.head_data_q[105]$_SDFFE_PP0P_/D
    flash outputs                          71.4        0        0.0  flash_wdata[50]
    dram inputs                           286.7        0        0.0  u_dram.u_wdata.head_data_q[10]$_SDFFE_PP0P_/D
    dram outputs                          432.2        0        0.0  dram_cmd_valid
    ring inputs                          1272.3        0        0.0  u_ring.error_count_q[30]$_SDFFE_PP0P_/D
    ring outputs                         1716.2        0        0.0  ring_out_last
    registers clk_core                     28.4        0        0.0  u_filter.max1_est_q[2][2]$_SDFF_PP0_/D
    registers clk_dram                    311.5        0        0.0  u_dram.reads_q[4]$_SDFF_PP0_/D
    registers clk_ring                    545.8        0        0.0  u_ring.u_core_up_sync.stage1_q$_DFF_P_/D

The directory inputs fell from +71.4 to +34.1 ps. Their worst path now ends
at an in-flight entry's state register, where release 1.8's ended at the move
unit's clock-gate enable, and it still meets the 355 ps budget of the
constraints.

CI (``.ci/run`` on a fresh clone of 7d1f67d with an empty HOME) passed with
rc 0 in 17.1 minutes, beside this run on the same machine.
