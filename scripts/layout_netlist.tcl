# Netlist of a layout database

read_db $::env(IN_DB)
write_verilog $::env(OUT_NETLIST)
puts "layout_netlist: wrote $::env(OUT_NETLIST)"
