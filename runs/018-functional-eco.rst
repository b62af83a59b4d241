Run 018: the functional ECO and its first sign-off
==================================================

``make flow-functional-eco`` ran ``flow/functional_eco.tcl`` on release 1.1's
final database (the layout of run 015, rebuilt byte for byte), at commit
adc1518 with 8 threads. It took 77 s, detailed routing and the GDS included.
The script added the cells below into free sites, with every start cell
locked for the legalizer.

==================================  ==================  ==================  =================================
Cell                                Master              Place (um)          Role
==================================  ==================  ==================  =================================
``u_registers.ctrl_q[2]``           SDFHx1              141.696, 66.690     CTRL bit 2, beside bit 1
``eco_ctrl_address_0..3_cell``      AND4x1              near the address    address bits 0 to 15 low
                                                        registers
``eco_ctrl_select_cell``            AND4x1              191.646, 45.900     address 0x0000
``eco_ctrl_write_pulse_cell``,      INVx1, NAND2x1,     194.2 to 167.0      write of CTRL
``eco_ctrl_write_n_cell``,          INVx1
``eco_ctrl_write_cell``
``eco_ctrl_retry_off_next_cell``    AOI221x1            149.796, 69.660     next state of the bit
``eco_ctrl_retry_off_cell``         INVx1               146.880, 66.150     the bit, true polarity
``eco_ctrl_read_cell``,             AND4x1, NOR2x1,     near                read-back into bit 2 of the read
``eco_ctrl_access_cell``,           AO21x1              ``local_rd_q[2]``   register
``eco_ctrl_read_next_cell``
``eco_ctrl_retry_off_far_cell``     BUFx4f              102.600, 84.510     halfway to the commit stage
``eco_retry_valid_next_cell``       AND2x2              82.620, 96.660      retry gate of ``retry_valid_q``
==================================  ==================  ==================  =================================

The register hangs on ``clknet_leaf_180_clk_core``, the leaf of CTRL bit 1,
and follows bit 1 in scan chain 7, which grew from 855 to 856 flops. The 44
nets routed again are the 16 new ones and 28 start nets that gained or lost a
pin. The router left no violation. 25 fill cells under new cells were left
out; every other fill cell kept its name and place. The flow's slack at the
slow and fast corners did not move (+144.9 and +436.7 ps setup, +25.5 and
+8.9 ps hold on ``clk_core``, before and after), and the worst path through a
new cell kept +274.7 ps of setup (slow) and +28.1 ps of hold (fast).

The sign-off of the ECO configuration then ran on this layout with 8 threads
(30.1 minutes), before the bench patch existed::

    SIGNOFF FAIL kersantite_hme_eco (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, record; open: equiv; not applicable: antenna, levels, faults

Every layout, timing and logic check passed, among them frozen (8 of 8, with
the five objects of its ``except`` list), goals (13 of 13, with 16 cells
added, none removed, resized or moved, and 44 nets routed again), slack,
DRC and LVS. The failures were expected at that point:

* bench, coverage, mutants and gatesim failed on ``reset_ring``, whose release
  1.1 expectation reads CTRL as 0x03 after 0xFF is written. The patched copy
  reads 0x07. The bench patch of the ECO changes that one expectation.
* record had no row for the new configuration yet.
* equiv stopped undecided on ``u_move.offer_open_q``, a register that the ECO
  does not touch (run 017). The check's own miter, given to the same solver
  with a limit of 1,000,000 conflicts (twenty times the check's), was reduced
  to no difference in 11.4 minutes, so the point is equal and only the budget
  is short. It stands in ``signoff/pending`` as a tool row, and
  ``make equiv-eco`` proves the whole ECO netlist equal to the patched RTL in
  26 s.

The project's checks passed on the same layout: the clock check (worst sink
11.7, 9.6 and 9.1 ps off plan at SS, TT and FF, as in release 1.1), the cell
check in both modes, the scan shift simulation on all 22 chains and the
four-state reset simulation on the patched RTL and the ECO netlist.
