Run 009: ``clk_dram`` pin next to the staging column, not kept
==============================================================

``clk_dram`` is delayed 86.5 ps behind its port as a whole domain, because its
port at y = 48.6 um lies about 100 um from the staging macros whose DRAM-side
clocks must arrive 40 ps before the registers. The trial moved ``clk_dram`` and
``rst_dram_n`` to the north end of the east edge's free stretch, at y = 84.7
and 84.4 um, next to the inbound staging pair and the DRAM strip. The only
change was the order of the east edge in the pin script, with the DRAM read
data ahead of the reset and the clock::

    right       M4     {dram_cmd_* dram_wdata* dram_rdata* rst_dram_n clk_dram}

``make layout`` built the trial with the flow of commit ce613c9 and this edit,
with 6 threads, and a baseline with the same flow and no edit, with 8 threads.
The baseline came out equal to layout 009 of runs 007 and 008 in every file
compared (synthesized netlist, placed, final and ECO DEF, ECO netlist), so the
flow repeats exactly. The sign-off's slack and clock checks and the project's
clock and cell checks ran on the trial's ECO layout.

The moved pin took 29 ps off the DRAM domain's delay, but the domain is still
delayed 67.4 ps behind the port by three cells, and the rest of the layout
moved with the new pin order. The table compares the figures that the
decision rests on.

===========================================  ==================  ==================
Figure                                       Layout 009          Trial
===========================================  ==================  ==================
clk_dram insertion, SS / TT / FF             209.4 / 158.4 /     179.3 / 135.0 /
                                             131.6 ps            112.0 ps
clk_dram skew, SS / TT / FF                  10.3 / 12.4 /       5.7 / 7.2 /
                                             14.8 ps             9.9 ps
clk_core insertion, SS                       315.0 ps            328.8 ps
clk_core skew, SS / TT / FF                  30.1 / 20.9 /       32.0 / 24.6 /
                                             26.4 ps             22.3 ps
Sketch read offset error, SS                 +5.9 ps             +8.3 ps
DRAM-side staging offset error, SS / FF      -5.3 / -9.6 ps      -1.6 / -6.3 ps
Hold buffers                                 1.92% (271.0 um2)   2.02% (284.8 um2)
DRAM output setup slack, SS                  +457.1 ps           +395.5 ps
DRAM input hold slack, SS / FF               +38.0 / +8.6 ps     +44.8 / +11.3 ps
Setup slack, SS / TT / FF                    +30.4 / +179.7 /    +23.0 / +174.6 /
                                             +235.0 ps           +223.5 ps
Hold slack, FF                               +8.1 ps             +8.1 ps
===========================================  ==================  ==================

The move is not kept. It lowers the ``clk_dram`` insertion and skew, but the
hold buffers grew by 13.8 um2, the DRAM output setup slack (``dram_cmd_valid``) lost 62 ps, the setup
slack at SS lost 7.4 ps, and the ``clk_core`` skew and sketch read offset came
out worse. The pin table of the
specification is unchanged. Most of the ``clk_core`` change comes from the
placement moving with the pin order rather than from the clock itself, and
the trial does not separate the two. The sign-off's clock check took 45
minutes here, with 4 threads beside other runs.
