# Kersantite-HME

Kersantite-HME is the hot-line migration engine of a CXL-attached flash memory
expander. It observes one host access per core cycle, counts line accesses in a
count-min sketch of four rows on eight register-file macros, collects lines
whose estimate crosses a threshold in a candidate filter, and moves each hot
line from flash into a slot of the DRAM region, demoting the slot's previous
line into a 4 KB flash page through two page buffers and four two-clock
staging macros. A 32-entry in-flight table checks every host store against the
moving lines and aborts a move that a store hits. The block is one flat level,
`kersantite_hme`, in ASAP7 at 1.125 GHz with 14 SRAM macros and three
asynchronous clocks (`clk_core`, `clk_dram`, `clk_ring`), in the modes `func`
and `shift`. Being flat, it has no hierarchy to time across, and no flat-timing
script is needed.

![Routed layout](doc/layout.png)

## Status

Release 1.3. It takes CTRL bit 2 (retry disable), which release 1.2 added as
a functional ECO, into the RTL, makes the RTL and the documents state the
same rule in the three places where the bench had found them apart, and
builds the block anew from that RTL with the same synthesis settings,
floorplan, outline, pins, scan, power grid and clock structure.

Run 025 is the sign-off of release 1.3 at commit 4ce8a01: one `make signoff`
from a fresh clone with an empty `build/` synthesized the RTL, built the
layout to GDS with the timing ECO, built the views and ran the sign-off of
`signoff/kersantite_hme.toml` with the project's own checks on that layout.
It ended with

    SIGNOFF PASS kersantite_hme: 29 passed; not applicable: frozen, antenna, levels, faults, record

and every project check passed (`runs/025-clean-signoff-1.3.rst`).
`signoff/pending` is empty. Run 026 is `signoff run --release` at the
release commit ee5049f, which differs from 4ce8a01 only in documents, records
and `runs/signoff.csv` (`runs/026-release-1.3.rst`). It ended with

    SIGNOFF PASS kersantite_hme: 30 passed; not applicable: frozen, antenna, levels, faults

with the record within its bounds on all 19 figures. CI (`.ci/run` on a
fresh clone of the release commit with an empty HOME) passed in 7.6
minutes.

Releases 1.2 (commit 2a4f059), 1.1 (commit f711171) and 1.0 (commit 6e69eb4)
stay buildable from their commits. Release 1.2's commit holds the ECO
patches, the functional ECO script and the ECO configuration; `make signoff`
there rebuilds release 1.1's layout and applies the ECO. The RTL's outline is
frozen with a die of 223.344 x 149.040 um (33,287.2 um2) and a core of
219.024 x 144.720 um.

Changes since release 1.2:

- CTRL bit 2 is in `rtl/`, as specified in release 1.2 (specification,
  section 6.5). `eco/`, the patched-copy targets and the ECO configuration
  have left main.
- CTRL.count is registered with the request at edge 0, so an access accepted
  at the landing edge of a CTRL write counts under the old value, as the
  specification (section 3) and the interface specification (section 6.9)
  state. The RTL of release 1.2 counted it under the new value (design
  review R25).
- No hit flag for a match in the freed-entry hold: the RTL and the interface
  specification (section 2.1) stand, and decision 3 of the specification,
  section 15.4, and the load rule of the interface specification, section
  6.3, now say the same (R26). With retries on, a line can be offered again 7
  edges after its free, inside the hold, and an access then meets the new
  move (R28).
- The retry queue keeps one place, since the commit stage presents one
  release or promote a cycle and the second place was never reached. The
  store-check pipeline model now holds the place and the retry bit and shows
  that the place never overflows (2,361,511 states, no error; four planted
  bugs found), and the move model runs on the bit as before (R27).
- The design bench holds the six scenarios of CTRL bit 2 within its twelve
  runs, so bench, coverage, mutants and gate-level simulation run them on the
  RTL and both netlists. Every CTRL write is placed on its exact landing edge
  from the ports, frees in a write's landing window are judged by the bit
  read one edge before the free, stores in every cycle get an exact count of
  moves, and an abort by a DRAM-side reset has a case. Each of the three
  rules has a check that fails on the wrong side (the old RTL, or a copy
  with a planted fault).
- Synthesis gives 86,317 cells, 17,725 of them registers, against 86,777 and
  17,764 for release 1.1's RTL (run 021).
- The clock tree locks each sketch row gate halfway between its macros and
  its registers while the tree is built, moves every such gate up by at least
  its head buffer's delay, and gives the slow pins of a strongest clock
  driver a copy of that driver instead of a buffer in series (runs 021 to
  023). No register now sits behind a buffer added for slew, where eleven
  registers of sketch row 0 sat in release 1.1.
- CI runs the function checks of the one configuration again.

The table compares the targets of the requirements with the figures of run
025 (commit 4ce8a01), except the placed-setup row, which is from the placed
timing report of the same placement on the development build (run 021's
placement, `make flow-timing`).

| Target | Limit | Measured | Run | Result |
|---|---|---|---|---|
| Setup, SS, 5% OCV, func | slack >= 0 | +21.3 ps (TT +165.6, FF +221.8) | 025 | met |
| Setup at placement, SS | clk_core >= -44 ps | clk_core +38.2, clk_dram +373.7, clk_ring +1156.8 ps | 021 | met |
| Port delays: host 355 in / 400 out, flash 445, DRAM 500 ps, ring 2 ns | in the constraints | every port path met at SS | 025 | met |
| In-flight hit flag | <= 4 cycles after acceptance | 4 cycles, checked on every access by the bench | 025 | met |
| Hold, SS / TT / FF, func and shift | slack >= 0 | +30.4 / +18.0 / +7.8 ps | 025 | met |
| Insertion delay clk_core, SS / TT / FF, from the pin | <= 350 ps | 335.3 / 253.7 / 209.3 ps | 025 | met |
| Insertion delay clk_dram, SS, from the pin | <= 350 ps | 190.1 ps | 025 | met |
| Skew outside the schedule, clk_core / clk_dram, SS | <= 80 ps | 41.9 / 8.8 ps | 025 | met |
| Scheduled offsets, every sink, SS / TT / FF | within 15 ps, <= 120 ps | worst sink 10.9 / 7.6 / 5.0 ps off plan | 025 | met |
| Clock-path slew, every clock pin, every corner, both modes | <= 32 ps (constraints) | 30.4 ps (`clk_dram` pin net) | 025 | met |
| Hold buffers | < 10% of cell area | 2.32% (327.4 um2) | 025 | met |
| SLVT cells | <= 32% | 2.82% | 025 | met |
| Utilization at floorplan | 56% | 56.04% | 025 | met |
| Outline | 3:2 | 1.4986 on the placement grid | 025 | met |
| Signal layers | M1 to M7 | M2 to M7 | 025 | met |
| Static IR drop, VDD / VSS | <= 2.5% | 1.59% / 1.38% | 025 | met |
| Throughput, sustained workload | 1000 accesses per kcycle | 1000 | 025 | met |
| DRC, LVS, routing, antenna | clean | clean (no antenna rules in the kit) | 025 | met |
| Placed cells | about 50,000 (plan) | 97,109 final | 025 | plan corrected |

The planned 50,000 placed cells were corrected to the measured size: the first
synthesis gave 86,600 cells with 32 filter entries, and `CANDIDATE_ENTRIES` is
16, the end of its range nearest the plan (run 001). Synthesis of release
1.3's RTL gives 86,317 cells, 17,725 of them registers. The sign-off's own
clock check reads 19.6 ps at the typical corner against its 60 ps bar.
The block is flat, so no flat-timing script is needed. The static IR drop
rests on the feed model of the specification, section 11 (fifteen bumps a
net with 16 um pads). Power on the sustained workload is 101.4 mW at TT.

The table gives the worst slack of each clock against release 1.2 (run 019),
from the sign-off's timing reports in both modes. The shift mode's setup
slack is over 6.1 ns on every clock in both releases.

| Clock, check | SS, 1.2 / 1.3 (ps) | TT, 1.2 / 1.3 (ps) | FF, 1.2 / 1.3 (ps) |
|---|---|---|---|
| clk_core, setup, func | +21.6 / +21.3 | +163.4 / +165.6 | +215.3 / +221.8 |
| clk_dram, setup, func | +250.4 / +282.0 | +434.7 / +416.2 | +509.7 / +487.6 |
| clk_ring, setup, func | +543.5 / +536.0 | +654.1 / +645.9 | +714.0 / +705.0 |
| clk_core, hold, func | +25.1 / +30.4 | +14.6 / +18.0 | +8.8 / +9.8 |
| clk_dram, hold, func | +44.8 / +43.4 | +21.7 / +21.8 | +10.9 / +11.6 |
| clk_ring, hold, func | +44.5 / +47.2 | +23.0 / +24.9 | +12.5 / +14.2 |
| clk_core, hold, shift | +25.1 / +30.4 | +14.6 / +18.0 | +8.8 / +9.8 |
| clk_dram, hold, shift | +44.8 / +38.6 | +21.7 / +21.8 | +10.9 / +11.1 |
| clk_ring, hold, shift | +44.5 / +36.1 | +23.0 / +19.7 | +12.5 / +7.8 |

| Figure | Release 1.2 (run 019) | Release 1.3 (run 025) |
|---|---|---|
| Worst sink off plan, SS / TT / FF | -11.7 / +9.6 / +9.1 ps | -10.9 / -7.6 / +5.0 ps |
| Skew outside the schedule, clk_core, SS / TT / FF | 42.8 / 29.6 / 26.3 ps | 41.9 / 31.0 / 26.1 ps |
| Insertion, clk_core, SS / TT / FF | 328.6 / 249.3 / 206.3 ps | 335.3 / 253.7 / 209.3 ps |
| Cells after synthesis / placed cells | 86,986 / 97,335 | 86,317 / 97,109 |
| Hold buffers | 336.7 um2 (2.38%) | 327.4 um2 (2.32%) |
| Power on the workload, TT | 101.6 mW | 101.4 mW |

The hand-off views are the GDS, the LEF abstract, the netlist, SPEF per
corner, timing models at SS, TT and FF for `func` and at SS and FF for
`shift`, and the constraints of both modes. `make views` builds them from the
final layout into `build/views/`; the abstract, the models and the
constraints are committed under `views/`, and the sign-off's rebuilt check
compares them with each new build. The integration notes are the datasheet
for the chip: views, pins, power feed, clocks and the realized skew schedule,
port budgets, registers, scan and what is estimated.

Open and known weaknesses:

- Under stores to one line in every cycle, CTRL bit 2 only removes the early
  re-insertion: the line re-enters as its own candidate about 14 edges after
  the free and is aborted again. Only CTRL.migrate at 0 stops such retries
  (design review R21).
- The sign-off's rtl check proves 17,728 of the 17,729 register next states
  and rests the last, `u_move.offer_open_q`, on 20,000 random cycles in 64
  runs with no difference (run 025). Its equiv check proves all 17,729
  against the synthesized netlist, and the placed netlist's equivalence run
  of CI proves the netlist equal to the RTL.
- The probe bench's check of the retry place binds to the filter module, so
  it runs on the RTL alone. In the mutant check, which flattens the design,
  it cannot bind and prints a note instead, and the retry place is then
  judged by the design bench's exact counts only.
- With retries on, the bench judges the hit flag and aborts in the first 7
  cycles of the freed-entry hold only, since the line can be offered again
  in the eighth (R28); with retries off it judges all 8. The drain of an
  aborted entry takes 8 to 13 edges, depending on its grant, and the
  documents give no figure for it.
- The runs of CTRL bit 2's landing window place each write's landing edge by
  a relation calibrated from the ports in the same run (12 core edges after
  the first core edge that follows the ring edge of the request's last
  byte), which the run checks on every write. In silicon the landing edge can
  move by one edge with the crossing, as the interface specification allows.
- The clock-path limit is 32 ps, not the 25 ps at which the register trees
  aim. The locked driver and 4 fF of every port put up to 30.4 ps on the clock
  pins' own nets, so no limit under that can be met, and a 25 ps bound on
  every tree net raised the tree by 51 ps, over the insertion limit (run
  013). The worst clock pin keeps 1.6 ps of margin.
- Insertion is judged from the clock pin. With the pin driver's 12.2 ps it is
  347.5 ps at SS, within the limit, but with 2.5 ps left. The latest sinks
  are the sketch write clocks, 40 ps after the register mean by the
  schedule.
- The skew of `clk_core` (41.9 ps at SS) comes from the spread inside the
  sketch row gates' register trees, which moving the gates up restores only
  as a mean. The TT figures are not tuned, only checked, and the wire parts
  of the plan are floorplan estimates (specification, section 10.2).
- A release run counts mutants by the design bench alone, which catches 28
  of 30 (and 20 of 20 in control logic); the two others are caught only by
  the probe bench, whose probes name cells inside the block.
- `clk_dram` is delayed about 45 ps behind its pin, so that its staging clocks
  can arrive 40 ps ahead of its registers.
- The timing models leave out exceptions given with `-to` or `-through`, so
  their arcs into the scan outputs are tighter than the block's sign-off.
- The macros have typical-only views and empty GDS cells. Every figure that
  involves them (their paths, the schedule, power, IR drop and the models'
  macro arcs) is an estimate.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/lib/` holds the macro, clock-gate and synchronizer wrappers |
| `models/` | behavioural models of the three macros with their LEF pins, and of the clock-gate cell |
| `tb/` | the self-checking testbench and its reference model |
| `tests/cases/` | inputs the bench reads |
| `model/` | the Murphi models of the move protocol and the store-check pipeline |
| `constraints/` | the SDC of both modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, timing ECO and view scripts |
| `scripts/` | the project's own checks (floorplan and scan, clock targets, cell targets, scan shift, four-state reset) |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `views/` | the committed hand-off views: abstract, timing models and constraints, generated by `make views` |
| `doc/` | specification, interface, integration notes, design review and the layout picture |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |

## Use

`make test` is the CI. It runs the sign-off's lock, design, bench, coverage
and mutant checks, the flow through placement, the equivalence proof of the
placed netlist, the sign-off's early constraint check and the floorplan and
scan check. `make signoff` synthesizes the RTL, builds the layout to GDS with
the timing ECO, builds the views, runs the sign-off and the project's own
checks on the final layout, and renews `runs/signoff.csv`; `make views`
writes the hand-off views and `make views-commit` copies them over the
committed ones; `make bench-probes` runs the bench with its internal probes;
`make clock-paths` splits the register clock paths into cell and wire delay
for the schedule's ratios; `make model` runs the protocol models (outside
CI). Release 1.2's ECO is built by `make signoff` at its commit (2a4f059).

## Required tools

- `signoff`, the installed sign-off command: only its SIGNOFF PASS signs the
  block off.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`.
- OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys,
  KLayout, ImageMagick for the labels of the layout picture, and rumur for
  `make model`.
