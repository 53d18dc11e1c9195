set database $::env(CHECK_ODB)
if {![file exists $database]} {
  puts "FAIL no database: $database is not built"
  exit 1
}
read_db $database
write_verilog $::env(CHECK_NETLIST)
