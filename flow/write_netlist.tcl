# ------------------------------------------------------------------------------
# write_netlist.tcl       netlist of a saved layout database
# ------------------------------------------------------------------------------
read_db $::env(ODB_FILE)
write_verilog $::env(VERILOG_FILE)
