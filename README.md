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

Release 1.6 is the signed-off 1.2 GHz grade of the block, with spare cells
for metal-only fixes. It runs `clk_core` at 833.3 ps with the function of
release 1.4 cycle for cycle, the same abstract (outline, pins, layers and
supply pins) and every target of release 1.5.1, so the chip takes only new
timing models and constraints (`views/`).

Changes since release 1.5.1:

- 70 spare groups of 15 cells (two inverters, a BUFx2 and a BUFx4, two NAND2,
  two NOR2, an AOI22, an OAI22, an XOR2, two scan flops, tie-high and
  tie-low), 132.7 um2 in all, on a grid computed from the macro and row
  geometry, densest at the control units and kept out of the sketch and
  staging channels (specification, section 17.1, with the generated table of
  the groups). Their inputs are tied low and their outputs open, the logic
  spares are dont_touch, and the spare flops are clocked by the tree of the
  registers around them and left off the scan chains. The floorplan stops
  outside 55 to 57% with the spares counted (56.59%).
- Synthesis keeps the boundary of each unit, and the move unit's offer-count
  logic is a module of its own, so a new synthesis after a change in one unit
  gives the same netlist for every unit that the change does not touch
  (design review S2). The filter and the ring station stay flat, for the
  reasons in section 17.3. It costs 1,136 cells and 0.6 um2 and no setup.
- The sketch write plan is +10 ps in place of +25 ps, so that a tree rebuilt
  one level deeper would still meet 350 ps of insertion (design review S1).
  The tree came out a level shallower, at 309.6 ps.
- The project's scan, cell and hold-buffer checks leave a spare out only while
  its inputs are on its group's tie net, and say how many they left out. The
  hold-buffer count no longer takes the in-flight table's `hold_q` flops for
  buffers. The four-state reset check runs the core clock at 833.3 ps exactly.
- The metal-only change path (`flow/metal_eco.tcl`, `make trial`) and a trial
  change on it, recorded and not released (run 044, specification sections
  17.4 and 17.5).

Run 043 is the sign-off of release 1.6 at commit 07a7334: one `make signoff`
from a fresh clone with an empty `build/` synthesized the RTL, built the
layout to GDS with the timing ECO, built the views and ran the sign-off of
`signoff/kersantite_hme.toml` with the project's own checks, in 44
minutes. It ended with

    SIGNOFF PASS kersantite_hme: 29 passed; not applicable: frozen, antenna, levels, faults, record

and every project check passed: the clock check by sink at SS, TT and FF,
the cell check in both modes, scan shift on all 22 chains, and the
four-state reset check on the RTL and the final netlist at 833.3 ps with the
grade's 25-cycle core reset (`runs/043-clean-signoff-1.6.rst`). The lock
check passed on the limits, the workload seed file and the testbench.
Its final layout is byte for byte that of run 042, the first layout with
spares. Run 045 is `signoff run --release` at the release commit of 1.6,
aa430ad, which differs from 07a7334 only in documents, records,
`runs/signoff.csv` and the trial's own files (`runs/045-release-1.6.rst`).
It ended with

    SIGNOFF PASS kersantite_hme: 30 passed; not applicable: frozen, antenna, levels, faults

with the record within its bounds on all 19 figures and the mutants 26 of 30
and 20 of 20 by the design bench alone. CI (`.ci/run` on a fresh clone with
an empty HOME) passed in 9.2 minutes at d2d4b2d, whose code is the release's.

Run 044 is the trial of the metal-only change path, built by `make trial` on
run 043's layout and not released (`runs/044-trial-metal-change.rst`). It
adds a term to the move unit's offer condition, inverts the sense of retry
disable at the move unit, and adds a sticky abort flag read at STATUS bit 3,
on eight spares of three groups, with one freed inverter tied and the flag's
flop spliced into chain 8. No cell was added, removed, resized or moved, and
25 nets were routed again on M2 to M7. Its sign-off passed the 18 checks that
it ran, among them `frozen` against the base (cells, places, clock tree, V0
and M1, pins and outline kept, with the V1 vias of 22 listed nets as the only
exceptions) and `equiv` against the patched RTL synthesized with the base
port times, with all 17,740 registers proved and nothing undecided. The
bench, gate-level simulation, coverage, mutants, power and IR drop were not
run on the trial, because the locked testbench tests the released function.

Release 1.5.1 stays named at its release commit 79565ea, and release 1.4
stays buildable from 1bb917c as the 1.125 GHz grade, with releases 1.5
(171a350), 1.3 (ee5049f), 1.2 (2a4f059), 1.1 (f711171) and 1.0 (6e69eb4).
The RTL's outline is frozen with a die of 223.344 x 149.040 um (33,287.2 um2)
and a core of 219.024 x 144.720 um.

The table compares the targets with the figures of run 043 (commit
07a7334), except the placed-setup row, which is from the placed timing report
of the same placement (`make flow-timing`).

| Target | Limit | Measured | Run | Result |
|---|---|---|---|---|
| Power on the sustained workload, TT, at 1.2 GHz | <= 90.0 mW | 78.38 mW | 043 | met |
| Setup, SS, 5% OCV, func | slack >= 0 | +19.0 ps (TT +128.6, FF +181.0) | 043 | met |
| Setup at placement, SS | clk_core >= -44 ps | clk_core +33.3, clk_dram +329.4 ps (ports left out) | 043 | met |
| Port delays: host 355 in / 400 out, flash 445, DRAM 500 ps, ring 2 ns | in the constraints | every port path met at SS | 043 | met |
| In-flight hit flag | <= 4 cycles after acceptance | 4 cycles, checked on every access by the bench | 043 | met |
| Hold, SS / TT / FF, func and shift | slack >= 0 | +21.7 / +11.5 / +6.5 ps | 043 | met |
| Insertion delay clk_core, SS / TT / FF, from the pin with its driver | <= 350 ps | 309.6 / 229.9 / 191.1 ps | 043 | met |
| Insertion delay clk_dram, SS, from the pin with its driver | <= 350 ps | 212.0 ps | 043 | met |
| Skew outside the schedule, clk_core / clk_dram, SS | <= 80 ps | 17.4 / 9.7 ps | 043 | met |
| Scheduled offsets, every sink, SS / TT / FF | within 15 ps, <= 120 ps | worst sink 8.4 / 8.3 / 7.1 ps off plan | 043 | met |
| Clock-path slew, every clock pin, every corner, both modes | <= 32 ps (constraints) | 30.6 ps (`clk_dram` pin net), spare flops included | 043 | met |
| Hold buffers | < 10% of cell area | 1.53% (216.1 um2) | 043 | met |
| SLVT cells | <= 32% | 4.17% | 043 | met |
| Utilization at floorplan, spares counted | 56% (55% to 57%) | 56.59% (11,812.5 um2 synthesized, 132.7 um2 spares) | 043 | met |
| Spare cells | about 70 groups, at most 135 um2 | 70 groups, 132.7 um2 | 043 | met |
| Outline | 3:2 | 1.4986 on the placement grid | 043 | met |
| Signal layers | M1 to M7 | M2 to M7 | 043 | met |
| Static IR drop, VDD / VSS | <= 2.5% | 0.90% / 1.42% | 043 | met |
| Throughput, sustained workload | 1000 accesses per kcycle | 1000 | 043 | met |
| DRC, LVS, routing, antenna | clean | clean (no antenna rules in the kit) | 043 | met |
| Bench runs at the grade's period, RTL and both netlists | every run passes | 17 of 17 on the RTL and 24 of 24 on the two netlists | 043 | met |
| Coverage and mutants, design bench alone | lines and branches >= 90%, mutants 26 of 30 and 14 of 20 | 99.5% / 99.0%, 26 of 30 and 20 of 20 | 043 | met |
| Placed cells | about 50,000 (plan) | 98,631 final | 043 | plan corrected |

The before-and-after table compares release 1.5.1 (run 040) with release
1.6 (run 043). Port slack, the counter loop and the register paths are from
`make path-classes` with the sign-off's SS parasitics.

| Figure | Release 1.5.1 (run 040) | Release 1.6 (run 043) |
|---|---|---|
| Cells after synthesis / placed cells | 86,848 / 97,353 | 87,998 / 98,631 |
| Registers | 17,725 | 17,725 (and 140 spare flops) |
| Synthesized cell area, utilization at floorplan | 11,811.9 um2, 56.17% | 11,812.5 um2, 56.59% with 132.7 um2 of spares |
| Spare groups / cells / area | none | 70 / 1,050 / 132.7 um2 |
| Setup clk_core, func, SS / TT / FF | +16.4 / +137.4 / +184.0 ps | +19.0 / +128.6 / +181.0 ps |
| Hold, SS / TT / FF | +30.8 / +18.2 / +10.7 ps | +21.7 / +11.5 / +6.5 ps |
| Counter loop, worst of eight, SS | +51.8 ps | +54.3 ps |
| Sketch read address and enable, SS | +150.4 ps | +130.4 ps |
| Clock-gate enables, SS | +61.2 ps | +73.9 ps |
| Host inputs / outputs, SS | +44.6 / +117.4 ps | +50.4 / +135.8 ps |
| Directory inputs / outputs, SS | +30.7 / +149.3 ps | +46.6 / +89.2 ps |
| Flash inputs / outputs, SS | +42.2 / +77.1 ps | +37.0 / +81.4 ps |
| DRAM inputs / outputs, SS | +293.5 / +344.0 ps | +288.1 / +451.4 ps |
| Ring inputs / outputs, SS | +1102.1 / +1606.6 ps | +1346.5 / +1652.1 ps |
| Registers of clk_core / clk_dram / clk_ring, SS | +16.4 / +288.5 / +530.1 ps | +18.9 / +307.0 / +546.3 ps |
| Insertion clk_core, SS, from the pin with its driver | 344.6 ps | 309.6 ps |
| Worst sink off plan, SS / TT / FF | +11.0 / +8.0 / +7.5 ps | +8.4 / +8.3 / +7.1 ps |
| Skew outside the schedule, clk_core, SS / TT / FF | 17.2 / 14.6 / 16.4 ps | 17.4 / 16.5 / 16.0 ps |
| Hold buffers | 233.2 um2 (1.65%; 293.0 as counted then) | 216.1 um2 (1.53%) |
| SLVT | 3.36% | 4.17% |
| Power on the workload, TT | 78.14 mW | 78.38 mW |
| Static IR drop, VDD / VSS | 0.90% / 1.42% | 0.90% / 1.42% |

The hand-off views are the GDS, the LEF abstract, the netlist, SPEF per
corner, timing models at SS, TT and FF for `func` and at SS and FF for
`shift`, and the constraints of both modes. `make views` builds them from the
final layout into `build/views/`; the abstract, the models and the
constraints are committed under `views/`, and the sign-off's rebuilt check
compares them with each new build (8 of 8 in run 043). The abstract is byte
for byte that of releases 1.5.1 and 1.4. The integration notes are the
datasheet for the chip: views, pins, power feed, clocks and the realized skew
schedule, port budgets, reset lengths per grade, registers, scan, the spare
cells and how a metal-only fix is asked for, and what is estimated.

Open and known weaknesses:

- The trial's change file and the exceptions of its `[frozen]` table name
  repair cells and nets of the base by the names that the base build gives
  them (`remap10796`, `rebuffer6036` and others). A fix for a later release
  is written again against the rebuilt base of that release.
- The trial's sign-off leaves out the bench, gate-level simulation, coverage
  and mutants, because the locked testbench tests the released function, and
  power and IR drop, whose activity comes from the bench's workload. Its
  function is judged by equivalence with the patched RTL.
- The frozen check counts a V1 via onto a cell pin as a change of M1, so the
  trial lists the 22 nets whose V1 vias it changed as exceptions of the M1
  comparison. No M1 wire exists in either layout.
- The trial used inverters, a NOR2, a NAND2, an AOI22, an OAI22 and a flop,
  but no buffer or XOR2 spare, which its logic did not need.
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
- One mutant survives the design bench and the probe build: the offer count
  of entries 18 and 19 (`u_move.u_offer.count2[9]`, bit 1 stuck at 0). The
  design bench alone catches 26 of 30 (86.7%) and 20 of 20 (run 043).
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
| `scripts/` | the project's own checks (floorplan and scan, clock targets, cell targets, scan shift, four-state reset), the path classes, the period sweep of the retry runs and the power budget script |
| `signoff/` | the sign-off configuration, the trial change's configuration and the locked limits |
| `views/` | the committed hand-off views: abstract, timing models and constraints, generated by `make views` |
| `eco/` | the trial change of the metal-only path: its RTL patch and its change file |
| `doc/` | specification with the generated table of spare groups, interface, integration notes, design review and the layout picture |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |

## Use

`make test` is the CI. It runs the sign-off's lock, design, bench, coverage
and mutant checks, the flow through placement, the equivalence proof of the
placed netlist, the sign-off's early constraint check, the floorplan and
scan check and the power budget script's self-test. `make signoff` synthesizes the RTL, builds the layout to GDS with
the timing ECO, builds the views, runs the sign-off and the project's own
checks on the final layout, and renews `runs/signoff.csv`; `make views`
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
Release 1.2's ECO is built by `make signoff` at its commit (2a4f059).

## Required tools

- `signoff`, the installed sign-off command: only its SIGNOFF PASS signs the
  block off.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`.
- OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys,
  KLayout, ImageMagick for the labels of the layout picture, and rumur for
  `make model`.
