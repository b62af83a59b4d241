# ============================================================================
# kersantite_hme.toml
# Sign-off configuration of the Kersantite-HME block
# ============================================================================

include = "signoff/kersantite_hme.limits.toml"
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
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/kersantite_hme.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kersantite_hme.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# ============================================================================
# Power
# ============================================================================

# Feed model: bumps on a pitch of about 45 um feed the M9 straps of each net,
# five columns (every second strap, 43.2 um apart) by three rows (45 um apart).
[power]
sources.VDD = [["M9", 28.36, 30.0], ["M9", 71.56, 30.0], ["M9", 114.76, 30.0], ["M9", 157.96, 30.0], ["M9", 201.16, 30.0], ["M9", 28.36, 75.0], ["M9", 71.56, 75.0], ["M9", 114.76, 75.0], ["M9", 157.96, 75.0], ["M9", 201.16, 75.0], ["M9", 28.36, 120.0], ["M9", 71.56, 120.0], ["M9", 114.76, 120.0], ["M9", 157.96, 120.0], ["M9", 201.16, 120.0]]
sources.VSS = [["M9", 25.76, 30.0], ["M9", 68.96, 30.0], ["M9", 112.16, 30.0], ["M9", 155.36, 30.0], ["M9", 198.56, 30.0], ["M9", 25.76, 75.0], ["M9", 68.96, 75.0], ["M9", 112.16, 75.0], ["M9", 155.36, 75.0], ["M9", 198.56, 75.0], ["M9", 25.76, 120.0], ["M9", 68.96, 120.0], ["M9", 112.16, 120.0], ["M9", 155.36, 120.0], ["M9", 198.56, 120.0]]

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset.reset_stage1_q"]
modes  = ["func"]
reason = "core reset pin, sampled by the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_dram_n"]
to     = ["u_dram_reset.reset_stage1_q"]
modes  = ["func"]
reason = "DRAM reset pin, sampled by the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_ring_n"]
to     = ["u_ring_reset.reset_stage1_q"]
modes  = ["func"]
reason = "ring reset pin, sampled by the two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.reset_stage2_q"]
reason = "core reset state into the ring station, so that requests are answered while the core is in reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.req_q", "u_registers.ack_q"]
reason = "four-phase request and acknowledge between the ring station and the core registers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_staging.u_core.link_req_q", "u_staging.u_dram.alive_q", "u_staging.u_dram.ack_q"]
reason = "staging link flags that carry each side's reset state and the handshake to leave reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_staging.u_core.out_cmd_gray_q", "u_staging.u_core.in_fill_gray_q", "u_staging.u_dram.out_fill_gray_q", "u_staging.u_dram.in_done_gray_q"]
reason = "Gray-coded staging line pointers"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.hold_q"]
to     = ["u_registers.addr_q", "u_registers.data_q", "u_registers.wr_pulse_q", "u_registers.write_q"]
reason = "request fields held by the ring station until the acknowledge, taken when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.rd_data_q"]
to     = ["u_ring.hold_q"]
reason = "read data held by the core registers while the acknowledge is high, taken when the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from   = ["u_staging.u_core.out_slot_q", "u_staging.u_core.in_slot_q"]
to     = ["u_dram.cmd_slot_q"]
reason = "slot of a staging line, written when the line is allocated and read on clk_dram only after the Gray pointer that covers it has crossed"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ============================================================================
# Outline, frozen with the RTL
# ============================================================================

[[goal]]
figure = "die_width_um"
min    = 223.34
max    = 223.35

[[goal]]
figure = "die_height_um"
min    = 149.03
max    = 149.05
