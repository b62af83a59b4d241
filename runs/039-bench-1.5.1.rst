Run 039: corrected testbench at 1.2 GHz
=======================================

The testbench of release 1.5 kept time to 1 ps and ran the 1.2 GHz grade at
834 ps, where ``retry_edge`` missed its aim (design review R37). Run 039 is
the function part of the sign-off on the corrected testbench of commit fc36f5d
(``signoff run --only lock,design,bench,coverage,mutants,gatesim`` on the
synthesized and final netlists of release 1.5, whose RTL and layout are
unchanged), with the period sweep of the retry runs and the planted
retry-disable faults.

Cause
-----

With time kept to 1 fs and nothing else changed, the release 1.5 bench failed
at more periods than 834 ps::

    retry_edge   0.8333  3 errors  retry queue, bit cleared: no first free at w + 0
                                   line 3c60d07721 freed at edge 92758 with retry disable 1 was moved again
                                   retry toggle: EVENT[1] rose by 195 and EVENT[4] by 117, the model counts 194 moves and 117 releases
    retry_edge   0.8888  1 error   retry queue, bit set: no first free at w + 1
    retry_burst  0.8333  1 error   stores in every cycle, retries off: 10 moves of 7e39b83343 seen in the store hit flags, 11 expected
    retry_burst  0.8300  4 errors  hot line 7e39b83343 never requested a slot

The logs showed four faults of the bench, none of the design. A ring write
lands 33 or 34 core edges after its post by the ``clk_ring`` phase, and each
trial took its landing from the trial before, while the aim also moved by
every miss, so the errors cancelled the aim step (R40, R41). The retry toggle's
background traffic reached resident lines that earlier trials had demoted, so
a store could abort one before its fetch and the line was inserted twice for
one flash read, or come back as its own candidate after it was left out (R43).
The stores-in-every-cycle case expected to see in the hit flags a move offered
after the last store (R44), and an epoch halving between the loads of a held
line left it cold (R45). At 800 ps the landing calibration also failed, since
its 40 THRESHOLD probes filled the 16-line filter before w (R42).

Fix
---

Commits 4ec1d16 and 778adce: time kept to 1 fs, the core reset derived from the
period (R46), each CTRL write planned from the ring phase at its post and
checked against the ring edge of its last byte, the THRESHOLD probes placed by
the EVENT[0] relation, the toggle's background on lines still in DRAM, the hit
flags judged for the moves that a store can see, epoch room before the loads
of a held move, the promote beside a release planned from the ``clk_dram`` edge
that takes the last beat (R47), and the hold cases started from the release
delay of the burst cases (R48). Every check of every trial and every attempt
limit stayed as it was. Commit fc36f5d adds ``retry_burst`` at 830 ps and
``retry_edge`` at 834 ps to the second-period runs and removes
``tb/pending`` and ``make bars``.

Sign-off checks
---------------

::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  coverage     3 of 3 items passed
            note: lines: 99.5% by the design's own bench alone, which is what binds at a release
            note: branches: 99.0% by the design's own bench alone, which is what binds at a release
    PASS  bench        17 of 17 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 100.0% by the design's own bench alone, which is what binds at a release

Each run prints ``core period 833.300 ps as simulated, core reset held 25
cycles``, and the bench check found 0.8333 ns applied. The mutant check drew
the same 50 mutants as release 1.5's ``make bars`` (run 037) and killed every
one, 47 caught and 3 hung, with the same verdict for each. By the design bench
alone it kills 27 of 30 and 20 of 20, as before; the three others (a move-unit
enable, a staging macro's read enable and a staging write gate's reset term
held at 1) are caught by the probe build.

Period sweep
------------

``scripts/period_sweep.py`` on the bench of commit 778adce. The attempts are
the trials that each aim used, in the order listed below the table; the first
four of ``retry_burst`` are the freed-entry hold cases, and the fifth the
promote one edge before and after a release, whose first trial has no fitted
relation yet.

===========  ===========  =======  =======================
Period (ps)  Run          Verdict  Attempts
===========  ===========  =======  =======================
800.000      retry_edge   pass     1 1 1 1 1 1 1 1 1 1 1 1
800.000      retry_burst  pass     1 1 1 1 3
830.000      retry_edge   pass     1 1 1 1 1 1 1 1 1 1 1 1
830.000      retry_burst  pass     1 1 1 1 3
833.300      retry_edge   pass     1 1 1 1 1 1 1 1 1 1 1 1
833.300      retry_burst  pass     1 1 1 1 3
834.000      retry_edge   pass     1 1 1 1 1 1 1 1 1 1 1 1
834.000      retry_burst  pass     1 1 1 1 3
850.000      retry_edge   pass     1 1 1 1 1 1 1 1 1 1 1 1
850.000      retry_burst  pass     1 1 1 1 3
870.000      retry_edge   pass     1 1 1 1 1 1 1 1 1 1 1 1
870.000      retry_burst  pass     1 1 1 1 3
888.800      retry_edge   pass     1 1 1 1 1 1 1 1 1 1 1 1
888.800      retry_burst  pass     1 1 1 1 3
900.000      retry_edge   pass     1 1 1 1 1 1 1 1 1 1 1 1
900.000      retry_burst  pass     1 1 1 1 3
===========  ===========  =======  =======================

The ``retry_edge`` aims are the free at an edge with the bit set at w+1, w+0,
w+2 and w+3, the same with the bit cleared, and the retry queue with the bit
set at w+1 and w+0 and cleared at w+1 and w+0. The sweep was also run on the
bench built with retry disable read one edge late, and failed there::

    PERIOD SWEEP FAIL: 8 of 16 runs pass with every aim reached

Planted faults
--------------

``make retry-faults`` at 833.3 ps::

    clean              as expected  BENCH PASS
    retry_read_late    as expected  BENCH FAIL, 6 errors
       ERROR: CTRL write of retry disable 1 landed at edge 36180: line 7e45d0c4f3 freed at edge 36181 was left out
    retry_read_early   as expected  BENCH FAIL, 8 errors
       ERROR: CTRL write of retry disable 1 landed at edge 34845: line 7e2f2254e2 freed at edge 34847 was put back
    RETRY FAULTS PASS

Every error of the late fault is a free at w+1 handled under the new value,
and every error of the early fault a free at w+2 handled under the old value.
Each faulty copy lints with the warnings of the original RTL.

Not run here
------------

The layout, timing, power and physical checks; they are in the clean sign-off
of release 1.5.1 (run 040). ``retry_burst`` passes with retry disable read one
edge late, because its frees are not placed against a CTRL write.
