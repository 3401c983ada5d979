# SRAM CLOCK PINS
# The SRAMs are clocked ahead of the flops, so their clock pins leave the
# core clock net before the tree is built and are tapped from it afterwards
# (clock_taps.tcl). Parked on a net without a driver, they are no sinks.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set parked [odb::dbNet_create $block sram_clk_parked]
set count 0
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getType] ne "BLOCK"} continue
  $iterm disconnect
  $iterm connect $parked
  incr count
}
utl::info FLW 740 "Parked $count SRAM clock pins."
