read_db $::env(IN_DB)

# Taps and fillers carry no logic, so they stay out of the netlist.
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $::env(OUT_NETLIST)
