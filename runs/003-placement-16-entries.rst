Run 003: placement with 16 filter entries and 22 chains
=======================================================

Commit 6064793, the full flow through detailed placement on 4 threads in
1 min 39 s.

Result
------

The cell count fell by 1,300 with the smaller filter.

==============================  ===========
Figure                          Run 003
==============================  ===========
Synthesized cells               85,266
Registers                       17,376
Scan flops stitched             17,344
Placement utilization           62.4%
Setup WNS clk_core (ps)         -60.3
Setup TNS clk_core (ps)         -533.9
Failing endpoints               23
Hold WNS at FF before CTS (ps)  -32.7
==============================  ===========

The worst endpoints were ``u_inflight.acc_hot_match_q`` (host line copies
through the 40-bit compare and the 32-way OR), ``u_move.u_commit.sel_entry_q``
and the pick registers of the commit unit. ``clk_dram`` and ``clk_ring`` met
setup, and every clock met hold at the slow corner.
