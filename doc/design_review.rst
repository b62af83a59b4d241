=============================
Kersantite-HME Design Review
=============================

The architecture plan was reviewed before design work by working concrete cases
through it. Findings R1 to R12 come from the first review and R13 to R18 from
the second set of cases. R19 was found by the move protocol model. Each finding
was fixed in the plan or the protocol, and the fix is part of the
specification. R20 to R24 come from the review of CTRL bit 2 (retry disable)
of release 1.2, which worked its cases from the specification and the RTL
patch alone; the move model found no error with the bit as a free choice.
R25 to R29 come from release 1.3, which took the bit into the RTL. R25 to R27
are the places where the bench of release 1.2 found the RTL and the documents
apart, and R28 and R29 were found by the 1.3 bench while its checks were
written from the documents. R30 to R35 come from release 1.4, which gates the
clock pins of the page buffers and staging macros: R30 to R32 from the change
itself, and R33 to R35 from its first layouts. G1 to G5 come from the review of
the 1.2 GHz speed grade (release 1.5), and R36 to R38 from its first runs.
R39 to R48 come from release 1.5.1, which corrects the testbench. Each gives a
check's release 1.5 form, its new form, the failing case that it answers and
why the new form is not weaker. S1 to S5 come from the review of the spare
cells and metal-only changes of release 1.6, and E1 to E4 from the review of
store-only counting, the metal-only change of release 1.7. R49 was found by
the 1.7 bench work, and R50 and R51 in the RTL of release 1.7. Release 1.8
mends all three, and R52 was found in its bench. R53 is a defect of the
request order of release 1.8, and R54 and R55 come from the review of every
count and order of the RTL that followed it. Release 1.9 mends R53 and R54.
R56 is a gap of the bench that a one-line fault of the ring station showed,
closed by the bench of release 1.9.1.
Bench runs are named by their ``+test=NAME``
argument, and the protocol models by their file in ``model/``.

===========
1 Findings
===========

The table lists each finding with its failing case, severity, fix, the test or
run that covers it and its outcome. The bench outcomes are from the bench of the
sign-off command on the RTL of release 1.5.1 at the 1.2 GHz period, in which
every item passes (run 039), and the model outcomes from the runs of the
specification, section 15.
The runs of release 1.2 named in R20 to R23 are merged into ``retry_burst``
and ``retry_edge``, with every check kept. A check marked
"not run" is open, and "fails" means that the run reports an error.

=====  ==============================================  ========  ==============================================  ==============================  ==================================
ID     Failing case                                    Severity  Fix                                             Covered by                      Outcome
=====  ==============================================  ========  ==============================================  ==============================  ==================================
R1     A store to H accepted one edge before the       serious   The directory applies an update ahead of the    ``+test=store_offsets``,        store_offsets passes, pipeline.m
       promote was compared only after the promote               access taken at the same edge. An update is     ``pipeline.m`` under ``make     finds no error in 2,361,511 states
       went out, so H was mapped to a slot without               presented only when no store up to the edge     model``
       the store. The demote had the same gap.                   before matches, by the main compare and a
                                                                 committing-entry comparator on the first stage
                                                                 and the pins. Freed entries keep matching for
                                                                 8 cycles.
R2     After H left the filter, its accesses pushed    serious   Every access is compared with the in-flight     ``+test=reinsert``, ``move.m``  reinsert passes, move.m finds no
       it back in, so it moved a second time, a                  hot lines, and a match keeps the line out of    under ``make model``            error in 3,485,890 states
       second victim was evicted and the first slot              the filter. The freed-entry hold covers
       was orphaned.                                             accesses still in the insertion pipeline.
R3     Two updates to different counters of one word   serious   The forward register holds the whole 64-bit     ``+test=forward``               passes
       in consecutive cycles, with an 8-bit forward,             word and its stamp. Stamps change at the read
       lost one increment or applied a halving twice.            edge, and the sweep skips words in the update
       The sweep raced the same way.                             pipeline.
R4     Two hot lines alternating every cycle kept one  serious   Lazy halving with a 3-bit stamp and a valid     ``+test=starve``,               both pass, at 985 and 1,000
       macro read port busy, so its words were never             bit per word. The sweep only keeps stamps from  ``+test=workload``              accesses per 1,000 cycles
       halved in time and the host stalled 126 cycles            wrapping, and the remaining stall is at most
       in every epoch.                                           132 cycles per row in six epochs.
R5     Inbound staging held each hot line from the     serious   The hot line is read from flash, and inbound    ``+test=migrate``               passes, with 32 entries in flight
       copy until after its page had gone, so only 16            staging reserved, only after the demote. A                                      and 32 lines per page
       moves could be in flight and pages closed at              page then carries up to 32 lines.
       16 lines.
R6     A reset of one clock domain alone reset one     serious   Each reset flag crosses to the other domain,    ``+test=reset_core``,           all four pass
       staging pointer and not the other, so promoted            which aborts moves with staging work and        ``+test=reset_dram``,
       lines were written again and the DRAM side saw            clears its pointer. Both sides leave reset by   ``+test=reset_ring``,
       phantom beats.                                            handshake, and the minimum reset length covers  ``+test=reset_all``
                                                                 the crossing.
R7     The move unit clock gate was closed at          serious   Every clock gate is forced open while its       four-state reset simulation,    random_start passes, four-state
       power-up, so reset never reached its state and            domain is in reset, and the minimum reset       ``+test=random_start``          simulation passes on the RTL and
       a random promote could go out.                            length allows for it.                                                           the final netlist
R8     Four facing pairs of sketch macros in one row   serious   The sketch bank is two tiers of two facing      floorplan-only run, CI          the floorplan placed every macro
       were 135 um wide, overlapped the page buffer              pairs (99.2 x 71.2 um) in the south-west        floorplan check                 and pin, CI floorplan check passes
       columns and left a blocked 5 um strip.                    corner. The page buffers stand on the north
                                                                 edge and the staging column in the north-east
                                                                 corner.
R9     Pair channels of 14 um less two 2 um halos      serious   Channels between macros are at least 18 um      floorplan-only run, rows and    pair channels 30.8 um, 124 rows of
       left 10 um rows, which the rule against rows              wide or closed.                                 blockages per channel           26.8 um each, staging 31.0 um
       under 14 um blocks, so the loop logic moved
       away from its macros.
R10    The counter-loop budget left out OCV on the     minor     The budget is 585 ps, derived step by step in   SS timing with 5% OCV of the    passes, worst loop slack +50.7 ps
       macro and on the clock branches and the 15 ps             the specification, section 10.3, and the RTL    eight loops on the trial        in run 007
       offset tolerance, so it was about 75 ps too               is sized to it.                                 placement
       high.
R11    A schedule fixed in picoseconds holds at one    minor     The schedule is planned at SS, TT and FF, and   offset script at SS, TT and FF  passes, worst error -11.8 ps at FF
       corner only, because offset cells are about               FF hold is estimated with the FF offsets.       on the clock-tree database      in run 007
       half as slow at FF, up to 28 ps off plan.
R12    The unit table summed to 46,900 cells, and the  minor     The table and pin count were corrected, and     cell report of the first        86,183 cells at the freeze, 222,
       south edge needs about 50 pins, not 40.                   the first synthesis replaced them.              synthesis, pin placement log    355, 288 and 71 pins on the west,
                                                                                                                                                 north, east and south edges

R13    A line read in the edges around its offer       serious   The entry is written with H at the offer edge,  ``+test=reinsert``              passes
       could enter the filter again and be promoted a            the insertion stage drops lines offered in the
       second time from stale flash.                             last 8 edges, and a promote deletes any filter
                                                                 copy of H.
R14    An abort freed its entry while media reads      serious   An aborted entry stays in DRAIN until every     ``+test=review``                passes
       were still due, so late data was taken for the            transfer sent for it has finished and its data
       next line in that entry.                                  is discarded, and only then is it freed.
R15    After a DRAM-side reset a victim that had been  serious   The slot is released with V only before the     ``+test=reset_dram``            passes
       demoted was given back its old slot.                      demote, and empty after it.
R16    The plan had no case for a grant of an empty    serious   ``dir_grant_occupied`` marks an empty slot,     ``+test=migrate``,              both pass
       slot, so a move would copy and demote a line              which skips the victim copy, the page and the   ``+test=review``
       that did not exist.                                       demote. A release is op 0 or op 1.
R17    The reset pin reached synchronous-reset flops   serious   The reset synchronizer samples the pin as data  four-state reset simulation,    reset_all passes, four-state
       and gate enables without a clock edge, so the             with plain flops, so the internal reset         ``+test=reset_all``, timing of  simulation passes on the RTL and
       first edge after it was untimed.                          changes only after an edge and is timed. The    the synchronized reset nets     the final netlist, slack passes
                                                                 minimum length counts those edges.
R18    A load of H in every cycle held back its        serious   Only stores hold back an update or abort a      ``+test=review``                passes
       promote for as long as the loads went on.                 move. Loads matching H only keep H out of the
                                                                 filter.
R19    A DRAM-side reset dropped a hot fetch without   serious   At ``media_flush`` the flash interface counts   ``+test=reset_dram``,           reset_dram passes, move.m finds no
       a done, but its flash read still returned with            every flash read then outstanding and drops     ``move.m`` under ``make         error and fails in 744 states with
       the entry's tag. After the entry was freed and            its beats, so the entry can be freed at once.   model``                         the fix removed
       reused, the old data was written to the new
       slot and promoted.
R20    A CTRL write that clears the bit at edge w,     serious   The bit is read one edge before the free, and   ``+test=retry_edge``            passes on the patched copy
       with an entry freed at w + 1: the documents               both documents now say that an entry freed at
       said its line goes back, but the bit read at w            w or w + 1 is handled under the old value.
       was still 1, so it stays out and EVENT[1] does
       not count.
R21    Stores to H in every cycle with the bit set:    serious   None in the design, since the rule asked for    ``+test=retry_burst``           passes, EVENT[1] and EVENT[4]
       H is left out at the free but re-enters as a              is re-entry through the line's own estimate.                                    exact; the limit stays open
       candidate about 14 edges later with estimate              Specification, section 6.5, states the limit
       255, and is offered and aborted again. A                  and that only CTRL.migrate at 0 stops the
       higher THRESHOLD cannot help, since the                   retries of a line under such a burst.
       counters saturate.
R22    The retry table promised re-entry at the        minor     The row states that H comes back under the      ``+test=retry_burst``           passes
       first hot access after the hold, but a                    candidate rules, at the earliest with that
       promote deletion, a queued retry or the                   access.
       victim rule can drop that candidate.
R23    Sections 5.2 and the interface's 6.2 said       minor     Both refer to the read one edge before the      ``+test=retry_toggle``          passes
       "unless the bit is 1" without the edge, so a              free.
       bit set during a long drain was open to two
       readings.
R24    The move model's list of what it leaves out     minor     The list names CTRL.retry_disable as held in    ``move.m`` under ``make         no error in 3,485,890 states, the
       named the registers, while the model holds                the model.                                      model``                         new cover hit
       the bit.
R25    A CTRL write landing at edge w that sets or     minor     The documents are kept and the RTL follows      ``+test=retry_edge``            passes; the RTL that took the bit
       clears CTRL.count: the access accepted at w               them. CTRL.count is registered with the                                         at edge 1 fails with 34 errors
       was counted under the new value, while the                request at edge 0 (specification, section 3).
       specification and the interface specification
       say that a use registered at w sees the old
       value.
R26    A store or load of H in the freed-entry hold    minor     No hit flag in the hold, as the interface       ``+test=retry_burst``, a store  passes; a copy whose hold sets the
       after an abort: decision 3 of the models said             specification, section 2.1, states, since the   and a load in every cycle of    flag fails with 36 errors
       it sets the hit flag, the interface                       requirements ask for the hit of a moving line.  the hold
       specification that it does not.                           Decision 3 and the load rule now say so.
R27    The retry queue's second place was never        minor     The RTL keeps one place. The commit stage       ``pipeline.m`` under ``make     no error in 2,361,511 states,
       reached: the commit stage frees at most one               presents one release or promote a cycle, so a   model``, the probe bench's      overflow found in 84,797 and
       entry a cycle, so the cells of the second                 retry always leaves the place in the next       ``retry_burst``, and            109,638 states with planted bugs;
       place served nothing.                                     cycle.                                          ``+test=retry_burst``           the probe fails on a copy that
                                                                                                                                                 blocks the place one cycle
R28    With the bit at 0 an aborted line is offered    minor     The interface specification, section 6.2, says  ``+test=retry_burst``           passes
       again from the retry place 7 edges after its              that an access from the new offer edge meets
       free, inside the 8-cycle hold, and a store in             the new move.
       the last cycle of the hold aborts that new
       move, which the 1.3 text of the hold rule
       denied.
R29    A clear or snapshot of EVENT[0] landing at w    minor     The interface specification, section 5.3,       ``+test=retry_edge``            passes
       misses the accesses accepted at w - 2 and                 gives the edge: an access accepted at edge a
       w - 1, which the documents did not say.                   counts at edge a + 2.
R30    A media macro clock gate closed in a cycle in   serious   Each gate is enabled by its own port's enable   every design run, and planted   passes; a page gate one cycle
       which its port is used: a page buffer or                  in the same cycle (specification, section 8),   faults by ``gate_faults.sh``    late, a staging write gate opened
       staging access is lost, and a victim or hot               so the macro sees an edge exactly when it is                                    by the read enable and a staging
       line reaches its page or slot with a wrong or             read or written.                                                                read gate one cycle late each fail
       stale beat.                                                                                                                               all 12 design runs (201 to 2,263
                                                                                                                                                 errors)
R31    A media gate open in cycles without an access   minor     The gate probes                                 the probe build's three runs,   pass; a page gate and a staging
       costs only power, so the design bench cannot              (``tests/probes/khme_gate_probes.sv``) flag     with the gate probes            read gate held open each fail all
       see it, and a mutant that holds a gate open               every media clock edge without its enable, out                                  three runs
       would survive there.                                      of reset and with ``scan_en`` at 0, and fail
                                                                 when a probe is not bound or a pin sees no
                                                                 access.
R32    A media gate adds its delay to a leaf that      serious   The gate stands in the leaf beside its pin, in  the clock check by sink at SS,  passes on run 031, worst sink -8.2
       must arrive 40 ps before the registers, and               the SLVT flavour (14 ps at SS). The tap search  TT and FF                       / -7.6 / -8.1 ps at SS / TT / FF
       the farthest staging leaves already tapped the            allows 15 ps for it, a rebuilt trunk that
       top of the tree in release 1.3.                           lands late moves up again, and a leaf takes or
                                                                 gives back a delay cell only where that lowers
                                                                 its error.
R33    Run 027: global-route repair buffered a leaf    serious   The gate moves to its leaf when the leaf is     the clock check by sink         passes on runs 028 to 031
       gate's output as a long wire, since the gate              built, and its output net is held from repair.
       had been legalized 16 um from its leaf, which
       put the staging write clock of ``u_in_ram1``
       +17.4 ps off plan.
R34    Run 027: a hold cell of the shift-mode ECO      serious   A third ECO pass repairs the flow mode after    sign-off slack and electrical   pass on runs 028 to 031
       pass on the flash write-ready input cost a                the shift pass, and the flow passes repair
       functional path 11 ps (-6.5 ps at sign-off),              slew 10% inside the limit.
       and six data pins reached 342 ps of slew
       against 320 ps.
R35    Runs 028 and 029: with the gates, five media    serious   A trunk that starts on a net of the leaves'     the cell check's clock-pin      passes on runs 030 and 031, worst
       trunks start on the ``clk_core`` pin's buffer             own cells starts with a repeater of half the    slew                            clock pin 30.4 ps on the clk_dram
       beside the four sketch gate trunks, and twelve            input, and the leaf gate is an ICGx2. The ECO                                   pin net
       clock pins reached 35.4 ps of slew against 32             judges the clock pins again after sizing, and
       ps; one pin at the end of a long tree net                 a strongest driver whose pins stay slow gets a
       stayed at 34.2 ps.                                        copy beside it.
G1     At 833.3 ps the counter loop has 531.7 ps for   serious   The schedule is derived again for 833.3 ps      the loop of all eight sketch    run 035 at +40 ps: 354.5 ps with
       logic after OCV against the 584.6 ps to which             before the layout that judges it                macros at SS on the placed and  the driver (miss); at +25 ps:
       the RTL is sized, and a later write clock to              (specification, section 16.3), with insertion   routed layout (``make           344.6 ps, loops met (runs 036 and
       win it back would break the 350 ps insertion              counted from the pin with its driver and the    path-classes``), the clock      037); 351.3 ps if the latest write
       limit: the latest sink was a sketch write leaf            full 15 ps late miss allowed: the write plan    check by sink with the driver   clock were at the full miss
       at 334.4 ps with the pin's driver, and 15 ps              goes to +25 ps, the read plan stays at -60 ps.
       late of a +40 ps plan reaches 347 to 353 ps.              The loops meet without a later plan.
G2     The frozen outline holds the floorplan to 56%   serious   An area budget of 12,075 um2 of synthesized     the cell check's utilization    11,811.9 um2, 56.17% (runs 033,
       plus or minus 1% of the core, so the                      cells, with speed taken first from              at the floorplan on every       035 and 037)
       synthesized cells may grow only from 11,787 to            threshold-voltage swaps and sizing in the       build of the grade
       about 12,075 um2, while precomputed loop logic            layout, and the area of every RTL change
       or upsizing at the faster clock would add                 recorded. No RTL change was needed.
       more.
G3     The minimum core reset is derived from the      minor     The minimum is derived again per grade          ``+test=reset_core`` at 833.3   bench passes at both periods with
       period: 25 ``clk_core`` cycles (20.8 ns) at               (specification, sections 2.4 and 16.6) and      and 830 ps, the four-state      25 cycles (run 039); the reset
       833.3 ps, while the notes gave 24 cycles.                 stated for each grade in the integration        reset check at 834 ps           check passes with 25 (run 037)
                                                                 notes. The bench of release 1.5 held the core
                                                                 reset 24 cycles at every period, and the bench
                                                                 now derives it from its period (R46).
G4     Paths into the early-clocked sinks (sketch      minor     The baseline record lists every class, these    ``make path-classes`` on the    clock-gate enables +49.8 ps,
       read address and enable, clock-gate enables,              included, before any plan is set.               baseline, record of run 033     sketch read address and enable
       media macro inputs) lose the same 55.5 ps and                                                                                             +151.9 ps, media macro inputs
       were missing from the plan's slack table.                                                                                                 +176.5 ps at SS, routed (run 033)
G5     At 833.3 ps against 1,250 ps the core and DRAM  minor     The crossing runs (workload, migrate, forward   the extra bench at 830 ps in    all six runs pass (runs 034, 035
       clocks meet every 2.5 ns, so the bench sees               and the three resets) run again at 830 ps,      coverage and mutants (``make    and 037)
       few phase relations between them.                         where the phase moves 10 ps every 2.5 ns, as    bars``)
                                                                 an extra bench of the sign-off configuration.
R36    The shift-mode ECO pass of release 1.4 found    minor     The shift pass repairs hold only when an        sign-off slack and hold in      no shift-pass cells from run 034
       no hold miss and still padded endpoints that              endpoint misses the margin, and the recheck     both modes                      on; hold +10.7 ps at FF, setup
       met hold, two cells on the flash write-ready              pass pads in the flow mode as before.                                           +16.4 ps at SS (run 037)
       input, which then carried the worst functional
       path (+11.4 ps).
R37    The bench of release 1.5 kept time to 1 ps, so  minor     None in the design, which applies retry         ``+test=retry_edge`` at 833.3   passes at every period from 800 to
       833.3 ps ran at 834 ps. There a ring register             disable correctly at every offset reached.      and 834 ps, period sweep        900 ps (run 039)
       write lands 33 or 34 core edges after its post            Release 1.5 listed the run in ``tb/pending``,
       by the ``clk_ring`` phase, ``retry_edge``'s               and the bench of release 1.5.1 corrects it
       aiming loop did not land a free at w+1 in six             (R39 to R43).
       attempts, and its toggle check counted one
       re-insertion that the specification (section
       6.5) allows as a miss.
R38    Run 035: the clock check counted insertion      serious   The clock check judges insertion with the       the clock check by sink at SS,  344.6 ps at SS with the driver
       from the clock pin without the pin's 11.8 ps              driver, and the write plan moves to +25 ps      TT and FF                       (runs 036 and 037)
       driver, as release 1.4 did, and passed at                 (G1).
       342.7 ps, while the grade's limit counts the
       driver: 354.5 ps against 350 ps, at a sketch
       write clock 9.3 ps late of +40 ps. The
       register tree was one level deeper than in
       release 1.4.
R39    The bench kept time to 1 ps, so the 833.3 ps    minor     Release 1.5: half periods rounded to 1 ps.      every bench run;                all pass at 833.3 ps and 834 ps
       grade ran at 834 ps and no run saw the grade's            Now: time kept to 1 fs, every half period       ``+test=retry_edge`` at 834 ps  (run 039)
       own period.                                               exact, and each run prints the period as        among the second-period runs
                                                                 simulated. Not weaker: every run moves to the
                                                                 exact period, and 834 ps stays as a run of its
                                                                 own.
R40    At 834 ps a CTRL write lands 33 or 34 edges     minor     Release 1.5: landing planned as the post plus   ``+test=retry_edge`` (free at   every offset in one trial at all
       after its post by the ``clk_ring`` phase.                 the last trial's delay. Now: planned from the   an edge, retry queue,           eight periods (run 039)
       ``retry_edge`` took each trial's landing from             ring phase at the post and the calibrated       CTRL.count), period sweep,
       the trial before, so its error changed sign               relation to the ring edge of the last byte,     ``make retry-faults``
       every trial and no free landed at w+1 within              and checked against that byte before the
       six trials.                                               release. Not weaker: a trial is still judged
                                                                 only by the w that its probes show, with the
                                                                 same checks and six trials.
R41    After each miss ``retry_edge`` moved its aim    minor     Release 1.5: aim moved by each miss. Now:       ``+test=retry_edge``, period    as R40
       by one and also measured the release delay                every trial aims at its target from its own     sweep
       again, so one error was corrected twice and               landing plan and the release or park delay
       the aim swung past its target.                            last measured. Not weaker: the targets, the
                                                                 limit of six trials and the checks of each
                                                                 trial are unchanged.
R42    At 800 ps the THRESHOLD trials put 40 probes    minor     Release 1.5: 40 probes from the post. Now: the  calibration of                  one relation at all eight periods
       from 8 edges after the post, w fell after the             EVENT[0] trials run first, and 16 THRESHOLD     ``+test=retry_edge``, period    (run 039)
       16-line filter had filled, and two of six                 probes start 8 edges before the landing that    sweep
       trials read w one edge early, so the                      their relation gives. Not weaker: both kinds
       calibration found no relation.                            must still fit one ring-edge count, six trials
                                                                 each.
R43    At 833.3 ps the retry toggle's background       minor     Release 1.5: background on all 64 resident      ``+test=retry_edge`` (retry     passes at all eight periods (run
       traffic reached lines that earlier trials had             lines. Now: only on lines still held in DRAM    toggle)                         039)
       demoted. A store aborted one before its fetch,            (39 to 55 of 64 in run 039), and an error
       so it was inserted twice for one flash read               below 16. Not weaker: one insert per flash
       (EVENT[1] 195 against 194 moves), and a line              read and one release per abort stay exact, and
       left out came back as its own candidate and               every free is judged by the bit read at it.
       moved again, both as section 6.5 of the
       specification allows.
R44    In ``retry_burst``, stores in every cycle with  minor     Release 1.5: moves in the hit flags equal to    ``+test=retry_burst``           passes at all eight periods (run
       retries off at 833.3 ps, the last insertion               the inserts. Now: equal to the moves offered                                    039)
       was offered after the last store, so no store             at or before the last store. Not weaker:
       saw its hit flag: 10 moves in the flags                   EVENT[1] and EVENT[4] stay exact, the promote
       against 11 expected, with EVENT[1] at 11,                 must follow from more inserts than aborts, and
       EVENT[4] at 10 and the line promoted, as the              the start edge of every move seen is checked.
       model gives.
R45    At 830 ps an epoch halving fell between the     minor     Release 1.5: loads at once. Now: the loads of   ``+test=retry_burst``,          passes at 830 ps (run 039)
       loads that make a held line hot, so it stayed             a held or parked move wait for 40 edges of      ``+test=retry_edge`` (retry
       cold and never requested a slot                           epoch room. Not weaker: only the start of a     queue)
       (``retry_burst``, stores in every cycle and               case moves.
       the freed-entry hold).
R46    The bench held the core reset 24 cycles at      minor     Release 1.5: 24 cycles. Now: derived from the   ``+test=reset_core``,           pass at 833.3 ps and 830 ps (run
       every period, one short of the 25 that section            period of the run by the count of section 2.4   ``+test=reset_ring`` (all       039)
       2.4 derives for 833.3 ps (G3).                            (25 cycles at 833.3 ps and 830 ps, 24 at 888.8  pins), ``+test=random_start``
                                                                 ps). Not weaker: the minimum-length runs test
                                                                 the stated figure of each grade.
R47    ``retry_burst`` placed the store beside a       minor     Release 1.5: store from the last promote        ``+test=retry_burst``, period   both offsets in three trials at
       promote from the promote delay of the trial               delay. Now: the DRAM edge that takes the last   sweep                           all eight periods (run 039)
       before, which moves by one edge with the                  beat is planned from the clock edge times, and
       ``clk_dram`` phase at the beat release, so at             the promote from the relation to that edge
       830 ps it used all 8 of its trials.                       that the earlier trials fit. Not weaker: both
                                                                 offsets, the limit of eight trials and every
                                                                 check of a trial are unchanged.
R48    The freed-entry hold cases started from no      minor     Release 1.5: release delay from the hold case   ``+test=retry_burst``, period   each case in one trial at all
       measured release delay, so the first case                 before. Now: from the burst cases, which        sweep                           eight periods (run 039)
       always missed its aim once.                               release a held move the same way. Not weaker:
                                                                 the limit of three trials and the checks are
                                                                 unchanged.
S1     Release 1.6 builds the tree again, and          serious   The write plan is derived again before the      the clock check by sink at SS,  the tree came out a level
       rebuilds at this grade added a level (13.5 ps,            first layout with spares (specification,        TT and FF with the pin's        shallower: 309.6 ps, worst sink
       runs 035 and 036). With the +25 ps write plan             section 17.2): +10 / +6 / +4 ps at SS / TT /    driver, on every build of 1.6   +8.4 ps, loops +54.3 ps (runs 042,
       the latest write clock would reach about 344.6            FF, so one more level and the full 15 ps late   and on the trial                043); trial: trial passes at SS,
       + 13.5 = 358 ps against the 350 ps limit.                 miss fit under 350 ps with the pin's driver.                                    TT and FF (run 044)
                                                                 The loop pays 15 ps.
S2     A new synthesis of changed RTL built the move   serious   Synthesis keeps the boundary of each unit and   the trial's equiv against the   every register proved, nothing
       unit's offer counts differently, and equiv                builds each once with the ports of its text,    patched RTL synthesized with    undecided (run 044); the 17
       stopped undecided on ``u_move.offer_open_q``,             holding the base run's port times; the offer-   the base port times; ``make     untouched unit modules come out
       which the change did not touch (runs 017 to               count logic is the module ``khme_move_offer``.  trial-compare``                 identical
       020).                                                     The filter and the ring station stay flat
                                                                 (specification, section 17.3).
S3     A spare flop of clk_core beside the ring        minor     Each spare flop takes the clock of the          the spare table by clock        132 clk_core, 6 clk_dram, 2
       station, the DRAM strip or a staging channel              registers around it, each staging group has     (specification, section 17.1);  clk_ring flops (run 043); trial
       would make an unlisted crossing for a fix that            one clk_core and one clk_dram flop, and the     the trial's crossings check     crossings pass, flag on a clk_core
       takes the nearest flop.                                   change script takes a flop only on the clock                                    spare (run 044)
                                                                 of the logic that it joins.
S4     A used spare flop keeps its ``spare_`` name,    minor     The scan, cell and hold-buffer checks leave a   self-tests of the checks with   self-tests fail on each planted
       so checks that skip ``spare_*`` would pass a              spare out only while every input but its clock  planted spares; the trial's     fault (2a941da); the trial's flop
       used flop that was never spliced into a chain             is on its own group's tie net, and print how    flop through the chain check    spliced into chain 8 (854 flops),
       or whose SE stayed tied.                                  many they left out.                             and the scan shift simulation   chain check and scan shift pass
                                                                                                                                                 (run 044)
S5     Two scan flops alone take 0.73 um2, so a group  minor     The plan states 1.6 to 1.9 um2 a group, at      utilization at floorplan and    1.895 um2 a group, 132.7 um2,
       is 1.6 to 1.9 um2, not 1.5, and 70 groups                 most 135 um2 and about 0.25 mW.                 the workload's power on the     56.59% at the floorplan; 78.38 mW,
       reach 133 um2; about 140 flops clocked every                                                              first build with spares         +0.24 mW on run 040 (runs 042,
       cycle cost about 0.25 mW, not 0.08 mW.                                                                                                    043)
E1     With the gate after the count register,         serious   The gate sits ahead of the count register and   landing-edge cases of the       pass; fail on the 1.6 RTL and on
       CTRL.count is used at the acceptance edge and             takes the store bit from the host request       patched ``retry_edge`` on the   the bit taken one edge late;
       store_only one edge later. CTRL at 0x0B and a             pins, so both bits share the acceptance edge    RTL and both netlists; host     +130.8 ps at SS (runs 046, 047)
       write of 0x01 landing at the edge of a load's             and one row of the use-edge table               input slack through the gate
       acceptance: the load counts under neither                 (specification, section 18.1).
       value.
E2     The bench writes 0xF8 to 0xFF and 0xFF to CTRL  serious   The bench's reserved-bit checks read bits 7:4,  every run of the bench on the   every run passes (runs 047, 049);
       and expects bits 7:3 to read 0. On the changed            and bit 3 is in the model's CTRL mask and       RTL and both netlists           the 1.6 bench fails ``reset_ring``
       RTL bit 3 reads back 1 (17 errors), and the               counting rule. The integration notes warn that                                  on the 1.7 RTL (run 046)
       writes turn the mode on mid-run.                          0xFF turns the mode on.
E3     The test for the surviving offer-count mutant   serious   Release 1.7 carried the bit's tests, the E2     the lock and the mutant check   lock passes; mutant 16 caught in
       in ``tb/`` would fail the lock, or leave the              fix and the mutant's test in                                                    ``migrate``, 27 of 30 by the
       release judged by an unlocked bench.                      ``eco/store_only/tb.patch`` while ``tb/``                                       design bench (runs 047, 049)
                                                                 stayed locked. From release 1.8 they are in
                                                                 ``tb/``, which has left the lock.
E4     The trial's M1 exceptions needed base nets      serious   The exceptions are the change's own nets and    the change's ``frozen`` check   frozen 10 of 10 with 13 base nets;
       beside its own (tie nets, tapped nets), and               the base nets that the change script lists as   and                             the script fails on a planted name
       the store-only change moves V1 vias on more               routed again whose V1 vias change, and those    ``scripts/frozen_except.py``    (runs 046, 047)
       (splice, scan enable, read-back).                         alone, renewed with the change file.
R49    Found while the offer-count mutant's test was   minor     Release 1.8: an entry in COPY_START holds its   ``+test=migrate`` (40 hot       PEAK_OCC 16 at every spacing; 17
       written: an entry stopped holding its outbound            reserve until staging accepts its copy          lines at spacings of 2 to 5     at every spacing on the 1.7 RTL
       line in reserve when it started its victim                command, aborted or not (specification,         edges with every DRAM read      (run 049)
       copy, two or more edges before staging took               section 5.2).                                   held)
       the line, so one offer could be taken that the
       rule of section 5.2 forbids. With every victim
       copy held, PEAK_OCC read 17 where 16 is the
       most.
R50    A DRAM reset whose pin reached the              serious   Release 1.8: the write done passes four flops,  ``+test=reset_dram``            every move aborted and released
       synchronizer late cleared the DRAM side after             so a beat taken at or after the controller's    (controller reset one and two   empty; promotes on the 1.7 RTL
       the write done of a last beat that the                    first ignoring edge reaches the pointer no      edges ahead of the pin, four    and, with the pin two edges late,
       controller had dropped had stepped the inbound            earlier than the reset, for a pin up to one     core phases each); the model's  on three flops (run 049)
       pointer. The core saw the step with both link             period late that also takes an edge to resolve  promote check in every run
       flags high and promoted H to a slot without               (specification, section 2.3).
       its data.
R51    The victim line of an aborted move still set    minor     Release 1.8: the victim term of the hit flag    ``+test=store_offsets`` (20     no hit from two edges after the
       ``host_rsp_hit`` while the entry drained,                 is masked by the entry's aborted bit. The       loads of V after the abort      store; every judged load hits on
       against the rule of the interface                         store check keeps the unmasked term, so a       with the victim copy held) and  the 1.7 RTL (run 049)
       specification, section 2.1. A store to V                  store to V still holds back the release with    the model's hit check in every
       aborted the move, and 17 later loads of V hit.            V.                                              run
R52    With the 1.8 RTL's timing, the first 12         minor     The calibration takes 12 more trials while      ``+test=retry_edge`` at 834     passes at both; fails at 834 ps
       landing trials of ``retry_edge`` at 834 ps                more than one relation fits, up to 48. At 834   and 833.3 ps                    with the old calibration (runs
       fitted two relations between a register                   ps 36 trials leave one. Where the trials never                                  049, 050)
       access's last ring byte and its landing edge              tell them apart, as at 833.3 ps, the fewest
       (1 ring edge and 8 core edges, 2 and 3),                  ring edges is kept as before, and each landing
       because every ring period that they spanned               planned from it is still checked against its
       held 5 core edges. The bench kept the fewest              effect.
       ring edges, the wrong one, and judged later
       landings one edge off (24 errors).
R53    The directory held the grant of A while B       serious   Release 1.9: each allocated entry holds a       ``+test=reinsert`` (held        B then D requested and moved,
       waited for its request, and 63 offers were                rank, the number of entries in the order        grant, waiting entry, 63        OCCUPANCY 0; on the 1.8 RTL one
       aborted by a store before their request. Each             allocated before it. An entry that stops        offers aborted before their     request where two are due, D at
       left a dead ticket of the 6-bit request order             waiting leaves the order and the ranks above    request, a last entry)          flash home, OCCUPANCY 1 (run 051)
       behind B, so the next entry D took B's ticket.            it step down, so any number of aborts leaves
       After the grant of A, B was requested and D               the others in turn (specification, section
       never was: OCCUPANCY stayed at 1 and loads of             6.1).
       D hit (interface specification, section 2.2).
R54    Found by the review of every count of the RTL   serious   Release 1.9: a hot fetch waits while 63 reads   ``+test=reset_dram`` (16        every line promoted, OCCUPANCY 0,
       that R53 led to. Each DRAM reset marks the                are out, discarded ones included, so neither    lines, reads of 8,000 cycles,   at most 63 reads out; on the 1.8
       flash reads then out as discarded and frees               count wraps (specification, section 6.4;        three DRAM resets, one after    RTL 16 moves never end (run 051)
       their entries, whose lines are fetched again              interface specification, section 3.1).          each batch of 16 reads)
       after link-up. Three resets within one flash
       read latency put 64 reads out, the 6-bit count
       wrapped to 0, every later beat was ignored and
       16 entries waited in FETCH for ever.
R55    Found by the same review. While PAGE_TIMER is   minor     Open, not mended in release 1.9, because the    not covered: a bench run        not run
       0 the timer of an open page with a line in it             timer does not depend on aborted or freed       cannot reach 2^32 cycles
       keeps counting, and after 2^32 cycles (3.6 s)             entries. The comment over the timer in the
       it wraps. A write of PAGE_TIMER then closes               RTL, that it reaches any PAGE_TIMER value
       the page up to 2^32 cycles late, against                  before it could wrap, holds only while
       section 7 and the interface specification,                PAGE_TIMER is not 0.
       section 6.9.
R56    The bench judged EVENT[8] only right after its  minor     Release 1.9.1: the bench checks byte 0 after a  ``+test=reset_ring`` (23, 17,   passes; fails at all four checks
       errors and at the end of ``reset_ring``, whose            THRESHOLD write and a CTRL read, after a read   11 and 13 malformed packets)    with that clear term, and at the
       ring resets had zeroed it. A clear on every               of byte 0 and more errors, after a clear and                                    last alone with only ``core_up``
       register access that the station executes with            errors in packets for other stations, and                                       dropped from the term (run 054)
       the core up, and on a held write of byte 0                after a write of byte 0 in core reset and more
       after it is done or made in core reset, passed            errors.
       every run (interface specification, sections
       4.2 and 5.3).
=====  ==============================================  ========  ==============================================  ==============================  ==================================

=================
2 Open Outcomes
=================

Every bench run passes on the RTL and on both netlists at the 1.2 GHz period
(run 039). The physical outcomes of R7 to R11 and R17 are those of the sign-off
runs recorded in ``runs/``.
