Run 030: a second round of clock slew in the ECO
================================================

The ECO of commit a5e9857 was run again on the routed layout of run 029
(``make flow-eco``), and the result judged with the project's clock and cell
checks and ``--only slack,electrical``.

The first try placed the copy of ``clkbuf_1_0__f_clk_core`` at the middle of
its slow pins, as the ECO had done since release 1.3. That left the pins fast
but put 38.7 ps on the copy's own input, at the end of a new wire on the net
that feeds both. With the copy beside its original, the worst clock pin is
30.4 ps, on the ``clk_dram`` pin's own net as in release 1.3::

    ECO: 5 clock drivers made stronger and 1 clock drivers copied for slew
    clock-pin slew (ps)                    30.4          20285     0 over      <= 32  pass

The clock check passed at SS, TT and FF, with the worst sink -8.2 / -7.6 /
-8.1 ps off plan, insertion 322.3 ps from the driver's output (334.4 ps with
the driver) and skew outside the schedule of 22.7 / 20.1 / 21.5 ps. Hold
buffers were 2.19% of cell area and SLVT cells 3.24%.

The sign-off's slack and electrical checks passed. Setup at SS is +11.4 ps
and hold at FF +9.6 ps. The worst setup path is the flash write-ready input
to ``u_flash.u_wdata.head_data_q[16]``, a port path that carries hold cells of
the shift pass, and the worst path between registers has +25.9 ps
(``u_registers.count_q[7][0]`` to ``count_q[7][30]``), against +21.3 ps for
the worst path of release 1.3. A full rebuild from synthesis at commit
a5e9857 gave the same final DEF, from which the views were made (commit
c59d34c).
