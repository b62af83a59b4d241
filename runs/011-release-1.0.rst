Run 011: release 1.0
====================

The release run of the sign-off ran at commit 22742a4 on the layout of run
010, in the clone that had built it, with 10 jobs and ``--release`` (41.5
minutes). Commit 22742a4 differs from fb8008f, the commit of run 010, in
documents and records, in ``runs/signoff.csv``, which run 010 wrote, and in
the picture step, which now strips the converter's date chunks from the PNG.
None of these is an input of the layout or of a check. The verdict
line was::

    SIGNOFF PASS kersantite_hme: 30 passed; not applicable: frozen, antenna, levels, faults

The record check, which ``--record`` had left out of run 010, passed with all
19 items within 2% of ``runs/signoff.csv``. Every other figure equals run 010,
except the mutant count, since an extra bench does not count at a release.

==========================  ==============  ==============
Figure                      Run 010         Run 011
==========================  ==============  ==============
Mutants caught, all         30 of 30        28 of 30
Mutants caught, control     20 of 20        20 of 20
Record                      written         19 of 19
Checks passed               29              30
==========================  ==============  ==============

1 Release
---------

Release 1.0 is the block of run 010, signed off by runs 010 and 011. The views
below were built by ``make views`` from its ECO layout and passed the rebuilt
check in both runs (8 of 8).

=================================  ==========================================
View                               Files
=================================  ==========================================
Abstract                           ``views/kersantite_hme.lef``
Timing models, ``func``            ``views/kersantite_hme_{SS,TT,FF}_func.lib``
Timing models, ``shift``           ``views/kersantite_hme_{SS,FF}_shift.lib``
Constraints                        ``views/kersantite_hme_{func,shift}.sdc``
GDS, netlist, SPEF per corner      ``build/views/``, rebuilt by ``make views``
=================================  ==========================================

2 Known weaknesses
------------------

The weaknesses below are open at the release.

* Scheduled offsets are judged per group. At FF three of the 26 macro clock
  pins lie 15.4 to 18.1 ps from their group's plan, because the plan scales the
  SS offsets by 0.5 for FF and the trunks' wire delay does not shrink with the
  cells (run 010).
* Mutants 22 and 25 (the move unit's gate enable and an outbound staging read
  enable) are caught only by the extra bench with internal probes, which the
  release does not count. The probes judge the gate only in idle stretches,
  and the staging counts are exact only in runs without a core or DRAM reset.
* ``clk_dram`` is delayed 86.5 ps behind its pin. The pin move of run 009 was
  not kept.
* The timing models leave out exceptions given with ``-to`` or ``-through``,
  so their arcs into the scan outputs are tighter than the block's sign-off.
* The macros have typical-only views and empty GDS cells, so every figure that
  involves them is an estimate, and their own layout was never checked.
* The victim-load process of the bench and the host model can act at the same
  core clock edge. The RTL and both netlists gave equal results in all 96
  gate-level runs compared, but the race is not removed.
