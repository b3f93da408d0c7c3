include = "signoff/pasiphae_acl.limits.toml"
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
hold = { scan_en = 0, "set_engine/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the top's flops for scan flops, threads its core_clk flops into the chains beside each partition, which rewires the partitions' chain inputs, and adds the ports scan_in_cfg and scan_out_cfg for a chain of its cfg_clk flops; with scan_en at 0 a partition takes nothing from its chain input, so those pins are held at 0 in the comparison"

# bumps
# Points at the centre of each 16 um bump on every M9 strap of its net under it,
# as flow/pasiphae_acl/pdn.tcl writes them to build/pnr/pasiphae_acl/power_sources.toml.
# make check holds the two equal.
[power]
sources.VDD = [
  ["M9", 27.200, 25.611], ["M9", 20.800, 25.611],
  ["M9", 27.200, 128.057], ["M9", 20.800, 128.057],
  ["M9", 27.200, 230.503], ["M9", 20.800, 230.503],
  ["M9", 27.200, 332.949], ["M9", 20.800, 332.949],
  ["M9", 78.400, 76.834], ["M9", 72.000, 76.834], ["M9", 65.600, 76.834],
  ["M9", 78.400, 179.280], ["M9", 72.000, 179.280], ["M9", 65.600, 179.280],
  ["M9", 78.400, 281.726], ["M9", 72.000, 281.726], ["M9", 65.600, 281.726],
  ["M9", 128.911, 25.611], ["M9", 123.200, 25.611], ["M9", 116.800, 25.611],
  ["M9", 128.911, 128.057], ["M9", 123.200, 128.057], ["M9", 116.800, 128.057],
  ["M9", 128.911, 230.503], ["M9", 123.200, 230.503], ["M9", 116.800, 230.503],
  ["M9", 128.911, 332.949], ["M9", 123.200, 332.949], ["M9", 116.800, 332.949],
  ["M9", 174.400, 76.834], ["M9", 168.000, 76.834], ["M9", 161.916, 76.834],
  ["M9", 174.400, 179.280], ["M9", 168.000, 179.280], ["M9", 161.916, 179.280],
  ["M9", 174.400, 281.726], ["M9", 168.000, 281.726], ["M9", 161.916, 281.726],
  ["M9", 225.320, 25.611], ["M9", 219.200, 25.611], ["M9", 212.800, 25.611],
  ["M9", 225.320, 128.057], ["M9", 219.200, 128.057], ["M9", 212.800, 128.057],
  ["M9", 225.320, 230.503], ["M9", 219.200, 230.503], ["M9", 212.800, 230.503],
  ["M9", 225.320, 332.949], ["M9", 219.200, 332.949], ["M9", 212.800, 332.949],
  ["M9", 270.400, 76.834], ["M9", 264.000, 76.834], ["M9", 258.325, 76.834],
  ["M9", 270.400, 179.280], ["M9", 264.000, 179.280], ["M9", 258.325, 179.280],
  ["M9", 270.400, 281.726], ["M9", 264.000, 281.726], ["M9", 258.325, 281.726],
  ["M9", 321.600, 25.611], ["M9", 315.200, 25.611], ["M9", 308.800, 25.611],
  ["M9", 321.600, 128.057], ["M9", 315.200, 128.057], ["M9", 308.800, 128.057],
  ["M9", 321.600, 230.503], ["M9", 315.200, 230.503], ["M9", 308.800, 230.503],
  ["M9", 321.600, 332.949], ["M9", 315.200, 332.949], ["M9", 308.800, 332.949],
  ["M9", 366.400, 76.834], ["M9", 360.000, 76.834],
  ["M9", 366.400, 179.280], ["M9", 360.000, 179.280],
  ["M9", 366.400, 281.726], ["M9", 360.000, 281.726],
  ["M9", 417.600, 25.611], ["M9", 411.200, 25.611], ["M9", 404.800, 25.611],
  ["M9", 417.600, 128.057], ["M9", 411.200, 128.057], ["M9", 404.800, 128.057],
  ["M9", 417.600, 230.503], ["M9", 411.200, 230.503], ["M9", 404.800, 230.503],
  ["M9", 417.600, 332.949], ["M9", 411.200, 332.949], ["M9", 404.800, 332.949],
  ["M9", 462.400, 76.834], ["M9", 456.000, 76.834],
  ["M9", 462.400, 179.280], ["M9", 456.000, 179.280],
  ["M9", 462.400, 281.726], ["M9", 456.000, 281.726],
  ["M9", 513.600, 25.611], ["M9", 507.200, 25.611], ["M9", 500.947, 25.611],
  ["M9", 513.600, 128.057], ["M9", 507.200, 128.057], ["M9", 500.947, 128.057],
  ["M9", 513.600, 230.503], ["M9", 507.200, 230.503], ["M9", 500.947, 230.503],
  ["M9", 513.600, 332.949], ["M9", 507.200, 332.949], ["M9", 500.947, 332.949],
  ["M9", 564.351, 76.834], ["M9", 558.400, 76.834], ["M9", 552.000, 76.834],
  ["M9", 564.351, 179.280], ["M9", 558.400, 179.280], ["M9", 552.000, 179.280],
  ["M9", 564.351, 281.726], ["M9", 558.400, 281.726], ["M9", 552.000, 281.726],
  ["M9", 609.600, 25.611], ["M9", 603.200, 25.611], ["M9", 597.356, 25.611],
  ["M9", 609.600, 128.057], ["M9", 603.200, 128.057], ["M9", 597.356, 128.057],
  ["M9", 609.600, 230.503], ["M9", 603.200, 230.503], ["M9", 597.356, 230.503],
  ["M9", 609.600, 332.949], ["M9", 603.200, 332.949], ["M9", 597.356, 332.949],
]
sources.VSS = [
  ["M9", 30.400, 76.834], ["M9", 24.000, 76.834], ["M9", 17.600, 76.834],
  ["M9", 30.400, 179.280], ["M9", 24.000, 179.280], ["M9", 17.600, 179.280],
  ["M9", 30.400, 281.726], ["M9", 24.000, 281.726], ["M9", 17.600, 281.726],
  ["M9", 75.200, 25.611], ["M9", 68.800, 25.611],
  ["M9", 75.200, 128.057], ["M9", 68.800, 128.057],
  ["M9", 75.200, 230.503], ["M9", 68.800, 230.503],
  ["M9", 75.200, 332.949], ["M9", 68.800, 332.949],
  ["M9", 126.400, 76.834], ["M9", 120.000, 76.834], ["M9", 113.711, 76.834],
  ["M9", 126.400, 179.280], ["M9", 120.000, 179.280], ["M9", 113.711, 179.280],
  ["M9", 126.400, 281.726], ["M9", 120.000, 281.726], ["M9", 113.711, 281.726],
  ["M9", 177.115, 25.611], ["M9", 171.200, 25.611], ["M9", 164.800, 25.611],
  ["M9", 177.115, 128.057], ["M9", 171.200, 128.057], ["M9", 164.800, 128.057],
  ["M9", 177.115, 230.503], ["M9", 171.200, 230.503], ["M9", 164.800, 230.503],
  ["M9", 177.115, 332.949], ["M9", 171.200, 332.949], ["M9", 164.800, 332.949],
  ["M9", 222.400, 76.834], ["M9", 216.000, 76.834], ["M9", 210.120, 76.834],
  ["M9", 222.400, 179.280], ["M9", 216.000, 179.280], ["M9", 210.120, 179.280],
  ["M9", 222.400, 281.726], ["M9", 216.000, 281.726], ["M9", 210.120, 281.726],
  ["M9", 273.524, 25.611], ["M9", 267.200, 25.611], ["M9", 260.800, 25.611],
  ["M9", 273.524, 128.057], ["M9", 267.200, 128.057], ["M9", 260.800, 128.057],
  ["M9", 273.524, 230.503], ["M9", 267.200, 230.503], ["M9", 260.800, 230.503],
  ["M9", 273.524, 332.949], ["M9", 267.200, 332.949], ["M9", 260.800, 332.949],
  ["M9", 318.400, 76.834], ["M9", 312.000, 76.834],
  ["M9", 318.400, 179.280], ["M9", 312.000, 179.280],
  ["M9", 318.400, 281.726], ["M9", 312.000, 281.726],
  ["M9", 369.600, 25.611], ["M9", 363.200, 25.611], ["M9", 356.800, 25.611],
  ["M9", 369.600, 128.057], ["M9", 363.200, 128.057], ["M9", 356.800, 128.057],
  ["M9", 369.600, 230.503], ["M9", 363.200, 230.503], ["M9", 356.800, 230.503],
  ["M9", 369.600, 332.949], ["M9", 363.200, 332.949], ["M9", 356.800, 332.949],
  ["M9", 414.400, 76.834], ["M9", 408.000, 76.834],
  ["M9", 414.400, 179.280], ["M9", 408.000, 179.280],
  ["M9", 414.400, 281.726], ["M9", 408.000, 281.726],
  ["M9", 465.600, 25.611], ["M9", 459.200, 25.611], ["M9", 452.800, 25.611],
  ["M9", 465.600, 128.057], ["M9", 459.200, 128.057], ["M9", 452.800, 128.057],
  ["M9", 465.600, 230.503], ["M9", 459.200, 230.503], ["M9", 452.800, 230.503],
  ["M9", 465.600, 332.949], ["M9", 459.200, 332.949], ["M9", 452.800, 332.949],
  ["M9", 516.147, 76.834], ["M9", 510.400, 76.834], ["M9", 504.000, 76.834],
  ["M9", 516.147, 179.280], ["M9", 510.400, 179.280], ["M9", 504.000, 179.280],
  ["M9", 516.147, 281.726], ["M9", 510.400, 281.726], ["M9", 504.000, 281.726],
  ["M9", 561.600, 25.611], ["M9", 555.200, 25.611], ["M9", 549.152, 25.611],
  ["M9", 561.600, 128.057], ["M9", 555.200, 128.057], ["M9", 549.152, 128.057],
  ["M9", 561.600, 230.503], ["M9", 555.200, 230.503], ["M9", 549.152, 230.503],
  ["M9", 561.600, 332.949], ["M9", 555.200, 332.949], ["M9", 549.152, 332.949],
  ["M9", 612.556, 76.834], ["M9", 606.400, 76.834], ["M9", 600.000, 76.834],
  ["M9", 612.556, 179.280], ["M9", 606.400, 179.280], ["M9", 600.000, 179.280],
  ["M9", 612.556, 281.726], ["M9", 606.400, 281.726], ["M9", 600.000, 281.726],
]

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
