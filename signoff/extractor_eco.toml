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
reason = "the old fan-in cones of PROTOCOL_ERRORS and RECORD_ERRORS drive nothing once the new cones feed the counter flops, so their gates are removed. flow/eco_cones.tcl writes this list to eco_removed.txt, and the ECO stage stops if the two differ"
except = ["_108230_", "_108231_", "_108232_", "_108233_", "_108234_", "_108235_", "_108236_",
  "_108237_", "_108238_", "_108239_", "_108240_", "_108241_", "_108242_", "_108243_", "_108244_",
  "_108245_", "_108246_", "_108247_", "_108248_", "_108249_", "_108250_", "_108251_", "_108254_",
  "_108255_", "_108256_", "_108257_", "_108258_", "_108259_", "_108260_", "_108261_", "_108262_",
  "_108263_", "_108264_", "_108265_", "_108266_", "_108267_", "_108268_", "_108269_", "_108270_",
  "_108273_", "_108274_", "_108275_", "_108278_", "_108280_", "_108281_", "_108282_", "_108283_",
  "_108285_", "_108286_", "_108287_", "_108288_", "_108291_", "_108292_", "_108293_", "_108294_",
  "_108295_", "_108296_", "_108297_", "_108298_", "_108299_", "_108300_", "_108301_", "_108302_",
  "_108303_", "_108304_", "_108305_", "_108306_", "_108307_", "_108308_", "_108309_", "_108310_",
  "_108311_", "_108312_", "_108313_", "_108314_", "_108315_", "_108316_", "_108317_", "_108318_",
  "_108319_", "_108320_", "_108321_", "_108322_", "_108323_", "_108324_", "_108325_", "_108326_",
  "_108327_", "_108328_", "_108329_", "_108330_", "_108332_", "_108333_", "_108334_", "_108336_",
  "_108337_", "_108338_", "_108339_", "_108340_", "_108341_", "_108342_", "_108343_", "_108344_",
  "_108345_", "_108346_", "_108347_", "_108348_", "_108349_", "_108350_", "_108351_", "_108352_",
  "_108353_", "_108354_", "_108355_", "_108356_", "_108357_", "_108358_", "_108359_", "_108360_",
  "_108361_", "_108362_", "_108363_", "_108364_", "_108365_", "_108366_", "_108368_", "_108369_",
  "_108370_", "_108371_", "_108372_", "_108373_", "_108375_", "_108376_", "_108377_", "_108378_",
  "_108379_", "_108380_", "_108381_", "_108382_", "_108383_", "_108385_", "_108386_", "_108387_",
  "_108388_", "_108389_", "_108390_", "_108391_", "_108392_", "_108393_", "_108394_", "_108395_",
  "_108396_", "_108397_", "_108398_", "_108399_", "_108400_", "_108401_", "_108402_", "_108403_",
  "_108404_", "_108405_", "_108406_", "_108407_", "_108408_", "_108409_", "_108410_", "_108411_",
  "_108412_", "_108413_", "_108414_", "_108415_", "_108416_", "_108417_", "_108418_", "_108419_",
  "_108420_", "_108422_", "_108423_", "_108424_", "_108425_", "_108426_", "_108427_", "_108428_",
  "_108429_", "_108430_", "_108431_", "_108432_", "_108433_", "_108434_", "_108435_", "_108436_",
  "_108437_", "_108438_", "_108440_", "_108441_", "_108442_", "_108443_", "_108444_", "_108445_",
  "_108446_", "_108447_", "_108448_", "_108449_", "_108450_", "_108451_", "_108452_", "_108453_",
  "_108454_", "_108455_", "_108456_", "_108457_", "_108458_", "_108461_", "_108462_", "_108463_",
  "_153446_", "_153447_", "_153449_", "_153450_", "_153451_"]

# the ECO's own targets, derived in the specification
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 282

[[goal]]
figure = "cells_removed"
max = 220

[[goal]]
figure = "nets_rerouted"
max = 635
