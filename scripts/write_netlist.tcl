# Writes the netlist of a layout database, with NETLIST_DB and NETLIST_OUT
# set. Taps, fill and decap carry no logic, so the netlist leaves them out.
read_db $::env(NETLIST_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
