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

The block is **not signed off**. The table below compares the targets of the
requirements with the latest measured figures; each figure names its run
(records in `runs/`) and commit.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, SS, 5% OCV, func | slack >= 0 | +21.0 ps | 004, c0cda1f |
| Hold, SS and FF, func | slack >= 0 | +20.8 / +5.1 ps | 004, c0cda1f |
| Hold, SS and FF, shift | slack >= 0 | +13.6 / +5.1 ps | 004, c0cda1f |
| Insertion delay, clk_core / clk_dram, SS | <= 350 ps | 323.2 / 201.4 ps | 004, c0cda1f |
| Skew outside the schedule, SS | <= 80 ps | 27.7 / 15.2 ps | 004, c0cda1f |
| Scheduled offsets | within 15 ps of plan, <= 120 ps | worst error 14.2 ps (sketch read, FF) | 004, c0cda1f |
| Hold buffers | < 10% of cell area | 1.94% | 004, c0cda1f |
| SLVT cells | <= 32% | 2.9% | 004, c0cda1f |
| Utilization at floorplan | 56% | 56.0% | 003, 6064793 |
| Outline | 3:2 | 223.344 x 149.040 um die | 003, 6064793 |
| Throughput, sustained workload | 1000 accesses per kcycle | 1000 | bench, 9cc20f9 |
| Signals | M1 to M7 | M2 to M7 used | 004, c0cda1f |
| Static IR drop per rail | <= 2.5% | not run yet | |
| Placed cells | about 50,000 (plan) | 97,500 components placed | 003, 6064793 |

The planned 50,000 placed cells were corrected to the measured size: the first
synthesis gave 86,600 cells with 32 filter entries, and `CANDIDATE_ENTRIES` is
16, the end of its range nearest the plan (run 001).

Open items are listed, with their figures, in `signoff/pending`.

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
