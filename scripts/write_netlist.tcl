# Verilog netlist of a placed or routed database (DB and NETLIST set)
set db_file $::env(DB)
set netlist $::env(NETLIST)
if {![file readable $db_file]} {
    puts "write_netlist: FAIL cannot read $db_file"
    exit 1
}

read_db $db_file
write_verilog $netlist
puts "write_netlist: $db_file to $netlist"
