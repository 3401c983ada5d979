source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_repaired.odb 5_4_eco_repaired.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# NETS WITHOUT ROUTE
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
    puts "ECO: no route for [$net getName]"
    incr unrouted
  }
}
if {$unrouted > 0} {
  utl::error FLW 745 "$unrouted nets have neither wires nor guides."
}

# DETAILED ROUTE
set drc_report $::env(REPORTS_DIR)/5_5_eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1

# ANTENNAS
# Rerouted long nets can break the ratio again, so diodes and the router
# follow each other until the checker is clean.
set rounds 0
while {[check_antennas] && $rounds < 4} {
  repair_antennas
  detailed_route -output_drc $drc_report -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb
