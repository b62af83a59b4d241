=============================
Kersantite-HME Specification
=============================

Kersantite-HME (``kersantite_hme``) is the hot-line migration engine of a
CXL-attached flash memory expander. It observes one host access per core cycle,
counts accesses per 64-byte line in a count-min sketch, keeps lines whose
estimate crosses a threshold in a candidate filter, and moves each hot line from
flash into a slot of the DRAM region. The line that held the slot is demoted
into a 4 KB flash page. A host store that hits a line being moved aborts that
move, and the line is tried again later, unless software has turned retries
off. The block is one flat level in ASAP7 at
1.2 GHz, the grade of section 16, and was first built at 1.125 GHz. The trial synthesis gives about 85,400 cells, 17,400 of them flops,
beside 14 SRAM macros. From release 1.6 it carries spare cells, so that a late
functional fix can be made in metal alone (section 17). A store-only counting
mode (section 18) is part of the RTL.

The ports, the register map, the ring packet and the outcome of every collision
of requests are given in the interface specification. This document gives the
units, the pipelines, the memories, the clocks and resets, and the physical
plan with its budgets.


=========
1 Design
=========

1.1 Units
---------

The block is built from the units below. Each unit is one module in its own
file, and its instance name is the one that the floorplan scripts search for.
The flop and cell figures come from synthesis of each unit alone at the slow
corner, with ``CANDIDATE_ENTRIES`` at 16.

======================  ===============  ===============================================  =======  =======
Unit                    Instance         Function                                           Flops    Cells
======================  ===============  ===============================================  =======  =======
Host front end          ``u_host``       request register, line copies, hit response          209      726
Hash units, four        ``u_hash0..3``   H3 hash of the line to an 11-bit index             1,804    9,064
Sketch rows, four       ``u_row0..3``    two macros per row, counter loop, epoch stamps     5,020   22,080
Estimate                ``u_estimate``   minimum of four counters, threshold, epoch           213      785
Candidate filter        ``u_filter``     16 candidate lines, lookup, insert, pick           1,520    6,400
In-flight table         ``u_inflight``   32 moves, hot and victim compare                   3,945   18,090
Move unit               ``u_move``       grant, copy order, pages, updates, aborts          1,354    8,833
Flash interface         ``u_flash``      hot-line reads, page packing, page program           680    1,230
Staging                 ``u_staging``    pointers and link of the four two-clock macros     1,210    2,730
DRAM side               ``u_dram``       slot reads and writes on ``clk_dram``                440      720
Registers               ``u_registers``  register file, event counters                        683    2,821
Ring station            ``u_ring``       ring forwarding on ``clk_ring``                      134      550
Sum of the units                                                                           17,212   74,029
Whole block                                                                                17,376   85,443
======================  ===============  ===============================================  =======  =======

A hash unit takes 451 flops and 2,266 cells and a sketch row 1,255 flops and
5,520 cells. The filter and flash interface figures are rounded. The synthesis
of the whole block holds about 11,400 cells that no unit run holds, in the top
level and on the nets between units and ports. Clock buffers and repair cells
come later, at placement and clock tree synthesis.

The candidate filter size is the parameter ``CANDIDATE_ENTRIES`` (range 16 to
48), and it changes only how many hot lines can wait, not the access rate. The
plan was 50,000 placed cells and 12,370 flops. The first synthesis, with 32
entries, gave 86,600 cells and 18,100 flops, so the parameter was set to 16,
the end of the range nearest the plan, and the planned size was corrected to
the measured one. Every cell, flop and area figure of this document rests on the
trial synthesis and moves with the RTL until the freeze.

1.2 Widths
----------

The widths below are fixed and are held as localparams in ``rtl/khme_pkg.sv``.

=============  =======  ===============================================
Name           Value    Meaning
=============  =======  ===============================================
``LINE_W``     40       host line address (64-byte lines)
``SLOT_W``     24       DRAM slot index
``PAGE_W``     34       flash page number (4 KB page, 64 lines)
``ENTRY_W``    5        in-flight entry id (32 entries)
``BEAT``       128 bit  one media beat, a line is 4 beats, beat 0 first
=============  =======  ===============================================

1.3 Data flow
-------------

Every accepted access is compared with the lines of the in-flight table and is
hashed into the sketch. A line in the flash tier whose estimate reaches the
threshold enters the candidate filter. When migration is enabled and resources
are free, the filter offers its highest-estimate line H to the move unit. The
move unit asks the directory for a victim slot S, copies the victim line V out
of S through outbound staging into the open page buffer, programs the page into
flash, demotes V to its page position, reads H from flash through inbound
staging, writes it into S and promotes H to S.


=====================================
2 Clocks, Resets and Modes
=====================================

2.1 Clocks
----------

The block has three clocks, each from its own pin, asynchronous to one another.
None is generated inside the block.

=============  ====================  =========  ================  ===========================================
Clock          Source                Period     Uncertainty       Logic
                                                (setup / hold)
=============  ====================  =========  ================  ===========================================
``clk_core``   fabric clock pin      833.3 ps   25 / 10 ps        engine, host, directory and flash ports,
                                     (888.8 ps                    registers
                                     at 1.125
                                     GHz)
``clk_dram``   DRAM controller       1.25 ns    35 / 10 ps        DRAM port, DRAM side of staging
``clk_ring``   ring clock pin        4.0 ns     100 / 10 ps       ring station
=============  ====================  =========  ================  ===========================================

``clk_core`` has five register clock gates, one per sketch row and one in the
move unit. A sketch row gate is enabled while an update or sweep step is pending
in that row or epoch work is due. Each media macro clock pin has a gate of its
own (section 8): six on ``clk_core`` and four on ``clk_dram``. Every gate is forced open while its domain is in
reset and while ``scan_en`` is 1. The reset term is added at the cell's ``ENA``
and ``scan_en`` drives its ``SE``, so neither is part of the gate's ``enable``
input.

The move unit gate (``u_move.u_gate``) is enabled in a cycle in which one of the
conditions below holds, and its ``enable`` input is 0 in every other cycle.

==========================  ==================================================================
Condition                   Span
==========================  ==================================================================
Entry valid                 from the offer edge of the entry until its freed-entry hold
                            (section 6.3) has ended
Offer                       every cycle in which the filter presents an offer, which it does
                            only with CTRL.migrate at 1
Grant                       while an entry waits to present its directory request, while the
                            request is presented or waits for its grant, and while
                            ``dir_grant_valid`` is 1
Page buffers                while no buffer is open, while the open buffer holds a line, and
                            while a page is closing, streaming or waiting for its demotes
Victim copy, hot fetch      from the choice of the entry until the staging takes the command
Update                      from the choice of a release, demote or promote until the
                            directory takes it, and in the cycle of a retry or promote to the
                            filter
Event                       in the cycle of a page sent, of ``media_flush`` and of a load of
                            the page counter (PAGE_BASE byte 0x10), and in the cycle that
                            passes a move event to the EVENT counters
==========================  ==================================================================

With CTRL.migrate at 0 the move unit is therefore unclocked once the last move
has been freed, its hold has ended and the last page has gone with the open
buffer empty.

2.2 Crossings
-------------

Every crossing uses the synchronizer wrappers and no other path. Each
receiving side uses only its own synchronized reset, and the reset state of a
domain crosses only as a flag. The crossings are listed below.

=======================================  ====================  ===========================================
Crossing                                 Domains               Method
=======================================  ====================  ===========================================
Outbound staging (victim lines)          dram to core          two-clock macros, Gray pointers
Inbound staging (hot lines)              core to dram          two-clock macros, Gray pointers
Staging line pointers                    both ways             5-bit Gray pointers through ``khme_sync``,
                                                               then one reset flop
Slot of a staging line                   core to dram          held in flops, read only after the
                                                               pointer that covers it has crossed
Staging link (``link_req``)              core to dram          ``khme_sync``, two flops
Staging link (``side_alive``,            dram to core          ``khme_sync``, two flops
``side_ack``)
Register request (``ring_req``)          ring to core          4-phase ``ring_req`` and ``core_ack``
and acknowledge (``core_ack``)           and back              through ``khme_sync``
Register address, data, read data        both ways             held while the request or acknowledge
                                                               is high
Core reset flag                          core to ring          ``khme_sync``, two flops
=======================================  ====================  ===========================================

The pointer flop after each pointer synchronizer delays a pointer one edge more
than the link flags, so a pointer cleared by the reset of the other side is
never seen before the link has dropped. Ring errors are counted in the ring
station itself, so EVENT[8] needs no crossing.

2.3 Reset behaviour
-------------------

Each domain has its own active-low reset pin. The pin is sampled as data by the
two plain flops of ``khme_reset_sync`` (``reset_stage1_q``, ``reset_stage2_q``),
so the internal reset asserts and releases only after a clock edge and is a
timed net. Every register is reset synchronously from the internal reset,
because no ASAP7 scan flop has an asynchronous clear. Each domain's in-reset
flag is carried by ``khme_sync`` into each domain that it talks to.

The clock of a domain must run while its reset pin is asserted. Every clock
gate is forced open by the internal reset (``ENA = enable | !rst_n``), so gated
registers are cleared at the same edge as ungated ones. The stamp valid bits of
the sketch are flops and are cleared in that edge too, so the sketch macros need
no clearing pass and every word reads as zero after reset.

The effect of each reset asserted alone is given below. No port accepts a
transfer while the logic behind it is in reset.

===============  ==========================================================================
Reset            Effect
===============  ==========================================================================
``rst_core_n``   All core state is cleared. The sketch reads as zero, the filter and the
                 in-flight table are empty, the page buffers are empty and every register
                 returns to its reset value. ``host_req_ready``, ``dir_grant_ready`` and
                 every core output valid are 0. The host, directory and flash neighbours
                 are held in the same reset and drop their transfers in progress (section
                 8 of the interface specification). The DRAM side sees ``link_req``
                 fall and then takes no new command. A command already presented on the
                 DRAM port stays until the port takes it, a write command taken gets its
                 4 beats from the data staged for it, and DRAM read beats still due are
                 counted off and discarded. The DRAM side then clears its pointers. The
                 ring station answers requests to this station at once with data 0x00
                 and no register effect.
``rst_dram_n``   The DRAM side is cleared and ``dram_cmd_valid`` and ``dram_wdata_valid``
                 are 0. The core sees the link drop and pulses ``media_flush``. Every
                 entry with staging work pending (victim copy sent and not done, or hot
                 fetch sent and not done) is aborted (section 6.4), and the core clears
                 its staging pointers. The flash interface marks every flash read then
                 outstanding as discarded and drops its beats when they return. No new
                 staging work and no offer is made until the link is up again. Entries
                 waiting for a grant or a page go on unchanged. The host port and the
                 sketch keep running.
``rst_ring_n``   The ring station is cleared, ``ring_in_ready`` and ``ring_out_valid`` are
                 0, and a packet partly received or held is lost. The ring error counter
                 (EVENT[8]) is cleared. A register access already seen by the core
                 completes in the core, and its response is lost. The core sees
                 ``ring_req`` fall and ends the handshake normally.
===============  ==========================================================================

The core and the DRAM side are joined by a link handshake, which is how each
sees the reset of the other. The core drives ``link_req``, and the DRAM side
drives ``side_alive`` and ``side_ack``. The steps are as follows.

1. After its own reset the DRAM side keeps ``side_alive`` low until it has seen
   ``link_req`` low, so even a short DRAM reset is seen by the core. It then
   raises ``side_alive``.
2. The core raises ``link_req`` when it sees the DRAM side alive with its
   acknowledge low, and only after ``link_req`` has been low for 16 core cycles
   (14.2 ns). That quiet time is longer than a round trip through both
   synchronizers (about 8 ns), so any answer to an earlier request has arrived
   and the DRAM side has surely seen the low.
3. The DRAM side answers with ``side_ack``. The link is up
   (``media_dram_up``) from the core edge that sees both flags high, and stays up
   while both stay high.
4. A core reset drops ``link_req``. The DRAM side then takes no new command,
   finishes the command and the write beats it owes, waits for the read beats
   still due, and only then drops ``side_ack``.
5. A DRAM reset drops ``side_alive`` and ``side_ack`` at once. The core drops
   ``link_req`` at the edge that sees the flags fall, and pulses ``media_flush``
   in the next cycle.

The DRAM controller ignores the port from the first ``clk_dram`` edge after its
reset pin falls. The pin may reach the synchronizer up to one period later
(integration notes, section 4.2) and take one more edge to resolve (section
2.4), so the DRAM side's registers clear two to four edges after that edge.
The done of a hot-line write's last beat therefore passes four flops before
it steps the inbound pointer, so a write whose last beat is taken at or after
that first edge is never reported done, and the DRAM reset aborts its move
(section 6.4).

While the link is down both sides hold their staging pointers at zero and the
core shows no free staging line (``media_out_free`` and ``media_in_free`` read
0), so the pointers restart together. At the edge that brings the link up both
free counts become 16.

``host_req_ready`` and ``ring_in_ready`` are port registers, cleared in reset
and loaded at every edge. The host port therefore accepts the first access at
the second edge after the core internal reset releases, and that access is
handled as any other. Likewise the ring station takes the first byte at the
second edge after its internal reset releases, and it raises ``ring_req`` again
only after it sees ``core_ack`` at 0.

2.4 Minimum reset length
------------------------

The minimum length of each reset is the time for the reset to reach every flop
of its own domain and for its flag to be seen and acted on in every domain that
must clear its side. Worst-case edge counts are used. A signal from another
domain is registered by the first synchronizer flop at most two edges after it
changes (one edge of resolution included), by the second flop one edge later,
and is acted on one edge after that. The same count applies to the pin of the
own domain. The core reset flag seen by the ring station is the output of the
core reset synchronizer. The link flags (``link_req``, ``side_alive``,
``side_ack``) are registers, which the reset clears one edge later.

=====================  ============================  =============================================
Step                   Edges of the receiving clock  Reason
=====================  ============================  =============================================
Own reset asserted     3                             two synchronizer flops, one edge of
                                                     resolution
Own registers clear    1                             synchronous reset, gates forced open in the
                                                     same edge
Flag seen elsewhere    3                             two-flop ``khme_sync``, one edge of
                                                     resolution
Flag acted on          1                             abort, queue drop or pointer clear
=====================  ============================  =============================================

These counts give the derivations below.

==============  ============================================  ==========  ==================================
Reset           Longest path to clear                         Derived     Minimum at the pin
==============  ============================================  ==========  ==================================
``rst_core_n``  3 core edges, then 4 ``clk_ring`` edges        18.5 ns    25 ``clk_core`` cycles (20.8 ns)
                (2.5 + 16.0 ns at 1.2 GHz)
``rst_core_n``  the same at 1.125 GHz (2.7 + 16.0 ns)          18.7 ns    24 ``clk_core`` cycles (21.3 ns)
``rst_dram_n``  4 ``clk_dram`` edges, then 4 core edges        8.6 ns     9 ``clk_dram`` cycles (11.25 ns)
                (5.0 + 3.6 ns, 3.3 ns at 1.2 GHz)
``rst_ring_n``  4 ``clk_ring`` edges (own clear)               16.0 ns    6 ``clk_ring`` cycles (24.0 ns)
==============  ============================================  ==========  ==================================

Each derived figure is rounded up to whole cycles of the own clock, and two
cycles are added for the skew between the pin and the synchronizer clock. For
the DRAM reset the crossing is counted although the link handshake would hold
the DRAM side down until the core has seen it, so staging work is aborted while
the pin is still held. The core reset must reach the ring station, which is the
slowest domain. Its path to the DRAM side (4 core edges, then 4 ``clk_dram``
edges, 8.6 ns) is shorter. The DRAM side needs no ring flag, and the core needs none from
the ring, because the 4-phase handshake ends safely when ``ring_req`` falls at
any point. When the resets are asserted together, each pin is held at least its
own minimum and they may be released in any order. With the 100 MHz test clocks
the same counts give at most 8 periods, so every reset is held 10 periods
(100 ns).

After power-up the reset synchronizers and the stamp valid bits start at random
values. Up to 4 edges of the own clock can pass after the pin is asserted before
the outputs reach their reset values. The neighbours of each port are held in
the same reset and ignore the port over that time.

2.5 Modes
---------

The block has two modes. In ``func`` the clocks run at the frequencies of
section 2.1 and ``scan_en`` is 0. In ``shift`` every clock pin runs at 100 MHz
and ``scan_en`` is held at 1 by case analysis. The clock gates take ``scan_en``
on their test enable (``SE``), so every register shifts. The shift mode port
budget is 3 ns in and out.


==================
3 Access Pipeline
==================

An access is accepted at an edge where ``host_req_valid`` and
``host_req_ready`` are both 1, and that edge is counted as edge 0. The block
takes one access per cycle. The table gives the work of each cycle.

===========  ============================================  ====================================================
Edge/cycle   Store check and response                      Sketch and filter
===========  ============================================  ====================================================
Edge 0       request registered (valid, line, store,
             flash, CTRL.count), line copied once per
             table quarter
Cycle 1      line compared with the 32 hot lines H and     four H3 hashes
             the live victim lines V
Edge 1       one hot match and one victim match bit per    four 11-bit indices registered
             entry registered
Cycle 2      matches reduced
Edge 2       a store match aborts the entry                macro read (address from the edge 1 index)
Cycle 3                                                    forward, halve, select, increment with saturation
Edge 3       response register loaded                      macro write, four new counter values registered
             (``host_rsp_valid``, ``host_rsp_hit``)
Cycle 4                                                    minimum of four, compare with THRESHOLD
Edge 4                                                     candidate registered (``cand_valid``, line,
                                                           estimate, hot, flash)
Cycle 5                                                    filter lookup and offer history compare
Edge 5                                                     lookup result registered
Edge 6                                                     insert, estimate update or replacement
===========  ============================================  ====================================================

The response is visible in the cycle after edge 3, within the 4 cycles
allowed. The 40-bit compare against 64 lines fans out from four copies of the
line register, one per quarter of the table. An access counts in the sketch only
when CTRL.count is 1 in the cycle in which it is accepted. The bit is
registered with the request at edge 0, so an access accepted at the landing
edge of a CTRL write counts under the old value. Loads and stores count
alike. An access that does not count gives no candidate. While
CTRL.store_only (bit 3) is 1, only stores count. That bit is taken with the
request at edge 0 as well, so both bits share the acceptance edge (section
18).

Index bit 10 selects the macro of a row (``u_row<r>/u_ram<k>``), bits 9 to 3 the
word (128 words) and bits 2 to 0 the counter. Counter c occupies word bits
8c+7 to 8c. Index bit j of hash h is the XOR over i of ``line[i] AND
seed[h][j][i]``.


==========================
4 Sketch and Epoch Halving
==========================

4.1 Counter loop
----------------

Each row reads one word at edge 2 and writes it back at edge 3. When the word
written at edge 2 (by the previous update or by a sweep step) is the one just
read, the macro still returns the old contents, because the read clock is
earlier than the write clock. The row then takes the forward register in place
of the macro data. The forward register holds the whole 64-bit word and its
epoch stamp, so an update to any counter of that word, in the same or another
epoch, sees every earlier increment. A word read two or more cycles after its
write comes from the macro with the new contents.

4.2 Stamps
----------

Each word has a 3-bit epoch stamp and a valid bit in flops beside its macro. A
word whose valid bit is 0 reads as zero. The epoch counter is 3 bits and counts
modulo 8. It advances at the first edge at which the epoch cycle counter reaches
the effective epoch length, max(EPOCH_LEN, 1024), and the cycle counter then
starts again. A read applies (epoch minus stamp) modulo 8 halvings, each a right
shift of every counter of the word. The stamp is taken at the read edge and
written with the word, so a word read just before an advance is written with
the older stamp and is halved once more at its next read.

In idle read cycles each macro runs a sweep, which reads and rewrites any valid
word whose lag is 1 or more. The sweep skips a word that is in the update
pipeline. With ordinary traffic each macro is idle for a large part of every
epoch, so the lag stays below 4.

4.3 Sweep stall
---------------

A valid word is never allowed to reach a lag of 7. A lag of 8 would read as 0,
and the one code of margin covers a word read in the cycle of an advance. Before
an advance that would give some valid word a lag of 7, ``host_req_ready`` is held
low while the macros holding such words rewrite every valid word with a lag of 1
or more. The bound on that stall is derived as follows.

1. A macro holds 128 words, and the sweep rewrites one word in each idle cycle
   of the read port, so a stalled macro needs at most 128 idle cycles.
2. Up to 3 accesses accepted before ``host_req_ready`` falls still take the
   read port, and ``host_req_ready`` is a port register, so it rises one edge
   after the sweep ends. So ``host_req_ready`` is low for at most 132 cycles in
   one stall.
3. Every macro has its own read port, and all of them are idle while the host is
   held, so the macros that need a stall sweep in parallel. One stall holds the
   host for at most 132 cycles, however many macros take part.
4. A row reads exactly one of its two macros for each access. Over an epoch of
   at least 1,024 cycles at least one macro of the row is idle for 512 cycles or
   more and is fully swept. So only one macro per row can be starved in an epoch.
5. After a stall every valid word of the macro has lag 0, and 1 after the
   advance. It takes five more advances to reach lag 6, so the next stall of that
   macro comes six epochs later at the earliest, and only if the macro was
   starved through all six.
6. In any six consecutive epochs there are therefore at most four stalls (one
   per row), at most 528 cycles.

The table gives the resulting loss of throughput.

======================  =================  ==============================  ==========================
EPOCH_LEN               Six epochs         One stall per six epochs        Four stalls per six epochs
                                           (two-line loop)                 (worst case)
======================  =================  ==============================  ==========================
65,536 (reset value)    393,216 cycles     132 cycles, 0.034%              528 cycles, 0.13%
1,024 (smallest)        6,144 cycles       132 cycles, 2.1%                528 cycles, 8.6%
======================  =================  ==============================  ==========================

At the reset value of EPOCH_LEN the two-line loop therefore keeps at least 999.6
accesses per 1,000 cycles. Invalid words never cause a stall, so the first six
epochs after reset have no stall at all. Stall cycles are counted by EVENT[7].


===================
5 Candidate Filter
===================

The filter holds ``CANDIDATE_ENTRIES`` lines with their estimates and at most
one copy of a line. It takes one item into its lookup stage and makes at most
one offer per cycle.

5.1 Lookup and insert
---------------------

The lookup and insert pipeline has two stages. In the lookup cycle the item is
compared with every held line, and the result is registered at the lookup edge.
At the next edge the item updates the estimate of the line it hit, takes a free
place, or replaces the victim, and is dropped otherwise. For a candidate
(registered at edge 4) the lookup edge is edge 5 and the write is at edge 6. A
hit on the place written at the lookup edge is taken from a bypass, so two
items of one line in consecutive cycles never make two copies.

The lookup stage serves one item per cycle, in the order below.

1. The deletion of a promoted line, one edge after the promote is presented.
2. The re-insertion of an aborted line, from a retry place of one line, with
   estimate max(THRESHOLD, 1). An aborted line enters the place only while
   CTRL.retry_disable is 0 (section 6.5).
3. The candidate.

A candidate that meets one of the other two is dropped, and the next access of a
hot line brings it back. One retry place is enough. The commit stage presents
at most one release or promote a cycle, so a retry never arrives in the cycle
after a promote, its lookup slot is never taken by a deletion, and the place
is empty again in the cycle after the line arrives. The pipeline model checks
that the place never overflows (section 15.3). A candidate is inserted only when it counted in the
sketch, is hot (estimate at least max(THRESHOLD, 1)), is in the flash tier, did
not match an in-flight hot line (live or in the freed-entry hold) in its own
compare, and was not offered at its lookup edge or in the 8 edges before it.
Insertion does not depend on CTRL.migrate. Insertions and re-insertions of new
lines are counted by EVENT[1], and estimate updates are not.

When the filter is full, a new line replaces the victim, which is the lowest
estimate found by a victim tree, if the new estimate is higher. A place written
in the four edges before the write is never replaced. At the write the victim
tree shows the array as it was before those four edges, so a place written in
that window could hold the line just inserted, with a stale estimate in the
tree.

5.2 Pick and offer
------------------

The pick tree finds the highest estimate, the lower place winning a tie, in
three registered levels of 4-way reduction, and the offer register is loaded
from it at the next edge with the line then held in that place. An offer taken
at edge f therefore rests on the estimates held after edge f-5, and a line
written at edges f-4 to f-1 may be passed over. A line written into the picked
place at edges f-4 to f-2 is offered in the stead of the line picked, whatever
its estimate. The victim tree breaks ties the
other way, so the pick and the victim never name the same place.

The filter presents ``offer_valid`` while CTRL.migrate is 1 and the pick names a
held line. The offer is withdrawn while a promote deletion passes the lookup
stage, so a deleted line is never offered. The offer transfers at an edge where
``offer_valid`` and ``offer_ready`` are both 1, and the line leaves the filter
at that edge. ``offer_ready`` is a register of the move unit. It is set when
the conditions below hold, and it falls for one cycle after every offer, so at
most one offer is taken in two cycles.

* CTRL.migrate is 1 and the DRAM link is up.
* An in-flight entry is free.
* More outbound staging lines are free than the live entries that hold one in
  reserve. An entry holds its reserve until the staging core accepts its victim
  copy command. An entry granted an empty slot, or aborted before its victim
  copy starts, holds no reserve.
* The open page has a free line. The offer does not reserve it, and a granted
  entry of an occupied slot waits for a page line before its victim copy.

When the item at the insert stage is the line offered at the same edge, the
pick wins. The line leaves the filter and the write is dropped. When a promote
of H is presented, any filter copy of H is deleted. After an abort H is put
back with estimate max(THRESHOLD, 1), unless CTRL.retry_disable, as read one
edge before the free (section 6.5), is 1.


===============================
6 Move Protocol and Store Check
===============================

6.1 Steps
---------

A move runs through the steps below. The in-flight entry of the move is named
by its id (0 to 31), which is also the tag of its flash read.

1. Offer. The entry is written with H and state WAIT_GRANT at the offer edge,
   and every access accepted from that edge is compared with H.
2. Grant. The move unit presents ``dir_req`` for the oldest entry waiting for a
   grant and holds it until ``dir_req_ready``. Age is the order of the offers,
   and an entry that stops waiting leaves that order, so any number of entries
   aborted before their request leaves the others in turn. At most one request
   is outstanding, and the next is presented only after its grant is accepted.
   The grant {S, V, occupied} is written into the entry at the edge that
   accepts it, and V is compared from that edge when the slot is occupied.
3. Victim copy. For an occupied slot the entry takes page position (P, i) in the
   open page, and a DRAM read of S brings V through outbound staging into line i
   of the page buffer. An empty slot skips this step and the demote.
4. Page. The page stops taking lines by the rules of section 7, and is streamed
   to flash once all its victim copies are done. When the flash port takes the last beat,
   each live entry of that page presents its demote of V to (P, i), one per cycle.
5. Hot fetch. After its demote, or at once for an empty slot, the entry reserves
   an inbound staging line and sends a flash read of H (tag = entry id). The four
   beats go into inbound staging and then to a DRAM write of S.
6. Promote. When the four write beats of S have been accepted on the DRAM port,
   the entry presents the promote of H to S and is freed.

6.2 Update rule
---------------

The directory takes an update in the cycle in which it is presented (there is
no ready) and applies it ahead of the host access accepted at the same edge. The
update port is driven from flops, so the decision to present an update at edge p
is registered at edge p-1. An entry presents an update only when no store
accepted at or before edge p-1 matches it. Three comparisons cover that range:

* the main compare, whose match bits cover stores accepted at p-3 and earlier,
* a comparator for the committing entry on the first stage register, for the
  store accepted at p-2,
* the same comparator on the host pins, for the store accepted at p-1.

The committing comparators check both H and V of the entry, so a demote also
waits for a store to H. A release after an abort is never held back. The move
unit selects releases first, then demotes, then promotes, and presents at most
one update per cycle.

The entry changes state at edge p, the edge at which the directory takes the
update. After a demote V is no longer compared, and after a promote the entry
enters the freed-entry hold. The compare of an access accepted at edge k uses
the table as it is after edge k, so the first access that sees the new state is
the first one that the directory orders after the update. A store match aborts
an entry only if the entry still holds that line live at the abort edge (H
before its promote, V from its grant until its demote).

Loads never hold back an update and never abort a move. A load that matches H
only keeps H out of the filter, so continuous reads of a hot line cannot hold
back its promote. The outcome of a store at each offset around each step is
tabled in the interface specification, section 6.1.

6.3 Freed-entry hold
--------------------

A freed entry keeps matching (hot and victim) and is not reused for 8 cycles.
The deepest pipelines that read the table are the store check (abort at edge 2)
and the filter insertion (from edge 5, with the offer history of 8 edges), so an
access already in flight when the entry is freed can never hit a new move in the
same entry. The pipeline model passes with a hold of 1 edge and a history of 4
edges, so both lengths have a margin (section 15.3).

6.4 Abort
---------

A store that matches H in any state before its promote, or V from the grant
until its demote, aborts the move. The entry goes to state DRAIN and stays
allocated until every media transfer sent for it has finished and its data has
been discarded. A victim copy in progress still lands in its page line, and a
hot fetch in progress still writes S, which no line maps to, before S is
released empty. A transfer that a DRAM reset removed counts as finished. Then the
entry is freed and releases its slot:

* with V (op 1) when the slot was occupied and the demote was not presented,
* empty (op 0) when the slot was empty or the demote was presented.

The free is counted by EVENT[4], and H goes back into the filter through the
retry place with estimate max(THRESHOLD, 1), unless CTRL.retry_disable is 1
(section 6.5). The cases below complete the rule.

* An entry aborted while it waits for its grant, after its request was
  presented, still takes the grant and releases the slot at once. If the
  request was not yet presented, none is made and nothing is released.
* A line of V in a page that has not been sent is marked void. It is programmed
  but never demoted, and it is counted by EVENT[9]. The page still waits for the
  victim copy of a void line, which lands in its own page line, and the line is
  not reused before the page is sent.
* An entry aborted after its page was sent but before its demote was presented
  releases the slot with V. The programmed copy of V is left unmapped in flash,
  and the line is not void.

The same abort is applied to every entry with staging work pending when the
core sees a DRAM reset (section 2.3). A flash read sent for such an entry is not
stopped by the DRAM reset and still returns its beats with the entry's tag. The
flash interface therefore counts every flash read outstanding at
``media_flush`` and discards the beats of those reads, so the entry can be freed
at once and a later read with the same tag never takes the old data. The count
holds up to 63 reads, discarded ones included, and a hot fetch waits while it
is full, because resets that come faster than the flash returns reads would
otherwise carry it past that. A slot is
never written while the directory maps a line to it, because S is written only
after the demote or for an empty slot.

6.5 Retry disable
-----------------

CTRL bit 2 (retry_disable) resets to 0, and every aborted line then goes back
into the filter as in section 6.4. While the bit is 1, an aborted entry is
freed without putting H into the retry place. H can then enter the filter again
only as a candidate of its own (section 5.1), once the freed-entry hold has
ended and its sketch estimate is hot, like any other line. EVENT[4] still
counts the free, and EVENT[1] counts only the insertions that take place.

The move unit reads the bit when it registers the free of the aborted entry,
one edge before the entry is freed. The entry is freed at the edge at which the
directory takes its release, or at the same point of the commit pipeline when
it releases nothing. A CTRL write that lands at edge w (interface
specification, section 6.9) therefore applies to every entry freed at edge w+2
or later. An entry freed at edge w or w+1 is handled under the old value, so
its line goes back only if that value was 0. The cases below complete the
rule.

=============================================  ================================================
Case                                           Outcome
=============================================  ================================================
Line in the retry place when the bit is set    re-inserted as usual, the bit acts only on the
                                               frees that read it
Bit cleared after lines were left out          those lines stay out, frees from w+2 on go to
                                               the retry place again
Entry freed at w or w+1 of the write           handled under the old value
Abort by a DRAM-side reset                     the same rule as an abort by a store
Core reset                                     CTRL returns to 0, and the retry place, the
                                               filter and the in-flight entries are cleared
Stores to H in every cycle                     H is left out at the free and comes back under
                                               the candidate rules of section 5.1, at the
                                               earliest with the first hot access accepted
                                               after the freed-entry hold
=============================================  ================================================

The last case shows the limit of the bit. It removes the early re-insertion
from the retry place, not the line's own count. Under stores in every cycle the
estimate of H stays at 255, so H is inserted again about 14 edges after the
free and is offered and aborted again. Raising THRESHOLD does not help, since
the counters saturate at 255 and refill within 128 stores after each halving.
The only way to stop the retries of a line under a sustained burst of stores is
CTRL.migrate at 0, which stops all migration.


=======
7 Pages
=======

Two page buffers (``u_flash/u_page_ram0..1``) work in turn. One is open and
takes victim lines, and the other may be closed and streaming. A page takes its
number from the page counter when it receives its first line, and the counter
then advances by one. Writing PAGE_BASE byte 0x10 loads the counter, and the
open page keeps its number.

A page stops taking lines when one of the following holds, and its command is
presented once all its victim copies are done:

* it holds 64 lines,
* every in-flight entry is valid and every valid entry waits on this page,
* it has held at least one line for PAGE_TIMER cycles (PAGE_TIMER 0 disables
  this rule).

The program command carries the line count (1 to 64, void lines included), and
the beats follow in line order. The page has gone when the flash port accepts
the beat with ``flash_wdata_last``. One page streams at a time, and when both
pages are ready together buffer 0 goes first, so the order of program commands
is free. A command is
presented only when no page is streaming and no victim copy is writing the
buffer of the page, and the beats of a page are read from its buffer only after
its command has been accepted. After the page has gone its buffer opens again
once every live entry of the page has presented its demote.

The media data ports send from a two-beat output buffer whose head is the port
register. A beat is read from its macro only with a place free in the buffer,
so with ready held high a data port carries two beats in three cycles. The
command ports (``flash_rd``, ``flash_prog``, ``dram_cmd``) take a new command
only in the cycle after the previous one was accepted, so each carries at most
one command every two cycles. DRAM write beats are sent only after their write
command has been accepted.

An entry holds its victim until its page has gone, and the table has 32
entries. Under sustained migration without aborts a page therefore closes by the
second rule with at most 32 lines. Only void lines of aborted moves, whose
entries are freed before the page goes, let a page grow past 32 toward 64. Pages
with fewer than 64 lines are counted by EVENT[6]. With PAGE_TIMER at 0 a page
that is not full closes only by the second rule, so a partly filled page waits
until further moves fill the table.


==========
8 Memories
==========

All 14 macros are the kit's, used at full size. Each is reached only through its
wrapper, and the behavioural models carry the pins of the LEF.

=========================  =====  ======================  =============  =======================  =====
Use                        Count  Macro                   Size (um)      Clocks                   mW
=========================  =====  ======================  =============  =======================  =====
Sketch rows, two per row   8      ``fakeregfile_128x64``  8.36 x 33.60   read and write on core   2.5
Staging, 2 per direction   4      ``fakeregfile_64x64``   8.36 x 28.00   write on one clock,      1.5
                                                                         read on the other
Page buffers, ping-pong    2      ``fakeram_256x128``     16.72 x 84.00  core                     3.0
=========================  =====  ======================  =============  =======================  =====

The macro area is 5,992 um2 (2,247 um2 of sketch, 936 um2 of staging and
2,809 um2 of page buffers). Every macro pin is on the left edge in M4, so each
macro is placed R0 or MY with its pin edge toward its logic. A staging direction
holds 128 bits by 64 beats (16 lines) in two macros side by side, bits 63 to 0
in macro 0. The Liberty of the macros is a single typical view (218 ps access,
50 ps setup and hold). Sign-off derates it by 10%, and every figure that rests
on it is an estimate.

Both macros of a staging direction are read together, one beat at a time, and
only for a beat that leaves the buffer in that transfer. The outbound pair is
read on ``clk_core`` only for a beat of a victim copy into its page buffer line.
The inbound pair is read on ``clk_dram`` only for a beat of a hot line whose
DRAM write command has been accepted, and only with a place free in the two-beat
output buffer of the DRAM data port (section 7). A staged line is therefore read
four times, or fewer when a reset cuts its transfer short, and the read enable
(``ren_in``) of every staging macro is 0 in all other cycles.

A macro clock pin draws its energy at every edge, whether or not the macro is
enabled. Each clock pin of a page buffer or staging macro is therefore driven
through a clock gate in its wrapper, enabled by the enable of that port in the
same cycle: ``ce`` for a page buffer, ``ren`` for a staging read clock and
``wen`` for a staging write clock. The macro sees an edge exactly in the cycles
in which it is read or written, and the function is that of an ungated clock,
since a macro does nothing at an edge without its enable. Like every gate, each
is forced open while its own clock's domain is in reset and while ``scan_en``
is 1. The sketch macros share their row's gate (section 2.1), which opens both
macros of a row for an update that addresses one of them.


=============
9 Floorplan
=============

9.1 Outline
-----------

The die is a 3:2 rectangle (width to height), and the core keeps a margin of
2.16 um to the die edge on every side. The core was sized for 56% starting
utilization, taken as synthesized cell area plus macro area over core area, by
the steps below, with the cell area of the netlist at the RTL freeze.

1. The synthesized cells take 11,756.5 um2 and the macros 5,992.4 um2,
   together 17,748.9 um2.
2. At 56% the core area is 17,748.9 / 0.56 = 31,694 um2.
3. The core height is solved so that the die, core plus two margins, is 1.5
   times as wide as it is high.
4. Snapped to the placement grid of 0.054 um sites and 0.270 um rows, the core
   is 4,056 sites by 536 rows, 219.024 x 144.720 um, 31,697.2 um2 at 56.0%.
5. The die is 223.344 x 149.040 um, 33,287.2 um2, a ratio of 1.4986.

The outline is frozen with the RTL (section 14.1). The floorplan script now
takes the frozen die and core, and stops when a netlist's cells and macros
fill the frozen core outside 56% +- 1. The sign-off configuration holds the die
width and height as goals.

9.2 Placement
-------------

The floorplan follows the data flow from west to east. Macros keep 2 um halos.
Every channel between macros is at least 18 um wide or closed (two halos and
less than one site), so no row shorter than 14 um is left beside a macro. The
groups are listed below.

===========================  ==================  ==========================================================
Group                        Macro footprint     Place
===========================  ==================  ==========================================================
Sketch bank                  99.2 x 71.2 um      south-west corner, flush with the south and west core
                                                 edges
Host, in-flight table        no macro            west edge north of the sketch bank, beside the host and
                                                 directory pins
Page buffers                 64.3 x 84.0 um      flush with the north edge, east of the sketch bank, toward
                                                 the flash pins
Staging column               47.7 x 60.0 um      north-east corner, outbound pair above inbound pair
DRAM side                    no macro            strip of 84.7 um along the east edge below the staging
                                                 column
Ring station, scan           no macro            along the south edge, east of the sketch bank
===========================  ==================  ==========================================================

The hash units, estimate, filter, move unit and flash interface have no macro
and are placed by the placer between these groups. The sketch bank, the page
buffers and the staging column stand back to back with closed gaps of 4 um.

Every macro pin is on the left edge of its LEF view, so each facing pair puts
its left macro MY and its right macro R0, and both pin edges face the channel
between them. Four such channels are placed (two sketch pairs in each tier, the
page buffers and the staging pairs), and they share alike the core width left
after the macros and closed gaps.

1. The macros and gaps across the core take 4 x 8.36 + 2 x 16.72 + 2 x 8.36 +
   3 x 4.0 = 95.6 um.
2. Less 0.38 um kept for the 0.048 um grid, the four channels get
   (219.24 - 95.6 - 0.38) / 4 = 30.8 um each.
3. On the grid each sketch and page channel is 30.9 um, which leaves about
   27 um of rows between the halos for the counter loop of the row or the page
   packer. The staging channel takes what the rounding leaves, 31.0 um.

A sketch pair is 8.36 + 30.9 + 8.36 = 47.6 um wide, and two pairs with a closed
gap make the 99.2 um of the bank. Two tiers of 33.6 um with a closed gap make
71.2 um. The page buffers face each other across the page packer (16.72 + 30.9
+ 16.72 = 64.3 um). The staging column holds two facing pairs of 28.0 um high
macros, and its channel holds the pointer and data logic of both clocks.

9.3 Pins
--------

Every port is placed on the edge of its interface, in name order, spread evenly
over the free stretches of that edge. On the south edge ``clk_core`` comes
first, at the west end of the free stretch, which lies next to the middle of
the die and keeps the tree from its pin to the farthest register short. No pin lies across a macro that is within
one channel width of the edge, near a die corner, or at the mouth of a pair
channel. The pin placement of the trial run is given below, with the south edge
counted for the 22 scan chains.

=========  ===========================  ======  ==============  ====================
Edge       Interfaces                   Pins    Free edge (um)  Pitch per pin (um)
=========  ===========================  ======  ==============  ====================
West       host, directory              222     69.3            0.312
North      flash                        355     99.0            0.279
East       DRAM, ``clk_dram``,          288     80.5            0.280
           ``rst_dram_n``
South      ring, scan, other clocks     71      115.9           1.63
           and resets
=========  ===========================  ======  ==============  ====================

West and east pins are on M4 and north and south pins on M5. Each pitch is at
least twice the track pitch of its layer, which the pin script checks.


===============================
10 Clock Plan and Skew Schedule
===============================

10.1 Trees
----------

Each clock has its own tree, built after placement with its wires on M5 and
above. Insertion delay at the slow corner is at most 350 ps for ``clk_core`` and
``clk_dram``, scheduled offsets included, and skew outside the written schedule
is at most 80 ps. Insertion counts from the clock pin with the delay of the
pin's own driver, a BUFx4 cell in the constraints (in release 1.4 the driver's
delay was left to the chip). No macro pin and no sink with a scheduled offset
lies on a port path.

The register trees aim at a 25 ps slew at the registers, which gives fewer
levels than the library default. Every pin of a clock network, buffers, gates
and clock pins alike, is limited to 32 ps at every corner and in both modes.
The clock pins are driven as by a BUFx4 cell and carry 4 fF, as every port of
the block, which alone puts up to 31 ps on the pins' own nets at SS, so the
limit lies just above that. The trees are built to 30 ps, and the ECO stage
makes the driver of any clock pin above 27 ps stronger. Where the driver is
already the strongest, the slow pins are moved to a copy of it, fed from the
same net, so that their registers keep their level of the tree. Each clock pin drives a
single buffer of small input beside it, which carries the pin's loads.

The macro clock pins are taken off the trees, and each gets a leaf of its own,
a strong buffer beside the pin. A leaf takes its clock from the latest tree net
that still lets it arrive at its offset, through a tap cell of small input that
keeps the tree net's slew, and a trunk of strong repeaters at most 50 um apart
where the net is far. Delay cells ahead of the leaf buffer set its offset. A
media macro's clock gate stands in the leaf beside the pin, between the trunk
and the delay cells, so the delay cells and the leaf buffer run only in the
cycles the gate passes. It is an ICGx2 in the SLVT flavour (14 ps at SS,
against 23 ps for the RVT ICGx1 of the RTL), its clock pin rather than the
macro pin is kept off the tree while the tree is built, and its output net is
held from repair. The farthest media leaves start at the ``clk_core`` pin's
buffer, beside the trunks of the sketch row gates, so a trunk that starts on a
net of the leaves' own cells starts with a BUFx12 (1.2 fF of input) rather than
a BUFx16f (2.3 fF), which keeps that net's slew under the limit. The
sketch row clock gates, which carry the early read clocks, take their clock
from the ``clk_core`` pin's buffer through such a trunk, and drive their macros and
registers through one head buffer of small input, since a gate's own output is
weak. Each sketch row gate stands halfway between the middle of its macro
clock pins and the middle of its registers, locked there while the tree is
built, since the tree builder would otherwise move it onto its registers and
the farther read clock could no longer arrive early. The registers behind a
gate keep the arrival that the tree gave them, since every such gate moves
up by at least its head buffer's delay. A
whole domain is delayed behind its pin only when a leaf cannot arrive early
enough even from the pin, which happens to ``clk_dram``, whose pin lies about
100 um from the staging macros.

10.2 Written schedule
---------------------

Each group of sinks has a planned offset from the mean register arrival of its
clock at each sign-off corner. The offset at SS is set by its purpose. The early
read clock starts the counter loop sooner and the late write clock extends it
(section 10.3). The early media clocks ease the 50 ps input hold of the macros
and their read paths. The offsets at TT and FF follow from how each offset is
built.

An offset is the difference between the path of its leaf and the mean path of
the registers below the last net that both share. Both paths are made of cell
stages and M5 wire. The cells speed up from SS to FF and the wires do not, since
the kit has one set of extraction rules, so the offset at SS is split into a
cell part C and a wire part W, each scaled by its own ratio::

    offset(corner) = k(corner) x C + W,   C + W = offset(SS)

The cell ratio k is that of the cell delay on the register clock paths, timed
with each corner's library on the extracted layout of release 1.0. The wire
delay on the same paths is the same at every corner within 2%. The table gives
the ratios, which the clock path script reports (run 012).

==============  =========================  ==========================
Clock           Cell ratio k, TT / FF      Wire ratio, TT / FF
==============  =========================  ==========================
``clk_core``    0.735 / 0.589              1.00 / 1.02
``clk_dram``    0.757 / 0.622              1.02 / 1.07
==============  =========================  ==========================

The wire part W is the wire delay of the leaf's own path less that of the
registers' path below the shared net, both estimated from the floorplan. A
trunk of repeaters 50 um apart adds 0.13 ps per um (the Elmore delay of M5 with
the repeater's input at each end), and the register paths hold 32 ps of wire
below the first cell of ``clk_core`` and 12 ps below that of ``clk_dram``. The
table derives the plan.

=============  ==========================  =========  =========  ======  ======  ========  ========  ========
Group          Shared net                  Leaf wire  Registers  W (ps)  C (ps)  SS (ps)   TT (ps)   FF (ps)
                                           (ps)       wire (ps)
=============  ==========================  =========  =========  ======  ======  ========  ========  ========
Sketch read    ``clk_core`` pin            15         32         -17     -43     -60       -49       -42
Sketch write   gated tree net two levels   3          7          -4      +44     +40       +28       +22
               above the row's registers
Media, core    upper ``clk_core`` net      20         20         0       -40     -40       -29       -24
Media, DRAM    ``clk_dram`` pin            12         12         0       -40     -40       -30       -25
=============  ==========================  =========  =========  ======  ======  ========  ========  ========

The table is the plan of the 1.125 GHz grade. The 1.2 GHz grade moves the
sketch write plan to +25 ps (C = 29 ps), giving +17 ps at TT and +13 ps at FF,
for the insertion limit (section 16.3). Release 1.6, whose tree is built again
with the spare cells, moves it to +10 ps (C = 14 ps), giving +6 ps at TT and
+4 ps at FF (section 17.2).

The sketch read leaf wire is the trunk of about 105 um from the pin to a row's
gate and 15 um from the gate to each macro. The media trunks run about 150 um
from their tap and about 95 um from the ``clk_dram`` pin. The plan was set from
this derivation before the layout that it judges, and is not fitted to any
realized offset.

The sketch read group comprises the 8 read clocks (``rclk``), the sketch write
group the 8 write clocks (``wclk``), the core-side media group the 2 page buffer
clocks and the 4 core-side staging clocks, and the DRAM-side media group the 4
DRAM-side staging clocks. Every sink must lie within 15 ps of its group's plan
at every corner, and none may be more than 120 ps from the mean register
arrival. The leaves are tuned to the SS and FF figures at once, with delay cells
of three flavours whose ratios differ, and TT must follow. The project's clock
script checks each sink on the clock-tree database and on the final layout,
and the realized offsets per corner are recorded in ``runs/``.

10.3 Counter-loop budget
------------------------

The loop runs from the read clock of a sketch macro, through its read data and
the forward, halve, select and increment logic, to the write port of the same
macro. Its budget at SS with 5% OCV is derived below for the 1.125 GHz grade,
and again in section 16.2 for the 1.2 GHz grade.

========================================================  ==========  ==========
Step                                                      Change      Remaining
========================================================  ==========  ==========
Clock period                                                          888.8 ps
Macro access, 218 ps with 10% derate and 5% OCV           -252 ps     636.8 ps
Write setup, 50 ps with 10% derate                        -55 ps      581.8 ps
Setup uncertainty                                         -25 ps      556.8 ps
Schedule, 100 ps planned less 2 x 15 ps possible miss     +70 ps      626.8 ps
OCV on the clock paths below the common point             -13 ps      613.8 ps
5% OCV on the logic and wires (divide by 1.05)            -29 ps      584.6 ps
========================================================  ==========  ==========

About 585 ps is left for forwarding, halving, select, increment, lane drive and
wires, which is about 12 to 15 gates at SS. The RTL is sized to 585 ps, not to
the planned schedule. The 13 ps is 5% of the roughly 260 ps of read and write
clock path below their last common point, offset cells included. The read data
to write data paths of all eight sketch macros are checked with 5% OCV at SS on
the trial placement, and the result is recorded in ``runs/``.

10.4 Hold budget
----------------

The late write clock costs hold at FF on the write address, write enable and
bit mask of every sketch macro, and on the write data from the forward
register. At FF with the SS offsets that hold need is up to 90 ps. With the FF
offset of +22 ps in place of +40 ps it is 72 ps. The budget is derived with the
hold buffer ``HB1xp67`` (0.0583 um2, about 17 ps at FF under light load), counted
per pin as an upper bound.

======================================  ======  ===========  =======  ===========
Paths                                   Pins    Hold need    Cells    Area (um2)
======================================  ======  ===========  =======  ===========
Write address, enable, mask (8 macros)  576     72 ps        2,880    168
Write data from forward (8 macros)      512     52 ps        2,048    119
Total                                                        4,928    287
Budget, 10% of 11,775 um2                                             1,178
======================================  ======  ===========  =======  ===========

The write data need is smaller because at least 20 ps of forward mux lies
between the forward register and the pins. The estimate is 2.4% of cell area,
which leaves the rest of the budget for ordinary repair. Scan chains are ordered
by clock leaf, to keep shift paths off this budget. The measured hold-buffer
area after repair is recorded in ``runs/``.


=============
11 Power Plan
=============

11.1 Grid
---------

The grid has M1 and M2 rails, M5, M6 and M7 straps, and M8 and M9 straps that
are the supply pins of the block, since signals use M1 to M7 only. The macro
grids join the M4 rails of the macros from M5 straps 1.08 um apart.

The table gives the straps of each net. M8 and M9 are as wide as the layer
allows (2 um), because the feed current spreads through them. M7 takes the M6
current up every 5.4 um.

======  ==========  ==========  ==========  ===========================
Layer   Direction   Width (um)  Pitch (um)  Use
======  ==========  ==========  ==========  ===========================
M1, M2  horizontal  0.018       0.54        cell rails
M5      vertical    0.120       5.4         rails to M6
M6      horizontal  0.288       5.4         spreading between M7 straps
M7      vertical    0.288       5.4         M6 to M8
M8      horizontal  2.000       7.2         supply pins
M9      vertical    2.000       7.2         supply pins, bump pads
======  ==========  ==========  ==========  ===========================

The feed model for static IR drop stands for supply bumps with 16 um pads. Each
net has fifteen bumps in five columns 43.2 um apart and three rows 45 um apart,
and the VSS columns lie halfway between the VDD columns. A pad feeds 16 um of
the M9 strap of its net under the pad center, which the sign-off configuration
writes as eight points 2 um apart. The table gives the pad centers.

=======  ===============================================  ====================
Net      Strap x (um)                                     y (um)
=======  ===============================================  ====================
VDD      28.76, 71.96, 115.16, 158.36, 201.56             30, 75, 120
VSS      47.36, 90.56, 133.76, 176.96, 220.16             30, 75, 120
=======  ===============================================  ====================

The limit is 2.5% of the supply on each rail at the typical corner, which is
17.5 mV at 0.7 V for VDD and for VSS separately. The block is flat, so the whole
limit belongs to this level. The macros draw 32 mW (8 x 2.5, 4 x 1.5 and 2 x
3.0 mW), about 46 mA. The cells are analysed with the activity of the sustained
workload, and their power and the drop per rail are recorded in ``runs/``.

11.2 Budget
-----------

Power is judged on the sustained workload at TT, as the sign-off computes it
(``power_mw``). It is the sum of the power analysis of every instance, with the
activity of the workload's gate-level run, plus the plan power of each macro
above (32 mW in all), which no change can move. The table splits release 1.3
(run 025) and release 1.4 (run 031) by unit, with each macro's plan power in
its unit. The split is made by ``scripts/power_budget.py`` from the sign-off's instance
table and activity, and it reproduces ``power_mw`` to 0.01 mW. Release 1.5 (run
037) is the 1.2 GHz grade, with the workload simulated at 834 ps, and release
1.5.1 (run 040) the same layout with the workload at 833.3 ps.

=========================  ==========  ==========  ==========  ==========  ===============================================
Unit                       1.3 (mW)    1.4 (mW)    1.5 (mW)    1.5.1 (mW)  Main part
=========================  ==========  ==========  ==========  ==========  ===============================================
Staging (``u_staging``)    28.83       8.64        8.80        8.79        1.3: macro clock pins 20.7 mW, later: plan 6 mW
Page packer (``u_flash``)  13.24       7.32        7.40        7.40        1.3: macro clock pins 6.1 mW, later: plan 6 mW
Sketch rows (4)            34.70       34.69       35.95       35.57       plan 20 mW, macro clock pins 11.8 to 12.9 mW
Clock network              10.68       10.58       11.53       11.50       leaf buffers of the register trees
In-flight table            5.36        5.36        5.69        5.71        registers clocked every cycle
Other units                7.34        7.35        7.81        7.78        registers of filter, host, hashes and ring
Buffers and other logic    1.30        1.32        1.44        1.38        repair, hold and port buffers, glue logic
Total (``power_mw``)       101.44      75.26       78.61       78.14
=========================  ==========  ==========  ==========  ==========  ===============================================

A macro clock pin draws 1.345 pJ at each edge, against 0.013 pJ at an enable or
address pin, so a macro pin clocked at 1.125 GHz draws 3.0 mW whether or not
the macro is used. In release 1.3 the page buffer and staging clock pins
toggled in every cycle while their enables were high in 1.8 to 2.6% of cycles.
The sequential power is almost all clock pin power of flops that are clocked in
every cycle: 256 banks (11,152 flops, 14.6 mW) load a new value in under 10% of
cycles, led by the in-flight table's hot line, victim line and slot (4.4 mW,
loaded in 0.02% of cycles) and the hash seeds (2.4 mW, loaded only by
register writes). Combinational power is 1.3 mW and standard-cell leakage
0.08 mW; the macros leak 1.8 mW.

11.3 Reduction plan
-------------------

Each change below is justified by a figure of the release 1.3 power table
(run 025). A change is taken where its saving is large against its cost in
timing, area and clock tree, and the 90 mW target of release 1.4 is met by the
first one alone.

==========================  ==============================  ==========  ========================================  =====
Change                      Report figure                   Expected    Cost                                      Taken
                                                            saving
==========================  ==============================  ==========  ========================================  =====
Clock gate on each page     10 pins draw 26.8 mW with       26.2 mW     10 ICG cells in the leaves, each 14 ps    yes
buffer and staging macro    their enables high in 1.8 to                of leaf delay taken from the delay
clock pin, enabled by that  2.6% of cycles                              cells; the enable must meet the gate's
port's enable                                                           clock, about 60 to 120 ps before the
                                                                        registers
Gate on each sketch macro   16 pins draw 11.8 mW, edges in  5.4 mW      a gate level in the read leaf, which      no
clock pin                   24.4% of cycles, enables in 11              must arrive 60 ps early from the row
                            to 15%                                      gate, so the row gate would move up
                                                                        again
Clock gates on register     256 banks draw 14.6 mW and      up to 14.5  a gate level on 11,152 registers, while   no
banks that load rarely      load in under 10% of cycles     mW          the insertion delay was 347.5 ps of 350
                                                                        ps in release 1.3
Operand isolation           combinational power 1.3 mW      under 1 mW  gates on wide data paths                  no
Threshold voltage and hold  standard-cell leakage 0.08 mW,  under 0.1   none                                      no
buffers                     hold buffers 0.09 mW            mW
==========================  ==============================  ==========  ========================================  =====

The media gates stand in the macro leaves of the clock plan (section 10.1), so
the register trees, the schedule groups and the insertion delay of the
registers are those of release 1.3. The gated leaves keep their planned offsets
(section 10.2), and the clock check by sink judges them at the macro pins.


=======
12 Scan
=======

Scan is full. Plain flops are swapped for ``SDFH`` cells after floorplan, and
the chains are stitched by location after the first global placement. Each
chain stays in one clock domain, so no lockup latch is needed, and holds at most
1,000 flops. With 32 filter entries the trial stitching put 1,090 flops on each
of 16 core chains, so the block has 22 chains, assigned as follows.

===========  =============  ==================  ==========================
Chains       Clock          Flops               Flops per chain
===========  =============  ==================  ==========================
0 to 19      ``clk_core``   about 16,700        about 840
20           ``clk_dram``   about 500           about 500
21           ``clk_ring``   about 140           about 140
===========  =============  ==================  ==========================

The reset synchronizer flops (``reset_stage1_q``, ``reset_stage2_q``) and the
first stage of every synchronizer (``stage1_q``) are left out of the chains.
The scan ports stand in the RTL, and ``scan_out`` is tied low until stitching.
The ``clk_dram`` and ``clk_ring`` counts come from the trial stitching and the
``clk_core`` count from the trial synthesis.


==========
13 Budgets
==========

The budgets set by the targets are collected below. Each figure that sign-off
does not report is measured by a project script.

====================================  ===============================  ================================
Budget                                Value                            Measured by
====================================  ===============================  ================================
Synthesized cells                     about 85,400                     synthesis report
Utilization at floorplan              56%                              project script
Hold buffers                          under 10% of cell area           project script
SLVT cells                            at most 32% of cells             project script
Insertion delay, core and DRAM        at most 350 ps, offsets in       project script
Skew outside the schedule             at most 80 ps                    project script
Scheduled offsets                     within 15 ps of plan, <= 120 ps  project script
Static IR drop                        2.5% per rail                    sign-off
Signal layers                         M1 to M7                         sign-off
Throughput                            1,000 accesses per 1,000 cycles  bench figure
                                      in the sustained workload        ``accesses_per_kcycle``
====================================  ===============================  ================================

Several figures of this document are plans until a run sets them. They are
listed below with the run that sets each one. The value is recorded in
``runs/``.

=======================================  ==========================================
Figure                                   Set by
=======================================  ==========================================
Cell area, die and core outline          first synthesis, frozen at RTL freeze
``CANDIDATE_ENTRIES``                    first synthesis (set to 16)
Macro boxes, channel rows, blockages     floorplan-only run
Feed points of the M9 straps             power grid run
Realized offsets at SS, TT and FF        offset script on the clock-tree database
Counter-loop slack at SS                 timing of the trial placement
Hold-buffer area                         hold repair
Static IR drop per rail                  power analysis with the workload activity
Flops per scan chain                     scan stitching
Accesses per 1,000 cycles                bench run ``workload``
=======================================  ==========================================


===============
14 Verification
===============

The specification and a SystemVerilog reference model come before the RTL. The
self-checking testbench is written from this document and the interface
specification. Its runs are selected with ``+test=NAME``, and the sustained
workload prints ``FIGURE accesses_per_kcycle``. The move protocol and the store
check are model-checked in Murphi (section 15). Resets are tested alone,
together, in mid-traffic, at their minimum length, from a random start state and
in every cycle of a transfer between clocks. The findings of the design review
and the test of each are listed in the design review table.

The testbench keeps time to 1 fs and runs every core period exactly. It holds
the core reset for the minimum that section 2.4 derives for the period that it
runs. Register accesses come over the ring, so a write lands at a core edge w
that depends on the ``clk_ring`` phase. The runs that need a CTRL write on a
given edge (``retry_edge``) first find how w follows the ring edge that takes
the request's last byte: EVENT[0] snapshots and clears give the relation up to
a fixed lag, and THRESHOLD writes placed by it give w itself. Each trial then
plans w from the ring phase at its post, checks it against the ring edge of
the last byte, and places the release or the aborting stores from w and the
release or park delay last measured. A trial is judged only against the w
that its probes show. Each offset w to w+3 must be reached in both directions
within six trials each, and every trial checks one free, EVENT[4] up by one,
the line put back exactly when the bit read at the free was 0, and which
probes counted under CTRL.count. ``retry_burst`` plans a promote beside a
release in the same way, from the ``clk_dram`` edge that takes the last write
beat and the relation of the promote to it that its earlier trials fit.

The sign-off also runs the crossing runs (workload, migrate, forward, the three
resets) and both retry runs at a second core period of 830 ps, and
``retry_edge`` at 834 ps. ``scripts/period_sweep.py`` runs ``retry_edge`` and
``retry_burst`` at eight periods from 800 to 900 ps and lists the trials used
for each aim. ``make retry-faults`` plants retry disable read one edge late (a
free at w+1 handled under the new value) and one edge early (a free at w+2
under the old value), and ``retry_edge`` must fail on each.

The clock gate and staging read rules of sections 2.1 and 8 show at no port.
The testbench checks them through probes bound to the gate cells and the
staging macros, which it holds only when it is built with
``KHME_INTERNAL_PROBES``. The gate is judged at the cell's ``ENA`` pin, which
carries the ``enable`` input alone out of reset and with ``scan_en`` at 0, in
stretches in which the testbench knows the move unit to be idle. These are the
calibration with CTRL.migrate at 0 and a window of 128 cycles after the drain
at the end of each run, with CTRL.migrate at 0 and PAGE_TIMER at 16. The runs
of the testbench proper leave the probes out, because they also serve the
netlists, so the sign-off runs the probe build as an extra testbench for
coverage and mutants. The probe build also checks that no retry arrives while
the retry place is full and not taken (section 5.1). That probe binds to the
filter module, so it stays out of the mutant check's flattened design.

The media clock gates of section 8 are judged at the macro pins by a probe
file of their own (``tests/probes/khme_gate_probes.sv``), built into the same
probe build. It fails a run on any edge of a page buffer or staging clock pin
without that port's enable, out of reset and with ``scan_en`` at 0, and on a
probe that is not bound or a pin that saw no access. A gate that closes when
its port is used loses an access, which the design bench's data checks find.
``make gate-faults`` plants both kinds of fault and expects every planted run
to fail.

14.1 RTL freeze
---------------

The RTL was frozen at commit e73706a. The outline is frozen with it at a die of 223.344 x 149.040 um
(33,287.2 um2) and a core of 219.024 x 144.720 um (31,697.2 um2), at 56.0%
starting utilization. From the freeze on, a change to the RTL needs a reason
from a report, a review or a failing test, written in its commit and in
``runs/``, and CI runs the coverage check beside the bench and the mutants.
Release 1.6 moved the move unit's offer-count logic into a module of its own
(commit 0da096a, section 17.3), with no register added, removed or renamed,
for the review finding S2. The placed netlist of the new synthesis is proved
equal to the RTL before and after the move. Release 1.8 takes the store-only
mode of section 18 into the RTL (commit cf1354a) and mends the design review
findings R49 to R51 (commits e60a5ef and f4645d2, run 049). Release 1.9 mends
the request order and the count of flash reads outstanding, R53 and R54
(commits e779f39 and 8623e52, run 051).


===================
15 Protocol Models
===================

Two Murphi models check the move protocol at the smallest size at which
requests collide. ``move.m`` follows the protocol message by message, and
``pipeline.m`` follows the store check and commit pipeline edge by edge. Both
are built and run by ``make model`` into ``build/model/``, with the verifier
generated for 4 threads. The target fails when a verifier reports an error,
leaves a cover unhit, or cannot be built or run.

15.1 Results
------------

The results of the last runs are given below. The run times are on 4 threads of
a machine that also ran layout jobs, and they vary by about 20%, so they are
rounded.

==============  ====================  ==========  ===========  ========  ========================
Model           Size                  States      Rules fired  Time      Result
==============  ====================  ==========  ===========  ========  ========================
``move.m``      3 lines, 2 slots,      3,485,890   26,691,914  105 s     no error, 6 covers hit,
                2 entries, 1 page                                        liveness holds
                of 2 lines
``pipeline.m``  3 lines, 1 slot,       2,361,511  100,289,204  277 s     no error, 5 covers hit
                2 entries
==============  ====================  ==========  ===========  ========  ========================

``pipeline.m`` was first run with two slots. It passed 15 million states
without an error in 30 minutes and did not finish, so it was cut to one slot.
Two entries still overlap with one slot, because one entry can wait for its
grant, drain or be held while the other moves, and the slot passes from a
promote or release to the next grant.

15.2 Move model
---------------

``move.m`` holds the host, the directory, the engine, the flash, the DRAM side
and a DRAM-side reset that can come at any time. Software may set or clear
CTRL.retry_disable at any time, and an aborted entry freed while it is set
leaves H out of the filter. Every data copy is a line and
a flag that says whether it holds the last store. A store marks every other copy
of its line stale and writes a fresh copy where the directory maps the line at
acceptance. The engine takes every step of section 6, with the page line
assigned at the victim copy, a page programmed once it holds a line and every
copy into it is done, and the freed-entry hold. Flash reads and DRAM commands
complete in order after any latency. The properties checked are listed below.

* No store is lost, so the mapped place of every line holds that line fresh.
* A slot holds one line and is loaned to one move, and a line has at most one
  move (H is no other entry's H and no live V).
* The filter holds only flash lines outside moves, and a victim stays in its
  slot until it is demoted.
* Every message is legal for the state of its entry. The model asserts, among
  others, against a grant without a request, data or a done for an entry that
  sent no transfer, a slot written while mapped, a demote of a line not in its
  slot, a promote of a line not in flash and a release of a victim that left.
* Every move ends, because a state with every entry free and the page empty is
  reachable from every reachable state. The deadlock check is also on.

The covers are a promote, an abort while the hot fetch is out, an abort after
the page was sent, a void line on the open page, both entries moving at once,
and an aborted line kept out of the filter. The model leaves out the items
below.

* The access pipeline timing. An access is compared in a later step, and at
  most one accepted access is not yet compared. Updates are not presented while
  that access is a store matching the entry, which is the abstract form of the
  update rule.
* The length of the freed-entry hold, which ends once no access accepted before
  the free is left uncompared.
* The retry place. An aborted line enters the filter at the free itself,
  unless the bit is set, and ``pipeline.m`` checks the place and its timing.
* Core reset, ring, sketch, the registers other than CTRL.retry_disable, and
  the hit flag. CTRL.migrate is always 1, and the offer picks any line of the
  filter.
* Staging capacity, which is always free, and the second page buffer.
* The crossing of a DRAM done as a message of its own. A DRAM reset between the
  data landing and the done therefore acts as an abort after the copy, which is
  covered.
* The page close rules. A page may close at any time once it holds a line and
  its copies are done, which covers every rule of section 7.

15.3 Pipeline model
-------------------

``pipeline.m`` takes one rule per clock edge. At each edge the directory first
applies the update registered at the previous edge, and the access on the pins
is then accepted with the mapping after that update. The access registered at
the previous edge is compared with the table as it was before this edge, the
compare before it is reduced, and a store match aborts an entry. The filter
candidate moves through its stages and is inserted at edge 5. At most one engine
event takes place per edge. Demotes and promotes are presented only when the
main compare, the committing comparator on the first stage and the one on the
pins all miss. The properties are no lost store, one move per line, a filter of
flash lines outside moves, and assertions against an abort by a match the entry
no longer has, an insert of a line in flight or not in flash, a slot written
while mapped, an update of an aborted entry and a second move of a line.

The commit stage and the filter's lookup stage are modelled as in the RTL. A
free registers a retry when CTRL.retry_disable, as read at that edge, is 0,
and a promote registers the promote deletion, which takes the lookup stage one
edge later. The lookup stage serves the deletion, then the retry place, then
the candidate. The retry place holds one line, and an assertion fails when a
retry arrives while the place is full and not taken in that cycle. Covers
show a retry taken from the place at the edge at which the next one arrives,
and an aborted line left out with the bit set. A retry inserted into the
filter is checked like a candidate, against lines in flight and lines not in
flash. The model leaves out the items below.

* The second slot, cut for run time.
* The DRAM-side reset, media queues and latencies, which ``move.m`` covers.
* Two engine events at one edge, so an update and another engine event never
  share an edge.
* Stalls other than an idle host, which covers ``host_req_ready`` low.
* The hit flag, the response timing and the sketch before the edge 4 candidate.
  Whether a candidate is hot is a free choice.
* The flop of CTRL.retry_disable and the landing edge of its write. The value
  that a free reads is a free choice at each free, which gives every value
  that software can write one edge before it. A copy with the flop and a write
  at any edge found no error in 3,136,850 states but ran 578 s, over the
  five-minute bound.
* The delay of the promote deletion. The filter copy of H is deleted at the
  edge that registers the promote, and the pending deletion only takes the
  lookup stage and withdraws the offer.
* The lookup and write edges of a retry, which are one edge here, and the
  offer history, which the RTL applies only to candidates.
* Core reset, which clears the retry place, the filter capacity and the victim
  choice. Whether an item in the lookup stage is written is a free choice.

The model holds a freed entry for 1 edge and keeps 4 edges of offer history,
the smallest values that pass, and one edge less of either fails. Because every
insertion may also be skipped, a longer hold or history gives a subset of the
checked behaviour. The 8 edges of each in the design leave a margin of 7 edges
of hold and 4 edges of history.

15.4 Decisions
--------------

The models settle the points below, which sections 5 and 6 state and the RTL
follows.

1. An update decided in the cycle ending at edge c is registered at edge c and
   taken by the directory at edge c+1, ahead of the access accepted at c+1. The
   pin comparator checks the store accepted at c, the first stage comparator the
   store accepted at c-1, and the main compare the store accepted at c-2, whose
   abort lands at edge c.
2. The entry changes state at the edge that registers the update, so an access
   ordered after the update never aborts the entry. The RTL changes the state at
   edge c+1, which differs only for the access accepted at edge c. A store
   there holds the update back through the pin comparator, and a load there
   still keeps H out of the filter.
3. A store match aborts an entry only while that line is live in it (H before
   the promote, V from the grant until the demote). A match of H on an entry
   in DRAIN sets the hit flag and keeps H out of the filter. A match on an
   entry in the freed-entry hold only keeps H out of the filter and sets no
   hit flag, because the hold follows the free and the line is no longer
   moving (interface specification, section 2.1).
4. An entry aborted while it waits for its grant takes the grant and releases
   it if its request was sent, and is freed without a request otherwise.
5. A page waits for every victim copy sent into it, void lines included, and a
   page line is not reused before the page is sent.
6. The offer needs a free line of the open page but does not reserve it.
7. An entry aborted after its page was sent and before its demote releases with
   V. Its programmed copy is left unmapped, and it is not a void line.
8. At a DRAM-side reset every flash read then outstanding is marked discarded,
   and its beats are dropped (section 6.4).

15.5 Planted bugs
-----------------

Each model was run once with a bug planted in a copy, to show that it finds the
failure it is meant to find. The bugs and the first property each broke are
given below. The rows of ``pipeline.m`` are from the model with the retry
place, and those of ``move.m`` from its runs before release 1.3, whose rules
it keeps.

==============  ==========================================  ==========================================  ==========
Model           Bug                                         Property broken                             States
==============  ==========================================  ==========================================  ==========
``pipeline.m``  no committing comparator on the pins        no lost store                                   56,353
``pipeline.m``  no committing comparator on the first       abort by a match the entry no longer has        56,317
                stage
``pipeline.m``  no freed-entry hold                         filter insert of a line not in flash            78,901
``pipeline.m``  offer history of 3 edges                    filter insert of a line in flight               19,154
``pipeline.m``  retry place taken only when no candidate    retry arriving at a full place                  84,797
                waits
``pipeline.m``  a promote also registers a retry            retry arriving at a full place                 109,638
``pipeline.m``  retry place never emptied after it is       retry insert of a line in flight                54,411
                taken
``pipeline.m``  a promote registers a retry in place of     retry insert of a line not in flash            156,446
                its deletion
``move.m``      aborted entry freed before its hot fetch    flash data in an unexpected state                1,426
                drains
``move.m``      update presented while a matching store is  no lost store                                      944
                not yet compared
``move.m``      flash reads not marked at a DRAM-side       flash data for an entry without a fetch            744
                reset
==============  ==========================================  ==========================================  ==========

The last row is the one gap that the models found in the move protocol as first
written. A flash read of a hot fetch is not stopped by a DRAM-side reset, and
its beats return with the entry's tag. If the entry is freed at the flush and
its next hot fetch takes data by tag alone, the old data is written to the new
slot and promoted. The fix of section 6.4 is finding R19 of the design review.

==========================
16 Speed Grade of 1.2 GHz
==========================

The second grade of the block runs ``clk_core`` at 1.2 GHz (833.3 ps). The
function is unchanged cycle for cycle, and ``clk_dram`` (1.25 ns), ``clk_ring``
(4.0 ns), the shift mode (10 ns on every pin) and every uncertainty are those
of section 2.1. The abstract (outline, pins, their layers and the supply pins)
is that of the 1.125 GHz grade (release 1.4), so chip integration takes only
new timing models and constraints. Every target of the 1.125 GHz grade holds,
power on the sustained workload at TT (at most 90.0 mW) included, now measured
at 1.2 GHz.

16.1 Ports
----------

The chip keeps its side of every port in picoseconds. The block's share of each
``clk_core`` port path therefore shrinks by the full 55.5 ps, and no port path
gets an exception that it did not have in the 1.125 GHz grade.

==================  ============  =============  ================================
Ports               Input (ps)    Output (ps)    Block's share at 833.3 ps (ps)
==================  ============  =============  ================================
``host_*, dir_*``   355           400            478.3 in, 433.3 out
``flash_*``         445           445            388.3 both ways
``dram_*``          500           500            750.0 both ways
``ring_*``          2,000         2,000          2,000.0 both ways
==================  ============  =============  ================================

16.2 Counter-loop budget
------------------------

The loop of section 10.3 is derived again for 833.3 ps with the same macro,
setup, uncertainty and OCV terms, and with the schedule of section 16.3, whose
write plan is 15 ps earlier. The table gives both grades.

========================================================  ==========  ==========
Step                                                      1.125 GHz   1.2 GHz
========================================================  ==========  ==========
Clock period                                              888.8 ps    833.3 ps
Macro access, 218 ps with 10% derate and 5% OCV           -252 ps     -252 ps
Write setup, 50 ps with 10% derate                        -55 ps      -55 ps
Setup uncertainty                                         -25 ps      -25 ps
Schedule, planned less 2 x 15 ps possible miss            +70 ps      +55 ps
                                                          (100 ps)    (85 ps)
OCV on the clock paths below the common point             -13 ps      -13 ps
Left before OCV on the logic                              613.8 ps    543.3 ps
5% OCV on the logic and wires (divide by 1.05)            584.6 ps    517.4 ps
========================================================  ==========  ==========

The RTL was sized to 584.6 ps. The loop's logic and wires came out faster than
that: on the baseline layout of this grade, with the write plan still at +40
ps, every loop met setup at SS with 5% OCV, the worst with 40.5 ps to spare
in the sign-off's parasitics (run 035). With the +25 ps write plan the worst
loop keeps 51.8 ps on the final layout (run 037), since that build's synthesis
and placement made the loop faster than the 15 ps that the plan took.

16.3 Skew schedule
------------------

The schedule is derived again for 833.3 ps before the layout that judges it.
The grade's insertion limit counts the clock pin's driver, and the latest
``clk_core`` sinks are the sketch write clocks. On the clean layout of the
baseline (run 035) the latest was a write clock at +49.3 ps, 9.3 ps late of
the +40 ps plan, at 354.5 ps from the pin with the 11.8 ps driver (342.7 ps
without it). The registers' mean arrival, with the 5% late derate and the
driver, was therefore about 302.7 ps. A write clock that lands at the full
15 ps late miss that the plan allows must stay within 350 ps, so
302.7 + 1.05 x (plan + 15) <= 350, which bounds the write plan at +30 ps. The
plan is +25 ps at SS, which leaves 5 ps under the limit at the full miss and
gives back 15 ps of hold at FF on the write address, enable and mask. Its cell
part is 29 ps and its wire part -4 ps (section 10.2), which gives +17 ps at
TT and +13 ps at FF.

The read side could move to about -105 ps, which would give the loop 45 ps more
and take the same 45 ps from the sketch read address and enable paths (151.9 ps
of slack on the baseline). The loop keeps margin with the read plan at -60 ps
(51.8 ps at worst on the final layout), so that plan stays. The media plans are those of section 10.2.
The table gives the schedule of release 1.5.1. Release 1.6 plans the write
clocks at +10 ps (section 17.2).

=============  ========  ========  ========  =============================
Group          SS (ps)   TT (ps)   FF (ps)   Change from 1.125 GHz
=============  ========  ========  ========  =============================
Sketch read    -60       -49       -42       none
Sketch write   +25       +17       +13       15 ps earlier at SS
Media, core    -40       -29       -24       none
Media, DRAM    -40       -30       -25       none
=============  ========  ========  ========  =============================

16.4 Area budget
----------------

The outline is frozen and the floorplan must stay within 56% plus or minus 1% of
the 31,697.2 um2 core, so the synthesized cells may grow from 11,787 um2
(release 1.4) to at most 12,075 um2. Synthesis at 833.3 ps gives 11,811.9 um2,
which is 56.17% at the floorplan with the 5,992.4 um2 of macros (run 033).

16.5 Plan
---------

The plan was written from the baseline of run 033, whose slack at SS per path
class is recorded in ``runs/033-baseline-1.2ghz.rst``, and from the clock check
of its clean rebuild (run 035). Every class met setup there, the worst with
24.3 ps (registers of ``clk_core``) in the flow's extraction and 32.5 ps at
sign-off, so no lever for setup was needed. The insertion delay with the
pin's driver missed its limit by 4.5 ps, which the write plan answers. The
table gives one line per change with the report figure it answers.

==============================  ================================  ===============  ================================  =====
Change                          Report figure                     Expected gain    Cost                              Taken
==============================  ================================  ===============  ================================  =====
SLVT or LVT swaps on the        worst class +24.3 ps, loops       not estimated,   leakage at TT, within the 32%     no
critical cones                  +34.4 ps at SS                    since no class   share (3.7% used)
                                                                  fails
Sizing and placement of the     no failing endpoint at SS         none needed      none                              no
worst paths
RTL that computes a cycle       loops +34.4 ps, host and          none needed      area of G2, 12,075 um2 at most    no
earlier or selects late         directory inputs +37.7 ps
New skew schedule, read plan    loops +34.4 ps; sketch read       45 ps to the     45 ps from the read address and   no
at -105 ps                      address and enable +151.9 ps      loop             enable paths
Sketch write plan +25 ps in     latest sink 354.5 ps with the     16 ps of         15 ps of the loop's 40.5 ps       yes
place of +40 ps                 pin's driver against 350 ps       insertion and
                                (run 035)                         15 ps of hold
Shift-mode ECO pass repairs     the shift pass of release 1.4     setup on the     none, since no endpoint misses    yes
hold only where an endpoint     padded endpoints that met hold,   flash inputs     hold in shift
misses the margin               two cells on the worst path
Crossing runs at a second core  at 833.3 ps against 1,250 ps the  more phases of   six bench runs more in coverage   yes
period of 830 ps                clocks meet every 2.5 ns          each crossing    and mutants
==============================  ================================  ===============  ================================  =====

16.6 Reset length
-----------------

The minimum reset length of section 2.4 is derived again for 833.3 ps. The
core reset's path is 3 core edges (2.5 ns) and then 4 ``clk_ring`` edges (16.0
ns), 18.5 ns in all. Rounded up to 23 whole core cycles, with two more for the
skew between the pin and the synchronizer clock, it gives 25 ``clk_core``
cycles (20.8 ns), against 24 cycles (21.3 ns) in the 1.125 GHz grade. The DRAM
reset's path is 5.0 ns and then 3.3 ns, which still gives 9 ``clk_dram`` cycles
(11.25 ns), and the ring reset is unchanged at 6 ``clk_ring`` cycles (24.0 ns).
The testbench derives the core reset from the period that it runs by the same
count, so it holds the pin 25 cycles at 833.3 ps and 24 cycles at 888.8 ps, and
its minimum-length runs test the stated figure of each grade.

16.7 Simulation period
----------------------

The testbench keeps time to 1 fs, so every half period is exact and 833.3 ps
runs as given. The testbench of release 1.5 kept time to 1 ps and ran the
grade at 834 ps. There a register write from the ring lands 33 or 34 core
edges after it is posted, by the ``clk_ring`` phase, and ``retry_edge``
planned each trial from the landing and release delays of the trial before,
so its aim did not converge (design review R37). The runs now plan each write
from the ring phase at its post (section 14), and ``retry_edge`` also runs at
834 ps among the runs at a second core period.

17 Spare Cells and Metal-Only Changes
=====================================

From release 1.6 the block carries spare cells, so that a late functional fix
can be made in metal and vias alone, with every layer up to M1 unchanged. The
function, the testbench, the outline, the pins and every target of section 16
stay as they are.

17.1 Spare groups
-----------------

Each spare group is one cluster of cells of the RVT flavour, at the smallest
drives that the flow allows. The table gives the mix of one group.

=====================  =====  =====================  ========================================
Cell                   Count  Master                 Use in a fix
=====================  =====  =====================  ========================================
Inverter               2      ``INVx1``              sense of a bit or an enable
Buffer                 2      ``BUFx2``, ``BUFx4``   a longer wire or a larger fan-out
NAND2 and NOR2         2 + 2  ``NAND2x1``,           a term added to or taken from a condition
                              ``NOR2x1``
AOI22 and OAI22        1 + 1  ``AOI22x1``,           a two-way select or a masked update
                              ``OAI22x1``
XOR2                   1      ``XOR2x1``             a compare bit or a parity
Scan flop              2      ``SDFHx1``             a new state bit, stage or sticky flag
Tie-high and tie-low   1 + 1  ``TIEHIx1``,           the group's own tie-offs
                              ``TIELOx1``
=====================  =====  =====================  ========================================

A group is 15 cells of 1.895 um2 on a footprint of 3.564 x 0.540 um (two
rows). The block carries 70 groups, 132.7 um2 in all, which is 1.1% of the
standard-cell area. The utilization at floorplan, with the spares counted,
is (11,890.7 + 132.7 + 5,992.4) / 31,697.2 = 56.84% in release 1.9 (run
051), inside the band of 55 to 57%. The floorplan stage stops outside that band.

The grid is computed at the floorplan by ``flow/spares.tcl`` from the macro
boxes, their halos and the rows, all found by query. A group may stand only
where its footprint fits in rows outside the macros and halos, outside the
channel between the two macros of each sketch pair (the counter loops), and
outside the staging channel (the 128-bit buses). Each group is put beside the
point of the core that is worst served, with an aim of a group within 10 um
of every point of the west strip and of the ring strip and within 15 um of
every other point. After global placement the points are chosen again with
the registers as well, with an aim of 10 um from each register of the host
front end, the in-flight table, the filter, the move unit, the register file
and the ring station, and 15 um from any other. The grid is therefore densest
in the west strip, around the filter and the move unit, and beside the ring
station and the register file. The aim is not met everywhere. In release 1.6
(run 043) the farthest register of those units outside the sketch channels,
``u_inflight.hot_q[976]``, lies 28.4 um from a group, against the plan's
about 15 um, because 70 groups cannot reach the whole of the in-flight table's
spread at that distance. The 1,027 registers of those units that the placer
put inside a sketch channel, where no group may stand, lie up to 44.5 um from
one. A fix there takes a spare that far away, or wires one group's cells
across the channel. The staging channel has a group at its south mouth and
one in the 4 um gap between the outbound and the inbound pair. Its north end
lies on the core edge and has no rows.

Every input of a logic spare, and ``D``, ``SI`` and ``SE`` of each spare flop,
is on the group's tie-low net (``spare_gNN_lo``). The tie-high net
(``spare_gNN_hi``) has no load until a fix uses it. Every spare output is
open. The logic spares and the tie cells are created after global placement,
legalized at their grid point and marked dont_touch, so that no repair
resizes, buffers or removes them. The spare flops are left free for the tree
builder and join the tree of their clock as ordinary sinks. Each takes the
clock of the registers around it: ``clk_dram`` or ``clk_ring`` where that clock
has at least 15% of the register sinks within 12 um, ``clk_core`` elsewhere,
and one ``clk_core`` and one ``clk_dram`` flop in each staging group. The spare
flops are left off the scan chains. Every instance name begins with
``spare_gNN_``.

The project's scan, cell and hold-buffer checks leave a spare out of their
counts only while every input but its clock is on a tie net of its own group,
and print how many they left out. A spare that a fix uses is held to every
rule of a functional cell, so a used flop that is not spliced into a chain, or
whose ``SE`` stays on the tie net, fails the chain check.

.. include:: spare_groups.rst

17.2 Skew schedule with spares
------------------------------

The clock tree is built again with the spares, about 140 more sinks to about
17,100. Rebuilds at this grade have added a tree level with the same sinks
(runs 035 and 036), which raised the mean register arrival by about 13.5 ps.
In release 1.5.1 (run 040) the latest write clock was at 344.6 ps from the pin
with its driver, 33.6 ps after the mean register arrival, so that mean was
311.0 ps. With one more level it would be 324.5 ps, and a write clock at its
plan plus the full 15 ps late miss must stay within 350 ps. The write plan is
therefore at most 350 - 324.5 - 15 = 10.5 ps, and is set to +10 ps at SS. Its
wire part stays -4 ps (section 10.2), so the cell part is 14 ps, which gives
+6 ps at TT and +4 ps at FF.

==============  ========  ========  ========  ==============================
Group           SS (ps)   TT (ps)   FF (ps)   Change from release 1.5.1
==============  ========  ========  ========  ==============================
Sketch read     -60       -49       -42       none
Sketch write    +10       +6        +4        15 ps earlier at SS
Media, core     -40       -29       -24       none
Media, DRAM     -40       -30       -25       none
==============  ========  ========  ========  ==============================

The counter loop pays the 15 ps. Its schedule term of section 16.2 falls from
55 to 40 ps, which leaves 528.3 ps before OCV on the logic and 503.1 ps after
it. The worst loop kept 51.8 ps on the final layout of release 1.5.1, so about
37 ps are expected. The hold at the write address, enable and mask gains the
same 15 ps.

17.3 Synthesis by unit
----------------------

Release 1.2 compared a changed netlist with a new synthesis of the changed
RTL, and the equivalence check left ``u_move.offer_open_q``, which that change
did not touch, undecided at its limit, because the new synthesis had built the
move unit's offer counts differently (482 cells against 474, runs 017 to 020).
From release 1.6 synthesis keeps the boundary of each unit: it builds each
kept module once with the ports of its text, and writes the times at those
ports. A new synthesis of a changed RTL holds the times of the base run, so
every module that the change does not touch comes out the same. The move
unit's offer-count logic (the free-entry index, the count of entries that
still hold an outbound line in reserve and its compare with the free
outbound lines) is a module of its own, ``khme_move_offer``, instantiated in
the move unit as ``u_offer``. The netlist that the layout takes is written
flat, with the unit paths in its names, and every register, clock gate and
macro keeps the name of the flat build.

Kept as modules are the host front end, the four hash units, the four sketch
rows, the estimate unit, the in-flight table, the move unit with its
sub-units and ``khme_move_offer``, the flash interface, the staging unit with
its DRAM side, the DRAM side and the register file. Two units stay flat in
the top. A kept filter keeps the 24 registers behind its offer estimate
output, which the top leaves open and a flat build removes. A kept ring
station reads the core reset as data at its boundary, and 456 count and
update flops of the sketch rows are then built with their reset in the data
path, under other names. The top, which holds both, is built again with any
change elsewhere.

The table gives what keeping the boundaries costs, against release 1.5.1.
Setup is the worst slack at SS of each path class with the sign-off's
parasitics on the final layout (``make path-classes``).

================================  ==================  ==================
Figure                            Release 1.5.1       Release 1.6
                                  (run 040)           (run 042)
================================  ==================  ==================
Synthesized cells                 86,862              87,998
Registers                         17,725              17,725
Synthesized cell area             11,811.9 um2        11,812.5 um2
Counter loops, worst of 8         +51.8 ps            +54.3 ps
Sketch read address and enable    +150.4 ps           +130.4 ps
Clock-gate enables                +61.2 ps            +73.9 ps
Host / directory inputs           +44.6 / +30.7 ps    +50.4 / +46.6 ps
Flash inputs / outputs            +42.2 / +77.1 ps    +37.0 / +81.4 ps
Directory outputs                 +149.3 ps           +89.2 ps
Registers of ``clk_core``         +16.4 ps            +18.9 ps
================================  ==================  ==================

The kept ports get no buffers in synthesis, which leaves 1,136 more cells
and a synthesis estimate 13 ps short of the clock, but placement repairs
those nets, and every class still meets setup with margin. No boundary was
dropped for timing.

17.4 Metal-only change
----------------------

A metal-only change starts from the routed database of the base release,
rebuilt from its commit, since no database is committed. The RTL change is a
patch against the base RTL (``eco/NAME/rtl.patch``). The patched RTL is
synthesized with the port times of the base run (section 17.3), and the change
itself is a change file (``eco/NAME/changes.txt``) of three kinds of line.

=============================================================  ==============================================
Line                                                           Meaning
=============================================================  ==============================================
``gate NAME FUNCTION out=NET in=NET,...``                      a new gate: ``inv``, ``buf2``, ``buf4``,
                                                               ``nand2``, ``nor2``, ``aoi22``, ``oai22``,
                                                               ``xor2`` or ``flop``, inputs in pin order
``gate NAME flop out=NET in=NET clock=CLOCK``                  a new flop on a spare of that clock, spliced
                                                               into the nearest chain link, or with
                                                               ``link=leaf`` after a flop of its own leaf
``connect INSTANCE/PIN NET``                                   a pin moved onto a net
``cut INSTANCE/PIN``                                           a pin taken off its net
=============================================================  ==============================================

A net of the base is named by a pin on it, as the base has it before the
change, and ``low`` and ``high`` are the tie nets of the spare's own group. The
change script (``flow/metal_eco.tcl``) takes for each gate the nearest waiting
spare of its function, counted from the pins that the gate joins, and for a
flop only a spare on the named clock. It reconnects the spare, ties the inputs
of every cell that the change frees to the nearest tie net and opens its
output, and splices a used flop into the nearest link of a scan chain of its
clock, so the chain grows by one. It creates, deletes, moves and resizes
nothing, and stops if a cell was added, moved or resized, or an input left
open. Only the changed nets are routed again, on M2 to M7, and the fill stays.
The change file names repair cells of the base by the names that the base
build gives them, so it is written for one base and checked again when that
base is rebuilt.

The result is a flow variant of its own (``trial`` for the trial), with its
final report, DEF, GDS, netlist and parasitics, in a scratch build folder that
only reads the base. Its sign-off configuration holds the base's limits and a
``[frozen]`` table against the base's final DEF: every cell keeps its master
and place, fill included, the clock tree keeps its cells and sinks, and the
pins, their order and the outline stay, as do the layers V0 and M1. The check
counts a V1 via onto a cell pin as a change of M1, so the nets whose V1 vias
the change adds or removes are named as the only exceptions. ``equiv``
compares the changed netlist with the patched RTL synthesized, every register
proved and nothing undecided, and ``rtl`` with the patched RTL. Timing,
crossings and the layout checks of the sign-off and the project's clock, cell
and scan checks run again on the changed layout. The testbench tests the
released function, so a change that alters the function is judged by
equivalence, not by the bench, until the bench is changed with it.

17.5 Changes made on release 1.6
---------------------------------

Two changes were made on release 1.6's layout by this path, and both need that
layout, so the build leaves them out and they run at their own commits (see
the README). Release 1.7's store-only mode (``eco/store_only``,
``flow/store_only.mk``, ``signoff/kersantite_hme_store_only.toml``) took nine
logic spares and one ``clk_core`` spare flop, and is now part of the RTL
(section 18). The trial change (``eco/trial``, ``flow/trial.mk``) proves the
path and was recorded, not released (run 044). It adds a term to the offer
condition of the move unit (no offer opens in a cycle of ``media_flush``),
inverts the sense of retry disable (CTRL bit 2) at the move unit while the
CTRL read-back keeps the register, and adds a sticky flag of move aborts,
set by EVENT[4]'s pulse and cleared by the core reset, read at bit 3 of
STATUS. The table gives how each is built.

=======================  ==============================================  ==========================================
Change                   Gates                                           Spares taken
=======================  ==============================================  ==========================================
Offer term               the OA211 ahead of ``offer_open_q`` takes the   ``spare_g29_inv0``, ``spare_g29_nor0``
                         term on its input with the most setup slack,
                         as NOR2 of the inverted input and the flush
Retry sense              the move unit's AND3 reads ``ctrl_q[2]`` from   none; its inverter is freed and tied
                         the net ahead of its own inverter
Abort flag               flop D = AOI22(!reset, 1, !pulse, QN); STATUS   ``spare_g51_flop0``, ``spare_g51_aoi``,
                         bit 3 = OAI22(!D, 0, NAND2(load, address 2),    ``spare_g51_oai``, ``spare_g51_nand1``,
                         QN) on the read register                        ``spare_g51_inv1``, ``spare_g41_inv0``
=======================  ==============================================  ==========================================


=======================
18 Store-Only Counting
=======================

Flash wears and slows with writes, not reads, so a line that the host stores
to often gains most from a DRAM slot, while a line that is only read is served
well enough from flash. A mode at CTRL bit 3 therefore ranks lines by their
stores alone.

18.1 Function
-------------

CTRL bit 3 (``store_only``) resets to 0 with the core reset, reads back as
written, and bits 7:4 still read 0. An access counts in the sketch as given
below, and an access that does not count gives no candidate.

==========  ==========  ===============  ====================
Access      CTRL.count  CTRL.store_only  Counts in the sketch
==========  ==========  ===============  ====================
any         0           any              no
store       1           any              yes
load        1           0                yes
load        1           1                no
==========  ==========  ===============  ====================

The count register of the host front end loads ``count & (store |
!store_only)`` at edge 0 from the host request pins, so both bits are taken
at the acceptance edge. An access accepted at the landing edge w of a CTRL
write takes the old value of both bits, and one accepted at w + 1 takes the new
value of both (interface specification, section 6.9). Nothing else changes. A
load still takes the store check, gets its response and hit flag within 4
cycles, and counts in EVENT[0], and a load that matches an in-flight hot line
still keeps that line out of the filter. Halving, the sweep stall, the retry
place, the offers and the move protocol do not depend on the bit. Software
that writes 0xFF to CTRL turns the mode on.

18.2 Testbench
--------------

The reference model takes bit 3 into its CTRL mask (0x0F) and counts an
accepted access when CTRL.count is 1 and the access is a store or
CTRL.store_only is 0. As for CTRL.count, the model takes the bit as cleared
from the request of a write that clears it and as written from the
acknowledge, so its set of counted lines is never too small. The
reserved-bit checks of the register and ring runs expect bits 7:4 to read 0
(design review E2). The sign-off allows twelve runs, so the mode's cases run
inside runs of the same settings, as listed below.

=================  ===========================================================
Run                Cases added
=================  ===========================================================
``retry_edge``     16 loads accepted from w - 8 to w + 7 around the landing
                   edge w of CTRL writes that change store_only alone (0x03
                   to 0x0B and back) and count and store_only together (0x01
                   to 0x0B, 0x03 to 0x09 and back), each at both landing
                   parities, with each load judged at its own edge
``retry_burst``    read-back of bits 3 to 7, exact counts of loads and stores
                   on five lines with the bit at 1, at 0 and switched, loads
                   of a line being moved (hit flag, no insert), 12,000 cycles
                   of random traffic with 19 writes that toggle the bit, and
                   a core reset with the bit at 1
``migrate``        the outbound reserve at the offer, with 14 victim copies
                   held (entries 18 and 19 waiting for a grant with 2 lines
                   free) and with 8 (entries 8 to 15 waiting with 8 free),
                   before the run's own moves
=================  ===========================================================

The last case answers the mutant that release 1.6 left alive,
``u_move.u_offer.count2[9]`` stuck at 0. The sign-off names bit 9 of the whole
``count2`` vector, which is bit 1 of the sum of entries 8 and 9, so the case
with 8 copies is the one that catches it (run 046). It checks long after every
copy has started, so the window after a copy start is covered by the stream of
offers that ``migrate`` runs next (design review R49).
