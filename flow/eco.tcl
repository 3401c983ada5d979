source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# PLACEMENT SNAPSHOT
# Every cell that exists now is locked while the new and resized cells are
# legalized, so only those move, and only their nets lose their wires.
set snapshot [dict create]
foreach inst [$block getInsts] {
  dict set snapshot [$inst getName] [[$inst getMaster] getName]
}

# PARASITICS
# The routed wires are extracted once. Timing reads them only from a SPEF, and
# without it the first trial repaired on bare pins (setup +1.22 ns, where
# sign-off read -5.54 ns). Nets that the repairs create or change are
# estimated from their placement.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
read_spef $::env(RESULTS_DIR)/5_4_eco.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# REPAIR
# The repairs run before the incremental route starts, as at the flow's own
# global route. Started ahead of them, the router's state broke (GRT-0228,
# GRT-0703 on the run 010 database).
remove_fillers
repair_design -slew_margin 0 -cap_margin 0
repair_timing -setup -skip_gate_cloning -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# LEGALIZATION
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $snapshot $name]} {
    if {[dict get $snapshot $name] eq [[$inst getMaster] getName]} {
      if {![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
      }
      continue
    }
  }
  lappend changed_insts $inst
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
puts "ECO: [llength $changed_insts] new or resized cells"

# REROUTE
# The nets of new and resized cells lose their wires. The global router then
# routes the whole block again, since its incremental mode neither survives
# the repairs (GRT-0228, GRT-0703) nor routes nets made before it starts.
# With fresh guides for every net the detailed router did not keep the wires
# that were left (830,839 violations after its first iteration in run 012),
# so this step still needs guides for the changed nets alone.
set dirty_nets [dict create]
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty_nets [$net getName] $net
    }
  }
}

# The detailed router cannot read back its own off-grid access jogs at the
# SRAM pins and the core's edge pins (DRT-1010 in the run 012 trial, on 31
# nets of SRAM pins and 2 of ports), so every such net is laid again too.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getBTermCount] > 0} {
    dict set dirty_nets [$net getName] $net
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict set dirty_nets [$net getName] $net
      break
    }
  }
}
foreach net [dict values $dirty_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $dirty_nets] nets rerouted"
source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
    incr unrouted
    puts "ECO: no route for [$net getName]"
  }
}
puts "ECO: $unrouted nets without wires or guides"
set eco_iterations $::env(ECO_ROUTE_ITERATIONS)
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter $eco_iterations -verbose 1

# ANTENNAS
# One round of diodes, then the router again on the nets that received them.
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter $eco_iterations -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULT
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
read_spef $::env(RESULTS_DIR)/5_4_eco.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(RESULTS_DIR)/5_route.odb
set summary [open $::env(RESULTS_DIR)/5_route_eco.txt w]
puts $summary "new or resized cells [llength $changed_insts]"
puts $summary "rerouted nets [dict size $dirty_nets]"
puts $summary "worst setup slack [worst_slack -max]"
puts $summary "worst hold slack [worst_slack -min]"
close $summary
