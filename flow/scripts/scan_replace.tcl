# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Collect the flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Replace every DFFHQN by the SDFH of equal drive and Vt
# The two masters differ in pin count, so odb cannot swap them in place: each flop is rebuilt
# under its own name with its nets. SE and SI stay open until the chains are stitched, because
# a scan_en net to every SE pin makes parasitic estimation in placement quadratic in its fanout.
foreach inst $flops {
  set name [$inst getName]
  regsub {^DFFHQN} [[$inst getMaster] getName] SDFH scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan_replace: no $scan_name for $name"
  }
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
}

# Stop on any register left without a scan twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    error "scan_replace: [$inst getName] is a [$master getName], which has no scan twin"
  }
}
puts "Scan swap: [llength $flops] flops now SDFH, SE and SI left for stitching"
