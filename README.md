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

Release 1.7 is the signed-off release of the block, at commit 6eccafd (runs
047 and 048). It adds a store-only counting mode to release 1.6 and is made
as a metal-only change on release 1.6's spare cells. CTRL bit 3 (`store_only`)
resets to 0, and while it is 1 an accepted load does not count in the sketch,
while a store counts as before (specification, section 18). With the bit at 0
the block is release 1.6 cycle for cycle. The layout of release 1.6 keeps
every cell, place, pin and the clock tree, and only 25 nets are routed again
on M2 to M7, so the chip takes the same abstract and constraints and new
timing models (`views/store_only/`). The RTL and testbench of record stay
those of release 1.6, and the change is carried in `eco/store_only/` as an
RTL patch, a testbench patch and the change file, until a respin takes them
in.

Changes since release 1.6:

- CTRL bit 3 on one `clk_core` spare flop beside the register file, its
  read-back, and a count gate ahead of the host count register that takes the
  store bit from the `host_req_store` pin net, so that CTRL.count and
  CTRL.store_only share the acceptance edge (design review E1). Nine logic
  spares and the flop, no cell added, removed, moved or resized, and the flop
  spliced into scan chain 7 (854 flops).
- `make store-only` patches copies of the RTL and bench, synthesizes the
  patched RTL with the base port times (17 modules identical), checks that the
  rebuilt base's final DEF is run 043's (`eco/store_only/base.md5`), runs the
  change on it, builds the views and signs the change off with
  `signoff/kersantite_hme_store_only.toml` and the project's checks. `make
  signoff` does this after the base.
- The change script lists every net that it routed again, with those that the
  router moved for room, and a flop may be spliced after a flop of its own
  clock leaf (`link=leaf`). `scripts/frozen_except.py` holds the change's
  frozen exceptions to that list (design review E4).
- The bench patch moves the reserved-bit checks to bits 7:4, takes bit 3 into
  the model, and adds the store-only and landing-edge cases and an
  outbound-reserve case that catches the offer-count mutant that release 1.6
  left alive (design review E2 and E3, specification section 18.4).

Run 047 is the sign-off of release 1.7 at commit 238cb55: one `make signoff`
from a fresh clone with an empty `build/` rebuilt the base, whose final DEF
is byte for byte run 043's, signed it off, and then built and signed off the
change, in 100 minutes. The two configurations ended with

    SIGNOFF PASS kersantite_hme: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS kersantite_hme_store_only: 30 passed; not applicable: antenna, levels, faults, record

and every project check passed on both layouts: the clock check by sink at
SS, TT and FF, the cell check in both modes, scan shift on all 22 chains, and
the four-state reset check on the RTL and the final netlist (the patched RTL
for the change), with `frozen_except` and the paths through the spares on the
change (`runs/047-clean-signoff-1.7.rst`). The lock check passed in both,
and the change's final DEF is byte for byte that of its development build
(run 046). Run 048 is `signoff run --release` on the change's configuration
at the release commit of 1.7, 6eccafd, which differs from 238cb55 only in
documents, records, `runs/signoff.csv` and a comment of the change's
configuration (`runs/048-release-1.7.rst`). It ended with

    SIGNOFF PASS kersantite_hme_store_only: 31 passed; not applicable: antenna, levels, faults

with the record within its bounds on all 19 figures and the mutants 27 of 30
and 20 of 20 by the design bench alone. CI (`.ci/run` on a fresh clone with
an empty HOME, which now also runs the change's patched bench) passed in 9.3
minutes at 6eccafd. It does not run the change's equivalence proof, which
needs the routed base and runs under `make signoff` only.

Release 1.6 stays the grade of the RTL of record at its release commit
aa430ad (runs 043 and 045), with its spares and the trial of the metal-only
path (run 044). Release 1.5.1 stays named at 79565ea, and release 1.4 stays
buildable from 1bb917c as the 1.125 GHz grade, with releases 1.5 (171a350),
1.3 (ee5049f), 1.2 (2a4f059), 1.1 (f711171) and 1.0 (6e69eb4). The RTL's
outline is frozen with a die of 223.344 x 149.040 um (33,287.2 um2) and a
core of 219.024 x 144.720 um.

The table compares the targets with the figures of run 047 (commit 238cb55)
on the changed layout of release 1.7, except the placed-setup row, which is
from the placed timing report of the base's placement (`make flow-timing`,
run 043, whose placement run 047 rebuilt byte for byte).

| Target | Limit | Measured | Run | Result |
|---|---|---|---|---|
| Power on the sustained workload, TT, at 1.2 GHz | <= 90.0 mW | 78.38 mW | 047 | met |
| Setup, SS, 5% OCV, func | slack >= 0 | +19.0 ps (TT +128.6, FF +181.0) | 047 | met |
| Setup at placement, SS | clk_core >= -44 ps | clk_core +33.3, clk_dram +329.4 ps (ports left out) | 043 | met |
| Port delays: host 355 in / 400 out, flash 445, DRAM 500 ps, ring 2 ns | in the constraints | every port path met at SS; host inputs +50.4 ps, through the count gate +130.8 ps | 047 | met |
| In-flight hit flag | <= 4 cycles after acceptance | 4 cycles, checked on every access by the bench | 047 | met |
| Hold, SS / TT / FF, func and shift | slack >= 0 | +21.7 / +11.5 / +6.5 ps | 047 | met |
| Insertion delay clk_core, SS / TT / FF, from the pin with its driver | <= 350 ps | 309.6 / 229.9 / 191.1 ps | 047 | met |
| Insertion delay clk_dram, SS, from the pin with its driver | <= 350 ps | 212.0 ps | 047 | met |
| Skew outside the schedule, clk_core / clk_dram, SS | <= 80 ps | 17.4 / 9.7 ps | 047 | met |
| Scheduled offsets, every sink, SS / TT / FF | within 15 ps, <= 120 ps | worst sink 8.4 / 8.3 / 7.1 ps off plan | 047 | met |
| Clock-path slew, every clock pin, every corner, both modes | <= 32 ps (constraints) | 30.6 ps (`clk_dram` pin net), spare flops included | 047 | met |
| Hold buffers | < 10% of cell area | 1.53% (216.1 um2) | 047 | met |
| SLVT cells | <= 32% | 4.17% | 047 | met |
| Utilization at floorplan, spares counted | 56% (55% to 57%) | 56.59% (132.7 um2 spares) | 047 | met |
| Spare cells | about 70 groups, at most 135 um2 | 70 groups, 132.7 um2; 9 logic spares and 1 flop in use | 047 | met |
| Metal-only change | no cell added, removed, resized or moved | 0, 0, 0, 0; 25 nets routed again on M2 to M7 | 047 | met |
| Equivalence with the patched RTL | every register proved | every register proved, nothing undecided | 047 | met |
| Outline | 3:2 | 1.4986 on the placement grid | 047 | met |
| Signal layers | M1 to M7 | M2 to M7 | 047 | met |
| Static IR drop, VDD / VSS | <= 2.5% | 0.90% / 1.42% | 047 | met |
| Throughput, sustained workload | 1000 accesses per kcycle | 1000 | 047 | met |
| DRC, LVS, routing, antenna | clean | clean (no antenna rules in the kit) | 047 | met |
| Bench runs at the grade's period, RTL and both netlists | every run passes | patched bench: 17 of 17 on the RTL and 24 of 24 on the two netlists | 047 | met |
| Coverage and mutants, design bench alone | lines and branches >= 90%, mutants 26 of 30 and 14 of 20 | 99.5% / 99.0%, 27 of 30 and 20 of 20 | 047 | met |
| Placed cells | about 50,000 (plan) | 98,631 final | 047 | plan corrected |

The before-and-after table compares release 1.6 (run 043) with release 1.7
(run 047); `runs/047-clean-signoff-1.7.rst` has every path class. Port slack,
the counter loop and the register paths are from `make path-classes` with the
sign-off's SS parasitics.

| Figure | Release 1.6 (run 043) | Release 1.7 (run 047) |
|---|---|---|
| Cells added, removed, resized, moved / nets routed again | (base) | 0, 0, 0, 0 / 25 |
| Spares in use | none | 9 logic spares and 1 flop of five groups |
| Setup clk_core, func, SS / TT / FF | +19.0 / +128.6 / +181.0 ps | +19.0 / +128.6 / +181.0 ps |
| Hold, SS / TT / FF, func and shift | +21.7 / +11.5 / +6.5 ps | +21.7 / +11.5 / +6.5 ps |
| Counter loop, worst of eight, SS | +54.3 ps | +54.6 ps |
| Host inputs / outputs, SS | +50.4 / +135.8 ps | +50.4 / +135.8 ps |
| Registers of clk_core / clk_dram / clk_ring, SS | +18.9 / +307.0 / +546.3 ps | +19.0 / +307.0 / +546.3 ps |
| Insertion clk_core, SS / TT / FF | 309.6 / 229.9 / 191.1 ps | 309.6 / 229.9 / 191.1 ps |
| Worst sink off plan, SS / TT / FF | +8.4 / +8.3 / +7.1 ps | +8.4 / +8.3 / +7.1 ps |
| Skew outside the schedule, clk_core, SS / TT / FF | 17.4 / 16.5 / 16.0 ps | 17.4 / 16.5 / 16.0 ps |
| Hold buffers / SLVT | 216.1 um2 (1.53%) / 4.17% | 216.1 um2 (1.53%) / 4.17% |
| Scan chain 7 | 853 flops, inverts | 854 flops, does not invert |
| Power on the workload, TT | 78.38 mW | 78.38 mW |
| Static IR drop, VDD / VSS | 0.90% / 1.42% | 0.90% / 1.42% |
| Mutants by the design bench alone | 26 of 30, 20 of 20 | 27 of 30, 20 of 20 |

The hand-off views are the GDS, the LEF abstract, the netlist, SPEF per
corner, timing models at SS, TT and FF for `func` and at SS and FF for
`shift`, and the constraints of both modes. `make views` builds them from the
final layout into `build/views/`; the abstract, the models and the
constraints are committed under `views/`, and the sign-off's rebuilt check
compares them with each new build (8 of 8 in run 047). Release 1.7's views
come from the changed layout (`make store-only-views`): its timing models
are under `views/store_only/`, and its abstract and constraints are
release 1.6's, which the change's rebuilt check compares with the views of the
changed layout (8 of 8 in run 047). The abstract is byte for byte that of
releases 1.6, 1.5.1 and 1.4. The integration notes are the
datasheet for the chip: views, pins, power feed, clocks and the realized skew
schedule, port budgets, reset lengths per grade, registers, scan, the spare
cells and how a metal-only fix is asked for, and what is estimated.

Open and known weaknesses:

- The RTL and the testbench of record are release 1.6's, and release 1.7 is
  carried as the patches in `eco/store_only/`. A respin must take both into
  `rtl/` and `tb/` and renew the lock, as release 1.3 did for release 1.2.
- The change file and the `[frozen]` exceptions of the change name repair
  cells and nets of the base by the names that the base build gives them
  (`u_registers._5322_`, `net9952` and others), so they hold only for the base
  whose final DEF has the digest in `eco/store_only/base.md5`. `make
  store-only` stops on any other base.
- CI runs the change's patched bench but not its equivalence proof, which
  needs the routed base (about 15 minutes more than CI's 20). The proof runs
  in `make signoff` (run 047).
- The design can take one offer that the outbound reserve rule forbids, in
  the two cycles after an entry starts its victim copy, because the entry
  stops counting as reserving before staging takes its line (design review
  R49). It was seen in a scratch run (OCCUPANCY 17 where 16 is expected), no
  bench run covers it, and the RTL of 1.6 and 1.7 both have it. By the media
  rules the extra entry waits for a free line.
- The store-only landing-edge cases probe loads only, with one seed at one
  core period. The checks for a missing probe around the landing edge, for no
  move under one of the two values, for the moving line's loads missing the
  move, and the two checks after the core reset, were not seen to fail on a
  planted fault (run 046).
- Release 1.6's records read the surviving mutant `count2[9]` as the sum of
  entries 18 and 19. The sign-off names bit 9 of the whole vector, bit 1 of
  the sum of entries 8 and 9 (run 046), and the 1.7 bench catches it.
- The plan put the count gate's long net on CTRL's side, from the register
  file to the host front end. In this layout the count register sits beside
  the register file, so the long net (142 um, driven by a BUFx4 spare) carries
  the store bit from the west pin, at +130.8 ps of setup at SS.
- The frozen check counts a V1 via onto a cell pin as a change of M1, so the
  change lists the 13 base nets and its own nets whose V1 vias it changed.
  No M1 wire exists in either layout. The trial's change file and exceptions
  (release 1.6, run 044) name the same base and are not rebuilt by `make
  signoff`.
- The sign-off deck's markers outside the stock rules rose from 48,496 to
  48,513 with the change, all in classes that a stock block has (DRC passes).
- The plan asks for a group within about 15 um of every register of the
  control units. Outside the sketch channels the farthest, in the in-flight
  table, is 28.4 um from a group, and the 1,027 control registers that the
  placer put inside the sketch channels, where no group may stand, are up to
  44.5 um from one (run 043, specification section 17.1).
- The staging channel's north end lies on the core edge, which has no rows,
  so one group in the gap between the outbound and inbound pairs serves both
  pairs' channels.
- The filter and the ring station stay flat in synthesis (section 17.3), so
  the top module is built again with any change, and `make trial-compare`
  lists it with the edited units.
- Hold at FF is +6.5 ps, against +10.7 ps in release 1.5.1.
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
  on and no documented drain time (R28); the 32 ps clock-path limit (1.4 ps
  of margin at the `clk_dram` pin net); TT not tuned; `clk_dram` delayed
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
| `tests/probes/` | the probes of the media macro clock gates, their run script and the planted-fault scripts of the gates and of retry disable |
| `model/` | the Murphi models of the move protocol and the store-check pipeline |
| `constraints/` | the SDC of both modes |
| `flow/` | floorplan, power grid, scan, placement, spare cells, clock tree, routing, timing ECO, metal-only change and view scripts |
| `scripts/` | the project's own checks (floorplan and scan, clock targets, cell targets, scan shift, four-state reset, frozen exceptions of a change), the path classes, the period sweep of the retry runs, the power budget script and the design description of a patched copy |
| `signoff/` | the sign-off configurations of the base and of the store-only change, the trial change's configuration and the locked limits |
| `views/` | the committed hand-off views: abstract, timing models and constraints, generated by `make views`; `views/store_only/` holds release 1.7's timing models, generated by `make store-only-views` |
| `eco/` | the store-only change of release 1.7 (RTL patch, testbench patch, change file and the base's digest) and the trial change of the metal-only path |
| `doc/` | specification with the generated table of spare groups, interface, integration notes, design review and the layout picture |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |

## Use

`make test` is the CI. It runs the sign-off's lock, design, bench, coverage
and mutant checks, the lock, design and bench checks of the store-only change
with its patched bench, the flow through placement, the equivalence proof of
the placed netlist, the sign-off's early constraint check, the floorplan and
scan check and the power budget script's self-test. `make signoff`
synthesizes the RTL, builds the layout to GDS with the timing ECO, builds the
views, runs the sign-off and the project's own checks on the final layout,
then builds and signs off the store-only change on it, and renews both
configurations' rows of `runs/signoff.csv`; `make views`
writes the hand-off views and `make views-commit` copies them over the
committed ones; `make bench-probes` runs the bench with its internal probes;
`make gate-probes` runs it with the media clock gate probes as well, and
`make gate-faults` plants faults in those gates and expects every planted run
to fail (about 20 minutes); `make retry-faults` plants retry disable read one
edge late and one edge early and expects `retry_edge` to fail on each;
`python3 scripts/period_sweep.py --bench BENCH --out FOLDER` runs the retry
runs of a built bench at eight core periods; `make power-budget` splits a sign-off run's power
by group, unit, macro pin and register bank (`POWER_RUN`, by default the last
sign-off);
`make clock-paths` splits the register clock paths into cell and wire delay
for the schedule's ratios; `make path-classes` gives the setup slack at SS of
each path class of the speed grade (`CLASS_DB`, `CLASS_SPEF`); `make model` runs the protocol models (outside
CI). `make trial` builds the metal-only trial change on a built base layout
in `build/trial` (the patched RTL synthesized with the base port times by
`make synth-trial`, the change, its sign-off and the project's checks), and
`make trial-compare` compares the base and trial netlists module by module.
`make store-only` builds and signs off release 1.7's change on a built base
in `build/store_only` (its steps are `store-only-synth`, `store-only-compare`,
`store-only-eco`, `store-only-views`, `store-only-signoff` and
`store-only-checks`), and `make store-only-views-commit` copies its timing
models over the committed ones. Release 1.2's ECO is built by `make signoff`
at its commit (2a4f059).

## Required tools

- `signoff`, the installed sign-off command: only its SIGNOFF PASS signs the
  block off.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`.
- OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys,
  KLayout, ImageMagick for the labels of the layout picture, and rumur for
  `make model`.
