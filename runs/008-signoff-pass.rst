Run 008: complete sign-off, SIGNOFF PASS
========================================

The bench gained checks for three mutants that survived run 007 (the offer
history, one freed-entry hold counter bit and a sketch word's stamp enable),
and ``signoff/pending`` was emptied. The layout was not rebuilt: the complete
sign-off ran at commit fb8b287 on layout 009, which ``make layout`` built with
the flow of commit 13c8d9d, with 10 threads and ``--record`` (28 minutes). It
wrote the figures in runs/signoff.csv.

The verdict line was::

    SIGNOFF PASS kersantite_hme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

All layout and timing figures equal those of run 007. The table gives the
figures that the bench change moved.

==========================  ==============  ==============
Figure                      Run 007         Run 008
==========================  ==============  ==============
Mutants caught, all         26 of 30        28 of 30
Mutants caught, control     19 of 20        20 of 20
Line coverage               99.13%          99.13%
Branch coverage             98.57%          98.57%
RTL bench time              11.2 s          13.9 s
Gate-level runs             24 of 25        24 of 24
==========================  ==============  ==============

The two mutants that survive change no port: one opens the move unit's clock
gate more often, and the other reads an outbound staging macro on idle edges.
The sign-off's proof of their equivalence ran out of time, so they count as
survivors. N/A stands for checks with nothing to judge: no frozen table, no
antenna rules in the kit, no rebuilt view, no hardened block and no planted
fault.
