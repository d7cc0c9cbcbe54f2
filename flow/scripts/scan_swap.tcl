# ==================================================================
# scan_swap.tcl : functional flops to scan flops
# ==================================================================

# DFFHQNx<n> becomes SDFHx<n> of the same threshold voltage. Both have only
# QN with the same polarity, so D and QN keep their nets. The two flops of
# each reset synchronizer stay off the chains, and SI is tied low until
# the chains are stitched after global placement.
#
# The swap runs on the synthesised database before the floorplan reads the
# SDC. A swapped flop is a new instance, and an exception read earlier
# would lose its pins on the old one and widen to every path of its clock.

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set excluded {^(u_reset_core|u_reset_tmo)[./]}

# Scan enable and the SI tie
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: port scan_en has no net"
}

set tie_master ""
foreach inst [$block getInsts] {
  if {[string match TIELOx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
    set tie_master [$inst getMaster]
    break
  }
}
if {$tie_master eq ""} {
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
}
if {[$block findInst scan_si_tie] ne "NULL"} {
  puts "scan_swap: flops already swapped"
  exit 0
}
set tie [odb::dbInst_create $block $tie_master scan_si_tie]
set tie_net [odb::dbNet_create $block scan_si_tie_net]
[$tie findITerm L] connect $tie_net

# Swap
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $excluded $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no SDFHx${drive}_ASAP7_75t_$vt for $name"
  }

  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}

puts "scan_swap: $swapped flops swapped to SDFH, $kept kept out of the chains"
write_db $::env(SCAN_ODB)
