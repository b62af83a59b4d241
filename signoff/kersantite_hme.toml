# ============================================================================
# kersantite_hme.toml
# Sign-off configuration of the Kersantite-HME block
# ============================================================================

include = ["signoff/kersantite_hme.limits.toml", "signoff/kersantite_hme.block.toml"]
design  = "design.json"

# The final layout by default; -D stage=3_place judges the placed one.
[vars]
stage = "6_final"

# ============================================================================
# Implementation results
# ============================================================================

[files]
synth = "build/flow/synth/kersantite_hme.v"
def   = "build/flow/results/asap7/kersantite_hme/eco/6_final.def"
gds   = "build/flow/results/asap7/kersantite_hme/eco/6_final.gds"

# ============================================================================
# Bench with internal probes
# ============================================================================

# The design's bench built with its probes of the move unit clock gate and the
# staging macro read enables. Those probes name internal instances, which the
# netlists do not keep, so the design's own runs leave them out.
[[extra_bench]]
top      = "khme_tb"
files    = ["tb/khme_ref_pkg.sv", "tb/khme_tb.sv", "tb/khme_tb_directory.sv", "tb/khme_tb_dram.sv",
            "tb/khme_tb_flash.sv", "tb/khme_tb_host.sv", "tb/khme_tb_ring.sv", "tb/khme_tb_probes.sv"]
defines  = ["KHME_INTERNAL_PROBES"]
plusargs = ["+test=migrate +internal_probes +random_check", "+test=reinsert +internal_probes",
            "+test=retry_burst +internal_probes"]
