# Deliberate test bug: the diode of one input port removed from the routed block
source flow/config.tcl

# Read the final database, or the one that FAULT_ODB names
set odb $build_dir/final/final.odb
if {[info exists ::env(FAULT_ODB)]} {
  set odb $::env(FAULT_ODB)
}
read_db $odb
set block [ord::get_db_block]

# Remove the diode of re_tlast
set diode [$block findInst port_diode_re_tlast]
if {$diode eq "NULL"} {
  error "fault: $odb has no port_diode_re_tlast"
}
odb::dbInst_destroy $diode
write_db $odb
puts "fault: port_diode_re_tlast removed from $odb"
