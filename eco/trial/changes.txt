# ============================================================================
# changes.txt
# Trial change on spare cells: offer term, retry sense, abort flag
# ============================================================================

# Lines are read by flow/metal_eco.tcl:
#   gate NAME FUNCTION out=NET in=NET,... [clock=CLOCK] [near=INSTANCE]
#   connect INSTANCE/PIN NET
#   cut INSTANCE/PIN
# FUNCTION is inv, buf2, buf4, nand2, nor2, aoi22, oai22, xor2 or flop, with
# inputs in pin order (A B, A1 A2 B1 B2, D for a flop). A net of the base is
# named by a pin on it, as the routed base has it before any edit. out= names
# the new net that the gate's spare drives. low and high are the tie nets of
# the spare's own group, or the nearest group's on a connect line.

# ----------------------------------------------------------------------------
# Offer term, move unit
# ----------------------------------------------------------------------------

# offer_open_q gains the term !media_flush. The OA211 ahead of its D pin
# takes it on input C, the AND input with the most setup slack at SS
# (108.9 ps, against 25.1 ps on A1), as NOR2(!C, flush). flush_q comes from
# a buffer of its tree beside the flop.
gate offer_free_n  inv   out=trial_offer_free_n  in=remap10796/C
gate offer_free    nor2  out=trial_offer_free    in=trial_offer_free_n,rebuffer6036/Y
connect remap10796/C trial_offer_free

# ----------------------------------------------------------------------------
# Retry sense, registers into the move unit
# ----------------------------------------------------------------------------

# The retry AND3 read !ctrl_q[2] through an inverter of its own. It now
# reads ctrl_q[2] from the net ahead of that inverter, which is freed. The
# CTRL read-back keeps its pins.
connect u_move.u_commit._5834_/A u_registers._3082_/Y

# ----------------------------------------------------------------------------
# Abort flag, registers
# ----------------------------------------------------------------------------

# STATUS bit 3 reads the flag: local_rd_q[3] takes load & is2 & q on top of
# its base D, as OAI22(!D, 0, NAND2(load, is2), QN). load is the AND2 of the
# ACCESS state, no write and no reset, is2 the AND3 of address 0x0002.
gate status_rd_n   inv   out=trial_status_rd_n   in=u_registers.local_rd_q\[3\]$_SDFFE_PP0P_/D
gate status_sel_n  nand2 out=trial_status_sel_n  in=u_registers._3233_/Y,u_registers._3289_/Y
gate status_rd_d   oai22 out=trial_status_rd_d   in=trial_status_rd_n,low,trial_status_sel_n,trial_abort_seen_n
connect u_registers.local_rd_q\[3\]$_SDFFE_PP0P_/D trial_status_rd_d

# abort_seen_q is set by event_pulse[4] and cleared by the core reset:
# D = rst & (pulse | q), as AOI22(!rst, 1, !pulse, QN). The reset comes in
# inverted from a buffer of the reset tree beside the registers.
gate abort_seen    flop  out=trial_abort_seen_n  in=trial_abort_seen_d clock=clk_core
gate abort_seen_d  aoi22 out=trial_abort_seen_d  in=rebuffer7351/Y,high,trial_abort_pulse_n,trial_abort_seen_n
gate abort_pulse_n inv   out=trial_abort_pulse_n in=u_move.u_commit._3301_/Y
