source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# DIVIDER OUTPUT
# The timer takes the clk_half divider's output as data up to the clock gates,
# so the flow's repairs hold it to the data slew limit only. In run 029 the
# divider flop (sg13g2_sdfrbpq_2) drove 330 um of wire to a repair buffer and
# a tree buffer, and the clock-slew check read 0.290 ns against clk_half's
# 0.20 ns there. A buffer beside the flop takes those loads. The step is
# skipped where the flop already drives one buffer alone.
set flop [$block findInst {u_clocks.half_phase$_DFF_PN0_}]
if {$flop eq "NULL"} {
  utl::error FLW 780 "No clk_half divider flop u_clocks.half_phase."
}
set output [$flop findITerm Q]
set divider_net [$output getNet]
set loads {}
foreach iterm [$divider_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
remove_fillers
set single [expr {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getName] eq "divider_out_buffer"}]
if {$single} {
  utl::info FLW 781 "clk_half divider already drives its output buffer alone."
  write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
  write_sdc $::env(RESULTS_DIR)/5_4_eco_repaired.sdc
  exit
}

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] divider_out_buffer]
set buffer_net [odb::dbNet_create $block divider_out_q]
$output disconnect
$output connect $buffer_net
[$buffer findITerm A] connect $buffer_net
[$buffer findITerm X] connect $divider_net
lassign [$flop getLocation] x y
$buffer setLocation [expr {$x - 6000}] $y
$buffer setPlacementStatus PLACED
utl::info FLW 782 "Buffered the clk_half divider output, [llength $loads] loads."

# LEGALIZATION
# Only the new buffer moves, as in flow/eco.tcl.
set locked {}
foreach inst [$block getInsts] {
  if {$inst ne $buffer && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# REROUTE
# The divider's net loses its wires, and flow/eco_route.tcl routes both nets.
set wire [$divider_net getWire]
if {$wire ne "NULL"} {
  odb::dbWire_destroy $wire
}
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/5_7_divider_congestion.rpt

write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
write_sdc $::env(RESULTS_DIR)/5_4_eco_repaired.sdc
