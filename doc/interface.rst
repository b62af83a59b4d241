=============================
Kersantite-HME Interface
=============================

The block has six interfaces, each named by its port prefix. The host port
carries one access per core cycle, and the directory port asks for victim slots
and takes the updates that commit or undo a move. The flash and DRAM ports move
lines and pages. The ring port reaches the register file, and the scan ports
serve test. This document gives every port, register and packet, and the
outcome of every collision of requests, fully enough to verify the block from
its ports.

Every port is a scalar or a packed vector. Every data input is registered at the
first edge inside the block, and every output comes straight from a flop. A
valid/ready transfer takes place at an edge where both are 1. Once valid is 1
the sender holds it and its data until the transfer.


=========
1 Ports
=========

1.1 Clocks, resets and scan
---------------------------

These ports are on the south edge unless noted.

==============  ====  =====  ====================================================
Port            Dir   Width  Description
==============  ====  =====  ====================================================
``clk_core``    in    1      core clock, 1.2 GHz (1.125 GHz in release 1.4)
``rst_core_n``  in    1      core reset, active low, synchronized inside
``clk_dram``    in    1      DRAM clock, 800 MHz, east edge
``rst_dram_n``  in    1      DRAM-side reset, active low, east edge
``clk_ring``    in    1      ring clock, 250 MHz
``rst_ring_n``  in    1      ring reset, active low
``scan_en``     in    1      shift enable, also opens every clock gate
``scan_in``     in    22     chain inputs, chains 0 to 19 on ``clk_core``,
                             20 on ``clk_dram``, 21 on ``clk_ring``
``scan_out``    out   22     chain outputs, low until the chains are stitched
==============  ====  =====  ====================================================

1.2 Host
--------

The host port is on the west edge and runs on ``clk_core``.

======================  ====  =====  ==================================================
Port                    Dir   Width  Description
======================  ====  =====  ==================================================
``host_req_valid``      in    1      access offered
``host_req_ready``      out   1      access can be taken, low in core reset and in a
                                     sweep stall
``host_req_line``       in    40     line address
``host_req_store``      in    1      1 store, 0 load
``host_req_flash``      in    1      1 the line lives in flash, 0 in the DRAM region
``host_rsp_valid``      out   1      response, 3 edges after acceptance
``host_rsp_hit``        out   1      the access matched a live hot or victim line
======================  ====  =====  ==================================================

1.3 Directory
-------------

The directory port is on the west edge and runs on ``clk_core``.

======================  ====  =====  ==================================================
Port                    Dir   Width  Description
======================  ====  =====  ==================================================
``dir_req_valid``       out   1      request for one victim slot, held until ready
``dir_req_ready``       in    1
``dir_grant_valid``     in    1      grant of a slot
``dir_grant_ready``     out   1      1 while a request is outstanding
``dir_grant_slot``      in    24     slot S
``dir_grant_line``      in    40     line V held in S, meaningful when occupied
``dir_grant_occupied``  in    1      0 when S is empty
``dir_upd_valid``       out   1      update, taken in the cycle it is presented
``dir_upd_op``          out   2      operation (section 2.2)
``dir_upd_line``        out   40     V for ops 1 and 2, H for op 3
``dir_upd_slot``        out   24     S for ops 0, 1 and 3
``dir_upd_page``        out   34     page P for op 2
``dir_upd_index``       out   6      line index i in page P for op 2
======================  ====  =====  ==================================================

1.4 Flash
---------

The flash port is on the north edge and runs on ``clk_core``.

======================  ====  =====  ==================================================
Port                    Dir   Width  Description
======================  ====  =====  ==================================================
``flash_rd_valid``      out   1      read of hot line H
``flash_rd_ready``      in    1
``flash_rd_line``       out   40     H
``flash_rd_tag``        out   5      in-flight entry id
``flash_rdata_valid``   in    1      read data beat, no back-pressure
``flash_rdata_tag``     in    5      tag of the read
``flash_rdata``         in    128    data beat
``flash_prog_valid``    out   1      page program command
``flash_prog_ready``    in    1
``flash_prog_page``     out   34     page number P
``flash_prog_lines``    out   7      line count 1 to 64, void lines included
``flash_wdata_valid``   out   1      page data beat
``flash_wdata_ready``   in    1
``flash_wdata``         out   128    data beat
``flash_wdata_last``    out   1      last beat of the page
======================  ====  =====  ==================================================

1.5 DRAM
--------

The DRAM port is on the east edge and runs on ``clk_dram``.

======================  ====  =====  ==================================================
Port                    Dir   Width  Description
======================  ====  =====  ==================================================
``dram_cmd_valid``      out   1      slot command
``dram_cmd_ready``      in    1
``dram_cmd_write``      out   1      1 write the slot, 0 read it
``dram_cmd_slot``       out   24     slot
``dram_wdata_valid``    out   1      write data beat
``dram_wdata_ready``    in    1
``dram_wdata``          out   128    data beat
``dram_rdata_valid``    in    1      read data beat, no back-pressure
``dram_rdata``          in    128    data beat
======================  ====  =====  ==================================================

1.6 Ring
--------

The ring port is on the south edge and runs on ``clk_ring``.

======================  ====  =====  ==================================================
Port                    Dir   Width  Description
======================  ====  =====  ==================================================
``ring_in_valid``       in    1      input byte
``ring_in_ready``       out   1
``ring_in_data``        in    8
``ring_in_last``        in    1      last byte of a packet
``ring_out_valid``      out   1      output byte
``ring_out_ready``      in    1
``ring_out_data``       out   8
``ring_out_last``       out   1      last byte of a packet
======================  ====  =====  ==================================================


=====================
2 Host and Directory
=====================

2.1 Host accesses
-----------------

An access is accepted at an edge where ``host_req_valid`` and
``host_req_ready`` are both 1 (edge 0). ``host_rsp_valid`` is loaded at edge 3
and is 1 for exactly the cycle after edge 3, with ``host_rsp_hit``. Responses
come in acceptance order, one per accepted access. ``host_req_ready`` is a port
register. It is low while the core is in reset and in the first cycle after the
core internal reset releases, so the first access is accepted at the second edge
after the release. Out of reset it is low only during a sweep stall, which lasts
at most 132 cycles (the specification, section 4.3).

``host_rsp_hit`` is 1 when, in the cycle after acceptance, the line equals the
hot line H of an allocated entry, or the victim line V of an entry that is
between its grant of an occupied slot and its demote and has not been aborted.
An entry is allocated from its offer edge until it is freed, DRAIN included.
Entries in the freed-entry hold do not set the hit flag. Loads and stores alike
set it.

2.2 Directory requests and updates
----------------------------------

The block presents ``dir_req_valid`` for the oldest entry waiting for a grant.
At most one request is outstanding. A request is outstanding from its transfer
until its grant is accepted, and the next request is presented only after that.
Every request gets exactly one grant, and ``dir_grant_ready`` is 1 only while a
request is outstanding.

The update operations are listed below. At most one update is presented per
cycle, and the directory takes it at the edge that ends that cycle.

====  ======================  ================================================
Op    Name                    Meaning
====  ======================  ================================================
0     release empty           slot S goes back to the directory empty
1     release with V          slot S goes back still holding V
2     demote                  V now lives in flash page P at line index i
3     promote                 H now lives in slot S
====  ======================  ================================================

Each entry presents its updates in protocol order. An entry of an occupied slot
presents a demote and then a promote, or a release. An entry of an empty slot
presents a promote or a release. The order between updates of different entries
is free.

The directory applies an update taken at edge p ahead of the host access
accepted at edge p. An update is presented at edge p only when no store accepted
at or before edge p-1 matches its entry. Loads never hold back an update.


=======================
3 Flash and DRAM Ports
=======================

3.1 Flash reads
---------------

A flash read carries H and the id of its entry as tag. It returns exactly 4
consecutive beats with ``flash_rdata_valid`` 1 and the same tag, beat 0 first.
Reads return in request order and cannot be back-pressured. The block sends a
read only when an inbound staging line is reserved for it, so every beat is
taken. The read port takes at most one read every two cycles. When the DRAM
side link drops, every read then outstanding is counted, and its beats are
taken and dropped when they return. At most 63 reads are outstanding,
discarded ones included, so after DRAM resets that come faster than the
flash returns reads, a new read can wait for old ones to return.

3.2 Page programs
-----------------

A page program command carries the page number P and the line count (1 to 64).
After the command is accepted, the block sends lines x 4 beats, line 0 beat 0
first. ``flash_wdata_last`` is 1 on the last beat, and the page has been taken
by the flash port when that beat is accepted. One page is sent at a time. The
beats of a page follow only after its command has been accepted, and the next
command is presented only after the last beat of the previous page. With
``flash_wdata_ready`` held high the beats come at two in three cycles. Void
lines are sent like other lines,
and their contents are not defined. Page numbers start at PAGE_BASE and rise by
one per page. The order of program commands is free.

3.3 DRAM commands
-----------------

A read command of slot S returns exactly 4 consecutive beats on
``dram_rdata_valid``, in command order, without back-pressure. The block sends a
read only when an outbound staging line is reserved for it. A write command of
slot S is followed by exactly 4 beats on ``dram_wdata``, and write beats follow
write commands in order. The beats of a write are sent only after its command
has been accepted. The command port takes at most one command every two cycles,
and with ``dram_wdata_ready`` held high the write beats come at two in three
cycles. A hot-line write is complete when its 4 beats have been
accepted. A beat handed over at or after the first ``clk_dram`` edge of a DRAM
reset is not accepted (section 8, rule 7), so such a write is never complete
and its move is aborted. The block writes a slot only when the directory maps no line to it,
that is after the demote of its victim or for a slot granted empty.


=======
4 Ring
=======

4.1 Packet
----------

A packet is 4 bytes, sent one byte per transfer, byte 0 first, with
``ring_in_last`` (or ``ring_out_last``) on byte 3. The fields are as follows.

======  ==========  =======================================================
Byte    Bits        Field
======  ==========  =======================================================
0       7:6         op (0 read request, 1 write request, 2 read response,
                    3 write acknowledge)
0       5:0         station id
1       7:0         register address bits 15:8
2       7:0         register address bits 7:0
3       7:0         data (write data, or read data in a response)
======  ==========  =======================================================

The station id of the block is the parameter ``STATION_ID`` (default 6'h01).

4.2 Station
-----------

The station handles packets in arrival order, as follows.

1. A request (op 0 or 1) for ``STATION_ID`` is consumed. The register access is
   made in the core, and the station then sends the same packet on with op 2 and
   the read data in byte 3 for a read, or op 3 with byte 3 unchanged for a write.
2. While it holds a consumed packet, the station takes at most two more bytes
   into its input buffer and then keeps ``ring_in_ready`` low until the core
   access is done and the response is sent on.
3. Every other packet, responses to this station included, is forwarded
   unchanged, in order.
4. A malformed packet is one with ``ring_in_last`` on a byte other than byte 3,
   or without it on byte 3. It runs up to the next byte that carries
   ``ring_in_last``. All its bytes are forwarded unchanged, one by one, it makes
   no register access, and it is counted once in EVENT[8].
5. While the core is in reset, as seen through the synchronized flag, a request
   for this station is answered at once with data 0x00 and has no register
   effect, so the ring never stalls on a core reset.
6. While the ring domain is in reset, ``ring_in_ready`` and ``ring_out_valid``
   are 0.

The latency of the station is not specified, only the order and contents of the
bytes.


============
5 Registers
============

5.1 Map
-------

Registers sit in the core and are reached only through the ring, one byte per
packet, at 16-bit byte addresses. Multi-byte fields are little-endian. Unlisted
addresses read 0 and ignore writes. The map is given below.

==================  ==========  ======  ============  ================================================
Address             Name        Access  Reset         Meaning
==================  ==========  ======  ============  ================================================
0x0000              CTRL        RW      0x00          bit 0 migrate enable, bit 1 count enable,
                                                      bit 2 retry disable, bit 3 store only,
                                                      bits 7:4 read 0
0x0001              THRESHOLD   RW      0x10          a line is hot when its estimate is at least
                                                      THRESHOLD (0 acts as 1)
0x0002              STATUS      RO                    bit 0 core out of reset (1 whenever readable),
                                                      bit 1 DRAM side up, bit 2 page streaming
0x0003              OCCUPANCY   RO                    allocated in-flight entries (0 to 32)
0x0004 to 0x0007    EPOCH_LEN   RW      0x00010000    core cycles per epoch (below 1,024 acts as
                                                      1,024, reads back as written)
0x0008 to 0x000B    PAGE_TIMER  RW      0x00001000    cycles an open page with a line may wait before
                                                      it is closed, 0 disables
0x000C to 0x0010    PAGE_BASE   RW      0             first flash page number, 34 bits, bits 7:2 of
                                                      0x0010 read 0
0x0011              PEAK_OCC    RC      0             peak OCCUPANCY since the last read
0x0040 + 4k + n     EVENT[k]    RO      0             32-bit event counter k (0 to 9), byte n
0x0100 + 64h + b    SEED[h][b]  RW      pattern       byte b (0 to 54) of the seed matrix of hash h
                                                      (0 to 3), bytes 55 to 63 read 0
==================  ==========  ======  ============  ================================================

While CTRL bit 3 (store_only) is 1, an accepted load does not count in the
sketch and gives no candidate, and a store counts as before while CTRL.count
is 1. Loads keep their store check, their response and hit flag, their
EVENT[0] count and their effect on the filter through a match with an
in-flight hot line. Note that a write of 0xFF to CTRL sets the bit. The bit
came with release 1.7, and in releases up to 1.6 it reads 0 and ignores
writes.

OCCUPANCY counts entries from their offer edge until they are freed, DRAIN
included. A write to a byte of a multi-byte field takes effect at once on that
byte alone. Writing PAGE_BASE byte 0x0010 loads the page counter with all 34
bits, and writes to 0x000C to 0x000F load only the register. Reading PEAK_OCC
returns the peak and loads the register with the current OCCUPANCY.

5.2 Seeds
---------

Bit m = 40j + i of the 440-bit matrix of hash h is the bit of index bit j (0 to
10) for address bit i (0 to 39). It is held in byte m / 8, bit m mod 8. Index bit
j is the XOR over i of ``line[i] AND seed[h][j][i]``.

The reset pattern is one bit stream of a 32-bit Galois LFSR with feedback mask
0x80200003 (x^32 + x^22 + x^2 + x + 1), started from state 1. Each step shifts
the state right by one and XORs the mask into it when the bit shifted out was 1.
Bit 0 of the new state is the next bit of the stream. Hash h takes stream bits
440h to 440h + 439 as its matrix bits 0 to 439. The testbench writes every seed
before it counts, so the pattern only has to be fixed and known.

5.3 Event counters
------------------

Each event counter is 32 bits and saturates at 2^32 minus 1. Reading byte 0
snapshots all 4 bytes, and bytes 1 to 3 read that snapshot. Writing byte 0
clears the counter whatever the data, and writes to bytes 1 to 3 are ignored.
EVENT[8] (0x0060 to 0x0063) is counted and served by the ring station itself on
``clk_ring``, so it is cleared by the ring reset and not by the core reset, and
like every register it reads 0x00 while the core is in reset. An access
accepted at edge a is counted in EVENT[0] at edge a + 2, so a clear or a
snapshot of EVENT[0] that lands at edge w (section 6.9) takes the accesses
accepted up to edge w - 3. The events are listed below.

===  ====================  ===========================================================
k    Event                 Counted
===  ====================  ===========================================================
0    accesses              every accepted access, counted in the sketch or not
1    filter inserts        lines entering the filter, re-insertions after an abort
                           included (estimate updates of a held line are not counted)
2    moves started         grants accepted
3    moves committed       promotes presented
4    aborts                moves aborted, by a store or by a DRAM-side reset,
                           counted when the entry is freed
5    pages programmed      last beats of a page accepted
6    short pages           pages programmed with fewer than 64 lines
7    stall cycles          cycles in which a sweep stall holds ``host_req_ready``
                           low
8    ring errors           malformed packets
9    void lines            lines marked void
===  ====================  ===========================================================


========================
6 Collisions and Order
========================

6.1 Stores against a move
-------------------------

The steps of a move are counted from four edges. The offer edge o is the edge
at which the entry is written with H, and the grant edge g is the edge at which
``dir_grant_valid`` and ``dir_grant_ready`` are both 1. The demote edge d and
the promote edge p are the edges at which the directory takes the update. A
store accepted at edge step + k has the outcome given below for k from -3 to +1.
"Before" means that the store is performed by the neighbours ahead of the
engine's own transfer and the move goes on with its data. "After" means that the
store reaches the line at its new place and the move goes on. "Abort" means that
the move is aborted as in section 6.2, and where an update was due it is not
presented.

==========  ======  ==========  ==========  ==========  ==========  ==========
Step        Store   k = -3      k = -2      k = -1      k = 0       k = +1
==========  ======  ==========  ==========  ==========  ==========  ==========
offer       H       before      before      before      abort       abort
grant       H       abort       abort       abort       abort       abort
grant       V       before      before      before      abort       abort
demote      H       abort       abort       abort       abort       abort
demote      V       abort       abort       abort       after       after
promote     H       abort       abort       abort       after       after
==========  ======  ==========  ==========  ==========  ==========  ==========

A store to V has no effect on a move whose slot was granted empty, or after the
demote was taken. A store to H before the offer is performed in flash ahead of
the flash read of H, which is sent only after the demote. A store to V before
the grant is performed in S ahead of the DRAM read of S. These two rows rely on
the neighbour ordering of section 8. At the demote, a store to H at k = 0 or
later aborts the move after the demote was taken, so the slot is released empty.

6.2 Abort outcome
-----------------

An aborted move keeps its entry in DRAIN until every flash read and DRAM
transfer sent for it has finished, and the data is discarded. The entry then
releases its slot with V (op 1) if the slot was occupied and the demote was not
taken, and empty (op 0) otherwise. H goes back into the filter with estimate
max(THRESHOLD, 1), unless CTRL.retry_disable, as read one edge before the free
(section 6.9), is 1. Then H is left out, and it enters the filter again only as
a new candidate after the freed-entry hold. A line already waiting in the
retry place is re-inserted whatever the bit, and a line left out is not
brought back when the bit is cleared. A line of V in a page not yet sent is
marked void. A move aborted after its page was sent and before its demote
releases with V, and its programmed copy of V is not a void line and is never
mapped. The updates that follow an abort are as follows.

============================  ================================================
Abort                         Updates that follow
============================  ================================================
before the grant              the grant, then op 1 (occupied) or op 0 (empty)
between grant and demote      op 1 with V, and no demote
after the demote              op 0, and no promote
============================  ================================================

If an entry is aborted while it waits for its grant and its request has not yet
been presented, no request is made.

An access to H accepted in the 8 cycles of the freed-entry hold that follows
the free does not set ``host_rsp_hit`` through the freed entry (section 2.1),
and a store there aborts nothing in it, since that move has ended. It keeps H
out of the filter as a candidate, and the store is performed where the
directory maps H after the release, so no later move of H loses it. With
CTRL.retry_disable read as 0, H can be offered again from the retry place
before the hold ends, at the earliest 4 edges after the free. From that offer
edge an access to H meets the new move as in section 6.1, so it sets the hit
flag and a store aborts the new move.

6.3 Loads against a move
------------------------

A load never aborts a move and never holds back an update. A load of H at any
offset up to the promote keeps H out of the filter and sets ``host_rsp_hit``
while the entry is allocated (section 2.1). A load of H accepted at or after the promote edge reads S. A load
of V accepted before the demote edge reads S, and one at or after it reads page
P. A load of H in every cycle does not delay the promote.

6.4 Re-entry of a moving line
-----------------------------

A line offered by the filter cannot enter it again while it is in flight. Every
access accepted from the offer edge is compared with H, a freed entry keeps
matching for 8 cycles, and an insertion at edge e is dropped when its line was
offered at any edge from e-9 to e. When a promote of H is presented, any filter
copy of H is deleted. So each line has at most one move in flight and at most
one filter copy.

6.5 Sketch updates on one word
------------------------------

One access updates one word in each of the four rows, and every row runs alone.
The outcomes for one word of one row are as follows.

==================================================  ===============================================
Case                                                Outcome
==================================================  ===============================================
Updates in consecutive cycles, same or other        both increments apply, the second reads the
counter of the word                                 forward register
Updates two or more cycles apart                    both apply, the second reads the macro
Same counter at 255                                 stays at 255
Update in the cycle after a sweep step of the word  the update reads the forward register
Sweep step on a word in the update pipeline         skipped, the update refreshes the stamp
Update read in the cycle of an epoch advance        written with the older stamp, halved once
                                                    more at its next read
Same line in two consecutive accesses               each counter of the line rises by 2, one
                                                    halving per epoch applies on top
==================================================  ===============================================

6.6 Filter
----------

The filter takes one candidate and makes at most one offer per cycle, and the
move unit takes at most one offer in two cycles. An offer taken at edge f is of
the place that held the highest estimate after edge f-5, and carries the line
held in that place after edge f-2. A line written into that place at edges f-4
to f-2 is offered in its stead. The outcomes are as follows.

================================================  ==================================================
Case                                              Outcome
================================================  ==================================================
Insert of X and offer of X in one cycle           X leaves at the offer, the insert is dropped
Insert of Y and offer of another line in one      Y is held after the edge, and the offer is not
cycle                                             changed by it
Full filter, Y would replace a place written in   Y is dropped
the last four edges
Equal highest estimates at a pick                 the choice is free
Candidate in a cycle in which a promote deletion  the candidate is dropped
or a re-insertion takes the lookup stage
Re-insertion of H and insert of H close together  one copy of H, its estimate is either value
Promote of H and insert of H in one cycle         no copy of H remains (H is in the freed-entry
                                                  hold)
================================================  ==================================================

6.7 Directory port
------------------

The directory cases are as follows.

================================================  ==================================================
Case                                              Outcome
================================================  ==================================================
Release of S and a grant in the same cycle        both take effect, and the grant is not of S
                                                  (section 8)
Grant of S after its release was taken            a new move with S, no link to the old one
Grant accepted at the edge its entry is aborted   the grant is recorded, then released at once
Several entries ready to present an update        one per cycle, order free
Demotes of one page                               one per cycle, order free
Update and host access at the same edge           the update is applied first
================================================  ==================================================

6.8 Media
---------

Resources of the media ports meet as follows.

================================================  ==================================================
Case                                              Outcome
================================================  ==================================================
DRAM read without a free outbound line            never sent
Flash read without a reserved inbound line        never sent
Appending to one page buffer while the other      independent, both go on
streams
Flash read beats during a page program            independent channels, reads keep their order
Flash read beats for an aborted entry             taken into staging and written to its slot,
                                                  which is then released empty
Flash read beats of a read outstanding when the   counted and dropped
DRAM link drops
Staging credits while the DRAM link is down       both read 0, no offer and no staging work
================================================  ==================================================

6.9 Register writes against their use
-------------------------------------

A register write lands at one core edge w, between the last byte of its request
packet and the first byte of its acknowledge. A use registered at edge w sees
the old value, and a use registered at w + 1 or later sees the new value. The
edge of each use is given below.

============================  =========================================================================
Register                      Use and its edge
============================  =========================================================================
CTRL.count, CTRL.store_only   acceptance edge of the access, both bits with the request at edge 0
CTRL.migrate                  offer edge, moves already offered go on
CTRL.retry_disable            one edge before an aborted entry is freed, so an entry freed at w or
                              w + 1 is handled under the old value, one freed at w + 2 or later
                              under the new value, and a line already in the retry place is
                              re-inserted
THRESHOLD                     edge 4 of a candidate, so a compare in the cycle of the write uses the
                              old value
EPOCH_LEN                     every edge, the epoch advances at the first edge where the cycle count
                              reaches the new length, at once if it is already past it
PAGE_TIMER                    every edge, the timer of the open page is not restarted
PAGE_BASE byte 0x0010         loads the page counter, a page opened at edge w takes the old value and
                              the load wins over its advance
SEED                          edge 1 of an access, counts made with the old seed stay in the sketch
EVENT[k] clear                the counter is 0 after w, and an event at w is not counted
EVENT[k] snapshot             holds the count before w, and an event at w is counted in the counter
PEAK_OCC read                 returns the peak before w, and the register then holds the occupancy
                              at w
============================  =========================================================================

Ring requests are handled one at a time, in arrival order. A multi-byte field
passes through mixed values while it is written byte by byte, so software
changes EPOCH_LEN and PAGE_TIMER while the feature is idle or accepts that.


=========================
7 Resets at the Ports
=========================

Each reset may be asserted alone, in any cycle of traffic. Its minimum length
is given in the specification, section 2.4 (25 ``clk_core`` cycles at 1.2 GHz
and 24 at 1.125 GHz, 9 ``clk_dram`` cycles and 6 ``clk_ring`` cycles). The outcome at each port is
given below.

================  ================================================  ================================================
Reset             Its own ports                                     Other ports
================  ================================================  ================================================
``rst_core_n``    host, directory and flash outputs valid 0,        DRAM side takes no new command, keeps a command
                  ``host_req_ready`` and ``dir_grant_ready`` 0,     already presented until it is taken, sends the
                  flash read beats ignored, open moves and pages    4 beats of every write command taken, discards
                  lost                                              read beats still due, ring requests answered
                                                                    with 0x00
``rst_dram_n``    ``dram_cmd_valid`` and ``dram_wdata_valid`` 0,    moves with staging work pending are aborted
                  read beats ignored                                (section 6.2), flash reads outstanding are
                                                                    discarded, no offer until the link is up,
                                                                    other moves wait, host port keeps running
``rst_ring_n``    ``ring_in_ready`` and ``ring_out_valid`` 0,       a register access already seen by the core
                  packets held in the station lost, EVENT[8]        completes, its response is lost
                  cleared
================  ================================================  ================================================

``host_req_ready`` and ``ring_in_ready`` are port registers, so after a reset
ends the first access, or the first ring byte, is accepted at the second edge
after the internal reset of its domain releases. That access is handled like
any other. The sketch reads as zero, so the first access of each word gives a
count of 1. After a DRAM reset the DRAM side sends nothing until both sides are
up, and the staging pointers restart together. Apart from a command already
presented when the DRAM side saw a core reset, the first DRAM command after any
reset belongs to a move offered after the reset, or to a move that was waiting
for a grant or a page during a DRAM reset. Every directory update after a core
reset belongs to a move whose grant was accepted after that reset.


=======================
8 Neighbour Ordering
=======================

The block relies on the neighbours for the rules below. Each rule is needed by
a case of section 6 or 7.

1. An access accepted on the host port before an engine command or update to the
   same location is performed first. A store to H accepted before the offer is in
   flash before the flash read of H, and a store to V accepted before the grant
   is in S before the DRAM read of S.
2. The directory gives exactly one grant per request, in order. It never grants
   a slot that is granted to the block and not yet released or promoted, and it
   applies an update taken at edge p ahead of the host access accepted at p.
3. After a core reset the directory takes back every slot granted to the block
   and not yet released or promoted. The mapping of V changes only if its demote
   was taken.
4. The host, directory and flash neighbours are held in the core reset. The
   flash controller returns no read data and expects no page beats for commands
   accepted before it. The DRAM controller is held in the DRAM reset, and drops
   commands and beats in progress.
5. Flash reads return 4 consecutive beats each, in request order. A page whose
   last beat has been accepted is readable at its page position from then on.
6. DRAM commands are performed in order, and a slot write whose 4 beats have been
   accepted is seen by every later read of that slot.
7. Every neighbour ignores the ports of a domain for the first 4 edges of its
   clock after the reset pin of that domain is asserted.
8. The ring master resends a request whose response did not come back, for
   example after a ring reset.
