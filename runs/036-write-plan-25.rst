Run 036: sketch write plan +25 ps
=================================

Commit 21a7eb5 moves the sketch write plan from +40 to +25 ps at SS (+17 ps at
TT, +13 ps at FF) and judges insertion with the clock pin's driver
(specification, section 16.3; design review R38). The ideal-clock latency of
the write clocks in the constraints changed with the plan, so synthesis ran
again, and the layout was built from there to the ECO (``make layout`` at 8
threads). Synthesis gave the same 86,848 cells and 11,811.9 um2 of standard
cells as run 033.

The clock check by sink passes at every corner::

    clock        sinks  registers     driver  insertion    limit  result
    clk_core     17093      17071       11.8      344.6    350.0  pass
    sketch_write   clk_core       8   +25.0     +29.3    +4.3
    worst sink error +11.0 ps at u_staging.u_in_ram1.u_macro/wclk, window 15.0 ps

Insertion of ``clk_core`` at SS is now 344.6 ps from the pin with its driver,
against 354.5 ps in run 035. It fell by less than the 15.75 ps that the plan
gave back, because the tree builder made the register tree deeper again (path
depth 11 to 12, against 10 to 11 in run 035 and 9 to 10 in release 1.4). The
latest write clock is 8.6 ps late of its plan (``u_row1.u_ram1``). At the full
15 ps late miss that the plan allows it would reach about 351.3 ps, 1.3 ps over
the limit, which the derivation from run 035's tree had put 5 ps under.

The sign-off's timing (``--only slack,electrical``) passes, with every
electrical item::

    pass setup/func/SS: 0.016427 ns, u_estimate.epoch_cycle_q[0] to u_estimate.epoch_cycle_q[29]
    pass hold/func/FF: 0.010702 ns, u_move.u_dir.head_q[3] to u_move.u_dir.oldest_q[25]/SI

The worst setup path is now the epoch counter of the estimate unit, a path
between registers that this build's synthesis and placement made longer, not
the counter loop. The cell check gives hold buffers of 293.0 um2 (2.08%,
against 327.7 um2 in run 033, since the write clocks are 15 ps earlier), SLVT
3.36% of cells, 56.17% at the floorplan and 30.3 ps at the worst clock pin.
The views and the layout picture were rebuilt from this layout and committed
before the clean sign-off of run 037.
