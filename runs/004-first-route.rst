Run 004: first clock tree, routing and ECO
==========================================

The placement of run 002 (commit 9921766: 32 filter entries, 18 scan chains)
was taken through the clock tree, global and detailed routing, fill, GDS and
the scripted ECO, with the back-end scripts of commit c0cda1f, on 8 threads in
about 6 minutes of tool time.

Clock tree and repair
---------------------

The macro clock pins were taken off their nets before the tree was built and
hung back on the register trees through delay cells, one leaf a group and
gated domain. The flow's own timer read the stages as follows.

=================================  ====================  ===============  ===============
Stage                              SS setup clk_core     SS hold          FF hold
=================================  ====================  ===============  ===============
Tree built, before repair          -127.7 ps (384 ends)  -11.1 ps         -34.9 ps
After repair at SS and FF          +66.6 ps              +18.8 ps         +6.1 ps
After global route, before repair  -35.6 ps (4 ends)     +19.8 ps         -8.5 ps
After global-route repair          +43.4 ps              +24.9 ps         +8.0 ps
Final, extracted                   +113.6 ps             +19.9 ps         +6.1 ps
=================================  ====================  ===============  ===============

Routing
-------

The first detailed route stopped with 1,279 violations, 95% of them on M4 at
the pin edges of the unmirrored sketch register files, where an M5 track runs
through the middle of each pin and the router's via enclosure reaches the
macro's supply rails. Blocking M5 over those eight pin columns took detailed
routing to 0 violations in 14 s. Global routing ended with 16 edges on M6 one
track over the reduced capacity, each with free physical tracks.

Sign-off of the timing
----------------------

The first sign-off run failed electrical on 12 ports whose buffers repair had
removed, and shift-mode hold by 93 ps on scan inputs. The flow now keeps the
port buffers and inverters, and the ECO adds a shift-mode hold pass. On the ECO
result the sign-off's slack and electrical checks passed.

=====  =====  ==========  ==========  ==========
Mode   Check  SS (ps)     TT (ps)     FF (ps)
=====  =====  ==========  ==========  ==========
func   setup  +21.0       +151        +215
func   hold   +20.8       +13.2       +5.1
shift  hold   +13.6       +13.1       +5.1
=====  =====  ==========  ==========  ==========

The project's clock check on the ECO layout gave an insertion of 323.2 ps on
``clk_core`` and 201.4 ps on ``clk_dram`` at SS, skew outside the schedule of
27.7 and 15.2 ps, and every group offset within 15 ps of plan at SS, TT and FF
(sketch read -49.8, -45.4 and -44.2 ps against -60, -42 and -30). Hold cells
took 272.7 um2, 1.94% of the standard-cell area, and SLVT cells 2.9%.

What stayed open
----------------

The KLayout DRC deck was not run. The layout is older than the RTL of the
freeze, so a complete run on the frozen netlist follows (run 005).
