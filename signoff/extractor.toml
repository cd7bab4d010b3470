# Cluster intensity extractor: sign-off configuration
include = "signoff/extractor.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# clock and reset pins in functional mode: driven and loaded like the streams
[[timing.port]]
name = "core_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fabric_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# kit memories
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x256"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# resets and clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous pins, synchronized on both edges in their own domains"
