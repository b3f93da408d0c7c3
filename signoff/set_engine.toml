include = "signoff/set_engine.limits.toml"
design = "designs/set_engine.json"

[files]
synth = "build/synth/set_engine/synth.v"
# the router's database is not readable by sign-off's tools, so the DEF stands for it
def = "build/pnr/set_engine/eco.def"
gds = "build/pnr/set_engine/set_engine.gds"

# spine budgets, derived in doc/plan_budgets.rst
[[timing.port]]
name = "*"
input_ns = [0.0, 0.240]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/set_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/set_engine.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains after placement; the RTL ties scan_out low"

# coverage exclusions
[[coverage.exclude]]
module = "table_executor"
text = ["default: begin"]
reason = "The top's update engine sends a command to a set only for a read or a store (command_send in update_engine.sv), which are operations 0 to 5. The reserved operations 6 and 7 finish in the update engine, so cmd_op never carries them and this arm of the operation case can't be entered."
