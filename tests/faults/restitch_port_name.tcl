# ==================================================================
# restitch_port_name.tcl : restitch guard on a port-named net
# ==================================================================

source [file join [file dirname [info script]] .. .. flow scripts scan_reorder.tcl]
read_db $::env(FAULT_ODB)
set block [ord::get_db_block]

# Good input: the placed database as the flow leaves it
scan_reorder_port_name_guard $block
puts "guard passes on the placed database"

# Bad input: scan_out[0]'s net renamed and a loose net given the port's
# name, as the restitch left run 008's database
set port [$block findBTerm "scan_out\[0\]"]
[$port getNet] rename scan_out_0_moved
odb::dbNet_create $block "scan_out\\\[0\\\]"
if {[catch {scan_reorder_port_name_guard $block} message]} {
  puts "FAIL guard: $message"
  exit 1
}
puts "guard passes on a port-named net"
