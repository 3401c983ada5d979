source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# The first pass starts from the filled database, a second from the first
# pass's routed one.
set input_odb 5_3_fillcell.odb
if {[info exists ::env(ECO_INPUT_ODB)]} {
  set input_odb $::env(ECO_INPUT_ODB)
}
read_db $::env(RESULTS_DIR)/$input_odb
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# DIVIDER TREE FLAGS
# The tree step leaves the divider tree's nets dont_touch for the repairs up
# to routing. The clock step below and the slew repair of flow/eco.tcl must
# be free to buffer them (run 027: RSZ-3017 at the cloned gate, and 1.09 ns
# of slew on the divider's output), so the flags go here, and each hold and
# setup repair of the stage sets them again around itself.
source [file join [file dirname [info script]] divider_tree.tcl]
unset_dont_touch [divider_tree_sta_nets [lindex [divider_tree $block] 0]]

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

# CLOCK PATH SLEW
# Clock loads still over the clock-path limit on the extracted parasitics
# are led as after the tree (flow/clock_paths.tcl), ahead of the hold repair,
# since moving a clock changes hold in test mode too. Run 024 left five at the
# slow corner: two wire buffers of the clock net repair that legalization had
# moved 580 um apart, a net through the middle channel with no buffer, and a
# clk_half branch to the cloned gate. Here no stretch of a path may go
# unbuffered for more than 300 um, and the extracted parasitics are read
# again afterwards for the nets that kept their pins.
source [file join [file dirname [info script]] clock_paths.tcl]
set ::stretch_limit 300.0
set sdc_handle [open $::env(LEATHERBACK_SHIFT_SDC)]
if {![regexp {set_max_transition\s+-clock_path\s+([0-9.]+)} [read $sdc_handle] -> clock_limit]} {
  utl::error FLW 758 "No clock-path transition limit in $::env(LEATHERBACK_SHIFT_SDC)."
}
close $sdc_handle
set ::clock_blocks [macro_blocks $block $::keep_out]
# The net into the clk_half gate and its clone is a data net of the timer,
# since the clock is defined at the gate, so a clock pin counts as a load too.
set clock_loads {}
set untimed 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set clock_net [sta::is_clock [sta_pin $driver]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
    set pin [sta_pin $iterm]
    if {!$clock_net && ![sta::is_clock $pin] && ![string match *u_half_gate.u_cell [[$iterm getInst] getName]]} continue
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    # A pin that the timer gives no slew is counted and left.
    if {[catch {expr {max($rise, $fall) > $clock_limit}} over]} {
      incr untimed
      continue
    }
    if {$over} {
      lappend clock_loads $iterm
    }
  }
}
lassign [lead_clock_loads $clock_loads eco_clock] moved chained touched
utl::info FLW 759 "[llength $clock_loads] clock loads over $clock_limit ns: $moved moved to another tree net, $chained led along a path; $untimed loads without a slew."
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$corner.spef
}

# DIVIDER TREE
source [file join [file dirname [info script]] divider_tree.tcl]
lappend touched {*}[remove_divider_delays $block]
lassign [divider_tree $block] tree_nets data_loads
split_divider_branches $block $data_loads eco_divider_branch
set tree_nets [divider_tree_sta_nets $tree_nets]
utl::info FLW 771 "[llength $tree_nets] clk_half divider tree nets kept from hold repair, [llength $data_loads] data loads on them buffered."
set_dont_touch $tree_nets

repair_timing -hold -skip_gate_cloning -hold_margin $::env(HOLD_SLACK_MARGIN)
unset_dont_touch $tree_nets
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

foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set split_nets $name $net
  }
}
foreach net [dict values $split_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 754 "[dict size $split_nets] nets split by shift-mode hold cells or changed by the clock path step."
write_db $::env(RESULTS_DIR)/5_4_eco_shift.odb
