source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# SHIFT CONSTRAINTS
# Capture paths between domains have a hold check in test mode only, where
# every domain clock is clk, so hold is repaired here on the shift
# constraints alone, as flow/shift_hold.tcl does after the tree.
set ::clock_tree_built 1
read_sdc $::env(LEATHERBACK_SHIFT_SDC)
set_propagated_clock [all_clocks]

remove_fillers
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$corner.spef
}
report_worst_slack -min
report_tns -min

set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] 1
}

repair_timing -hold -skip_gate_cloning -hold_margin $::env(HOLD_SLACK_MARGIN)
report_worst_slack -min
report_worst_slack -max

# LEGALIZATION
# Hold repair only adds delay cells, so every old cell is locked and only
# the new ones move. The nets that they split lose their wires and are
# routed again after the functional repair.
set locked {}
set split_nets [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $old_cells [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set split_nets [$net getName] $net
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

foreach net [dict values $split_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 754 "[dict size $split_nets] nets split by shift-mode hold cells."
write_db $::env(RESULTS_DIR)/5_4_eco_shift.odb
