# Clock tree preparation

# Estimate clock wires on M5
# The platform gives clock nets 51 ohm per um, which is near M1. The tree is routed on M5 and above.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The tree builder puts macros on a tree of their own and balances it loosely against the registers.
# The pins are joined to the register tree after it is built, at a latency chosen for their hold.
set sram_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  $iterm disconnect
  incr sram_count
  puts "pre_cts: [$inst getName] clock pin taken off [$net getName]"
}
if {$sram_count != 8} {
  error "pre_cts: found $sram_count SRAMs, expected 8"
}
