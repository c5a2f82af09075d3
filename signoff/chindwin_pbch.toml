include = "signoff/chindwin_pbch.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/chindwin_pbch.v"
odb = "build/flow/final/chindwin_pbch.odb"
gds = "build/flow/final/chindwin_pbch.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "outside reset pins, each released through reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "in test_mode each reset synchronizer passes its pin straight through, so scan controls the resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_seq.acknowledge", "u_seq.busy", "u_rst_core.stage2", "u_rst_ring.stage2"]
reason = "start request, acknowledge, busy level and each domain's synchronized reset into the other domain, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow_*"]
reason = "configuration shadow registers, stable while the start request is high; the core loads them only on the synchronized request"

[power]
workload = "test=workload"
