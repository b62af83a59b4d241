Run 001: first full-size synthesis
==================================

Commit 9921766, all units at full size with 32 candidate filter entries, slow
corner libraries of every threshold voltage.

Result
------

The synthesized netlist is far above the planned size.

==============================  ============  ===========
Figure                          Plan          Run 001
==============================  ============  ===========
Cells                           about 41,000  86,573
Registers                       12,370        18,107
Standard-cell area (um2)        about 7,500   11,775
==============================  ============  ===========

The sketch rows (1,024 stamp flops each and two 128-way stamp lookups), the
in-flight table (enable multiplexers on 4,000 flops, since ASAP7 has no enable
flop) and the candidate filter (about 280 cells per entry) account for most of
the difference.

Decisions
---------

- ``CANDIDATE_ENTRIES`` is set to 16, the end of its range nearest the planned
  50,000 placed cells. The design stays far above that figure, so the planned
  size is corrected to the measured one and nothing is added or cut to reach it.
- The core domain holds about 17,000 scan flops, more than 16 chains of at most
  1,000 can take. The scan ports grow to 22 chains: 20 on ``clk_core`` and one
  each on ``clk_dram`` and ``clk_ring`` (commit 4fe26fc).
- The outline follows from the measured area: die 223.56 x 149.04 um, core
  219.24 x 144.72 um at 56.0% starting utilization.
