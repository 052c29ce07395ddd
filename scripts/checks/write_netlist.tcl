if {![file readable $::env(CHECK_ODB)]} {
    puts "FAIL no database at $::env(CHECK_ODB)"
    exit 1
}
read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_DAMAGE)]} {
    source $::env(CHECK_DAMAGE)
}
write_verilog $::env(CHECK_NETLIST)
