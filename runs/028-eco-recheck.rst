Run 028: gates beside their leaves, slew repair and a setup recheck in the ECO
==============================================================================

The layout was rebuilt from synthesis on the development build at commit
76c5868, which moves each leaf gate to its leaf when the leaf is built, holds
its output net from repair, repairs slew in the ECO's flow passes and adds a
third ECO pass, recheck, after the shift pass. The flow's own final report
read +72.9 ps of setup at SS, with no slew or hold miss. The sign-off ran
``--only slack,electrical,clocks,power`` and the project's clock and cell
checks.

Slack, electrical, clocks and power passed at 75.32 mW. Setup at SS was
+34.8 ps and hold +8.1 ps at FF. The clock check passed at every corner, with
the worst sink 9.8 ps off plan at SS and an insertion of 326.6 ps from the pin
driver's output (338.7 ps with the driver). The cell check failed on the
clock-path slew::

    clock-pin slew (ps)                    35.4          20309    12 over      <= 32  MISS
      worst at u_row1.u_gate.u_cell_early_stage8537/A, over SS, TT and FF, mode func

Five media trunks now start on the ``clk_core`` pin's buffer beside the four
sketch gate trunks, since a gated leaf needs an earlier tap than an ungated
one, and each trunk's first repeater put a BUFx16f input (2.3 fF) on that
net. In release 1.3 only the sketch gate trunks started there. Commit 0d2436e
starts a trunk on a net of the leaves' own cells with a BUFx12 (1.2 fF), gives
the leaf gates the ICGx2 in SLVT (equal delay to the ICGx1, twice the drive,
since one ICGx1 output reached 28.9 ps at the tree) and keeps the leaf gates
out of the cells that ``clk_dram``'s hold-back delays.
