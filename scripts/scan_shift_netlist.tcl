# Netlist for the scan shift check

read_db $::env(SCAN_SHIFT_ODB)
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $::env(SCAN_SHIFT_NETLIST)
