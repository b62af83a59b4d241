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

Release 1.4, release commit 1bb917c. It lowers the power on the sustained workload from 101.4 mW to
75.3 mW, against a target of at most 90.0 mW, by gating the clock pin of each
page buffer and staging macro with that port's own enable. It changes no
function, and it holds every target of release 1.3 in both modes. The
testbench (`tb/`) and the workload's seeds are locked from this release on,
and the sign-off's lock check compares them.

Run 031 is the sign-off of release 1.4 at commit c59d34c: one `make signoff`
from a fresh clone with an empty `build/` synthesized the RTL, built the
layout to GDS with the timing ECO, built the views and ran the sign-off of
`signoff/kersantite_hme.toml` with the project's own checks on that layout,
in 48.8 minutes. It ended with

    SIGNOFF PASS kersantite_hme: 29 passed; not applicable: frozen, antenna, levels, faults, record

and every project check passed: the clock check by sink at SS, TT and FF,
the cell check in both modes, scan shift on all 22 chains and the four-state
reset check on the RTL and the final netlist (`runs/031-clean-signoff-1.4.rst`).
`signoff/pending` is empty. Run 032 is `signoff run --release` at the
release commit 1bb917c, which differs from c59d34c only in documents, records
and `runs/signoff.csv` (`runs/032-release-1.4.rst`). It ended with

    SIGNOFF PASS kersantite_hme: 30 passed; not applicable: frozen, antenna, levels, faults

with the record within its bounds on all 19 figures. CI (`.ci/run` on a
fresh clone of the release commit with an empty HOME) passed in 7.8
minutes.

Release 1.3 stays buildable from its release commit (ee5049f), and releases
1.2 (2a4f059), 1.1 (f711171) and 1.0 (6e69eb4) from theirs. Release 1.2's
commit holds the ECO patches, the functional ECO script and the ECO
configuration. The RTL's outline is frozen with a die of 223.344 x 149.040 um
(33,287.2 um2) and a core of 219.024 x 144.720 um.

Changes since release 1.3:

- The power of release 1.3 was split by group, unit, macro pin and register
  bank (`scripts/power_budget.py`, `make power-budget`): the page buffer and
  staging clock pins drew 26.8 mW while their ports were used in 1.8% to 2.6%
  of cycles (`runs/027-first-build-1.4.rst`). The budget by unit and the
  reduction plan, with each change's report figure, saving and cost, are in
  the specification, section 11.
- Each of the ten page buffer and staging clock pins has a clock gate in its
  wrapper, enabled by that port's enable in the same cycle and forced open in
  its own clock's reset and in shift (specification, section 8). The gates
  stand in the macro leaves of the clock tree beside their pins, as ICGx2
  cells in SLVT, and keep the written schedule (section 10.1).
- The gate probes (`tests/probes/`) flag any media clock edge without its
  enable; they join the sign-off's probe build. Planted faults show the
  checks: a gate closed one cycle late or opened by the wrong enable fails
  all twelve design runs, and a gate held open fails the probe runs (design
  review R30 and R31).
- The tree builds the farthest media leaves from the `clk_core` pin's buffer,
  so a trunk that starts on a net of the leaves' own cells starts with a
  half-input repeater. The timing ECO now repairs data slew, repairs setup
  once more after the shift-mode pass, and judges clock slew twice, giving a
  strongest driver with slow pins a copy beside it (runs 027 to 030, R33 to
  R35).
- Synthesis gives 86,474 cells and 17,725 registers, against 86,317 and
  17,725 for release 1.3, with 15 clock gates in place of 5.
- CI also runs the power budget script's self-test.

The sign-off power on the workload at TT, by group, from run 025 and run 031
(the macros' plan power of 32 mW is in both):

| Group | Release 1.3 (mW) | Release 1.4 (mW) |
|---|---|---|
| Macros, Liberty (plan 32 mW on top) | 38.63 | 12.51 |
| Clock network | 10.78 | 10.68 |
| Registers | 16.89 | 16.90 |
| Combinational logic | 1.26 | 1.28 |
| Leakage | 1.89 | 1.89 |
| `power_mw` | 101.44 | 75.26 |

By unit, the staging buffers went from 28.83 to 8.64 mW and the page packer
from 13.24 to 7.32 mW; the sketch rows (34.7 mW), the in-flight table
(5.4 mW) and the other units are unchanged (specification, section 11.2).

The table compares the targets of the requirements with the figures of run
031 (commit c59d34c), except the placed-setup row, which is from the placed
timing report of the same placement (`make flow-timing`).

| Target | Limit | Measured | Run | Result |
|---|---|---|---|---|
| Power on the sustained workload, TT | <= 90.0 mW (release 1.4) | 75.26 mW | 031 | met |
| Setup, SS, 5% OCV, func | slack >= 0 | +11.4 ps (TT +132.4, FF +199.1) | 031 | met |
| Setup at placement, SS | clk_core >= -44 ps | clk_core +42.6, clk_dram +370.9, clk_ring +1161.1 ps | 031 | met |
| Port delays: host 355 in / 400 out, flash 445, DRAM 500 ps, ring 2 ns | in the constraints | every port path met at SS | 031 | met |
| In-flight hit flag | <= 4 cycles after acceptance | 4 cycles, checked on every access by the bench | 031 | met |
| Hold, SS / TT / FF, func and shift | slack >= 0 | +29.6 / +17.6 / +9.6 ps | 031 | met |
| Insertion delay clk_core, SS / TT / FF, from the pin | <= 350 ps | 322.3 / 245.6 / 204.1 ps | 031 | met |
| Insertion delay clk_dram, SS, from the pin | <= 350 ps | 207.9 ps | 031 | met |
| Skew outside the schedule, clk_core / clk_dram, SS | <= 80 ps | 22.7 / 6.7 ps | 031 | met |
| Scheduled offsets, every sink, SS / TT / FF | within 15 ps, <= 120 ps | worst sink 8.2 / 7.6 / 8.1 ps off plan | 031 | met |
| Clock-path slew, every clock pin, every corner, both modes | <= 32 ps (constraints) | 30.4 ps (`clk_dram` pin net) | 031 | met |
| Hold buffers | < 10% of cell area | 2.19% (309.4 um2) | 031 | met |
| SLVT cells | <= 32% | 3.26% | 031 | met |
| Utilization at floorplan | 56% | 56.09% | 031 | met |
| Outline | 3:2 | 1.4986 on the placement grid | 031 | met |
| Signal layers | M1 to M7 | M2 to M7 | 031 | met |
| Static IR drop, VDD / VSS | <= 2.5% | 0.87% / 1.38% | 031 | met |
| Throughput, sustained workload | 1000 accesses per kcycle | 1000 | 031 | met |
| DRC, LVS, routing, antenna | clean | clean (no antenna rules in the kit) | 031 | met |
| Placed cells | about 50,000 (plan) | 97,201 final | 031 | plan corrected |

The planned 50,000 placed cells were corrected to the measured size: the first
synthesis gave 86,600 cells with 32 filter entries, and `CANDIDATE_ENTRIES` is
16, the end of its range nearest the plan (run 001). With the pin driver's
12.1 ps, the insertion of `clk_core` at SS is 334.4 ps, 15.6 ps under the
limit, against 347.5 ps in release 1.3. The block is flat, so no flat-timing
script is needed. The static IR drop rests on the feed model of the
specification, section 11 (fifteen bumps a net with 16 um pads).

The table gives the worst slack of each clock against release 1.3 (run 025),
from the sign-off's timing reports in both modes. The shift mode's setup
slack is over 6.1 ns on every clock in both releases.

| Clock, check | SS, 1.3 / 1.4 (ps) | TT, 1.3 / 1.4 (ps) | FF, 1.3 / 1.4 (ps) |
|---|---|---|---|
| clk_core, setup, func | +21.3 / +11.4 | +165.6 / +132.4 | +221.8 / +199.1 |
| clk_dram, setup, func | +282.0 / +314.9 | +416.2 / +447.7 | +487.6 / +517.1 |
| clk_ring, setup, func | +536.0 / +590.4 | +645.9 / +691.2 | +705.0 / +737.0 |
| clk_core, hold, func | +30.4 / +29.6 | +18.0 / +17.6 | +9.8 / +10.1 |
| clk_dram, hold, func | +43.4 / +41.0 | +21.8 / +21.1 | +11.6 / +9.6 |
| clk_ring, hold, func | +47.2 / +41.7 | +24.9 / +20.8 | +14.2 / +10.9 |
| clk_core, hold, shift | +30.4 / +29.6 | +18.0 / +17.6 | +9.8 / +10.1 |
| clk_dram, hold, shift | +38.6 / +41.0 | +21.8 / +21.1 | +11.1 / +9.6 |
| clk_ring, hold, shift | +36.1 / +41.7 | +19.7 / +20.8 | +7.8 / +10.9 |

The worst setup path of `clk_core` at SS is now the flash write-ready input
to `u_flash.u_wdata.head_data_q[16]` (+11.4 ps), a port path that carries two
hold cells of the shift-mode pass; the worst path between registers has
+25.9 ps, against +21.3 ps for the worst path of release 1.3. Hold at FF fell
by 2 ps on `clk_dram` and 3.3 ps on `clk_ring` in `func`, with the tree's
spread, and rose by 3.1 ps on `clk_ring` in `shift`.

| Figure | Release 1.3 (run 025) | Release 1.4 (run 031) |
|---|---|---|
| Worst sink off plan, SS / TT / FF | -10.9 / -7.6 / +5.0 ps | -8.2 / -7.6 / -8.1 ps |
| Skew outside the schedule, clk_core, SS / TT / FF | 41.9 / 31.0 / 26.1 ps | 22.7 / 20.1 / 21.5 ps |
| Insertion, clk_core, SS / TT / FF | 335.3 / 253.7 / 209.3 ps | 322.3 / 245.6 / 204.1 ps |
| Insertion with the pin driver, SS | 347.5 ps | 334.4 ps |
| Cells after synthesis / placed cells | 86,317 / 97,109 | 86,474 / 97,201 |
| Registers | 17,725 | 17,725 |
| Clock gates | 5 | 15 |
| Hold buffers | 327.4 um2 (2.32%) | 309.4 um2 (2.19%) |
| SLVT | 2.82% | 3.26% |
| Power on the workload, TT | 101.4 mW | 75.3 mW |

The hand-off views are the GDS, the LEF abstract, the netlist, SPEF per
corner, timing models at SS, TT and FF for `func` and at SS and FF for
`shift`, and the constraints of both modes. `make views` builds them from the
final layout into `build/views/`; the abstract, the models and the
constraints are committed under `views/`, and the sign-off's rebuilt check
compares them with each new build (8 of 8 in run 031). The integration notes
are the datasheet for the chip: views, pins, power feed, clocks and the
realized skew schedule, port budgets, registers, scan and what is estimated.

Open and known weaknesses:

- The power target is met on the sustained workload only. The media clock
  pins now follow the traffic, so a workload that moves more lines draws up
  to 3.0 mW more for each such pin it keeps busy. The other changes that the
  power table supports were not taken (specification, section 11.3): a gate
  on each sketch macro pin (about 5.4 mW, at the cost of a gate level in the
  early read leaf) and gates on register banks that load rarely (up to
  14.5 mW by estimate, at the cost of a gate level on 11,152 registers).
- A release run counts mutants by the design bench alone, which catches 27
  of 30 (90%, against the bar of 85%) and 20 of 20 in control logic (run
  032). The three others are caught only by the probe build: a move-unit
  enable and a staging macro's read enable held at 1, as in release 1.3, and
  a staging write gate held open through its reset term (survivor 21). Each
  costs only power, which the design bench cannot see.
- The gate probes leave out the runs `starve` and `forward`, which never
  use the second page buffer, since their check that every pin saw an access
  would fail there by design.
- Under stores to one line in every cycle, CTRL bit 2 only removes the early
  re-insertion: the line re-enters as its own candidate about 14 edges after
  the free and is aborted again. Only CTRL.migrate at 0 stops such retries
  (design review R21).
- The sign-off's rtl check rests `u_move.offer_open_q` on random cycles
  rather than a proof, as in release 1.3. Its equiv check proves every
  register against the synthesized netlist, and the placed netlist's
  equivalence run of CI proves the netlist equal to the RTL.
- The probe bench's check of the retry place binds to the filter module, so
  it runs on the RTL alone; in the mutant check, which flattens the design,
  it prints a note instead.
- With retries on, the bench judges the hit flag and aborts in the first 7
  cycles of the freed-entry hold only, since the line can be offered again
  in the eighth (R28). The drain of an aborted entry takes 8 to 13 edges,
  and the documents give no figure for it.
- The runs of CTRL bit 2's landing window place each write's landing edge by
  a relation calibrated from the ports in the same run, which the run checks
  on every write. In silicon the landing edge can move by one edge with the
  crossing, as the interface specification allows.
- The clock-path limit is 32 ps, not the 25 ps at which the register trees
  aim, since the locked driver and 4 fF of every port put up to 30.4 ps on
  the clock pins' own nets (run 013). The worst clock pin keeps 1.6 ps of
  margin.
- The worst setup path at SS is a port path with 11.4 ps of slack, 9.9 ps
  less than release 1.3's worst; its slack rests on the shift pass's hold
  cells, which the recheck pass sizes around.
- The TT figures are not tuned, only checked, and the wire parts of the
  schedule's plan are floorplan estimates (specification, section 10.2).
- `clk_dram` is delayed about 65 ps behind its pin, so that its staging
  clocks can arrive 40 ps ahead of its registers.
- The timing models leave out exceptions given with `-to` or `-through`, so
  their arcs into the scan outputs are tighter than the block's sign-off.
- The macros have typical-only views and empty GDS cells. Every figure that
  involves them (their paths, the schedule, power, IR drop and the models'
  macro arcs) is an estimate.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/lib/` holds the macro, clock-gate and synchronizer wrappers |
| `models/` | behavioural models of the three macros with their LEF pins, and of the two clock-gate cells |
| `tb/` | the self-checking testbench and its reference model, locked from release 1.4 on |
| `tests/cases/` | inputs the bench reads |
| `tests/probes/` | the probes of the media macro clock gates, their run script and the planted-fault script |
| `model/` | the Murphi models of the move protocol and the store-check pipeline |
| `constraints/` | the SDC of both modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, timing ECO and view scripts |
| `scripts/` | the project's own checks (floorplan and scan, clock targets, cell targets, scan shift, four-state reset) and the power budget script |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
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
to fail (about 20 minutes); `make power-budget` splits a sign-off run's power
by group, unit, macro pin and register bank (`POWER_RUN`, by default the last
sign-off);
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
