include = ["signoff/chindwin_pbch.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

# Build roots of the base flow and of the ECO (eco/eco.mk)
[vars]
base = "build/flow"
eco = "build/eco"

[files]
synth = "$base/synth/chindwin_pbch.v"
odb = "$eco/final/chindwin_pbch.odb"
gds = "$eco/final/chindwin_pbch.gds"

# Modes
[[mode]]
name = "func_east"
sdc = ["constraints/func_east.sdc"]

[[mode]]
name = "shift_east"
sdc = ["constraints/shift_east.sdc"]

# Port budgets of the east revision
# The symbol stream and its ready move to the east edge at 50% of the
# period, and the result outputs get 45%. The other ports keep the budgets
# that the limits give them in every mode.
[[timing.port]]
name = ["sym_*"]
modes = ["func_east", "shift_east"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["res_valid", "res_data*"]
modes = ["func_east", "shift_east"]
output_pct = [0, 45]

# Held to the base routed database
# The ECO adds repeaters on the stream nets and moves their pins. TopMetal1
# and TopMetal2 and the vias below them carry only the grid;
# eco/check_frozen.tcl holds the macros and every grid shape on the lower
# layers, which signal wires share.
[frozen]
start = "$base/final/chindwin_pbch.odb"
keep = ["ports", "clock_tree", "logic", "placement", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# Instances added, resized or moved by the ECO
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_resized + cells_moved"
max = 2000

# Memories
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_in is unread and scan_out tied low in the RTL"

# Ports that the interface specification leaves unused
[[allow]]
what = "constant_output"
names = ["res_data[46]", "res_data[47]"]
reason = "result bits [47:46] are reserved and read 0 (interface specification, result word)"

[[allow]]
what = "unread_input"
names = ["sym_side[10]", "sym_side[11]"]
reason = "sideband bits [11:10] are ignored in every beat kind (interface specification, sideband)"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func_east"]
reason = "outside reset pins, each released through reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift_east"]
reason = "in test_mode each reset synchronizer passes its pin straight through, so scan controls the resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request_reg", "u_seq.acknowledge_reg", "u_seq.busy_reg", "u_rst_core.stage2_reg", "u_rst_ring.stage2_reg"]
reason = "start request, acknowledge, busy level and each domain's synchronized reset into the other domain, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow_*"]
reason = "configuration shadow registers, stable while the start request is high; the core loads them only on the synchronized request"

[power]
workload = "test=workload"
