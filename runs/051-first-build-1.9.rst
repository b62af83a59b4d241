Run 051: first build of release 1.9
===================================

Release 1.9 mends two counts of the RTL of release 1.8 that aborted or freed
entries could carry past their range (design review R53 and R54). The layout
was built in the development build folder with ``make layout`` and
``make views`` at 8 threads, in 10.6 and 1.4 minutes, on commit 8623e52. Its
views are those of commit b323474, and run 052 builds it again from a clean
clone.

Mends
-----

``khme_move_dir`` took each allocation's ticket from a 6-bit count and made
requests in ticket order from a head pointer. While the directory held a
grant, the head stayed on the oldest waiting entry, and each offer aborted
before its request left a dead ticket behind it, so after 64 allocations a
new entry took the ticket of a waiting one and was never requested (R53).
Every allocated entry now holds a rank, the number of entries in the order
allocated before it. An entry that stops waiting leaves the order, one per
cycle, and the ranks above its own step down (e779f39).

An age matrix of 496 flops was built first. It synthesized to 366.8 um2
against 157.3 um2 for the ticket order, and the floorplan stopped::

    Spares: utilization 57.35% with spares (cells 12052.3, spares 132.7, macros 5992.4 um2)
    Error: macro_place.tcl, 8 spares.tcl: utilization 57.35% with spares lies outside 55.0 to 57.0%

The ranks take 214.6 um2 and 56.80%. The outline is frozen, so the band
leaves about 120 um2 for any change of the RTL.

The review of every count and order in the RTL that followed found a second
count of the same kind (R54). ``khme_flash_if`` counts flash reads
outstanding, kept and discarded, in 6 bits. Each DRAM reset marks the reads
then out as discarded and frees their entries at once, so three resets
within one flash read latency put 64 reads out, the count wrapped to 0, and
every later beat was ignored. A hot fetch now waits while 63 reads are out
(8623e52). The same review found the page timer able to wrap while
PAGE_TIMER is 0 (R55). That count does not depend on aborted or freed
entries, so it is not changed in this release.

Testbench
---------

Each new case was written from the documents by a helper that did not write
the RTL, fails on the 1.8 RTL with its own messages, and passes on the RTL
of record. All 12 runs pass in 15 s (``make bench``, build 13.8 minutes).

==================  ===============================================  ==============================
Run                 Case                                             On the 1.8 RTL
==================  ===============================================  ==============================
``reinsert``        grant of a first line held, a second line        1 request after the first where
                    waiting, 63 offers aborted by a store before     2 are due; last line at flash
                    their request, a last line behind them           home; OCCUPANCY 1 after the
                                                                     moves; its load hits
``reset_dram``      16 hot lines, flash reads of 8,000 cycles, a     16 moves open 20,000 cycles
                    DRAM reset after each batch of 16 reads, three   after the third reset;
                    times                                            OCCUPANCY 16; no line in DRAM
==================  ===============================================  ==============================

On the 1.8 RTL the stranded entry of the first case is requested about 2,000
edges later, once the head has gone round again, and takes a grant that a
later case forced, so the end-of-run OCCUPANCY check of ``drain`` passes
there and only the new case reports it. The second case reports the peak of
63 reads out but does not require it, so a design that held fetches back
earlier would pass too. Both cases run at one seed.

Sign-off of the layout
----------------------

``signoff run`` on the layout, with the views of b323474 and the bench of
release 1.8, passed every check but the record, in 47 minutes::

    PASS  slack        36 of 36 items passed, 1940 s
    PASS  mutants      2 of 2 items passed, 2422 s
            fail wire_length_um: 7.2901e+05, recorded as 7.1034e+05 (within 1.42e+04)
    SIGNOFF FAIL kersantite_hme (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

The record holds release 1.8's figures, and a new layout renews it with
``--record``. Wire length grew 2.6% with the new placement. The project's
clock, cell, scan-shift and reset checks passed. Placed, with ideal clocks
(``make flow-timing``), the layout meets setup at SS by +28.1 ps on
``clk_core`` and +332.2 ps on ``clk_dram``.

==========================================  ======================  ======================
Figure                                      Release 1.8 (run 050)   First layout of 1.9
==========================================  ======================  ======================
Synthesized cells / registers               87,856 / 17,728         88,164 / 17,721
Utilization at floorplan, spares counted    56.63%                  56.84%
Setup SS / TT / FF                          +33.4 / +129.9 /        +28.4 / +137.8 /
                                            +175.1 ps               +184.7 ps
Hold SS / TT / FF                           +19.8 / +10.3 / +5.2    +19.3 / +10.0 / +5.1 ps
                                            ps
Host / flash inputs, SS                     +31.1 / +34.8 ps        +38.1 / +41.2 ps
Insertion clk_core SS / TT / FF             314.8 / 241.5 / 207.4   329.1 / 246.3 / 206.0
                                            ps                      ps
Clock-pin slew, worst                       30.5 ps                 30.3 ps
Hold buffers / SLVT                         1.81% / 8.49%           1.57% / 5.40%
Power, workload, TT                         79.06 mW                78.06 mW
Wire length                                 710,345 um              729,005 um
==========================================  ======================  ======================
