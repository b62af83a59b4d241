Run 037: clean sign-off of release 1.5
======================================

A fresh clone of commit bb0b116 with an empty ``build/`` ran ``make
signoff``: synthesis at 833.3 ps, the layout to GDS with the three-pass timing
ECO, the views, the sign-off of ``signoff/kersantite_hme.toml`` and the
project's own checks, in 50.1 minutes. The layout equals that of run
036. The sign-off ended with::

    SIGNOFF OPEN kersantite_hme (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults, record
    clock_targets SS: PASS
    clock_targets TT: PASS
    clock_targets FF: PASS
    cell_targets: PASS
    cell_targets: PASS
    scan_shift: PASS
    reset_check rtl: PASS
    reset_check netlist: PASS
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed

The last two lines are ``make bars``. Every open item of the sign-off is a row
of ``tb/pending``: ``retry_edge`` at the bench's 834 ps, on the RTL and both
netlists, and the coverage and mutant checks that stop at it (design review
R37). The lock check found the testbench and seeds equal to their locked
copies (3 of 3), the bench passed 16 of 17 items and gate-level simulation 22
of 24. ``make bars`` gives lines 99.5% and branches 99.0%, mutants 30 of 30
and 20 of 20, and 27 of 30 and 20 of 20 by the design bench alone, with the
six crossing runs at 830 ps passing. The rebuilt check found the committed
views equal to the new ones (8 of 8). ``runs/signoff.csv`` was renewed.

The slack of each path class at SS, with the sign-off's SS parasitics
(``make path-classes``), against release 1.4 (run 031) at 888.8 ps:

======================================  ==============  ==============  ===========================================
Class                                   Run 031 (ps)    Run 037 (ps)    Worst endpoint, run 037
======================================  ==============  ==============  ===========================================
Counter loop, worst of eight            +63.1           +51.8           ``u_row0.u_ram0.u_macro/wdata_in[40]``
Sketch read address and enable          +163.9          +150.4          ``u_row1.u_ram0.u_macro/raddr_in[1]``
Clock-gate enables                      +83.7           +61.2           ``u_staging.u_in_ram0.u_wgate.u_cell/ENA``
Media macro inputs                      +186.9          +142.1          ``u_staging.u_in_ram0.u_macro/wen_in``
Host inputs / outputs                   +44.1 / +267.6  +44.6 / +117.4  ``u_move.u_commit.cur_q``, ``host_req_ready``
Directory inputs / outputs              +42.7 / +116.6  +30.7 / +149.3  ``u_inflight.state_q[112]``,
                                                                        ``dir_upd_index[4]``
Flash inputs / outputs                  +11.2 / +100.5  +42.2 / +77.1   ``u_flash.stream_credit_q[1]``,
                                                                        ``flash_wdata[46]``
DRAM inputs / outputs                   +314.2 /        +293.5 /        ``u_dram.u_wdata.head_data_q[48]``,
                                        +453.4          +344.0          ``dram_cmd_slot[21]``
Ring inputs / outputs                   +1,179.6 /      +1,102.1 /      ``u_ring.error_count_q[0]``,
                                        +1,694.7        +1,606.6        ``ring_out_valid``
Other registers, ``clk_core``           +25.9           +16.4           ``u_estimate.epoch_cycle_q[29]``
Other registers, ``clk_dram``           +341.8          +288.5          ``u_dram.cmd_slot_q[14]``
Other registers and crossings into      +590.4          +530.1          ``u_ring.hold_q[3][7]``
``clk_ring``
======================================  ==============  ==============  ===========================================

No class fails. The worst path is the estimate unit's epoch counter at
+16.4 ps, and the port paths, which lost 55.5 ps of budget each, lie between
+30.7 ps (directory inputs) and +77.1 ps (flash outputs) on ``clk_core``.

=============================================  ==================  ==================
Figure                                         Run 031 (1.4)       Run 037 (1.5)
=============================================  ==================  ==================
Setup, SS / TT / FF, func (ps)                 +11.4 / +132.4 /    +16.4 / +137.4 /
                                               +199.1              +184.0
Hold, SS / TT / FF (ps)                        +29.6 / +17.6 /     +30.8 / +18.2 /
                                               +9.6                +10.7
Insertion, clk_core, SS, with the driver (ps)  334.4               344.6
Worst sink off plan, SS / TT / FF (ps)         -8.2 / -7.6 /       +11.0 / +8.0 /
                                               -8.1                +7.5
Skew, clk_core, SS / TT / FF (ps)              22.7 / 20.1 / 21.5  17.2 / 14.6 / 16.4
Cells after synthesis / placed                 86,474 / 97,201     86,848 / 97,353
Synthesized cell area (um2), floorplan         11,787, 56.09%      11,811.9, 56.17%
Hold buffers                                   2.19% (309.4 um2)   2.08% (293.0 um2)
SLVT cells                                     3.26%               3.36%
Power on the workload, TT (mW)                 75.26               78.61
Static IR drop, VDD / VSS                      0.87% / 1.38%       0.91% / 1.44%
=============================================  ==================  ==================

Power is 78.61 mW against the 90.0 mW target, and the split by ``make
power-budget`` reproduces it to 0.01 mW: macros 13.68 mW from their Liberty
and 32.00 mW of plan, clock network 11.63 mW, registers 18.00 mW,
combinational logic 1.40 mW and leakage 1.90 mW. The dynamic power rose by
8.1% against 6.5% for the core clock rate in the workload run (888 to 834 ps),
the rest being the deeper register tree.

What was not run or is open: the coverage and mutant checks of the sign-off
give no figure at 1.2 GHz (``make bars`` stands in); ``retry_edge`` fails at
834 ps by the bench; the locked bench holds the core reset 24 cycles, not the
grade's 25; and a sketch write clock at the full 15 ps late miss that its plan
allows would put the insertion at about 351.3 ps.
