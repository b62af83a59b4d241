Run 029: half-input first repeaters on the pin's net
====================================================

The layout was rebuilt from synthesis on a separate build at commit 0d2436e
and judged with ``--only slack,electrical,power`` and the project's clock and
cell checks. At the tree every leaf was within 9.6 ps of plan at SS and FF.

Slack, electrical and power passed at 75.24 mW, and the clock check passed at
every corner (worst sink -10.3 / -9.0 / -9.2 ps at SS / TT / FF, insertion
322.5 ps from the driver's output). Setup at SS fell to +15.0 ps, on the
flash write-ready input to ``u_flash.u_wdata.head_data_q[16]``, a port path
that holds two cells of hold repair, and hold at FF was +9.6 ps. Eleven of the
twelve slow clock pins of run 028 were gone, and one remained::

    clock-pin slew (ps)                    34.2          20283     1 over      <= 32  MISS
      worst at clkbuf_leaf_0_clk_core/A, over SS, TT and FF, mode func

The pin is the far load of ``clknet_1_0__f_clk_core``, 35 um of wire from
its driver, a net of the tree builder's. Before the ECO it read 33.4 ps, and
the ECO made its driver a BUFx24, the strongest size, which left the pin at
34.2 ps, since the wire sets its slew. The ECO judged the pins once, so the
copy of the driver, its remedy for a strongest driver, was not reached.
Commit a5e9857 judges the pins again after the sizing.
