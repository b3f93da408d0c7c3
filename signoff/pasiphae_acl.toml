include = "signoff/pasiphae_acl.limits.toml"
design = "design.json"

[files]
synth = "build/synth/pasiphae_acl/synth.v"

# drivers and loads at every port, and the scan ports' budgets
[[timing.port]]
name = "*"
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.345]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/pasiphae_acl.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pasiphae_acl.shift.sdc"]

# the partition, hardened once and placed six times
[[macro]]
name = "set_engine"
lef = "build/pnr/set_engine/set_engine.lef"
gds = "build/pnr/set_engine/set_engine.gds"
lib = { slow = "build/pnr/set_engine/set_engine_SS.lib", typical = "build/pnr/set_engine/set_engine_TT.lib", fast = "build/pnr/set_engine/set_engine_FF.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

# register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.request_flag"]
to = ["u_register_bridge.u_request_sync.stage_first"]
reason = "the four-phase request, raised and lowered by the cfg side only"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.acknowledge_flag", "core_reset_n"]
reason = "the core side's acknowledge, and the registered core reset that tells the cfg side whether the core runs"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.hold_write", "u_register_bridge.hold_addr", "u_register_bridge.hold_wdata"]
reason = "held by the cfg side from before the request rises until the acknowledge is seen, and loaded by the core side only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.read_hold"]
reason = "held by the core side while the acknowledge is up, and loaded into reg_rdata only on the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
reason = "each reset asserts asynchronously and is released through its own reset synchronizer, which has no scan twin and stays off the chains in both modes"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the top's flops for scan flops and stitches them into the chains that run through the partitions"
