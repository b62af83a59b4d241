Run 035: clean sign-off of the 1.2 GHz baseline, insertion over with the driver
===============================================================================

A fresh clone of commit e75b6e5 with an empty ``build/`` ran ``make signoff``:
synthesis at 833.3 ps, the layout to GDS with the three-pass timing ECO, the
views, the sign-off and the project's own checks. The layout equals that of
run 034. The sign-off ended with::

    SIGNOFF OPEN kersantite_hme (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults, record

Every open item is a row of ``tb/pending``, the ``retry_edge`` run at the
bench's 834 ps (design review R37). The sign-off's timing, power, static drop,
DRC, LVS and the rebuilt views passed, with setup +32.5 ps at SS, hold +8.5 ps
at FF and 78.23 mW on the workload at TT. The project's checks passed as
written at commit e75b6e5: the clock check at SS, TT and FF, the cell check in
both modes, scan shift on all 22 chains, the four-state reset check and the
coverage and mutant bars of ``make bars``.

The clock check of that commit counted insertion from the clock pin without
the pin's driver, as release 1.4 did. The grade's insertion limit counts the
driver, and with it the latest ``clk_core`` sink at SS was over::

    clock        sinks  registers     driver  insertion    limit  result
    clk_core     17093      17071       11.8      342.7    350.0  pass
    sketch_write   clk_core       8   +40.0     +44.2    +4.2
    u_row1.u_ram1.u_macro/wclk                   sketch_write     +40.0     +49.3    +9.3  pass

The latest sink is 342.7 + 11.8 = 354.5 ps from the pin with its driver,
4.5 ps over 350 ps. The register tree is one level deeper than release 1.4's
(path depth 10 to 11 against 9 to 10, 657 leaf buffers against 833), and the
registers' mean arrival at SS rose from 268.7 to 282.2 ps. The sketch write
clocks, planned 40 ps after that mean, are the latest sinks. Commit 21a7eb5
judges insertion with the driver in the clock check and moves the write plan
to +25 ps (specification, section 16.3), and the four-state reset check now
runs the core clock at the grade's period with the grade's 25-cycle minimum.

===============================================  ==============  ==============
Figure                                           Run 031 (1.4)   Run 035
===============================================  ==============  ==============
Setup, SS / TT / FF, func (ps)                   +11.4 / +132.4  +32.5 / +144.6
                                                 / +199.1        / +192.7
Hold, SS / TT / FF (ps)                          +29.6 / +17.6   +26.6 / +16.1
                                                 / +9.6          / +8.5
Insertion, clk_core, SS, with the driver (ps)    334.4           354.5
Worst sink off plan, SS / TT / FF (ps)           -8.2 / -7.6 /   +9.3 / +6.5 /
                                                 -8.1            +5.7
Skew, clk_core, SS / TT / FF (ps)                22.7 / 20.1 /   17.1 / 13.1 /
                                                 21.5            14.6
Power on the workload, TT (mW)                   75.26           78.23
Static IR drop, VDD / VSS                        0.87% / 1.38%   0.98% / 1.44%
===============================================  ==============  ==============
