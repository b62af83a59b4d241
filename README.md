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

Release 1.5.1 is the signed-off 1.2 GHz grade of the block. It runs
`clk_core` at 833.3 ps with the function of release 1.4 cycle for cycle, the
same abstract (outline, pins, layers and supply pins) and every target of
release 1.4, power on the sustained workload included, now measured at
1.2 GHz. `clk_dram`, `clk_ring`, the shift mode, every uncertainty and every
port budget in picoseconds are unchanged, so the chip takes only new timing
models and constraints (`views/`).

Release 1.5.1 changes only the testbench, its runs in the sign-off
configuration and the documents. The RTL, constraints, flow, layout and views
are those of release 1.5 (commit 171a350), which met every target but was not
signed off, because the testbench of that release ran 833.3 ps as 834 ps and
its `retry_edge` run missed its own aim there (design review R37). The
corrected testbench passes every run at 833.3 ps, and no check was weakened
(design review R39 to R48).

Run 040 is the sign-off of release 1.5.1 at commit fc36f5d: one `make
signoff` from a fresh clone with an empty `build/` synthesized the RTL, built
the layout to GDS with the timing ECO, built the views and ran the sign-off
of `signoff/kersantite_hme.toml` with the project's own checks, in 41
minutes. It ended with

    SIGNOFF PASS kersantite_hme: 29 passed; not applicable: frozen, antenna, levels, faults, record

and every project check passed: the clock check by sink at SS, TT and FF
(insertion counted from the pin with its driver), the cell check in both
modes, scan shift on all 22 chains, and the four-state reset check on the RTL
and the final netlist at the grade's 25-cycle core reset
(`runs/040-clean-signoff-1.5.1.rst`). The lock check passed on the limits and
the workload seed file, the bench 17 of 17 at 0.8333 ns, gate-level
simulation 24 of 24, coverage 99.5% of lines and 99.0% of branches, the
mutants 30 of 30 and 20 of 20 (27 of 30 and 20 of 20 by the design bench
alone), and the rebuilt check found the views equal to release 1.5's (8 of 8).
Its final layout is byte for byte that of release 1.5 (run 037). Run 041 is
`signoff run --release` at the release commit of 1.5.1, 79565ea, which
differs from fc36f5d only in documents, records, `runs/signoff.csv` and the
wording of the period sweep's verdict line (`runs/041-release-1.5.1.rst`). It
ended with

    SIGNOFF PASS kersantite_hme: 30 passed; not applicable: frozen, antenna, levels, faults

with the record within its bounds on all 19 figures and the mutants 27 of 30
and 20 of 20 by the design bench alone. CI (`.ci/run` on a fresh clone of the
release commit with an empty HOME) passed in 9.1 minutes.

The testbench's own runs are in `runs/039-bench-1.5.1.rst`: `retry_edge`
and `retry_burst` pass at 800, 830, 833.3, 834, 850, 870, 888.8 and 900 ps
with every aim reached (`scripts/period_sweep.py`), and `make retry-faults`
shows that `retry_edge` fails at 833.3 ps with retry disable read one edge
late (6 errors) or one edge early (8 errors).

Release 1.5 stays named at its release commit 171a350, and release 1.4 stays
buildable from 1bb917c as the 1.125 GHz grade, with releases 1.3 (ee5049f),
1.2 (2a4f059), 1.1 (f711171) and 1.0 (6e69eb4). The RTL's outline is frozen
with a die of 223.344 x 149.040 um (33,287.2 um2) and a core of 219.024 x
144.720 um.

Changes since release 1.5, all in the testbench and its runs:

- The testbench keeps time to 1 fs, so every run uses the exact period
  (833.3 ps, not 834 ps), and each run prints the period as simulated.
- The core reset of the testbench is the minimum that the specification
  derives for the period of the run: 25 cycles at 833.3 ps, 24 at 888.8 ps.
- The runs that place a CTRL write on an edge plan its landing from the
  `clk_ring` phase at the post and check it against the ring edge of the last
  byte. The promote beside a release is planned from the `clk_dram` edge that
  takes the last write beat. The attempt limits and every check of a trial are
  unchanged.
- The retry toggle's background traffic stays on lines still held in DRAM, so
  its count of one insert per flash read stays exact. The stores-in-every-cycle
  case counts only the moves that a store can see in its hit flags, and a held
  move waits for epoch room before its loads.
- `retry_edge` at 834 ps and `retry_burst` at 830 ps join the crossing runs at
  the second core period. `tb/pending`, `make bars` and its generated
  configuration are gone: coverage and mutants come from the sign-off itself,
  in CI and in `make signoff`.

Changes of release 1.5 since release 1.4:

- The core period is 833.3 ps in the locked limits, the constraints,
  `design.json`, the Makefile's bench runs and the four-state reset check.
- The baseline at 1.2 GHz (run 033) met setup in every path class at SS
  (`make path-classes`: each sketch macro's counter loop, the early-clocked
  sinks, each port group, the other register paths), the worst at +32.5 ps at
  sign-off, so no threshold-voltage swap, sizing or RTL change was needed. The
  grade's budget, schedule, area budget, plan and reset length are in the
  specification, section 16.
- The clock check counts insertion from the pin with the pin's driver, as the
  grade's limit does. That put the baseline 4.5 ps over (run 035), so the
  sketch write plan moved from +40 to +25 ps (section 16.3), which also gives
  back hold buffers (runs 035 and 036).
- The timing ECO's shift-mode pass repairs hold only where an endpoint misses
  the margin. In release 1.4 it padded endpoints that met hold, two cells on
  the flash write-ready input that carried the worst path (runs 033 and 034).
- The crossing runs (workload, migrate, forward and the three resets) also run
  at a second core period of 830 ps, which sweeps the phases of `clk_core`
  against `clk_dram` (design review G5).
- The minimum core reset is 25 core cycles (20.8 ns) at 1.2 GHz and 24
  (21.3 ns) at 1.125 GHz (integration notes, section 4.2).

The table compares the targets with the figures of run 040 (commit
fc36f5d), except the placed-setup row, which is from the placed timing
report of the same placement (`make flow-timing`, run 037). Runs 037 and 040
built the same placement and the same final layout, byte for byte.

| Target | Limit | Measured | Run | Result |
|---|---|---|---|---|
| Power on the sustained workload, TT, at 1.2 GHz | <= 90.0 mW | 78.14 mW | 040 | met |
| Setup, SS, 5% OCV, func | slack >= 0 | +16.4 ps (TT +137.4, FF +184.0) | 040 | met |
| Setup at placement, SS | clk_core >= -44 ps | clk_core +32.7, clk_dram +363.5 ps (ports left out) | 037 | met |
| Port delays: host 355 in / 400 out, flash 445, DRAM 500 ps, ring 2 ns | in the constraints | every port path met at SS | 040 | met |
| In-flight hit flag | <= 4 cycles after acceptance | 4 cycles, checked on every access by the bench | 040 | met |
| Hold, SS / TT / FF, func and shift | slack >= 0 | +30.8 / +18.2 / +10.7 ps | 040 | met |
| Insertion delay clk_core, SS / TT / FF, from the pin with its driver | <= 350 ps | 344.6 / 257.4 / 211.5 ps | 040 | met |
| Insertion delay clk_dram, SS, from the pin with its driver | <= 350 ps | 215.1 ps | 040 | met |
| Skew outside the schedule, clk_core / clk_dram, SS | <= 80 ps | 17.2 / 9.2 ps | 040 | met |
| Scheduled offsets, every sink, SS / TT / FF | within 15 ps, <= 120 ps | worst sink 11.0 / 8.0 / 7.5 ps off plan | 040 | met |
| Clock-path slew, every clock pin, every corner, both modes | <= 32 ps (constraints) | 30.3 ps (`clk_dram` pin net) | 040 | met |
| Hold buffers | < 10% of cell area | 2.08% (293.0 um2) | 040 | met |
| SLVT cells | <= 32% | 3.36% | 040 | met |
| Utilization at floorplan | 56% (55% to 57%) | 56.17% (11,811.9 um2 synthesized, budget 12,075) | 040 | met |
| Outline | 3:2 | 1.4986 on the placement grid | 040 | met |
| Signal layers | M1 to M7 | M2 to M7 | 040 | met |
| Static IR drop, VDD / VSS | <= 2.5% | 0.90% / 1.42% | 040 | met |
| Throughput, sustained workload | 1000 accesses per kcycle | 1000 | 040 | met |
| DRC, LVS, routing, antenna | clean | clean (no antenna rules in the kit) | 040 | met |
| Bench runs at the grade's period, RTL and both netlists | every run passes | 12 of 12 on the RTL and 24 of 24 on the two netlists; the 8 runs at 830 and 834 ps pass in the coverage and mutant checks | 040 | met |
| Coverage and mutants, design bench alone | lines and branches >= 90%, mutants 26 of 30 and 14 of 20 | 99.5% / 99.0%, 27 of 30 and 20 of 20 | 040 | met |
| Placed cells | about 50,000 (plan) | 97,353 final | 040 | plan corrected |

The before-and-after table compares release 1.4 (run 031, 888.8 ps) with
release 1.5.1 (run 040, 833.3 ps), whose layout is that of release 1.5.
Setup and hold per clock are the worst slack of each clock's path group in
the sign-off's reports; the bounded crossings from `clk_core` into `clk_ring`
are in the path classes of `runs/037-clean-signoff-1.5.rst`. Port slack and
the counter loop are from `make path-classes` with the sign-off's SS
parasitics.

| Figure | Release 1.4 (run 031) | Release 1.5.1 (run 040) |
|---|---|---|
| Setup clk_core, func, SS / TT / FF | +11.4 / +132.4 / +199.1 ps | +16.4 / +137.4 / +184.0 ps |
| Setup clk_dram, func, SS / TT / FF | +314.9 / +447.7 / +517.1 ps | +291.6 / +422.8 / +490.7 ps |
| Setup clk_ring, func, SS / TT / FF | +1179.8 / +1421.3 / +1552.3 ps | +1102.7 / +1365.2 / +1511.9 ps |
| Setup, shift, every clock, SS | over 6.1 ns | over 6.1 ns |
| Hold clk_core, func and shift, SS / TT / FF | +29.6 / +17.6 / +10.1 ps | +30.8 / +18.2 / +10.7 ps |
| Hold clk_dram, func and shift, SS / TT / FF | +41.0 / +21.1 / +9.6 ps | +43.5 / +24.8 / +12.3 ps |
| Hold clk_ring, func, SS / TT / FF | +41.7 / +20.8 / +10.9 ps | +55.2 / +31.3 / +16.5 ps |
| Hold clk_ring, shift, SS / TT / FF | +41.7 / +20.8 / +10.9 ps | +54.2 / +30.1 / +15.7 ps |
| Host inputs / outputs, SS | +44.1 / +267.6 ps | +44.6 / +117.4 ps |
| Directory inputs / outputs, SS | +42.7 / +116.6 ps | +30.7 / +149.3 ps |
| Flash inputs / outputs, SS | +11.2 / +100.5 ps | +42.2 / +77.1 ps |
| DRAM inputs / outputs, SS | +314.2 / +453.4 ps | +293.5 / +344.0 ps |
| Ring inputs / outputs, SS | +1179.6 / +1694.7 ps | +1102.1 / +1606.6 ps |
| Counter loop, worst of eight, SS | +63.1 ps | +51.8 ps |
| Worst sink off plan, SS / TT / FF | -8.2 / -7.6 / -8.1 ps | +11.0 / +8.0 / +7.5 ps |
| Skew outside the schedule, clk_core, SS / TT / FF | 22.7 / 20.1 / 21.5 ps | 17.2 / 14.6 / 16.4 ps |
| Insertion clk_core, SS, from the pin with its driver | 334.4 ps | 344.6 ps |
| Cells after synthesis / placed cells | 86,474 / 97,201 | 86,848 / 97,353 |
| Registers | 17,725 | 17,725 |
| Synthesized cell area, utilization at floorplan | 11,787 um2, 56.09% | 11,811.9 um2, 56.17% |
| SLVT | 3.26% | 3.36% |
| Hold buffers | 309.4 um2 (2.19%) | 293.0 um2 (2.08%) |
| Static IR drop, VDD / VSS | 0.87% / 1.38% | 0.90% / 1.42% |

The power on the workload at TT, by group and unit (`make power-budget`; the
macros' plan power of 32 mW is in both):

| Group or unit | Release 1.4, 1.125 GHz (mW, run 031) | Release 1.5.1, 1.2 GHz (mW, run 040) |
|---|---|---|
| Macros, Liberty (plan 32 mW on top) | 12.51 | 13.34 |
| Clock network | 10.68 | 11.60 |
| Registers | 16.90 | 17.95 |
| Combinational logic | 1.28 | 1.34 |
| Leakage | 1.89 | 1.90 |
| `power_mw` | 75.26 | 78.14 |
| Staging unit | 8.64 | 8.79 |
| Page packer unit | 7.32 | 7.40 |
| Sketch rows (4) | 34.69 | 35.57 |
| In-flight table | 5.36 | 5.71 |

The dynamic power grows from 41.4 to 44.2 mW, by 6.9%, against 6.6% for the
core clock rate (the workload of release 1.4 ran at 888 ps, the 1 ps
testbench's rounding of 888.8 ps, and that of release 1.5.1 at 833.3 ps).
The rest is the deeper register tree, whose clock network draws 11.60 mW
against 10.68. The leakage rises by 0.01 mW. Release 1.5's workload ran at
834 ps and gave 78.61 mW (run 037). The architecture plan's estimate (section
13) was about 78 mW.

The hand-off views are the GDS, the LEF abstract, the netlist, SPEF per
corner, timing models at SS, TT and FF for `func` and at SS and FF for
`shift`, and the constraints of both modes. `make views` builds them from the
final layout into `build/views/`; the abstract, the models and the
constraints are committed under `views/`, and the sign-off's rebuilt check
compares them with each new build (8 of 8 in run 040). The abstract is byte
for byte release 1.4's. The integration notes are the datasheet for the chip:
views, pins, power feed, clocks and the realized skew schedule, port budgets,
reset lengths per grade, registers, scan and what is estimated.

Open and known weaknesses:

- The insertion of `clk_core` is 5.4 ps under its limit. The tree builder
  made the register tree deeper at each rebuild of the grade (path depth 9 to
  10 in release 1.4, 10 to 11 in run 035, 11 to 12 in run 036), and a sketch
  write clock at the full 15 ps late miss that its plan allows would reach
  about 351.3 ps. The +25 ps write plan was derived from run 035's tree with
  5 ps to spare (specification, section 16.3).
- The four-state reset check keeps time to 1 ps and so runs the core clock
  at 834 ps, with the grade's 25-cycle core reset.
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
- A release run counts mutants by the design bench alone, 27 of 30 (90%) and
  20 of 20 (run 040); the three others (a move-unit enable, a staging
  macro's read enable and a staging write gate's reset term held at 1) cost
  only power and are caught by the probe build.
- The gate probes leave out `starve` and `forward`, which never use the second
  page buffer.
- Carried over from release 1.4: CTRL bit 2 under stores to one line in every
  cycle (design review R21); the rtl check's random-cycle rest of
  `u_move.offer_open_q`; the retry-place probe on the RTL alone; 7 of 8 hold
  cycles judged with retries on and no documented drain time (R28); the
  calibrated landing edge of CTRL writes; the 32 ps clock-path limit (1.7 ps
  of margin at the `clk_dram` pin net); TT not tuned; `clk_dram` delayed about
  65 ps behind its pin; timing models without `-to` or `-through`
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
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, timing ECO and view scripts |
| `scripts/` | the project's own checks (floorplan and scan, clock targets, cell targets, scan shift, four-state reset), the path classes, the period sweep of the retry runs and the power budget script |
| `signoff/` | the sign-off configuration and the locked limits |
| `views/` | the committed hand-off views: abstract, timing models and constraints, generated by `make views` |
| `doc/` | specification, interface, integration notes, design review and the layout picture |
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
CI). Release 1.2's ECO is built by `make signoff` at its commit (2a4f059).

## Required tools

- `signoff`, the installed sign-off command: only its SIGNOFF PASS signs the
  block off.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`.
- OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys,
  KLayout, ImageMagick for the labels of the layout picture, and rumur for
  `make model`.
