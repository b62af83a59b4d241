=============================
Kersantite-HME Design Review
=============================

The architecture plan was reviewed before design work by working concrete cases
through it. Findings R1 to R12 come from the first review and R13 to R18 from
the second set of cases. Each finding was fixed in the plan, and the fix is part
of the specification. Bench runs are named by their ``+test=NAME`` argument,
and physical runs by the run whose record in ``runs/`` holds the result.

===========
1 Findings
===========

The table lists each finding with its failing case, severity, fix and the test
or run that covers it.

=====  ==============================================  ========  ==============================================  ==============================  =========
ID     Failing case                                    Severity  Fix                                             Covered by                      Outcome
=====  ==============================================  ========  ==============================================  ==============================  =========
R1     A store to H accepted one edge before the       serious   The directory applies an update ahead of the    ``+test=store_offsets``,        to be run
       promote was compared only after the promote               access taken at the same edge. An update is     pipeline model under ``make
       went out, so H was mapped to a slot without               presented only when no store up to the edge     model``
       the store. The demote had the same gap.                   before matches, by the main compare and a
                                                                 committing-entry comparator on the first stage
                                                                 and the pins. Freed entries keep matching for
                                                                 8 cycles.
R2     After H left the filter, its accesses pushed    serious   Every access is compared with the in-flight     ``+test=reinsert``, protocol    to be run
       it back in, so it moved a second time, a                  hot lines, and a match keeps the line out of    model under ``make model``
       second victim was evicted and the first slot              the filter. The freed-entry hold covers
       was orphaned.                                             accesses still in the insertion pipeline.
R3     Two updates to different counters of one word   serious   The forward register holds the whole 64-bit     ``+test=forward``               to be run
       in consecutive cycles, with an 8-bit forward,             word and its stamp. Stamps change at the read
       lost one increment or applied a halving twice.            edge, and the sweep skips words in the update
       The sweep raced the same way.                             pipeline.
R4     Two hot lines alternating every cycle kept one  serious   Lazy halving with a 3-bit stamp and a valid     ``+test=starve``,               to be run
       macro read port busy, so its words were never             bit per word. The sweep only keeps stamps from  ``+test=workload``
       halved in time and the host stalled 126 cycles            wrapping, and the remaining stall is at most
       in every epoch.                                           132 cycles per row in six epochs.
R5     Inbound staging held each hot line from the     serious   The hot line is read from flash, and inbound    ``+test=migrate``               to be run
       copy until after its page had gone, so only 16            staging reserved, only after the demote. A
       moves could be in flight and pages closed at              page then carries up to 32 lines.
       16 lines.
R6     A reset of one clock domain alone reset one     serious   Each reset flag crosses to the other domain,    ``+test=reset_core``,           to be run
       staging pointer and not the other, so promoted            which aborts moves with staging work and        ``+test=reset_dram``,
       lines were written again and the DRAM side saw            clears its pointer. Both sides leave reset by   ``+test=reset_ring``,
       phantom beats.                                            handshake, and the minimum reset length covers  ``+test=reset_all``
                                                                 the crossing.
R7     The move unit clock gate was closed at          serious   Every clock gate is forced open while its       four-state reset simulation,    to be run
       power-up, so reset never reached its state and            domain is in reset, and the minimum reset       ``+test=random_start``
       a random promote could go out.                            length allows for it.
R8     Four facing pairs of sketch macros in one row   serious   The sketch bank is two tiers of two facing      floorplan-only run, CI          to be run
       were 135 um wide, overlapped the page buffer              pairs (73.4 x 71.2 um) in the south-west        floorplan check
       columns and left a blocked 5 um strip.                    quarter, and the media group holds the east
                                                                 half.
R9     Pair channels of 14 um less two 2 um halos      serious   Channels between macros are at least 18 um      floorplan-only run, rows and    to be run
       left 10 um rows, which the rule against rows              wide or closed.                                 blockages per channel
       under 14 um blocks, so the loop logic moved
       away from its macros.
R10    The counter-loop budget left out OCV on the     minor     The budget is 585 ps, derived step by step in   SS timing with 5% OCV of the    to be run
       macro and on the clock branches and the 15 ps             the specification, section 10.3, and the RTL    eight loops on the trial
       offset tolerance, so it was about 75 ps too               is sized to it.                                 placement
       high.
R11    A schedule fixed in picoseconds holds at one    minor     The schedule is planned at SS, TT and FF, and   offset script at SS, TT and FF  to be run
       corner only, because offset cells are about               FF hold is estimated with the FF offsets.       on the clock-tree database
       half as slow at FF, up to 28 ps off plan.
R12    The unit table summed to 46,900 cells, and the  minor     The table and pin count were corrected, and     cell report of the first        to be run
       south edge needs about 50 pins, not 40.                   the first synthesis replaces them.              synthesis, pin placement log
R13    A line read in the edges around its offer       serious   The entry is written with H at the offer edge,  ``+test=reinsert``              to be run
       could enter the filter again and be promoted a            the insertion stage drops lines offered in the
       second time from stale flash.                             last 8 edges, and a promote deletes any filter
                                                                 copy of H.
R14    An abort freed its entry while media reads      serious   An aborted entry stays in DRAIN until every     ``+test=review``                to be run
       were still due, so late data was taken for the            transfer sent for it has finished and its data
       next line in that entry.                                  is discarded, and only then is it freed.
R15    After a DRAM-side reset a victim that had been  serious   The slot is released with V only before the     ``+test=reset_dram``            to be run
       demoted was given back its old slot.                      demote, and empty after it.
R16    The plan had no case for a grant of an empty    serious   ``dir_grant_occupied`` marks an empty slot,     ``+test=migrate``,              to be run
       slot, so a move would copy and demote a line              which skips the victim copy, the page and the   ``+test=review``
       that did not exist.                                       demote. A release is op 0 or op 1.
R17    The reset pin reached synchronous-reset flops   serious   The reset synchronizer samples the pin as data  four-state reset simulation,    to be run
       and gate enables without a clock edge, so the             with plain flops, so the internal reset         ``+test=reset_all``, timing of
       first edge after it was untimed.                          changes only after an edge and is timed. The    the synchronized reset nets
                                                                 minimum length counts those edges.
R18    A load of H in every cycle held back its        serious   Only stores hold back an update or abort a      ``+test=review``                to be run
       promote for as long as the loads went on.                 move. Loads matching H only keep H out of the
                                                                 filter.
=====  ==============================================  ========  ==============================================  ==============================  =========
