# ============================================================================
# kersantite_hme_store_only.toml
# Sign-off of release 1.7, store-only counting on spares
# ============================================================================

include = "signoff/kersantite_hme.limits.toml"
design  = "$store/design.json"

# Build folder of the change and the routed base that it starts from, as
# make store-only sets them
[vars]
store = "build/store_only"
base  = "build/flow/results/asap7/kersantite_hme/eco"

# ============================================================================
# Implementation results
# ============================================================================

[files]
synth = "$store/synth/kersantite_hme.v"
def   = "$store/flow/results/asap7/kersantite_hme/store_only/6_final.def"
gds   = "$store/flow/results/asap7/kersantite_hme/store_only/6_final.gds"

# ============================================================================
# Layers and cells kept from the base
# ============================================================================

# Every cell keeps its master and place, fill included, and the spare flop
# that the change uses was a sink of the clock tree already. The check
# counts a V1 via as a change of M1, so the nets whose V1 vias onto cell
# pins the change adds or removes are left out of the M1 comparison, and
# those alone. They are the change's own nets (store_only_*) and base nets
# that flow/metal_eco.tcl lists as routed again in rerouted_nets.txt: the
# tie nets of the groups used, the nets that gain a pin, the scan links of
# the splice and the net that the read-back leaves. The pin net of
# host_req_store and the scan link that the flop's SI joins were routed
# again above M1 only. Neither layout has an M1 wire. The base names follow
# the routed base of base.md5 and are renewed with
# eco/store_only/changes.txt.
[frozen]
start  = "$base/6_final.def"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V0", "M1"]
except = ["store_only_*", "_06522_", "net9952", "spare_g04_lo", "spare_g34_lo", "spare_g35_lo", "spare_g44_lo",
          "spare_g51_lo", "u_registers._0711_", "u_registers._0820_", "u_registers._0831_", "u_registers._0989_",
          "u_registers._2920_", "u_registers._2921_"]
reason = "the V1 vias of the reconnected nets land inside M1 cell pins; no M1 wire is drawn or removed"

# A metal-only change adds, removes, resizes and moves no cell.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# ============================================================================
# Bench with internal probes
# ============================================================================

# The change's patched bench built with its probes of the move unit clock
# gate and the staging macro read enables, and with the probes of the media
# macro clock gates. Those probes name internal instances, which the netlists do not
# keep, so the design's own runs leave them out.
[[extra_bench]]
top      = "khme_tb"
files    = ["$store/tb/khme_ref_pkg.sv", "$store/tb/khme_tb.sv", "$store/tb/khme_tb_directory.sv",
            "$store/tb/khme_tb_dram.sv", "$store/tb/khme_tb_flash.sv", "$store/tb/khme_tb_host.sv",
            "$store/tb/khme_tb_ring.sv", "$store/tb/khme_tb_probes.sv", "tests/probes/khme_gate_probes.sv"]
defines  = ["KHME_INTERNAL_PROBES"]
plusargs = ["+test=migrate +internal_probes +random_check", "+test=reinsert +internal_probes",
            "+test=retry_burst +internal_probes"]

# The crossing runs again at a second core period. At 833.3 ps against
# 1,250 ps the core and DRAM clocks meet every 2.5 ns, so few phases between
# them are seen. At 830 ps the phase moves by 10 ps every 2.5 ns and sweeps
# the whole DRAM period within a run. The retry runs go with them, and
# retry_edge also runs at 834 ps, where release 1.5's bench missed its aim.
# The period given first is the one the bench takes, ahead of the one that
# the sign-off appends.
[[extra_bench]]
top      = "khme_tb"
files    = ["$store/tb/khme_ref_pkg.sv", "$store/tb/khme_tb.sv", "$store/tb/khme_tb_directory.sv",
            "$store/tb/khme_tb_dram.sv", "$store/tb/khme_tb_flash.sv", "$store/tb/khme_tb_host.sv",
            "$store/tb/khme_tb_ring.sv"]
plusargs = ["+test=workload +period_ns=0.8300", "+test=migrate +period_ns=0.8300",
            "+test=forward +period_ns=0.8300", "+test=reset_core +period_ns=0.8300",
            "+test=reset_dram +period_ns=0.8300", "+test=reset_ring +period_ns=0.8300",
            "+test=retry_burst +period_ns=0.8300", "+test=retry_edge +period_ns=0.8340"]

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

# Feed model: fifteen bumps a net, 43.2 um apart in x and 45 um in y, VSS
# columns halfway between VDD columns. Each bump's 16 um pad feeds 16 um of
# the M9 strap under its center, written as eight points 2 um apart.
[power]
sources.VDD = [["M9", 28.76, 23.0], ["M9", 28.76, 25.0], ["M9", 28.76, 27.0], ["M9", 28.76, 29.0], ["M9", 28.76, 31.0], ["M9", 28.76, 33.0], ["M9", 28.76, 35.0], ["M9", 28.76, 37.0], ["M9", 71.96, 23.0], ["M9", 71.96, 25.0], ["M9", 71.96, 27.0], ["M9", 71.96, 29.0], ["M9", 71.96, 31.0], ["M9", 71.96, 33.0], ["M9", 71.96, 35.0], ["M9", 71.96, 37.0], ["M9", 115.16, 23.0], ["M9", 115.16, 25.0], ["M9", 115.16, 27.0], ["M9", 115.16, 29.0], ["M9", 115.16, 31.0], ["M9", 115.16, 33.0], ["M9", 115.16, 35.0], ["M9", 115.16, 37.0], ["M9", 158.36, 23.0], ["M9", 158.36, 25.0], ["M9", 158.36, 27.0], ["M9", 158.36, 29.0], ["M9", 158.36, 31.0], ["M9", 158.36, 33.0], ["M9", 158.36, 35.0], ["M9", 158.36, 37.0], ["M9", 201.56, 23.0], ["M9", 201.56, 25.0], ["M9", 201.56, 27.0], ["M9", 201.56, 29.0], ["M9", 201.56, 31.0], ["M9", 201.56, 33.0], ["M9", 201.56, 35.0], ["M9", 201.56, 37.0], ["M9", 28.76, 68.0], ["M9", 28.76, 70.0], ["M9", 28.76, 72.0], ["M9", 28.76, 74.0], ["M9", 28.76, 76.0], ["M9", 28.76, 78.0], ["M9", 28.76, 80.0], ["M9", 28.76, 82.0], ["M9", 71.96, 68.0], ["M9", 71.96, 70.0], ["M9", 71.96, 72.0], ["M9", 71.96, 74.0], ["M9", 71.96, 76.0], ["M9", 71.96, 78.0], ["M9", 71.96, 80.0], ["M9", 71.96, 82.0], ["M9", 115.16, 68.0], ["M9", 115.16, 70.0], ["M9", 115.16, 72.0], ["M9", 115.16, 74.0], ["M9", 115.16, 76.0], ["M9", 115.16, 78.0], ["M9", 115.16, 80.0], ["M9", 115.16, 82.0], ["M9", 158.36, 68.0], ["M9", 158.36, 70.0], ["M9", 158.36, 72.0], ["M9", 158.36, 74.0], ["M9", 158.36, 76.0], ["M9", 158.36, 78.0], ["M9", 158.36, 80.0], ["M9", 158.36, 82.0], ["M9", 201.56, 68.0], ["M9", 201.56, 70.0], ["M9", 201.56, 72.0], ["M9", 201.56, 74.0], ["M9", 201.56, 76.0], ["M9", 201.56, 78.0], ["M9", 201.56, 80.0], ["M9", 201.56, 82.0], ["M9", 28.76, 113.0], ["M9", 28.76, 115.0], ["M9", 28.76, 117.0], ["M9", 28.76, 119.0], ["M9", 28.76, 121.0], ["M9", 28.76, 123.0], ["M9", 28.76, 125.0], ["M9", 28.76, 127.0], ["M9", 71.96, 113.0], ["M9", 71.96, 115.0], ["M9", 71.96, 117.0], ["M9", 71.96, 119.0], ["M9", 71.96, 121.0], ["M9", 71.96, 123.0], ["M9", 71.96, 125.0], ["M9", 71.96, 127.0], ["M9", 115.16, 113.0], ["M9", 115.16, 115.0], ["M9", 115.16, 117.0], ["M9", 115.16, 119.0], ["M9", 115.16, 121.0], ["M9", 115.16, 123.0], ["M9", 115.16, 125.0], ["M9", 115.16, 127.0], ["M9", 158.36, 113.0], ["M9", 158.36, 115.0], ["M9", 158.36, 117.0], ["M9", 158.36, 119.0], ["M9", 158.36, 121.0], ["M9", 158.36, 123.0], ["M9", 158.36, 125.0], ["M9", 158.36, 127.0], ["M9", 201.56, 113.0], ["M9", 201.56, 115.0], ["M9", 201.56, 117.0], ["M9", 201.56, 119.0], ["M9", 201.56, 121.0], ["M9", 201.56, 123.0], ["M9", 201.56, 125.0], ["M9", 201.56, 127.0]]
sources.VSS = [["M9", 47.36, 23.0], ["M9", 47.36, 25.0], ["M9", 47.36, 27.0], ["M9", 47.36, 29.0], ["M9", 47.36, 31.0], ["M9", 47.36, 33.0], ["M9", 47.36, 35.0], ["M9", 47.36, 37.0], ["M9", 90.56, 23.0], ["M9", 90.56, 25.0], ["M9", 90.56, 27.0], ["M9", 90.56, 29.0], ["M9", 90.56, 31.0], ["M9", 90.56, 33.0], ["M9", 90.56, 35.0], ["M9", 90.56, 37.0], ["M9", 133.76, 23.0], ["M9", 133.76, 25.0], ["M9", 133.76, 27.0], ["M9", 133.76, 29.0], ["M9", 133.76, 31.0], ["M9", 133.76, 33.0], ["M9", 133.76, 35.0], ["M9", 133.76, 37.0], ["M9", 176.96, 23.0], ["M9", 176.96, 25.0], ["M9", 176.96, 27.0], ["M9", 176.96, 29.0], ["M9", 176.96, 31.0], ["M9", 176.96, 33.0], ["M9", 176.96, 35.0], ["M9", 176.96, 37.0], ["M9", 220.16, 23.0], ["M9", 220.16, 25.0], ["M9", 220.16, 27.0], ["M9", 220.16, 29.0], ["M9", 220.16, 31.0], ["M9", 220.16, 33.0], ["M9", 220.16, 35.0], ["M9", 220.16, 37.0], ["M9", 47.36, 68.0], ["M9", 47.36, 70.0], ["M9", 47.36, 72.0], ["M9", 47.36, 74.0], ["M9", 47.36, 76.0], ["M9", 47.36, 78.0], ["M9", 47.36, 80.0], ["M9", 47.36, 82.0], ["M9", 90.56, 68.0], ["M9", 90.56, 70.0], ["M9", 90.56, 72.0], ["M9", 90.56, 74.0], ["M9", 90.56, 76.0], ["M9", 90.56, 78.0], ["M9", 90.56, 80.0], ["M9", 90.56, 82.0], ["M9", 133.76, 68.0], ["M9", 133.76, 70.0], ["M9", 133.76, 72.0], ["M9", 133.76, 74.0], ["M9", 133.76, 76.0], ["M9", 133.76, 78.0], ["M9", 133.76, 80.0], ["M9", 133.76, 82.0], ["M9", 176.96, 68.0], ["M9", 176.96, 70.0], ["M9", 176.96, 72.0], ["M9", 176.96, 74.0], ["M9", 176.96, 76.0], ["M9", 176.96, 78.0], ["M9", 176.96, 80.0], ["M9", 176.96, 82.0], ["M9", 220.16, 68.0], ["M9", 220.16, 70.0], ["M9", 220.16, 72.0], ["M9", 220.16, 74.0], ["M9", 220.16, 76.0], ["M9", 220.16, 78.0], ["M9", 220.16, 80.0], ["M9", 220.16, 82.0], ["M9", 47.36, 113.0], ["M9", 47.36, 115.0], ["M9", 47.36, 117.0], ["M9", 47.36, 119.0], ["M9", 47.36, 121.0], ["M9", 47.36, 123.0], ["M9", 47.36, 125.0], ["M9", 47.36, 127.0], ["M9", 90.56, 113.0], ["M9", 90.56, 115.0], ["M9", 90.56, 117.0], ["M9", 90.56, 119.0], ["M9", 90.56, 121.0], ["M9", 90.56, 123.0], ["M9", 90.56, 125.0], ["M9", 90.56, 127.0], ["M9", 133.76, 113.0], ["M9", 133.76, 115.0], ["M9", 133.76, 117.0], ["M9", 133.76, 119.0], ["M9", 133.76, 121.0], ["M9", 133.76, 123.0], ["M9", 133.76, 125.0], ["M9", 133.76, 127.0], ["M9", 176.96, 113.0], ["M9", 176.96, 115.0], ["M9", 176.96, 117.0], ["M9", 176.96, 119.0], ["M9", 176.96, 121.0], ["M9", 176.96, 123.0], ["M9", 176.96, 125.0], ["M9", 176.96, 127.0], ["M9", 220.16, 113.0], ["M9", 220.16, 115.0], ["M9", 220.16, 117.0], ["M9", 220.16, 119.0], ["M9", 220.16, 121.0], ["M9", 220.16, 123.0], ["M9", 220.16, 125.0], ["M9", 220.16, 127.0]]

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

# ============================================================================
# Hand-off views of release 1.7, built by make store-only-views from the
# changed layout. The abstract and the constraints are release 1.6's, and
# the timing models are under views/store_only/.
# ============================================================================

[[rebuilt]]
committed = "views/kersantite_hme.lef"
built     = "$store/views/kersantite_hme.lef"

[[rebuilt]]
committed = "views/store_only/kersantite_hme_*.lib"
built     = "$store/views/kersantite_hme_*.lib"

[[rebuilt]]
committed = "views/kersantite_hme_*.sdc"
built     = "$store/views/kersantite_hme_*.sdc"
