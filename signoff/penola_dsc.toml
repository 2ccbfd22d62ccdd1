# Penola-DSC sign-off configuration, revision A
include = "signoff/penola_dsc.limits.toml"
design = "design.json"

[files]
synth = "build/penola_dsc/1_synth.v"
def = "build/penola_dsc/6_final.def"
gds = "build/penola_dsc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/penola_dsc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/penola_dsc.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan is stitched after placement, so the chains exist only in the netlist.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched by location after the first global placement"

# Asynchronous inputs and crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets assert asynchronously and release through a two-stage reset synchronizer of their own clock"

# Scan ports carry no data in functional mode. They keep a budget, so their paths stay timed there.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
