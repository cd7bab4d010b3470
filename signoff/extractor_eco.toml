# Cluster intensity extractor, release 1.1: sign-off configuration of the saturating counter ECO
# The ECO starts from release 1.0's final database. Modes, port drivers, memories, scan,
# crossings and allowances are release 1.0's, repeated from signoff/extractor.toml.
include = "signoff/extractor.limits.toml"
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco/flow/1_synth.v"
odb = "build/eco/flow/6_final.odb"
gds = "build/eco/flow/6_final.gds"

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

# scan ports in functional mode: 30% of the core period, as the constraints give them
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.288]
output_ns = [0.0, 0.288]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# kit memories
# Simulate them with the project's model, which also hands their pins to the testbench's schedule check.
[[macro]]
name = "fakeram_256x128"
model = ["tb/macro_access_pkg.sv", "tb/sram_model.sv", "tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macro_access_pkg.sv", "tb/sram_model.sv", "tb/fakeram7_256x256.sv"]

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

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.bridge_request", "u_register_bridge.bridge_acknowledge"]
reason = "four-phase request and acknowledge of the register bridge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.bridge_write", "u_ahb_slave.bridge_address", "u_ahb_slave.bridge_write_data"]
to = ["u_register_bridge.local_write", "u_register_bridge.local_address", "u_register_bridge.local_write_data"]
reason = "held by the fabric side while the request is high, and loaded on the core side only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.bridge_error", "u_register_bridge.bridge_read_data"]
to = ["u_ahb_slave.response_error", "u_ahb_slave.response_data"]
reason = "held by the core side while the acknowledge is high, and loaded on the fabric side only after the synchronized acknowledge"

# inputs that no logic reads
[[allow]]
what = "unread_input"
names = ["hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register holds more than 16 bits, so the upper write data is not stored"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave has no burst state, so SEQ is taken as NONSEQ and only htrans[1] tells an active transfer"

[[allow]]
what = "unread_input"
names = ["record_tdata[54]", "record_tdata[55]", "record_tdata[60]", "record_tdata[61]", "record_tdata[62]", "record_tdata[63]"]
reason = "reserved bits of the record format"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "both reset synchronizers are plain flops that the reset pins control in test, and the clock gates take scan_en, so no logic needs a test mode"

# activity for power: the workload run's window of accepted pixels
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# the layout outside the ECO
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# the ECO's own targets, derived in the specification
[[goal]]
figure = "cells_moved"
max = 0
