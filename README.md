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

Release 1.2. It adds CTRL bit 2 (retry disable) as a functional ECO on the
signed-off layout of release 1.1: while the bit is 1, a move that a store
aborts frees its entry without putting its line back into the candidate
filter (specification, section 6.5). The release 1.1 RTL, testbench,
scripts and database stay as they are and `make` still builds them; the RTL
and bench changes are patches in `eco/` that `make` applies to a copy under
`build/eco/src`, and `flow/functional_eco.tcl` places and routes the change on
release 1.1's final database. It adds 16 cells (the register, 14 gates and one
buffer) in free sites, moves, resizes or removes no start cell, and routes
again only the 44 nets whose pins changed.

Run 019 is the sign-off of release 1.2 at commit d41ac7f: one `make signoff`
from a fresh clone with an empty `build/` rebuilt release 1.1's layout, applied
the ECO, built the views and ran the sign-off of the ECO configuration
(`signoff/kersantite_hme_eco.toml`) with the project's own checks on that one
layout. It ended with

    SIGNOFF OPEN kersantite_hme_eco (not signed off): 29 passed; open: equiv; not applicable: antenna, levels, faults, record

and every project check passed (`runs/019-clean-signoff-1.2.rst`). The one
open item is a tool row: the sign-off's equivalence check stops at its fixed
conflict limit on `u_move.offer_open_q`, a register that the ECO does not
touch but that the resynthesis of the patched RTL builds in another form. The
same miter with twenty times that limit shows no difference (run 018), the
sign-off's rtl check proves every other register against the patched RTL,
and the project's own equivalence run (`make equiv-eco`) proves the whole ECO
netlist equal to it. So the block is not signed off by SIGNOFF PASS. Run 020
is `signoff run --release` at the release commit, which differs from d41ac7f
only in documents, records, the tools' notes, the wording of the tool row,
the CI target, the picture and `runs/signoff.csv`
(`runs/020-release-1.2.rst`). A release run counts the open row as failed, and
it ended with

    SIGNOFF FAIL kersantite_hme_eco (not signed off): 30 passed; failed: equiv; not applicable: antenna, levels, faults

with the record within 2% on all 19 figures and every other check passing.
CI (`.ci/run` on a fresh clone of the release commit with an empty HOME)
passed in 14.7 minutes.

On release 1.1's unchanged layout the ECO configuration fails its
equivalence check (run 017). Release 1.1 (commit f711171, runs 015 and 016)
and release 1.0 (commit 6e69eb4) stay buildable from their commits. The RTL
is frozen at commit e73706a with its outline, a die of 223.344 x 149.040 um
(33,287.2 um2) and a core of 219.024 x 144.720 um at 56.2% starting
utilization.

Changes since release 1.1:

- CTRL bit 2 (retry disable), specified first in the specification and the
  interface specification, checked in the move protocol model with the bit as
  a free choice of software (3,485,890 states, no error), and reviewed by
  working concrete cases (design review, R20 to R24).
- Six new bench runs of the patched copy (`retry_burst`, `retry_toggle`,
  `retry_edge`, `retry_queue`, `retry_readback`, `retry_reset`), each seen to
  fail on a copy with a planted fault. They stand in the probe bench of the
  ECO configuration, since the design bench already holds the twelve runs that
  the sign-off allows, so they count in coverage and mutants but not in the
  bench and gate-level checks. The release bench's read-back of CTRL after
  0xFF is written now expects 0x07.
- The ECO configuration keeps ports, pins, pin order, outline, placement,
  clock tree and logic of release 1.1's final layout, with five named
  exceptions (the new register twice, its read-back, the retry gate and its
  scan successor), and bounds cells added (16), removed, resized and moved
  (0) and nets routed again (44) from the ECO plan.
- CI runs the function checks of the patched copy first and then those of
  release 1.1's own RTL and bench.

The table compares the targets of the requirements with the figures of run
019 (commit d41ac7f), except the placed-setup row, which is from the placed
timing report of run 013's fourth trial, whose placement equals that of
release 1.1 and so of the ECO's start.

| Target | Limit | Measured | Run | Result |
|---|---|---|---|---|
| Setup, SS, 5% OCV, func | slack >= 0 | +21.6 ps (TT +163.6, FF +215.0) | 019 | met |
| Setup at placement, SS | clk_core >= -44 ps | clk_core +30.8, clk_dram +324.2, clk_ring +1214.4 ps | 013 | met |
| Port delays: host 355 in / 400 out, flash 445, DRAM 500 ps, ring 2 ns | in the constraints | every port path met at SS | 019 | met |
| In-flight hit flag | <= 4 cycles after acceptance | 4 cycles, checked on every access by the bench | 019 | met |
| Hold, SS / TT / FF, func and shift | slack >= 0 | +25.1 / +14.6 / +8.8 ps | 019 | met |
| Insertion delay clk_core, SS / TT / FF, from the pin | <= 350 ps | 328.6 / 249.3 / 206.3 ps | 019 | met |
| Insertion delay clk_dram, SS, from the pin | <= 350 ps | 192.9 ps | 019 | met |
| Skew outside the schedule, clk_core / clk_dram, SS | <= 80 ps | 42.8 / 5.4 ps | 019 | met |
| Scheduled offsets, every sink, SS / TT / FF | within 15 ps, <= 120 ps | worst sink 11.7 / 9.6 / 9.1 ps off plan | 019 | met |
| Clock-path slew, every clock pin, every corner, both modes | <= 32 ps (constraints) | 30.7 ps (`clk_dram` pin net, SS) | 019 | met |
| Hold buffers | < 10% of cell area | 2.38% (336.7 um2) | 019 | met |
| SLVT cells | <= 32% | 2.67% | 019 | met |
| Utilization at floorplan | 56% | 56.17% (patched copy's synthesis) | 019 | met |
| Outline | 3:2 | 1.4986 on the placement grid | 019 | met |
| Signal layers | M1 to M7 | M2 to M7 | 019 | met |
| Static IR drop, VDD / VSS | <= 2.5% | 1.59% / 1.47% | 019 | met |
| Throughput, sustained workload | 1000 accesses per kcycle | 1000 | 019 | met |
| DRC, LVS, routing, antenna | clean | clean (no antenna rules in the kit) | 019 | met |
| Placed cells | about 50,000 (plan) | 97,335 final | 019 | plan corrected |
| ECO: start cells moved, resized or removed | 0 | 0 | 019 | met |
| ECO: cells added / nets routed again | 16 / 44 (plan) | 16 / 44 | 019 | met |
| ECO netlist equal to the patched RTL | proved by the sign-off | one untouched register undecided by equiv (tool row); rtl and the project's equivalence run pass | 019 | open |

The planned 50,000 placed cells were corrected to the measured size: the first
synthesis gave 86,600 cells with 32 filter entries, and `CANDIDATE_ENTRIES` is
16, the end of its range nearest the plan (run 001). Synthesis of release
1.1's RTL gives 86,777 cells, 17,764 of them registers, and that of the
patched copy 86,986 and 17,765. The sign-off's own clock check reads 19.7 ps
at the typical corner against its 60 ps bar. The block is flat, so no
flat-timing script is needed. The static IR drop rests on the feed model of
the specification, section 11 (fifteen bumps a net with 16 um pads). Power on
the sustained workload is 101.6 mW at TT.

The hand-off views are the GDS, the LEF abstract, the netlist, SPEF per
corner, timing models at SS, TT and FF for `func` and at SS and FF for
`shift`, and the constraints of both modes. `make views` builds them from the
ECO layout into `build/views/`; the abstract, the models and the constraints
are committed under `views/`, and the sign-off's rebuilt check compares them
with each new build. The integration notes are the datasheet for the chip:
views, pins, power feed, clocks and the realized skew schedule, port budgets,
scan and what is estimated.

Open and known weaknesses:

- The sign-off's equivalence check leaves `u_move.offer_open_q` undecided at
  its conflict limit, so release 1.2 is not signed off by SIGNOFF PASS
  (`signoff/pending`, a tool row). The point is equal with a twenty times
  higher limit, and the project's equivalence run proves the whole ECO
  netlist equal to the patched RTL.
- Under stores to one line in every cycle, CTRL bit 2 only removes the early
  re-insertion: the line re-enters as its own candidate about 14 edges after
  the free and is aborted again. Only CTRL.migrate at 0 stops such retries
  (design review R21).
- The bench of RTL 1.3 holds the six runs of CTRL bit 2 in
  the design bench, merged by subject into twelve runs. It places every CTRL
  write of `retry_edge` on its exact landing edge, checks the stores in every
  cycle against an exact count of moves, and has a case of an abort by a
  DRAM-side reset with the bit at 0 and at 1.
- The bench found two statements of the documents that the RTL does not
  follow, both older than this release: an access accepted at the landing
  edge of a CTRL.count write is counted (specification, section 3, and
  interface specification, section 6.9, say it is not), and no hit flag is
  given for a match in the freed-entry hold after an abort (specification,
  section 15.4, says one is, the interface specification, section 6.3, only
  for a live H).
  The second place of the two-deep retry queue is never reached, since the
  commit stage frees at most one entry a cycle.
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

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/lib/` holds the macro, clock-gate and synchronizer wrappers |
| `models/` | behavioural models of the three macros with their LEF pins, and of the clock-gate cell |
| `tb/` | the self-checking testbench and its reference model |
| `tests/cases/` | inputs the bench reads |
| `model/` | the Murphi models of the move protocol and the store-check pipeline |
| `constraints/` | the SDC of both modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, timing and functional ECO, and view scripts |
| `scripts/` | the project's own checks (floorplan and scan, clock targets, cell targets, scan shift, four-state reset) |
| `eco/` | the RTL and bench patches of the retry-disable ECO, the patched copy's design file and its make targets |
| `signoff/` | the sign-off configurations of release 1.1 and of the ECO, their shared part, the locked limits and the open items |
| `views/` | the committed hand-off views: abstract, timing models and constraints, generated by `make views` |
| `doc/` | specification, interface, integration notes, design review and the layout picture |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |

## Use

`make test` is the CI. It applies the ECO's patches to a copy of the sources
and runs the sign-off's lock, design, bench, coverage and mutant checks on the
patched copy and then on release 1.1's own, the flow through placement, the
equivalence proof of the placed netlist, the sign-off's early constraint check
and the floorplan and scan check. `make signoff` rebuilds release 1.1's layout
to GDS, applies the functional ECO, synthesizes the patched copy, builds the
views, and runs the sign-off of the ECO configuration and the project's own
checks on the ECO layout, and renews `runs/signoff.csv`; `make views` writes the
hand-off views and `make views-commit` copies them over the committed ones;
`make bench-probes` runs the bench with its internal probes;
`make eco-bench` and `make eco-bench-probes` run the patched copy's bench and
its probe bench with the six runs of CTRL bit 2; `make equiv-eco` proves the
ECO layout equal to the patched RTL; `make clock-paths` splits the register clock paths into cell and wire delay for the schedule's ratios; `make model`
runs the protocol models (outside CI).

## Required tools

- `signoff`, the installed sign-off command: only its SIGNOFF PASS signs the
  block off.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`.
- OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys,
  KLayout, ImageMagick for the labels of the layout picture, and rumur for
  `make model`.
