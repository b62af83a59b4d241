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

The block passes its complete sign-off. The RTL is frozen at commit e73706a
with its outline, a die of 223.344 x 149.040 um (33,287.2 um2) and a core of
219.024 x 144.720 um at 56.2% starting utilization. Run 008 is the complete
sign-off at commit fb8b287 on the layout that `make layout` built with the
flow of commit 13c8d9d. Every check of the sign-off passes, and the project's
own clock, cell, scan shift and four-state reset checks pass on the same
layout (run 007). `signoff/pending` is empty.

The table compares the targets of the requirements with the measured figures
(records in `runs/`).

| Target | Limit | Measured | Run | Result |
|---|---|---|---|---|
| Setup, SS, 5% OCV, func | slack >= 0 | +30.4 ps (TT +179.7, FF +235.0) | 008 | met |
| Setup at placement, SS | clk_core >= -44 ps | clk_core +49.9, clk_dram +321.5, clk_ring +1201.8 ps | 007 | met |
| Port delays: host 355 in / 400 out, flash 445, DRAM 500 ps, ring 2 ns | in the constraints | every port path met (worst output +87.5 ps at SS) | 008 | met |
| In-flight hit flag | <= 4 cycles after acceptance | 4 cycles, checked on every access by the bench | 008 | met |
| Hold, SS / TT / FF, func and shift | slack >= 0 | +25.9 / +15.4 / +8.1 ps | 008 | met |
| Insertion delay clk_core, SS / TT / FF | <= 350 ps | 315.0 / 229.6 / 184.8 ps | 007 | met |
| Insertion delay clk_dram, SS | <= 350 ps | 209.4 ps | 007 | met |
| Skew outside the schedule, clk_core / clk_dram, SS | <= 80 ps | 30.1 / 10.3 ps | 007 | met |
| Scheduled offsets, SS / TT / FF | within 15 ps, <= 120 ps | at most 6.9 / 8.7 / 11.8 ps off | 007 | met |
| Hold buffers | < 10% of cell area | 1.92% (271.0 um2) | 007 | met |
| SLVT cells | <= 32% | 2.99% | 007 | met |
| Utilization at floorplan | 56% | 56.21% | 007 | met |
| Outline | 3:2 | 1.4986 on the placement grid | 007 | met |
| Signal layers | M1 to M7 | M2 to M7 | 008 | met |
| Static IR drop, VDD / VSS | <= 2.5% | 1.59% / 1.48% | 008 | met |
| Throughput, sustained workload | 1000 accesses per kcycle | 1000 | 008 | met |
| DRC, LVS, routing, antenna | clean | clean (no antenna rules in the kit) | 008 | met |
| Placed cells | about 50,000 (plan) | 93,698 placed, 96,763 final | 007 | plan corrected |

The planned 50,000 placed cells were corrected to the measured size: the first
synthesis gave 86,600 cells with 32 filter entries, and `CANDIDATE_ENTRIES` is
16, the end of its range nearest the plan (run 001). Synthesis now gives
86,777 cells, 17,764 of them registers. The clock-pin slew is not limited by
the constraints, so no script of the project measures it; the sign-off's own
clock check reads 20.3 ps at the typical corner against its 60 ps bar. The
block is flat, so no flat-timing script is needed. The static IR drop rests on
the feed model of the specification, section 11 (fifteen bumps a net with
16 um pads).

Weaknesses that no check fails on: two mutants survive the bench, and neither
changes a port. One keeps the move unit's clock gate open while the hot-line
fetch is idle; in every cycle that the true enable would close it, the gated
units hold still, except the update-slot pointer, which toggles between two
empty slots that behave alike. The other reads the outbound staging macro on
idle edges, but its data is taken only one edge after a real read, which both
versions make alike. The sign-off's proof runs out of time on both. The bench's
neighbour models share one random generator, so the two gate-level runs of a
test do not get exactly the same stimulus. `clk_dram` is delayed 86.5 ps
behind its port so that the staging leaves can arrive 40 ps ahead of its
registers. The IR figures, like every figure that involves the macros, rest on
their typical-only views and are estimates.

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
| `doc/` | specification, interface and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |

## Use

`make test` is the CI. It runs the sign-off's lock, design, bench and mutant
checks, the flow through placement, the equivalence proof of the placed
netlist, the sign-off's early constraint check and the floorplan and scan
check. `make signoff` rebuilds the layout to GDS and runs the whole sign-off and
the project's own checks; `make views` writes the hand-off views; `make model`
runs the protocol models (outside CI).

## Required tools

- `signoff`, the installed sign-off command: only its SIGNOFF PASS signs the
  block off.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`.
- OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys,
  KLayout, and rumur for `make model`.
