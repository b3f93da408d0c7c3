include = ["signoff/pasiphae_acl.limits.toml", "signoff/pasiphae_acl.bumps.toml"]
design = "design.json"

[files]
synth = "build/synth/pasiphae_acl/synth.v"
# the router's database is not readable by sign-off's tools, so the DEF stands for it
def = "build/pnr/pasiphae_acl/final.def"
gds = "build/pnr/pasiphae_acl/pasiphae_acl.gds"

# drivers and loads at every port, and the scan ports' budgets
[[timing.port]]
name = "*"
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.345]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/pasiphae_acl.func.sdc", "constraints/pasiphae_acl.scan_ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pasiphae_acl.shift.sdc", "constraints/pasiphae_acl.scan_ports.sdc"]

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

# the highest result index is 3087 (set 6, dependent entry 15), so the top
# bit of the 13-bit index ports is always 0
[[allow]]
what = "constant_output"
names = ["res0_index[12]", "res1_index[12]"]
reason = "the highest result index is 3087, the dependent array's entry 15 as set 6, so bit 12 of every index is 0; the ports keep the specification's 13-bit width"

# The priority select keeps the entry number of each candidate in arrays of
# two-bit elements, which the RTL names by a flat bit index and the netlist by
# element and bit, so their registers find no partner by name.
[[retimed]]
registers = ["u_dependent_match.gen_lane*_entry*"]
reason = "the select's entry-number registers (eight_entry to two_entry) are named by a flat bit index in the RTL and by element and bit in the netlist, so the check pairs them with nothing; the routed netlist is proved equal to the RTL by the project's equivalence check (make equiv-final-pasiphae_acl), and the bench passes on it"

# register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.request_flag"]
to = ["u_register_bridge.u_request_sync.stage_first"]
reason = "the four-phase request, raised and lowered by the cfg side only"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.acknowledge_flag"]
reason = "the core side's acknowledge"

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

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage_second"]
reason = "the core reset synchronizer's output clears the register bridge's cfg_clk copy of the core reset at once, and that copy's two flops release it on cfg_clk; the copy's fall is data to one flop alone (running_sample), which samples it beside reg_req and which the state machine reads a cycle later, so it may arrive at any point of a cfg_clk period; like the other synchronizers the copy has no scan twin"

[[inserted]]
hold = { scan_en = 0, "set_engine/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the top's flops for scan flops, threads its core_clk flops into the chains beside each partition, which rewires the partitions' chain inputs, and adds the ports scan_in_cfg and scan_out_cfg for a chain of its cfg_clk flops; with scan_en at 0 a partition takes nothing from its chain input, so those pins are held at 0 in the comparison"

# bumps
# The bump points stand in signoff/pasiphae_acl.bumps.toml, a copy of what
# flow/pasiphae_acl/pdn.tcl writes to build/pnr/pasiphae_acl/power_sources.toml.
# make check holds the two equal.

# coverage exclusions
[[coverage.exclude]]
module = "register_bridge"
text = ["default: begin"]
reason = "Both state registers leave reset through their own reset arm and every arm assigns a listed state. cfg_state uses three of its four codes and core_state all four, so neither default arm can be entered."

[[coverage.exclude]]
module = "table_executor"
text = ["default: begin"]
reason = "The update engine sends a command to a set only for a read or a store (command_send in update_engine.sv), which are operations 0 to 5. The reserved operations 6 and 7 finish in the update engine, so cmd_op never carries them and this arm of the operation case can't be entered."

[[coverage.exclude]]
module = "dependent_match"
text = ["default: begin"]
reason = "The update engine raises dependent_write only for words 0 to 8 (dependent_write in update_engine.sv), so a selected entry never sees words 9 to 15 and this arm of the word case can't be entered."
