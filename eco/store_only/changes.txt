# ============================================================================
# changes.txt
# Store-only counting on spare cells: CTRL bit 3
# ============================================================================

# Lines are read by flow/metal_eco.tcl:
#   gate NAME FUNCTION out=NET in=NET,... [clock=CLOCK] [near=INSTANCE] [link=near|leaf]
#   connect INSTANCE/PIN NET
#   cut INSTANCE/PIN
# FUNCTION is inv, buf2, buf4, nand2, nor2, aoi22, oai22, xor2 or flop, with
# inputs in pin order (A B, A1 A2 B1 B2, D for a flop). A net of the base is
# named by a pin on it, as the routed base of release 1.6 has it before any
# edit, and that base's final DEF has the digest in base.md5. out= names the
# new net that the gate's spare drives. low and high are the tie nets of the
# spare's own group. link=leaf splices a flop after a chain flop of its own
# clock leaf, link=near (the default) into the nearest link.

# ----------------------------------------------------------------------------
# CTRL.store_only, registers
# ----------------------------------------------------------------------------

# The flop holds the bit and QN gives its inverse. It loads like ctrl_q[2:0]
# from the enable of their AO32 muxes (CTRL write select or core reset,
# AO21 _5322_) with data_q[3] & !reset (AND2 _3113_, the bit 3 data of every
# setting), as AOI22(en, !data, !en, QN). The nearest chain link starts at a
# sketch stamp flop on the row's early gated clock, 27 ps ahead of this leaf,
# which missed hold at FF by 2.9 ps, so the flop follows a flop of its own
# leaf.
gate store_only       flop  out=store_only_n       in=store_only_d clock=clk_core near=u_registers.ctrl_q\[2\]$_SDFFE_PP0P_ link=leaf
gate store_only_d     aoi22 out=store_only_d       in=u_registers._5322_/Y,store_only_data_n,u_registers._5323_/Y,store_only_n
gate store_only_data  inv   out=store_only_data_n  in=u_registers._3113_/Y

# CTRL bit 3 reads the bit: local_rd_q[3] takes load & is0 & bit on top of
# its base D, as OAI22(!D, 0, NAND2(load, is0), QN). load is the AND2 of the
# ACCESS state, no write and no reset, is0 the AND3 of address 0x0000 that
# also selects the CTRL write.
gate store_only_rd_n  inv   out=store_only_rd_n    in=u_registers.local_rd_q\[3\]$_SDFFE_PP0P_/D
gate store_only_sel_n nand2 out=store_only_sel_n   in=u_registers._3233_/Y,u_registers._3222_/Y
gate store_only_rd    oai22 out=store_only_rd_d    in=store_only_rd_n,low,store_only_sel_n,store_only_n
connect u_registers.local_rd_q\[3\]$_SDFFE_PP0P_/D store_only_rd_d

# ----------------------------------------------------------------------------
# Count gate, host front end
# ----------------------------------------------------------------------------

# The count register's AO32 loads CTRL.count on A2 and A3 at acceptance. It
# now loads count & (store | !store_only), as NAND2(NAND2(count, QN),
# NAND2(count, store)), so both bits are taken at the acceptance edge. The
# store bit is taken from the host pin net ahead of its input buffer, and a
# BUFx4 by the pin drives the long net to the count register, so the
# buffered store net and the in-flight comparators on it keep their load and
# their wires.
gate count_gate       nand2 out=store_only_count   in=store_only_count_a,store_only_count_b
connect u_host._2201_/A2 store_only_count
connect u_host._2201_/A3 store_only_count
gate count_mode       nand2 out=store_only_count_a in=u_registers._3081_/Y,store_only_n
gate count_store      nand2 out=store_only_count_b in=u_registers._3081_/Y,store_only_store
gate store_buffer     buf4  out=store_only_store   in=input668/A near=input668
