# ============================================================================
# kersantite_hme_eco.toml
# Sign-off configuration of the retry-disable ECO
# ============================================================================

include = ["signoff/kersantite_hme.limits.toml", "signoff/kersantite_hme.block.toml"]
design  = "eco/design.json"

# The ECO layout by default; -D layout=eco judges release 1.1's own, which
# must fail the proof against the patched RTL.
[vars]
layout = "functional"

# ============================================================================
# Implementation results
# ============================================================================

# The patched RTL synthesized again, against which the ECO layout is proved
[files]
synth = "build/eco/flow/synth/kersantite_hme.v"
def   = "build/flow/results/asap7/kersantite_hme/$layout/6_final.def"
gds   = "build/flow/results/asap7/kersantite_hme/$layout/6_final.gds"

# ============================================================================
# Bench with internal probes
# ============================================================================

# The runs of CTRL bit 2 stand here, because the bench of eco/design.json
# already holds the twelve runs that the design check allows.
[[extra_bench]]
top      = "khme_tb"
files    = ["build/eco/src/tb/khme_ref_pkg.sv", "build/eco/src/tb/khme_tb.sv",
            "build/eco/src/tb/khme_tb_directory.sv", "build/eco/src/tb/khme_tb_dram.sv",
            "build/eco/src/tb/khme_tb_flash.sv", "build/eco/src/tb/khme_tb_host.sv",
            "build/eco/src/tb/khme_tb_ring.sv", "build/eco/src/tb/khme_tb_probes.sv"]
defines  = ["KHME_INTERNAL_PROBES"]
plusargs = ["+test=migrate +internal_probes +random_check", "+test=review +internal_probes",
            "+test=retry_burst +internal_probes", "+test=retry_toggle +internal_probes",
            "+test=retry_edge +internal_probes", "+test=retry_queue +internal_probes",
            "+test=retry_readback +internal_probes", "+test=retry_reset +internal_probes"]

# ============================================================================
# Start database
# ============================================================================

# Release 1.1's final layout. The new and rewired objects, as the check
# names them:
#   u_registers.ctrl_q[2]$_SDFFE_PP0P_  the new register, on the clock leaf
#                                       of CTRL bit 1
#   u_registers.ctrl_q[2]               the new register's next state
#   u_registers.local_rd_q[2]           read-back of CTRL bit 2
#   u_move.u_commit.retry_valid_q       the retry gate
#   u_registers.page_base_q[1]          the new register's scan successor,
#                                       whose scan input it now drives
[frozen]
start  = "build/flow/results/asap7/kersantite_hme/eco/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["u_registers.ctrl_q[2]$_SDFFE_PP0P_", "u_registers.ctrl_q[2]", "u_registers.local_rd_q[2]",
          "u_move.u_commit.retry_valid_q", "u_registers.page_base_q[1]"]
reason = "CTRL bit 2 is added with its next state, read-back and retry gate, and joins the scan chain after CTRL bit 1"

# ============================================================================
# ECO plan
# ============================================================================

# One register, fourteen gates and one buffer; no start cell removed,
# resized or moved. The nets routed again are the sixteen new ones and the
# 28 start nets that gain or lose a pin: sixteen address bits, the write
# pulse, data bit 2, two nets of the reset tree, both state bits, the write
# flag, the old next states of the read and retry registers, the clock
# leaf, and the scan neighbour's output and enable.
[[goal]]
figure = "cells_added"
min    = 16
max    = 16

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 44
