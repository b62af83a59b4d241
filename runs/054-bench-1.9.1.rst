Run 054: ring error count faults on the bench of 1.9.1
======================================================

A one-line fault of the ring station's clear term passed every run of the
release 1.9 bench. Run 054 is ``make ring-faults`` at commit 83e8aeb, which
plants it and a second clear fault in copies of the RTL and runs
``reset_ring`` on each, and the same script on a copy of that commit with the
release 1.9 bench. The RTL is that of release 1.9 in every run.

Cause
-----

The fault joins the core term of the clear to the write term with an OR::

    old: assign local_clear = (state_q == EXECUTE) & core_up & local_access & request_write
    new: assign local_clear = (state_q == EXECUTE) & core_up | local_access & request_write

At the block's ports it clears EVENT[8] at every register access that the
station executes while the core is up, a read of byte 0 included once its
byte is sent. It also clears the count for as long as the station holds a
write of byte 0 after the write is done, and after such a write made while the
core is in reset, until the next request for this station arrives. Interface
specification sections 4.2 and 5.3 rule out all three. The bench read byte 0
only right after its errors, and ``check_events`` judged EVENT[8] at the end
of ``reset_ring``, whose ring resets had zeroed the count. With the fault in
a copy of the release 1.9 tree, ``make bench`` passed all 12 runs of
``design.json``.

Fix
---

Commit cbfef10 adds ``ring_error_count_case`` to ``reset_ring``, after the
snapshot case. It reads byte 0 after 23 malformed packets and a THRESHOLD
write and a CTRL read, after a read of byte 0 and 17 more, after a clear and
11 errors in packets that are not requests for this station, and after a
write of byte 0 in core reset and 13 more errors, each against the bench's
count. Commit 83e8aeb adds ``make ring-faults``. It counts a fault as caught
only when the run prints that fault's own message, and the second fault, the
clear without ``core_up``, isolates the check of the write in core reset.

Results
-------

On the bench of release 1.9.1::

    +test=reset_ring at 0.8333 ns
    clean              as expected    BENCH PASS
    clear_any_access   as expected    BENCH FAIL, 5 errors
       ERROR: EVENT[8] byte 0 reads 0 after a THRESHOLD write and a CTRL read, expected 23
       ERROR: EVENT[8] byte 0 reads 17 after a read of it and 17 more errors, expected 40
       ERROR: EVENT[8] byte 0 reads 0 after its clear and 11 errors, expected 11
       ERROR: EVENT[8] ring errors reads 0, the bench counted 20
       ERROR: EVENT[8] byte 0 reads 0 after a write of it in core reset and 13 more errors, expected 33
    clear_in_reset     as expected    BENCH FAIL, 1 errors
       ERROR: EVENT[8] byte 0 reads 13 after a write of it in core reset and 13 more errors, expected 33
    RING FAULTS PASS

On the bench of release 1.9, where the script must fail::

    +test=reset_ring at 0.8333 ns
    clean              as expected    BENCH PASS
    clear_any_access   MISSED         BENCH PASS
    clear_in_reset     MISSED         BENCH PASS
    RING FAULTS FAIL

The fourth message of the first fault comes from ``check_events``, which the
case calls before its core reset and which reads the other event counters
first. All 12 runs pass on the unchanged RTL with the new bench.

The table gives each fault's result on both benches.

=============================================  ================  ================
Fault                                          1.9 bench         1.9.1 bench
=============================================  ================  ================
Clear on every access, and while a write held  all 12 runs pass  ``reset_ring``
                                                                 fails, 5 errors
Clear without ``core_up``                      ``reset_ring``    ``reset_ring``
                                               passes            fails, 1 error
=============================================  ================  ================

Not covered
-----------

The case judges byte 0 alone, at counts below 256, at one seed. It does not
read EVENT[8] while the core is in reset, because that read would end the
held write that the last check looks for, and it sends no malformed request
for this station right after a clear. The read after the core reset waits a
fixed ``core_reset_min_cycles`` for the station's core flag instead of
polling STATUS, so that no other request comes between the write and the
read. The case adds a core reset to ``reset_ring``, which moves the random
traffic of the rest of the run.
