read_db $::env(ODB)

# a bad case damages the database before the netlist is written
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

write_verilog $::env(NETLIST)
