# ============================================================================
# kersantite_hme_eco.toml
# Sign-off configuration of the retry-disable ECO
# ============================================================================

include = ["signoff/kersantite_hme.limits.toml", "signoff/kersantite_hme.block.toml"]
design  = "eco/design.json"

# ============================================================================
# Implementation results
# ============================================================================

# The patched RTL synthesized again, against which the ECO layout is proved
[files]
synth = "build/eco/flow/synth/kersantite_hme.v"
def   = "build/flow/results/asap7/kersantite_hme/functional/6_final.def"
gds   = "build/flow/results/asap7/kersantite_hme/functional/6_final.gds"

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

[frozen]
start  = "build/flow/results/asap7/kersantite_hme/eco/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the ECO adds CTRL bit 2 and its gates in free sites of release 1.1's layout"
