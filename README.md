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

Release 1.1. The block passes its complete sign-off at one commit, with every
macro clock pin within 15 ps of its scheduled offset at SS, TT and FF and every
clock pin within the 32 ps clock-path slew limit. Run 015 is the complete
sign-off at commit 113e8ff: one `make signoff` from a fresh clone with an
empty `build/` rebuilt the layout from synthesis to the ECO, built the views,
and ran the sign-off with the project's own clock, cell, scan shift and
four-state reset checks on that one layout. It ended with

    SIGNOFF PASS kersantite_hme: 29 passed; not applicable: frozen, antenna, levels, faults, record

and every project check passed (`runs/015-clean-signoff-1.1.rst`). Run 016 is
`signoff run --release` on the same layout at the release commit, which
differs from 113e8ff only in documents, records, the picture and `runs/signoff.csv`
(`runs/016-release-1.1.rst`). It ended with

    SIGNOFF PASS kersantite_hme: 30 passed; not applicable: frozen, antenna, levels, faults

with the record within 2% on all 19 figures. Release 1.0 (commit 6e69eb4, runs 010 and 011)
stays buildable from its commit. The RTL is frozen at commit e73706a with its
outline, a die of 223.344 x 149.040 um (33,287.2 um2) and a core of
219.024 x 144.720 um at 56.2% starting utilization. `signoff/pending` is
empty.

Changes since release 1.0:

- The clock check judges every macro clock pin against its group's plan at
  SS, TT and FF; on release 1.0 it fails at FF on three pins, 15.4 to 18.1 ps
  off (run 012).
- The written schedule of the specification, section 10.2, now derives the TT
  and FF offsets from each offset's cell and wire parts, with the cell ratios
  of the clock paths (0.735 and 0.589 on `clk_core`) and wire delay that does
  not change with the corner. The plan is sketch read -60/-49/-42, sketch write
  +40/+28/+22, media core -40/-29/-24 and media DRAM -40/-30/-25 ps.
- Each of the 26 macro clock pins has its own leaf, tuned to the SS and FF
  plan at once. The row clock gates take their clock from the `clk_core` pin's
  buffer, which moved to the west end of the south edge's free stretch
  (x = 104.0 um), and drive their leaves through one head buffer (run 013).
- The constraints limit every clock-network pin to 32 ps in both modes. The
  locked BUFx4 driver and 4 fF of the clock pins alone give up to 30.7 ps on the
  pins' own nets, the trees are built to 30 ps and aim at 25 ps at the
  registers, and the ECO strengthens or splits any clock net above 27 ps.
  The cell check measures every clock pin at every corner in both modes.
- Insertion counts from the clock pin, without the pin driver's 12.0 ps at SS.
- The testbench no longer lets the victim loads, the test sequence or the
  DRAM reset act in a clock edge's time step; the mutants were run again
  (30 of 30, control 20 of 20).

The table compares the targets of the requirements with the figures of run
015 (commit 113e8ff), except the placed-setup row, which is from the placed
timing report of run 013's fourth trial, whose placement equals run 015's.

| Target | Limit | Measured | Run | Result |
|---|---|---|---|---|
| Setup, SS, 5% OCV, func | slack >= 0 | +21.6 ps (TT +163.6, FF +215.0) | 015 | met |
| Setup at placement, SS | clk_core >= -44 ps | clk_core +30.8, clk_dram +324.2, clk_ring +1214.4 ps | 013 | met |
| Port delays: host 355 in / 400 out, flash 445, DRAM 500 ps, ring 2 ns | in the constraints | every port path met at SS | 015 | met |
| In-flight hit flag | <= 4 cycles after acceptance | 4 cycles, checked on every access by the bench | 015 | met |
| Hold, SS / TT / FF, func and shift | slack >= 0 | +25.1 / +14.6 / +8.8 ps | 015 | met |
| Insertion delay clk_core, SS / TT / FF, from the pin | <= 350 ps | 328.6 / 249.3 / 206.3 ps | 015 | met |
| Insertion delay clk_dram, SS, from the pin | <= 350 ps | 192.9 ps | 015 | met |
| Skew outside the schedule, clk_core / clk_dram, SS | <= 80 ps | 42.8 / 5.4 ps | 015 | met |
| Scheduled offsets, every sink, SS / TT / FF | within 15 ps, <= 120 ps | worst sink 11.7 / 9.6 / 9.1 ps off plan | 015 | met |
| Clock-path slew, every clock pin, every corner, both modes | <= 32 ps (constraints) | 30.7 ps (`clk_dram` pin net, SS) | 015 | met |
| Hold buffers | < 10% of cell area | 2.38% (336.7 um2) | 015 | met |
| SLVT cells | <= 32% | 2.67% | 015 | met |
| Utilization at floorplan | 56% | 56.21% | 015 | met |
| Outline | 3:2 | 1.4986 on the placement grid | 015 | met |
| Signal layers | M1 to M7 | M2 to M7 | 015 | met |
| Static IR drop, VDD / VSS | <= 2.5% | 1.59% / 1.47% | 015 | met |
| Throughput, sustained workload | 1000 accesses per kcycle | 1000 | 015 | met |
| DRC, LVS, routing, antenna | clean | clean (no antenna rules in the kit) | 015 | met |
| Placed cells | about 50,000 (plan) | 97,319 final | 015 | plan corrected |

The planned 50,000 placed cells were corrected to the measured size: the first
synthesis gave 86,600 cells with 32 filter entries, and `CANDIDATE_ENTRIES` is
16, the end of its range nearest the plan (run 001). Synthesis gives 86,777
cells, 17,764 of them registers. The sign-off's own clock check reads 19.7 ps
at the typical corner against its 60 ps bar. The block is flat, so no
flat-timing script is needed. The static IR drop rests on the feed model of
the specification, section 11 (fifteen bumps a net with 16 um pads). Power on
the sustained workload is 101.6 mW at TT.

The hand-off views are the GDS, the LEF abstract, the netlist, SPEF per
corner, timing models at SS, TT and FF for `func` and at SS and FF for
`shift`, and the constraints of both modes. `make views` builds them from the
ECO layout into `build/views/`; the abstract, the models and the constraints
are committed under `views/`, and the sign-off's rebuilt check compares them
with each new build. `doc/integration.rst` is the datasheet for the chip:
views, pins, power feed, clocks and the realized skew schedule, port budgets,
scan and what is estimated.

Open and known weaknesses:

- The clock-path limit is 32 ps, not the 25 ps at which the register trees
  aim. The locked driver and 4 fF of every port put up to 30.7 ps on the clock
  pins' own nets at SS, so no limit under that can be met, and a 25 ps bound
  on every tree net raised the tree by 51 ps, over the insertion limit (run
  013). The worst clock pin keeps 1.3 ps of margin.
- Insertion is judged from the clock pin. With the pin driver's 12.0 ps it is
  340.6 ps at SS, within the limit, but with 9.4 ps left.
- The sketch read leaves cannot come earlier, since their gates already take
  the clock from the pin's buffer, and routing adds 4 to 6 ps to them after
  the tree step. The TT figures are not tuned, only checked, and the wire
  parts of the plan are floorplan estimates (specification, section 10.2).
- Eleven registers of sketch row 0 sit behind a buffer that the ECO added for
  slew, about 20 ps late, which raised the skew of `clk_core` to 42.8 ps.
- Mutants 22 and 25 are caught only by the extra bench, whose probes name
  cells inside the block, so a release run counts 28 of 30.
- `clk_dram` is delayed about 45 ps behind its pin, so that its staging clocks
  can arrive 40 ps ahead of its registers.
- The timing models leave out exceptions given with `-to` or `-through`, so
  their arcs into the scan outputs are tighter than the block's sign-off.
- The macros have typical-only views and empty GDS cells. Every figure that
  involves them (their paths, the schedule, power, IR drop and the models'
  macro arcs) is an estimate.
- The port slack per interface in the integration notes is release 1.0's.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/lib/` holds the macro, clock-gate and synchronizer wrappers |
| `models/` | behavioural models of the three macros with their LEF pins, and of the clock-gate cell |
| `tb/` | the self-checking testbench and its reference model |
| `tests/cases/` | inputs the bench reads |
| `model/` | the Murphi models of the move protocol and the store-check pipeline |
| `constraints/` | the SDC of both modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and view scripts |
| `scripts/` | the project's own checks (floorplan and scan, clock targets, cell targets, scan shift, four-state reset) |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `views/` | the committed hand-off views: abstract, timing models and constraints, generated by `make views` |
| `doc/` | specification, interface, integration notes, design review and the layout picture |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |

## Use

`make test` is the CI. It runs the sign-off's lock, design, bench and mutant
checks, the flow through placement, the equivalence proof of the placed
netlist, the sign-off's early constraint check and the floorplan and scan
check. `make signoff` rebuilds the layout to GDS and runs the whole sign-off and
the project's own checks on one layout, builds the views and renews
`runs/signoff.csv` (about 75 minutes on 8 threads); `make views` writes the
hand-off views and `make views-commit` copies them over the committed ones;
`make bench-probes` runs the bench with its internal probes; `make clock-paths` splits the register clock paths into cell and wire delay for the schedule's ratios; `make model`
runs the protocol models (outside CI).

## Required tools

- `signoff`, the installed sign-off command: only its SIGNOFF PASS signs the
  block off.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`.
- OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys,
  KLayout, ImageMagick for the labels of the layout picture, and rumur for
  `make model`.
