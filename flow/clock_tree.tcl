# sram clock pins off the tree
# The tree builder would balance the SRAM clock pins with the registers. They are taken off clk
# here and hang from their own earlier branch after the tree (cts.tcl), so that they lead the
# registers and SRAM input hold is met without delay cells.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::sram_clock_pins {}
foreach pin [$clock_net getITerms] {
  if {[[[$pin getInst] getMaster] isBlock]} {
    lappend ::sram_clock_pins $pin
  }
}
foreach pin $::sram_clock_pins {
  $pin disconnect
}
puts "SRAM clock pins taken off clk: [llength $::sram_clock_pins]"
