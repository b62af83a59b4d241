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

The block is **not signed off**. The RTL is frozen at commit e73706a with its
outline, a die of 223.344 x 149.040 um (33,287.2 um2) and a core of 219.024 x
144.720 um at 56.0% starting utilization. The complete sign-off of run 006
(layout of commit a81795a, sign-off configuration of commit c317b3e) passes
every check but two: the static IR drop misses its limit on both rails, and
one bench run fails on the synthesized netlist alone. The project's own clock
check misses the insertion delay and one scheduled offset at SS, and the
placed design misses its setup target before the clock tree. Each miss
stands in `signoff/pending` with its figure and cause.

The table compares the targets of the requirements with the measured figures
of run 006 (records in `runs/`).

| Target | Limit | Measured, run 006 | Result |
|---|---|---|---|
| Setup, SS, 5% OCV, func | slack >= 0 | +17.6 ps (TT +162.9, FF +219.7) | met |
| Setup at placement, clk_core, SS | >= -44 ps | -142.9 ps | missed, repaired after the tree |
| Hold, SS / TT / FF, func and shift | slack >= 0 | +23.6 / +14.3 / +6.6 ps | met |
| Insertion delay clk_core, SS / TT / FF | <= 350 ps | 377.2 / 270.2 / 211.4 ps | missed at SS |
| Insertion delay clk_dram, SS | <= 350 ps | 205.4 ps | met |
| Skew outside the schedule, clk_core / clk_dram, SS | <= 80 ps | 35.7 / 9.1 ps | met |
| Scheduled offsets, SS | within 15 ps, <= 120 ps | sketch read 18.5 ps off, others 4.7 to 10.1 ps | missed (sketch read) |
| Scheduled offsets, TT and FF | within 15 ps | at most 6.1 ps off | met |
| Hold buffers | < 10% of cell area | 2.21% (308 um2) | met |
| SLVT cells | <= 32% | 3.24% | met |
| Utilization at floorplan | 56% | 56.0% | met |
| Outline | 3:2 | 1.4986 on the placement grid | met |
| Signal layers | M1 to M7 | M2 to M7 | met |
| Static IR drop, VDD / VSS | <= 2.5% | 12.1% / 10.1% | missed |
| Throughput, sustained workload | 1000 accesses per kcycle | 1000 | met |
| DRC, LVS, routing, antenna | clean | clean (no antenna rules in the kit) | met |
| Placed cells | about 50,000 (plan) | 97,111 | plan corrected |

The planned 50,000 placed cells were corrected to the measured size: the first
synthesis gave 86,600 cells with 32 filter entries, and `CANDIDATE_ENTRIES` is
16, the end of its range nearest the plan (run 001). The clock-pin slew is not
limited by the constraints, so no script of the project measures it; the
sign-off's own clock check reads 33 ps at the typical corner against its 60 ps
bar. The block is flat, so no flat-timing script is needed.

Weaknesses that no check fails on: two mutants survive the bench, and neither
changes a port. One keeps the move unit's clock gate open while the hot-line
fetch is idle; in every cycle that the true enable would close it, the gated
units hold still, except the update-slot pointer, which toggles between two
empty slots that behave alike. The other reads the outbound staging macro on
idle edges, but its data is taken only one edge after a real read, which both
versions make alike. The sign-off's proof runs out of time on both. The IR
figures, like every figure that involves the macros, rest on their
typical-only views and are estimates.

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
