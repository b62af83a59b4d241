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

Release 1.0. The block passes its complete sign-off, and its release run
passes too. Run 010 is the complete sign-off at commit fb8008f: one
`make signoff` from a fresh clone with an empty `build/` rebuilt the layout
from synthesis to the ECO, built the views, and ran the sign-off with the
project's own clock, cell, scan shift and four-state reset checks on that one
layout. It ended with

    SIGNOFF PASS kersantite_hme: 29 passed; not applicable: frozen, antenna, levels, faults, record

and every project check passed. Run 011 is `signoff run --release` on the same
layout at commit 22742a4, which differs from fb8008f only in documents,
records and the picture step (`runs/011-release-1.0.rst`). It ended with

    SIGNOFF PASS kersantite_hme: 30 passed; not applicable: frozen, antenna, levels, faults

with the record within 2% on all 19 figures. The RTL is frozen at commit e73706a with
its outline, a die of 223.344 x 149.040 um (33,287.2 um2) and a core of
219.024 x 144.720 um at 56.2% starting utilization. `signoff/pending` is
empty.

The table compares the targets of the requirements with the figures of run
010 (commit fb8008f), except the placed-setup row, which is from the placement
stage of the same flow (run 007, equal layout).

| Target | Limit | Measured | Run | Result |
|---|---|---|---|---|
| Setup, SS, 5% OCV, func | slack >= 0 | +30.4 ps (TT +179.7, FF +235.0) | 010 | met |
| Setup at placement, SS | clk_core >= -44 ps | clk_core +49.9, clk_dram +321.5, clk_ring +1201.8 ps | 007 | met |
| Port delays: host 355 in / 400 out, flash 445, DRAM 500 ps, ring 2 ns | in the constraints | every port path met at SS (worst input +56.4 ps, `dir_grant_occupied`; worst output +87.5 ps, `flash_wdata[108]`) | 010 | met |
| In-flight hit flag | <= 4 cycles after acceptance | 4 cycles, checked on every access by the bench | 010 | met |
| Hold, SS / TT / FF, func and shift | slack >= 0 | +25.9 / +15.4 / +8.1 ps | 010 | met |
| Insertion delay clk_core, SS / TT / FF | <= 350 ps | 315.0 / 229.6 / 184.8 ps | 010 | met |
| Insertion delay clk_dram, SS | <= 350 ps | 209.4 ps | 010 | met |
| Skew outside the schedule, clk_core / clk_dram, SS | <= 80 ps | 30.1 / 10.3 ps | 010 | met |
| Scheduled offsets, SS / TT / FF | within 15 ps, <= 120 ps | groups at most 6.9 / 8.7 / 11.8 ps off; single sinks up to 9.3 / 12.9 / 18.1 ps | 010 | met by group, open by sink at FF |
| Hold buffers | < 10% of cell area | 1.92% (271.0 um2) | 010 | met |
| SLVT cells | <= 32% | 2.99% | 010 | met |
| Utilization at floorplan | 56% | 56.21% | 010 | met |
| Outline | 3:2 | 1.4986 on the placement grid | 010 | met |
| Signal layers | M1 to M7 | M2 to M7 | 010 | met |
| Static IR drop, VDD / VSS | <= 2.5% | 1.59% / 1.47% | 010 | met |
| Throughput, sustained workload | 1000 accesses per kcycle | 1000 | 010 | met |
| DRC, LVS, routing, antenna | clean | clean (no antenna rules in the kit) | 010 | met |
| Placed cells | about 50,000 (plan) | 93,698 placed, 96,763 final | 010 | plan corrected |

The planned 50,000 placed cells were corrected to the measured size: the first
synthesis gave 86,600 cells with 32 filter entries, and `CANDIDATE_ENTRIES` is
16, the end of its range nearest the plan (run 001). Synthesis now gives
86,777 cells, 17,764 of them registers. The clock-pin slew is not limited by
the constraints, so no script of the project measures it; the sign-off's own
clock check reads 20.3 ps at the typical corner against its 60 ps bar. The
block is flat, so no flat-timing script is needed. The static IR drop rests on
the feed model of the specification, section 11 (fifteen bumps a net with
16 um pads). Power on the sustained workload is 101.0 mW at TT.

The hand-off views are the GDS, the LEF abstract, the netlist, SPEF per
corner, timing models at SS, TT and FF for `func` and at SS and FF for
`shift`, and the constraints of both modes. `make views` builds them from the
ECO layout into `build/views/`; the abstract, the models and the constraints
are committed under `views/`, and the sign-off's rebuilt check compares them
with each new build. `doc/integration.rst` is the datasheet for the chip:
views, pins, power feed, clocks and the realized skew schedule, port budgets,
scan and what is estimated.

Open and known weaknesses:

- Scheduled offsets are judged per group, by the mean of its sinks. At FF three
  of the 26 macro clock pins lie 15.4 to 18.1 ps from their group's plan (the
  sketch row 1 read clocks and one outbound staging read clock), because the
  plan scales the offsets by 0.5 from SS to FF and the trunks' wire delay does
  not shrink. Read by sink, the offset target is not met at FF.
- Mutants 22 (the fetch status in the move unit's clock-gate enable) and 25 (an
  outbound staging read enable stuck at 1) are caught only by the extra bench,
  whose probes name cells inside the block. The sign-off counts it except at a
  release, so run 011 counts both as survivors (28 of 30, against a bar of
  85%). The probes judge the gate only in stretches that the bench knows to be
  idle, and the staging counts are exact only in runs without a core or DRAM
  reset.
- `clk_dram` is delayed 86.5 ps behind its pin as a whole domain so that the
  staging leaves can arrive 40 ps ahead of its registers. Moving the pin next
  to the staging column (run 009) took 29 ps off but cost hold buffers, DRAM
  output slack and core skew, and was not kept.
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
`make bench-probes` runs the bench with its internal probes; `make model`
runs the protocol models (outside CI).

## Required tools

- `signoff`, the installed sign-off command: only its SIGNOFF PASS signs the
  block off.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`.
- OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys,
  KLayout, ImageMagick for the labels of the layout picture, and rumur for
  `make model`.
