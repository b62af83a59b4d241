==============================
Kersantite-HME Integration
==============================

Kersantite-HME is delivered as one hardened ASAP7 block, ``kersantite_hme``, of
223.344 x 149.040 um. Its signals use M1 to M7, and its supply pins are the M8
and M9 straps of its own grid. It has three asynchronous clocks and two modes,
``func`` and ``shift``. This note gives what the chip needs to place, feed,
clock and time the block. Every measured figure names the run of ``runs/`` that
gave it, and all come from the layout of release 1.9 in run 052 unless stated.
Release 1.9.1 has the RTL, layout and views of release 1.9 and a larger
testbench, and its sign-off (run 055) read the same figures. Release 1.9 is
the 1.2 GHz grade with spare cells for metal-only fixes
(section 8) and the store-only counting mode at CTRL bit 3 (specification,
section 18). It keeps the floorplan, pins, abstract and power grid of
release 1.5.1, so the chip takes only new timing models and constraints.
The 1.2 GHz grade runs ``clk_core`` at 833.3 ps, and release 1.4 stays the
1.125 GHz grade. Between the grades only the timing models, the constraints
and the minimum core reset differ for the chip. Software must note that a
write of 0xFF to CTRL turns the store-only mode on (section 6).


=======
1 Views
=======

The views are built by ``make views`` from the final layout, after the
timing ECO, with one session for each corner and mode. The abstract, the timing
models and the constraints are committed under ``views/``, and the sign-off
checks at each run that they equal the ones that the layout gives. The other
views stay build outputs under ``build/views/``.

=======================  ===================================  ===============  ==========================================
View                     File                                 Folder           Left out
=======================  ===================================  ===============  ==========================================
Layout                   ``kersantite_hme.gds``               ``build/views``  the macros' own layout: their cells are
                                                                               empty, since the kit has none for them
Abstract                 ``kersantite_hme.lef``               ``views``        wiring below M8, with M1 to M7 obstructed
                                                                               over the whole outline
Netlist                  ``kersantite_hme.v``                 ``build/views``  fill, decap and tap cells
Parasitics               ``kersantite_hme_CORNER.spef``       ``build/views``  nothing
Timing model, ``func``   ``kersantite_hme_CORNER_func.lib``   ``views``        internal paths, and exceptions given with
                                                                               ``-to`` or ``-through`` (section 9)
Timing model, ``shift``  ``kersantite_hme_CORNER_shift.lib``  ``views``        as for ``func``
Constraints              ``kersantite_hme_MODE.sdc``          ``views``        nothing
=======================  ===================================  ===============  ==========================================

CORNER is SS, TT or FF (SS and FF for ``shift``), and MODE is ``func`` or
``shift``. Each constraint file reads in a stand-alone timing session with the
netlist, without the sign-off installation or any script of the project. The
three parasitics files hold the same wires, because the kit has one set of
extraction rules.

The timing models are written from the constraints without their driving
cell, because the model writer would otherwise count the driver of the clock
pin into every arc. The constraint files keep the driving cell and load of every port, as
the block was signed off with them. Times are in ps and
capacitances in fF.


==================
2 Pins and Routing
==================

Every port lies on the edge of its interface, in name order, spread evenly over
the stretches of the edge that no macro closes. The table gives the edges as
the final layout has them.

=======  ======================================  =====  ======  =============  =========
Edge     Interfaces                              Pins   Layer   Length (um)    Pitch (um)
=======  ======================================  =====  ======  =============  =========
West     host, directory                         222    M4      69.3           0.312
North    flash                                   355    M5      152.7          0.430
East     DRAM, ``clk_dram``, ``rst_dram_n``      288    M4      80.5           0.280
South    ring, scan, ``clk_core``, ``clk_ring``  71     M5      115.9          1.632
         and their resets
=======  ======================================  =====  ======  =============  =========

The block needs the following from the chip's routing:

* No chip wiring over the block on M1 to M7. The abstract marks those layers as
  obstructed over the whole outline.
* M8 and M9 over the block carry its supply pins, 2 um wide straps 7.2 um apart
  for each net (section 3). The chip joins them from above and routes no
  signal across them.
* Signals reach the pins on the pin's own layer from outside the outline. The
  pins sit on the die edge at the pitch given above, with ``clk_core`` first
  on the south edge, at x = 104.0 um.


=======
3 Power
=======

The block has one supply, VDD at 0.7 V, and its ground VSS. Both are pins on
the M8 straps (horizontal) and the M9 straps (vertical) of the block's grid,
which reaches down to the M1 and M2 cell rails and to the macros' M4 rails.

The static IR figure assumes the feed of the specification's power plan
(section 11): fifteen bumps for each net with 16 um pads, in five columns
43.2 um apart and three rows 45 um apart, with the VSS columns halfway between
the VDD columns. Each pad feeds 16 um of the M9 strap under its center. The
table gives the pad centers.

=======  ===============================================  ====================
Net      Strap x (um)                                     y (um)
=======  ===============================================  ====================
VDD      28.76, 71.96, 115.16, 158.36, 201.56             30, 75, 120
VSS      47.36, 90.56, 133.76, 176.96, 220.16             30, 75, 120
=======  ===============================================  ====================

For the figure to hold, the chip must connect a pad of at least that size to
the M9 strap of each of these points, or feed the straps more densely, and
hold VDD at each pad. The drop of the chip's own grid above the pads comes on
top of the block's.

The table gives the power and drop of run 052 at TT, with the activity of the
sustained workload at 1.2 GHz, against release 1.8 (run 050). The 140
spare flops are clocked in every cycle. Release 1.5 (run 037) simulated the
workload at 834 ps and gave 78.6 mW.

===============================  ==========================  ==========================
Figure                           Release 1.8, run 050        Release 1.9, run 052
===============================  ==========================  ==========================
Total power                      79.1 mW                     78.1 mW
Macros, Liberty and plan         47.1 mW                     47.2 mW
Clock network                    11.8 mW                     11.3 mW
Registers                        18.6 mW                     18.1 mW
Leakage                          2.0 mW                      1.9 mW
Static IR drop, VDD / VSS        0.90% / 1.42%               0.90% / 1.42% (limit 2.5%)
===============================  ==========================  ==========================

The clock pins of the page buffers and staging macros run only in cycles in
which their port is read or written, so their power follows the traffic
through the staging buffers and pages. A workload that moves more lines than
the sustained one draws up to 3.2 mW more for each such pin that it keeps busy
at 1.2 GHz (2.2 mW on ``clk_dram``). The macro power is what their Liberty and the power
plan state, so the total and the drop are estimates (section 9).


========
4 Clocks
========

Each clock has its own pin and tree. The first table gives the clocks and the
uncertainty with which the block was signed off. The constraints drive every
clock pin as by a BUFx4 cell with a 4 fF load, and limit the slew at every pin
of the clock networks to 32 ps at every corner. Each clock pin drives one
buffer beside it.

=============  ==========  ================
Clock          Period      Uncertainty
                           setup / hold
=============  ==========  ================
``clk_core``   833.3 ps    25 / 10 ps
``clk_dram``   1.25 ns     35 / 10 ps
``clk_ring``   4.0 ns      100 / 10 ps
=============  ==========  ================

The second table gives the insertion delay at each corner. The mean is the
mean arrival at the registers, from the sign-off of run 052, against which the
chip balances its clock tree and its port timing (section 5). It counts from
the pin's driver of the constraints. The latest is the latest sink with the
5% late derate and the scheduled offsets, from the clock check of the same
run, counted from the clock pin with the pin's own driver against the 350 ps
limit. The driver adds 12.0 ps at SS, 7.6 ps at TT and 5.6 ps at FF on
``clk_core``, and 12.3, 7.8 and 5.8 ps on ``clk_dram``.

=============  ==========================  ==========================
Clock          Mean, SS / TT / FF (ps)     Latest, SS / TT / FF (ps)
=============  ==========================  ==========================
``clk_core``   286.3 / 219.4 / 183.5       329.1 / 246.3 / 206.0
``clk_dram``   206.7 / 157.4 / 131.2       223.7 / 169.8 / 141.9
``clk_ring``   78.6 / 58.5 / 47.9          not measured
=============  ==========================  ==========================

``clk_dram`` is delayed about 65 ps behind its pin as a whole domain, by three
buffers, so that its staging macro clocks can arrive early (section 4.1).

4.1 Skew schedule
-----------------

Each macro clock pin has a leaf of its own and arrives at a planned offset
from the mean register arrival of its clock. The plan of each corner follows
from the cell and wire parts of the offset (specification, sections 10.2 and
16.3 and 17.2). Release 1.6 plans the sketch write clocks at +10 ps at SS,
15 ps earlier than release 1.5.1, so that a tree built again with the spare
cells, one level deeper, would still keep the insertion with the pin's driver
within 350 ps. The table gives the plan, the mean of each group and the sink
of the group that lies farthest from plan, as the clock check of run 052
measured them on the routed tree. Every sink must lie within 15 ps of its
plan. The clock pins of the page buffers and staging macros are gated inside
their leaves, and their offsets are those of the gated clock at the macro pin.

==============  ============  ===================  =====================  ====================================
Group           Clock         Plan SS / TT / FF    Mean SS / TT / FF      Worst sink error SS / TT / FF
                              (ps)                 (ps)                   (ps)
==============  ============  ===================  =====================  ====================================
Sketch read     ``clk_core``  -60 / -49 / -42      -57.1 / -46.7 / -41.7  +8.4 / +6.4 / +5.4 (rows 3, 2, 2)
Sketch write    ``clk_core``  +10 / +6 / +4        +14.2 / +6.3 / +1.0    +9.9 / +3.2 / -5.6 (rows 3, 3, 0)
Media, core     ``clk_core``  -40 / -29 / -24      -40.7 / -30.1 / -24.3  -2.5 / -2.7 / +3.1 (inbound 1, 0, outbound 1)
Media, DRAM     ``clk_dram``  -40 / -30 / -25      -42.9 / -32.4 / -27.0  -5.2 / -5.0 / -4.7 (inbound 0 rclk)
==============  ============  ===================  =====================  ====================================

The sign-off times every path with these real arrivals. Skew outside the
schedule is 19.0 ps on ``clk_core`` and 6.7 ps on ``clk_dram`` at SS. Hold
repair added 221.8 um2 of buffers, 1.57% of the cell area. Every clock pin
stays at or below 32 ps at every corner in both modes. The worst is the
``clk_dram`` pin's own net at 30.3 ps, whose driver and 4 fF the chip
must not make weaker or heavier.

4.2 Resets
----------

Each domain has an active-low reset pin, sampled as data by two flops of its
own clock, so that a reset asserts and releases only after a clock edge. The
clock of a domain must run while its reset is asserted. The table gives the
minimum length of each reset at the pin, from the specification's section on
reset length.

The minimum of the core reset follows from the core period, so it is given
for each grade.

==============  ==================================  ==================================  =======================
Reset           Minimum in ``func``, 1.2 GHz        Minimum in ``func``, 1.125 GHz      Minimum in ``shift``
==============  ==================================  ==================================  =======================
``rst_core_n``  25 ``clk_core`` cycles (20.8 ns)    24 ``clk_core`` cycles (21.3 ns)    10 periods (100 ns)
``rst_dram_n``  9 ``clk_dram`` cycles (11.25 ns)    9 ``clk_dram`` cycles (11.25 ns)    10 periods (100 ns)
``rst_ring_n``  6 ``clk_ring`` cycles (24.0 ns)     6 ``clk_ring`` cycles (24.0 ns)     10 periods (100 ns)
==============  ==================================  ==================================  =======================

The testbench's reset runs hold the core reset for the minimum of the period
that they run at, 25 cycles at 1.2 GHz and 24 cycles at 1.125 GHz.

The resets may be asserted and released in any order. Each reset pin must reach
its synchronizer within one period of its clock, which the constraints time.


==============
5 Port Budgets
==============

Each port budget counts from the mean clock arrival at the block's registers,
not from the clock pin. The written constraints give it as a delay against
the clock pin of one register whose arrival is nearest that mean
(``-reference_pin``). The chip must therefore time its side of each port to
the same reference, which lies at the insertion delay of section 4 after the
block's clock pin. The table gives the input and output budgets of each
interface, as the delay that the chip may take.

==========  ============  =================  =================  =============
Interface   Clock         ``func`` in (ps)   ``func`` out (ps)  ``shift`` (ps)
==========  ============  =================  =================  =============
host        ``clk_core``  355                400                3,000 each way
directory   ``clk_core``  355                400                3,000 each way
flash       ``clk_core``  445                445                3,000 each way
DRAM        ``clk_dram``  500                500                3,000 each way
ring        ``clk_ring``  2,000              2,000              3,000 each way
==========  ============  =================  =================  =============

The table gives the setup slack that the block keeps inside these budgets at
SS in ``func`` at 833.3 ps, from a timing run of the final layout of run 052
with the sign-off's SS parasitics and the block's constraints
(``make path-classes``). It is the block's own margin, and the chip's side of
each port is bound by the budget alone.

==========  =================================================  ============================
Interface   Worst input (ps)                                   Worst output (ps)
==========  =================================================  ============================
host        +38.1 (into ``u_host.flash_q``)                    +162.8 (``host_req_ready``)
directory   +34.1 (into ``u_inflight.state_q[3]``)             +159.6 (``dir_grant_ready``)
flash       +41.2 (into ``u_flash.u_wdata.head_data_q[105]``)  +71.4 (``flash_wdata[50]``)
DRAM        +286.7 (into ``u_dram.u_wdata.head_data_q[10]``)   +432.2 (``dram_cmd_valid``)
ring        +1272.3 (into ``u_ring.error_count_q[30]``)        +1716.2 (``ring_out_last``)
==========  =================================================  ============================

The minimum input and output delay is 0 in both modes. The reset pins and
``scan_en`` carry no hold relation. In ``func`` the scan ports carry no data and
are bounded by one period of their chain's clock.


===========
6 Registers
===========

Software reaches the registers through the ring, one byte per packet, as the
interface specification gives in section 5. The map is summarized below. CTRL
bit 2 came with release 1.2 and is part of the RTL from release 1.3. It resets
to 0, which keeps the behaviour of release 1.1, and while it is 1 an aborted
move does not put its line back into the candidate filter (specification,
section 6.5). From release 1.3 an access accepted at the landing edge of a
CTRL write counts in the sketch under the old CTRL.count, and EVENT[0] counts
an access two edges after it is accepted (interface specification, sections
5.3 and 6.9).

While CTRL bit 3 (store only) is 1, only stores count in the sketch, and
loads are still answered, checked and counted in EVENT[0]. It is taken with
CTRL.count at the acceptance edge of each access. Software that writes 0xFF
to CTRL, as a set-all or a test of the reserved bits, turns the mode on, so
write only the bits that are meant. Releases up to 1.6 read bit 3 as 0 and
ignore writes to it.

==================  ==========  ======  ============  ==============================================
Address             Name        Access  Reset         Content
==================  ==========  ======  ============  ==============================================
0x0000              CTRL        RW      0x00          migrate enable, count enable, retry disable,
                                                      store only
0x0001              THRESHOLD   RW      0x10          hot threshold
0x0002              STATUS      RO                    out of reset, DRAM side up, page streaming
0x0003              OCCUPANCY   RO                    allocated in-flight entries
0x0004 to 0x0007    EPOCH_LEN   RW      0x00010000    core cycles per epoch
0x0008 to 0x000B    PAGE_TIMER  RW      0x00001000    wait of an open page before it is closed
0x000C to 0x0010    PAGE_BASE   RW      0             first flash page number, 34 bits
0x0011              PEAK_OCC    RC      0             peak occupancy since the last read
0x0040 to 0x0067    EVENT[k]    RO      0             ten 32-bit event counters
0x0100 to 0x01FF    SEED        RW      pattern       seed matrices of the four hashes
==================  ==========  ======  ============  ==============================================


======
7 Scan
======

Scan is full, with 22 chains, each in one clock domain, so no lockup latch is
needed. Chains 0 to 19 run on ``clk_core``, chain 20 on ``clk_dram`` and chain
21 on ``clk_ring``. The scan flops have an inverting output, so a chain with an
odd number of flops inverts its data.

=================================  ============  =====  =======
Chains                             Clock         Flops  Inverts
=================================  ============  =====  =======
0, 1, 3, 5, 7, 10, 11, 13, 15, 17  ``clk_core``  852    no
2, 4, 6, 8, 9, 12, 14, 16, 18, 19  ``clk_core``  853    yes
20                                 ``clk_dram``  502    no
21                                 ``clk_ring``  137    yes
=================================  ============  =====  =======

The chain order is the flow's ``scan_chains.txt``.

``scan_en`` at 1 selects the scan input of every flop and opens every clock
gate through its test enable. It is static in each mode (1 in ``shift``, 0 in
``func``) and changes only with the clocks stopped. In ``shift`` every clock
runs at 100 MHz. The reset synchronizer flops and the first stage of every
synchronizer are kept out of the chains, and so are the 140 spare flops
(section 8).


==================================
8 Spare Cells and Metal-Only Fixes
==================================

From release 1.6 the block carries 70 spare groups, spread over the
standard-cell rows and densest at the control units (specification, section
17.1). Each group holds two inverters, a BUFx2 and a BUFx4, two NAND2, two
NOR2, an AOI22, an OAI22, an XOR2, two scan flops and its own tie-high and
tie-low cells. The spare inputs are tied low, their outputs are open, and the
spare flops are clocked by the tree of the domain around them and left off
the scan chains. The spares draw about 0.25 mW on the workload.

A late functional fix that these cells can build is made in metal and vias
alone. The chip team asks for it with the change to the block's RTL as a
patch against the released RTL. The block is then changed in this order.

1. The released layout is rebuilt from its commit, since no database is
   kept.
2. The patched RTL is synthesized with the port times of the release, so
   every unit that the patch does not touch keeps its netlist.
3. A change file lists each new gate by function, inputs and output, and each
   connection that is cut. The change script takes the nearest waiting spare
   of each function, for a flop only one on the clock of the logic that it
   joins, and reconnects it. A cell that the change frees stays in place with
   its inputs tied. A used spare flop is spliced into a scan chain.
4. Only the changed nets are routed again, on M2 to M7, and the fill stays.
5. The sign-off compares the result with the released layout, which must keep
   every cell, its place, M1 and the layers below it, the pins and the
   outline, and proves it equal to the patched RTL register by register. The
   timing, clock, cell and scan checks run again on the changed layout.

The chip keeps the block's outline, pins and abstract, and its own floorplan
and routing. Only the block's M2 to M7 wiring and vias change, so the chip
takes a new GDS, new timing models and new constraints. A chain that takes a
spare flop is one flop longer, which changes the scan patterns of that chain.
A fix that needs more cells of one kind than the groups near it hold, or a
kind that they lack, needs a new layout. The trial change of release 1.6
(run 044) and release 1.7's store-only change (run 047) show the path.


=============================
9 Estimates and Open Figures
=============================

The macros have a typical-only Liberty view, derated by 10% each way in the
constraints. Every figure that involves them is an estimate: their paths in the
sign-off, the skew schedule, the power, the IR drop and every arc of the timing
models that ends at or starts from a macro. The cell corners differ only in
their Liberty, since the kit has one set of extraction rules.

The timing models leave out the exceptions given with ``-to`` or ``-through``,
so the arcs into the scan outputs are timed as ordinary paths, which makes them
tighter than the block's own sign-off. The power is analysed without cell
delays in the activity run, which leaves out glitch power. The layout was not
checked against the chip's own grid, bumps or neighbouring blocks. The GDS
holds the macros as empty cells, so no check saw their own layout.
