# Kersantite-HME

Kersantite-HME is the hot-line migration engine of a CXL-attached flash memory
expander. It observes one host access per core cycle, counts line accesses in a
count-min sketch of four rows on eight register-file macros, collects lines
whose estimate crosses a threshold in a candidate filter, and moves each hot
line from flash into a slot of the DRAM region, demoting the slot's previous
line into a 4 KB flash page through two page buffers and four two-clock
staging macros. A 32-entry in-flight table checks every host store against the
moving lines and aborts a move that a store hits. The block is one flat level,
`kersantite_hme`, in ASAP7 at 1.2 GHz with 14 SRAM macros and three
asynchronous clocks (`clk_core`, `clk_dram`, `clk_ring`), in the modes `func`
and `shift`. Being flat, it has no hierarchy to time across, and no flat-timing
script is needed.

![Routed layout](doc/layout.png)

## Status

Release 1.9.1 is the signed-off release of the block, by run 055 at commit
cbfef10 and the release run 056 at commit 07f0198. It is release 1.9 with one more bench case,
and its RTL, layout, views and figures are those of release 1.9: run 055's
final DEF is byte for byte that of run 052. The case, in `reset_ring`, reads
the ring error count (EVENT[8]) after core register accesses, after a read of
its own byte 0, after a clear, and after a write of byte 0 in core reset,
each followed by malformed packets (design review R56). A clear term of the
ring station that clears the count at every access it executes, or that
leaves out the core flag, fails the run with the case's own messages, and
`make ring-faults` plants both (run 054). The commits after cbfef10 add that
script and change only documents and records.

Run 055 is one `make signoff` from a fresh clone of cbfef10 with an empty
`build/`, in 94 minutes beside CI and run 054. It ended with

    SIGNOFF PASS kersantite_hme: 29 passed; not applicable: frozen, antenna, levels, faults, record

and every project check passed with the figures of run 052
(`runs/055-clean-signoff-1.9.1.rst`). The release run (`signoff run
--release`, run 056) at commit 07f0198, on run 055's build, passed with 30
checks in 62.1 minutes; it counts the mutants by the design bench alone, 27
of 30 and 20 of 20, and every figure is within the record. CI (`.ci/run` on
a fresh clone with an empty HOME) passed in 18.8 minutes at cbfef10 beside
run 055, and in 17.5 minutes at 07f0198 beside run 056.

Release 1.9 is a respin of release 1.8 with a new layout, and
mends two counts of the RTL that aborted or freed entries could carry past
their range. The outline, pins, power grid and abstract are those of
release 1.8, so the chip takes new timing models and constraints only.

Changes since release 1.8:

- Directory requests follow the order of the offers however many entries are
  aborted before their request. The request order took a 6-bit ticket for
  each allocation, and while the directory held a grant every offer aborted
  before its request left a dead ticket behind the waiting entry. After 64
  allocations a new entry took the ticket of a waiting one and was never
  requested, and OCCUPANCY stayed above 0 for ever. Each allocated entry now
  holds a rank among the entries in the order, and an entry that stops
  waiting leaves it (design review R53, specification section 6.1).
- A hot fetch waits while 63 flash reads are outstanding, discarded ones
  included. Three DRAM resets within one flash read latency carried the
  6-bit count of reads outstanding to 64, where it wrapped to 0, every later
  beat was ignored and 16 moves never ended (R54, specification section 6.4,
  interface specification section 3.1). This count was found by a review of
  every count and order of the RTL that R53 led to.
- The testbench takes a case for each mend, each seen to fail on the 1.8 RTL
  with its own messages (run 051): 63 offers aborted behind a held grant in
  `reinsert`, and three DRAM resets inside one flash read latency of 8,000
  cycles in `reset_dram`.

Run 052 is the sign-off of release 1.9 at commit 7d1f67d: one `make signoff`
from a fresh clone with an empty `build/` synthesized the RTL, built the
layout to GDS with the timing ECO, built the views, and ran the sign-off with
`--record` and the project's checks, in 79.0 minutes. It ended with

    SIGNOFF PASS kersantite_hme: 29 passed; not applicable: frozen, antenna, levels, faults, record

and every project check passed: the clock check by sink at SS, TT and FF,
the cell check in both modes, scan shift on all 22 chains, and the four-state
reset check on the RTL and the final netlist (`runs/052-clean-signoff-1.9.rst`).
Its final DEF is byte for byte that of the development build whose views are
committed (run 051). The release run (`signoff run --release`, run 053) at
commit a961fed, on run 052's build with the record that run 052 renewed,
passed with 30 checks in 34.8 minutes; it counts the mutants by the design
bench alone, 27 of 30 and 20 of 20, and every figure is within the record.
CI (`.ci/run` on a fresh clone with an empty HOME) passed in 17.1 minutes at
7d1f67d beside run 052's sign-off, and in 12.0 minutes at a961fed beside run
053.

Release 1.9 stays named at 7d1f67d (runs 051 to 053, final commit 71f71b6),
release 1.8 at 4c80f16 (runs 049 and 050, final commit 0e0c55a),
release 1.7 at 6eccafd (runs 047 and 048, final commit 3d1ef16), and release
1.6 at aa430ad (runs 043 and 045, final commit 4d9c544). Release 1.5.1 stays
named at 79565ea, and release 1.4 stays buildable from 1bb917c as the
1.125 GHz grade, with releases 1.5 (171a350), 1.3 (ee5049f), 1.2 (2a4f059),
1.1 (f711171) and 1.0 (6e69eb4). The RTL's outline is frozen with a die of
223.344 x 149.040 um (33,287.2 um2) and a core of 219.024 x 144.720 um.

The table compares the targets with the figures of run 052 (commit 7d1f67d) on
the layout of release 1.9, except the placed-setup row, which is from the
placed timing report of the same placement (`make flow-timing`, run 051).
Run 055 rebuilt the same layout and read the same sign-off and project
figures; the rows of the bench, coverage and mutants, whose bench changed in
release 1.9.1, are its own.

| Target | Limit | Measured | Run | Result |
|---|---|---|---|---|
| Power on the sustained workload, TT, at 1.2 GHz | <= 90.0 mW | 78.06 mW | 052 | met |
| Setup, SS, 5% OCV, func | slack >= 0 | +28.4 ps (TT +137.8, FF +184.7) | 052 | met |
| Setup at placement, SS | clk_core >= -44 ps | clk_core +28.1, clk_dram +332.2 ps | 051 | met |
| Port delays: host 355 in / 400 out, flash 445, DRAM 500 ps, ring 2 ns | in the constraints | every port path met at SS; directory inputs +34.1 ps, host inputs +38.1 ps, flash inputs +41.2 ps | 052 | met |
| In-flight hit flag | <= 4 cycles after acceptance | 4 cycles, checked on every access by the bench | 055 | met |
| Hold, SS / TT / FF, func and shift | slack >= 0 | +19.3 / +10.0 / +5.1 ps | 052 | met |
| Insertion delay clk_core, SS / TT / FF, from the pin with its driver | <= 350 ps | 329.1 / 246.3 / 206.0 ps | 052 | met |
| Insertion delay clk_dram, SS, from the pin with its driver | <= 350 ps | 223.7 ps | 052 | met |
| Skew outside the schedule, clk_core / clk_dram, SS | <= 80 ps | 19.0 / 6.7 ps | 052 | met |
| Scheduled offsets, every sink, SS / TT / FF | within 15 ps, <= 120 ps | worst sink 9.9 / 6.4 / 5.6 ps off plan | 052 | met |
| Clock-path slew, every clock pin, every corner, both modes | <= 32 ps (constraints) | 30.3 ps (`clk_dram` pin net), spare flops included | 052 | met |
| Hold buffers | < 10% of cell area | 1.57% (221.8 um2) | 052 | met |
| SLVT cells | <= 32% | 5.40% | 052 | met |
| Utilization at floorplan, spares counted | 56% (55% to 57%) | 56.84% (132.7 um2 spares) | 052 | met |
| Spare cells | about 70 groups, at most 135 um2 | 70 groups, 132.7 um2, none in use | 052 | met |
| Outline | 3:2 | 1.4986 on the placement grid | 052 | met |
| Signal layers | M1 to M7 | M2 to M7 | 052 | met |
| Static IR drop, VDD / VSS | <= 2.5% | 0.90% / 1.42% | 052 | met |
| Throughput, sustained workload | 1000 accesses per kcycle | 1000 | 055 | met |
| DRC, LVS, routing, antenna | clean | clean (no antenna rules in the kit) | 052 | met |
| Bench runs at the grade's period, RTL and both netlists | every run passes | 17 of 17 on the RTL and 24 of 24 on the two netlists | 055 | met |
| Coverage and mutants, design bench alone | lines and branches >= 90%, mutants 26 of 30 and 14 of 20 | 99.5% / 98.9%, 27 of 30 and 20 of 20 | 055 | met |
| Placed cells | about 50,000 (plan) | 98,601 final | 052 | plan corrected |

The before-and-after table compares release 1.8 (run 050) with release 1.9
(run 052); `runs/052-clean-signoff-1.9.rst` has every path class. Port slack,
the counter loop and the register paths are from `make path-classes` with the
sign-off's SS parasitics.

| Figure | Release 1.8 (run 050) | Release 1.9 (run 052) |
|---|---|---|
| Synthesized cells / registers | 87,856 / 17,728 | 88,164 / 17,721 |
| Utilization at floorplan, spares counted | 56.63% | 56.84% |
| Setup clk_core, func, SS / TT / FF | +33.4 / +129.9 / +175.1 ps | +28.4 / +137.8 / +184.7 ps |
| Hold, SS / TT / FF, func and shift | +19.8 / +10.3 / +5.2 ps | +19.3 / +10.0 / +5.1 ps |
| Counter loop, worst of eight, SS | +63.7 ps | +64.7 ps |
| Host inputs / outputs, SS | +31.1 / +182.9 ps | +38.1 / +162.8 ps |
| Directory inputs, SS | +71.4 ps | +34.1 ps |
| Registers of clk_core / clk_dram / clk_ring, SS | +47.9 / +298.6 / +504.6 ps | +28.4 / +311.5 / +545.8 ps |
| Insertion clk_core, SS / TT / FF | 314.8 / 241.5 / 207.4 ps | 329.1 / 246.3 / 206.0 ps |
| Worst sink off plan, SS / TT / FF | -9.3 / -9.6 / -10.8 ps | +9.9 / +6.4 / -5.6 ps |
| Skew outside the schedule, clk_core, SS / TT / FF | 18.6 / 22.9 / 29.7 ps | 19.0 / 17.8 / 18.7 ps |
| Hold buffers / SLVT | 257.0 um2 (1.81%) / 8.49% | 221.8 um2 (1.57%) / 5.40% |
| Clock-pin slew, worst | 30.5 ps | 30.3 ps |
| Wire length | 710,345 um | 729,005 um |
| Power on the workload, TT | 79.06 mW | 78.06 mW |
| Static IR drop, VDD / VSS | 0.90% / 1.42% | 0.90% / 1.42% |
| Mutants by the design bench alone | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 |

The hand-off views are the GDS, the LEF abstract, the netlist, SPEF per
corner, timing models at SS, TT and FF for `func` and at SS and FF for
`shift`, and the constraints of both modes. `make views` builds them from the
final layout into `build/views/`; the abstract, the models and the
constraints are committed under `views/`, and the sign-off's rebuilt check
compares them with each new build (8 of 8 in run 052). The abstract is byte
for byte that of releases 1.8, 1.7, 1.6, 1.5.1 and 1.4. The integration notes are
the datasheet for the chip: views, pins, power feed, clocks and the realized
skew schedule, port budgets, reset lengths per grade, registers, scan, the
spare cells and how a metal-only fix is asked for, and what is estimated.

Open and known weaknesses:

- The write done of a hot-line write covers a DRAM reset pin that reaches its
  synchronizer up to one `clk_dram` period late and then takes one edge to
  resolve, as the constraints and the specification's section 2.4 allow. A
  pin routed later than the constraints time is not covered. Each hot-line
  write reports done two `clk_dram` cycles (2.5 ns) later than in release
  1.7, which lengthens each move but not the host's throughput.
- The page timer keeps counting while PAGE_TIMER is 0 and a page with a line
  in it stays open, and it wraps after 2^32 cycles (3.6 s). A PAGE_TIMER
  write after that closes the page up to 2^32 cycles late, and the RTL's
  comment over the timer holds only while PAGE_TIMER is not 0 (design review
  R55). The page number counts up from PAGE_BASE and wraps after 2^34
  pages, and no document says what software must do at the end of the range.
  Neither depends on aborted or freed entries, so release 1.9 leaves both.
- The outline is frozen, so the band of 55 to 57% at the floorplan leaves
  about 50 um2 for any further change of the RTL. An age matrix for the
  request order would have taken 57.35% (run 051).
- The case of R53 runs at one seed with exactly 63 aborted offers, and reads
  the request order from the slot that each line ends in, because a request
  carries no entry id. On the 1.8 RTL the stranded entry is requested about
  2,000 edges later, once the ticket head has gone round again, so the
  end-of-run OCCUPANCY check passes there and only the new case finds it.
- No bench run reaches the request order's branch for an entry allocated
  while its old place in the order is still held, because an entry is
  allocated again only after its release and the eight-cycle hold, and the
  order takes one leaving entry a cycle. It is the one branch of the new RTL
  that coverage reports as missed (run 052).
- The case of R54 runs at one seed and one read latency. It reports the peak
  of 63 reads out but does not require it, and stale beats filling a new
  line after a wrap are not reached, because the 1.8 RTL stops first.
- The EVENT[8] case of `reset_ring` judges byte 0 alone, at counts below
  256, at one seed, and uses THRESHOLD and CTRL as its core accesses. It does
  not read EVENT[8] while the core is in reset, because that read would end
  the held write that its last check looks for, and sends no malformed
  request for this station right after a clear. After the core reset it waits
  a fixed `core_reset_min_cycles` for the station's core flag instead of
  polling STATUS, so that no other request comes between the write and the
  read (run 054).
- The reference model cannot place an abort by a store to a hot line that
  the bench has not seen, or by a DRAM reset, so after such an abort it
  leaves the victim line's hit flag unjudged until the release. The directed
  case in `store_offsets` carries the exact check. The rule that a match of H
  on an entry in DRAIN sets the flag is not checked exactly either, because H
  shows at no port before its flash read.
- `dram_abort_case` in `reset_dram` ignores the result of its slot pick. By
  the end of that run the region has no empty slot left, so its two moves are
  granted slot 000000, outside the region. The model also marks the flash
  reads outstanding as discarded at the DRAM controller's first reset edge,
  one edge before the block's own flush when a case runs the controller's
  reset ahead of the pin; no flash read is outstanding in that case (run 049).
  `late_flash_case` finds no empty slot either and falls back to occupied
  slots, so neither case runs as its comment describes (run 051).
- `make lint` (Verilator `-Wall`) stops on four warnings of the top module
  that predate release 1.9: two instance pins left open on purpose
  (`event_stall`, `offer_estimate`), the unread `scan_in` port, whose
  chains the flow inserts, and four unread bits of `move_event`. Neither
  CI nor `make signoff` runs it, and the new RTL adds no warning.
- At 833.3 ps the landing trials of `retry_edge` cannot tell two relations
  of a register access's landing to its last ring byte apart, so the bench
  keeps the fewest ring edges, as releases up to 1.7 did; each landing
  planned from it is still checked against its effect (design review R52).
- The ECO's clock-slew step judges pins on the wires routed before it and
  copies a driver at most once, so a copy's own net is first seen by the
  final extraction. In this layout it makes 2 drivers stronger and copies
  none, and the clock pins keep 1.7 ps of margin to the 32 ps limit, at the
  `clk_dram` pin net.
- Wire length is 2.6% above release 1.8's (729,005 um), with a new placement
  of the changed netlist; power fell by 1.00 mW and setup at SS by 5.0 ps.
  Directory inputs keep +34.1 ps at SS, against +71.4 ps in release 1.8.
- The store-only landing-edge cases probe loads only, with one seed at one
  core period. The checks for a missing probe around the landing edge, for no
  move under one of the two values, for the moving line's loads missing the
  move, and the two checks after the core reset, were not seen to fail on a
  planted fault (run 046).
- The metal-only changes made on release 1.6's layout (the store-only change
  and the trial) name repair cells and nets of that layout, so they build
  only at their own commits (3d1ef16 and 4d9c544), and `make signoff` no
  longer runs them.
- The plan asks for a group within about 15 um of every register of the
  control units. Outside the sketch channels the farthest is 12.6 um from a
  group, and the 365 control registers that the placer put inside the sketch
  and staging channels, where no group may stand, are up to 30.4 um from one
  (run 051).
- The staging channel's north end lies on the core edge, which has no rows,
  so one group in the gap between the outbound and inbound pairs serves both
  pairs' channels.
- The filter and the ring station stay flat in synthesis (specification,
  section 17.3), so the top module is built again with any change.
- Hold at FF is +5.1 ps, against +10.7 ps in release 1.5.1.
- The crossing and retry runs at 830 and 834 ps run in the coverage and mutant
  checks of `make signoff` and CI. A release run counts only the design
  bench, so it does not run them.
- Only `retry_edge` catches retry disable read one edge early or late.
  `retry_burst` passes with either fault, because its frees are not placed
  against a CTRL write.
- The write landing is planned on the ring port taking a byte at every edge.
  A stall would show as a landing off its plan, noted by the run, and the
  trial would count against its limit. The promote beside a release needs
  one trial to fit its relation, so that aim takes three of its eight trials.
- The retry toggle's background traffic runs on the resident lines still in
  DRAM, 39 to 55 of 64 depending on the seed, where release 1.5 used all 64.
- The power target is met on the sustained workload only; the media clock
  pins follow the traffic, so a heavier workload draws up to 3.2 mW more for
  each such pin it keeps busy at 1.2 GHz. Sketch per-macro gating and
  register-bank gating were not taken (specification, section 11.3).
- The gate probes leave out `starve` and `forward`, which never use the second
  page buffer.
- Carried over from release 1.4: CTRL bit 2 under stores to one line in every
  cycle (design review R21); the rtl check's random-cycle rest of
  `u_move.offer_open_q`, which the offer-count module did not remove; the
  retry-place probe on the RTL alone; 7 of 8 hold cycles judged with retries
  on and no documented drain time (R28); TT not tuned; `clk_dram` delayed
  about 65 ps behind its pin; timing models without `-to` or `-through`
  exceptions; typical-only macros and empty macro GDS cells, so every figure
  that involves them is an estimate.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/lib/` holds the macro, clock-gate and synchronizer wrappers |
| `models/` | behavioural models of the three macros with their LEF pins, and of the two clock-gate cells |
| `tb/` | the self-checking testbench and its reference model |
| `tests/cases/` | inputs the bench reads |
| `tests/probes/` | the probes of the media macro clock gates, their run script and the planted-fault scripts of the gates, of retry disable and of the ring error clear |
| `model/` | the Murphi models of the move protocol and the store-check pipeline |
| `constraints/` | the SDC of both modes |
| `flow/` | floorplan, power grid, scan, placement, spare cells, clock tree, routing, timing ECO, metal-only change and view scripts; `trial.mk` and `store_only.mk` are not included by the Makefile |
| `scripts/` | the project's own checks (floorplan and scan, clock targets, cell targets, scan shift, four-state reset, frozen exceptions of a change), the path classes, the period sweep of the retry runs, the power budget script and the design description of a patched copy |
| `signoff/` | the sign-off configuration of the block, those of the two changes made on release 1.6's layout, and the locked limits |
| `views/` | the committed hand-off views: abstract, timing models and constraints, generated by `make views` |
| `eco/` | the two metal-only changes made on release 1.6's layout: release 1.7's store-only change (RTL patch, testbench patch, change file and the base's digest) and the trial; they run at 3d1ef16 and 4d9c544 |
| `doc/` | specification with the generated table of spare groups, interface, integration notes, design review and the layout picture |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |

## Use

`make test` is the CI. It runs the sign-off's lock, design, bench, coverage
and mutant checks, the flow through placement, the equivalence proof of the
placed netlist, the sign-off's early constraint check, the floorplan and
scan check and the power budget script's self-test. `make signoff`
synthesizes the RTL, builds the layout to GDS with the timing ECO, builds the
views, runs the sign-off and the project's own checks on the final layout,
and renews `runs/signoff.csv`; `make views`
writes the hand-off views and `make views-commit` copies them over the
committed ones; `make bench-probes` runs the bench with its internal probes;
`make gate-probes` runs it with the media clock gate probes as well, and
`make gate-faults` plants faults in those gates and expects every planted run
to fail (about 20 minutes); `make retry-faults` plants retry disable read one
edge late and one edge early and expects `retry_edge` to fail on each;
`make ring-faults` plants two faults of the ring error clear and expects
`reset_ring` to fail on each with the EVENT[8] case's message (about 25
minutes);
`python3 scripts/period_sweep.py --bench BENCH --out FOLDER` runs the retry
runs of a built bench at eight core periods; `make power-budget` splits a sign-off run's power
by group, unit, macro pin and register bank (`POWER_RUN`, by default the last
sign-off);
`make clock-paths` splits the register clock paths into cell and wire delay
for the schedule's ratios; `make path-classes` gives the setup slack at SS of
each path class of the speed grade (`CLASS_DB`, `CLASS_SPEF`); `make model` runs the protocol models (outside
CI). The metal-only changes made on release 1.6's layout need that layout,
so they run at their own commits: release 1.7's store-only change by `make
signoff` (or `make store-only` on a built base) at 3d1ef16, and the trial
by `make trial` at 4d9c544. Release 1.2's ECO is built by `make signoff` at
its commit (2a4f059).

## Required tools

- `signoff`, the installed sign-off command: only its SIGNOFF PASS signs the
  block off.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`.
- OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys,
  KLayout, ImageMagick for the labels of the layout picture, and rumur for
  `make model`.
