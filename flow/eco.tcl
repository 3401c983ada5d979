source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_shift.odb 5_route.sdc
set block [ord::get_db_block]

# CONSTRAINTS
# The project's SDC is read again over the flow's copy, so that the port
# budgets follow the routed tree.
set ::clock_tree_built 1
source $::env(LEATHERBACK_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
# With both corners loaded the forwarded transmit clocks take the slow
# corner's latency at the fast one, as in flow/post_cts.tcl, so their hold is
# left to sign-off.
set_false_path -hold -to [get_ports {txa_data[*] txa_valid txa_start txb_data[*] txb_valid txb_start}]
set_propagated_clock [all_clocks]

# PARASITICS
# The routed nets take the extracted parasitics of flow/eco_extract.tcl. The
# placement estimate stays in force for every net that the repairs create or
# change. The nets that the shift-mode hold cells split are annotated only in
# part (STA-1651).
remove_fillers
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$corner.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# CONNECTION SNAPSHOT
# Every cell's master and nets are kept, so that the cells that the repairs
# add, resize, rewire or remove are found afterwards.
proc connections {inst} {
  set names [list [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend names "[[$iterm getMTerm] getName]=[$net getName]"
  }
  return $names
}
set snapshot [dict create]
foreach inst [$block getInsts] {
  dict set snapshot [$inst getName] [connections $inst]
}

# REPAIR
source [file join [file dirname [info script]] buffer_chains.tcl]
remove_buffer_chains $block 4

# test_mode's case analysis hides its net from repair, as in flow/post_cts.tcl.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10

# EXTRACTED SLEW
# repair_design rebuffers on the placement estimate, which does not see a
# routed net that goes round a macro (run 021: 0.878 ns at a link table data
# input). A buffer that drives a data pin still over its limit on the
# extracted parasitics is sized up to sg13g2_buf_16. Clock buffers are left
# alone, because sizing a tap repeater in trial 022 clocked a FIFO entry early
# and broke hold by 0.17 ns.
set slew_report $::env(REPORTS_DIR)/5_4_eco_slew.rpt
report_check_types -max_slew -violators > $slew_report
set sized [dict create]
set handle [open $slew_report]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {$driver eq "" || [sta::is_clock $driver]} continue
  set inst [get_cells -of_objects $driver]
  set master [get_property $inst ref_name]
  if {![string match sg13g2_buf_* $master] || $master eq "sg13g2_buf_16"} continue
  if {[dict exists $sized [get_full_name $inst]]} continue
  replace_cell $inst sg13g2_buf_16
  dict set sized [get_full_name $inst] $master
}
close $handle
utl::info FLW 755 "[dict size $sized] buffers sized up for the slew on their extracted nets."

# The clk_half divider's tree is kept from the timing repairs, as in
# flow/eco_shift.tcl, whose branch buffers take the delay of its data loads.
# Setup is repaired to the flow's margin of 0.2 ns, since the core's metal
# fill is drawn after this database and its coupling cost 0.10 to 0.14 ns of
# setup on the worst paths (make fill-timing on runs 026 and 027). Buffering
# is allowed here, unlike in the flow's repairs, because no sizing mends the
# long nets out of sg13g2_nand3_1 and sg13g2_nand3b_1 (no larger size) on
# the link table's address path: on run 027 the moves without it reached
# +0.081 ns, and one buffer took the path to +0.235 ns (trial 028b).
source [file join [file dirname [info script]] divider_tree.tcl]
set tree_nets [divider_tree_sta_nets [lindex [divider_tree $block] 0]]
set_dont_touch $tree_nets
repair_timing -setup -skip_gate_cloning -sequence unbuffer,sizeup,swap,buffer,split -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -skip_gate_cloning -hold_margin $::env(HOLD_SLACK_MARGIN)
unset_dont_touch $tree_nets

# LEGALIZATION
# Only new and resized cells move. Every other cell is locked around the
# detailed placer and placed again after it, and the nets of every cell that
# was added, resized, rewired or removed are routed again.
set dirty_names [dict create]
set locked {}
set moving 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [connections $inst]
  set before {}
  if {[dict exists $snapshot $name]} {
    set before [dict get $snapshot $name]
    dict unset snapshot $name
  }
  if {$before ne $now} {
    foreach pair [concat [lrange $before 1 end] [lrange $now 1 end]] {
      dict set dirty_names [lindex [split $pair =] 1] 1
    }
  }
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex $before 0] eq [lindex $now 0]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    incr moving
  }
}
# What is left in the snapshot was removed.
dict for {name before} $snapshot {
  foreach pair [lrange $before 1 end] {
    dict set dirty_names [lindex [split $pair =] 1] 1
  }
}
utl::info FLW 752 "$moving new or resized cells to legalize, [dict size $snapshot] removed."
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# REROUTE
# The changed nets lose their wires, and the global router lays every net
# without wires around the kept ones, whose nets keep their guides.
# Incremental global routing broke on this database, with an edge usage that
# wrapped below zero (GRT-0228) or with GRT-0703 inside the repairs.
set dirty_count 0
foreach name [dict keys $dirty_names] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [set wire [$net getWire]] eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr dirty_count
}
utl::info FLW 753 "Wires of $dirty_count changed nets destroyed."
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt

write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
write_sdc $::env(RESULTS_DIR)/5_4_eco_repaired.sdc
