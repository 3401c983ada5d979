# Port budgets follow the built tree, so the SDC is read again now that
# at_mean_arrival can see the registers' clock arrivals.
set ::clock_tree_built 1
source $::env(LEATHERBACK_SDC)
# scan_en is left free for repair, so that the shift paths between scan
# flops of one domain get hold repair with the functional clocks.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
# With both corners loaded, the forwarded transmit clocks take the slow
# corner's latency at the fast one, so the flow reads a hold miss at the
# transmit outputs that sign-off, one corner at a time, does not (flat timing
# of run 018: 1.71 ns of hold at the pins). Hold repair at global routing
# stalled on txa_start for 1,300 iterations in run 018, so the flow leaves
# their hold to sign-off.
set_false_path -hold -to [get_ports {txa_data[*] txa_valid txa_start txb_data[*] txb_valid txb_start}]

# CLOCK NET REPAIR
# The tree builder moves buffers out of the SRAMs as if the whole array were
# one blockage, and some leaf and branch nets came out over 1,400 um long, with
# 840 ps at their clock pins. They are split before the taps read the
# arrivals. The repair otherwise picks sg13g2_buf_2 and sg13g2_buf_4, which
# left 0.27 ns at their loads, or delay cells.
estimate_parasitics -placement
set small_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate*}
set_dont_use $small_cells
repair_clock_nets -max_wire_length 250
unset_dont_use $small_cells

# TREE DRIVERS
# A test clock mux or a clock gate drives the first buffers of its tree from
# where it stands, up to 300 um away. Where its loads see more than 0.18 ns at
# the slow corner, a buffer is put beside it.
estimate_parasitics -placement
set block [ord::get_db_block]
set driver_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_mux2* $master] && ![string match sg13g2_slgcp* $master]} continue
  set output [$inst getFirstOutput]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  if {![sta::is_clock [get_pins "[$inst getName]/[[$output getMTerm] getName]"]]} continue
  set loads {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend loads $pin
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  if {$worst < 0.18} continue
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name tree_driver_$driver_count -net_name tree_driver_${driver_count}_net
  utl::info FLW 750 [format "Buffered %s, %.3f ns at its loads." [$inst getName] $worst]
  incr driver_count
}

source [file join [file dirname $::env(POST_CTS_TCL)] buffer_chains.tcl]
remove_buffer_chains [ord::get_db_block] 4

# CLOCK PATHS ROUND THE MACROS
# The clock net repair puts its buffers on the straight line, inside macros
# too, so they are legalized before the paths are read.
source [file join [file dirname $::env(POST_CTS_TCL)] clock_paths.tcl]
detailed_placement
estimate_parasitics -placement
detour_clock_nets [ord::get_db_block] clock_detour

# FORWARDED CLOCKS
# The flops of txa_clk and txb_clk stand beside the clk_half divider, up to
# 1.8 mm from their ports. The timer counts the path from flop to port as
# data, so no repair holds it to the clock-path limit. Each path is built
# here instead: a buffer beside the flop, repeaters round the macros, and a
# port buffer beside the pin for the output load, all sg13g2_buf_8 or larger.
set block [ord::get_db_block]
set forward_count 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source direction] ne "output"} continue
    set port [get_full_name $source]
    set bterm [$block findBTerm $port]
    set port_buffer [[[$bterm getNet] getFirstOutput] getInst]
    if {![string match sg13g2_buf* [[$port_buffer getMaster] getName]]} {
      utl::error FLW 791 "$port is driven by [$port_buffer getName], not a port buffer."
    }

    # Repair buffers between flop and port buffer go.
    set between {}
    set driver [[[$port_buffer findITerm A] getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      lappend between [$driver getInst]
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential]} {
      utl::error FLW 792 "No flop drives the forwarded clock $port."
    }
    if {[llength $between]} {
      remove_buffers {*}[lmap inst $between {$inst getName}]
    }

    # Port buffer beside the pin
    if {![replace_cell [$port_buffer getName] sg13g2_buf_8]} {
      utl::error FLW 796 "[$port_buffer getName] at $port cannot take sg13g2_buf_8."
    }
    set pin_box [$bterm getBBox]
    $port_buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $port_buffer setPlacementStatus PLACED

    # Repeaters, then the flop's own buffer
    set load [$port_buffer findITerm A]
    lassign [iterm_point $driver] x0 y0
    lassign [iterm_point $load] x1 y1
    lassign [clock_path $x0 $y0 $x1 $y1] points free
    if {!$free} {
      utl::warn FLW 793 "No path round the macros from [[$driver getInst] getName] to $port."
    }
    set name forward_$port
    buffer_path $load $points $name
    set first NULL
    foreach iterm [[$driver getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match ${name}_* [[$iterm getInst] getName]]} { set first $iterm }
    }
    if {$first eq "NULL"} { set first $load }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [sta_pin $first] -location [list $x0 $y0] \
      -buffer_name ${name}_0 -net_name ${name}_0_net
    utl::info FLW 794 [format "Forwarded clock %s: %d repair buffers replaced by %d repeaters on a %.0f um path." \
      $port [llength $between] [expr {[llength [path_sites $points]] + 1}] [path_length $points]]
    incr forward_count
  }
}
if {!$forward_count} { utl::error FLW 795 "No forwarded clock found on an output port." }
detailed_placement

source [file join [file dirname $::env(POST_CTS_TCL)] clock_taps.tcl]

# CLK_HALF DIVIDER TREE
# Every timing repair from here to routing leaves the divider's tree alone,
# and the delay for its scan load goes on that load's own buffer. The flags
# are set after the slew repair below, which must still buffer the divider's
# output: set before it, they left 1.09 ns of slew there until the ECO
# (run 027a).
source [file join [file dirname $::env(POST_CTS_TCL)] divider_tree.tcl]
set block [ord::get_db_block]
lassign [divider_tree $block] tree_nets data_loads
split_divider_branches $block $data_loads divider_branch

# DATA NET REPAIR
# The tree builder clones the clk_half gate beside each transmit port, and the
# clone joins the gate's test enable net 1.9 mm away. In run 017 that net
# reached sign-off with 3.17 ns of slew, since no later repair saw it.
estimate_parasitics -placement
repair_design

# test_mode reaches every test clock mux and reset bypass, and its case
# analysis hides the net from repair. Run 018 reached sign-off with 2.21 ns
# of slew at a cloned mux's select and 1.44 ns at a reset bypass.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]

set tree_nets [divider_tree_sta_nets [lindex [divider_tree $block] 0]]
set_dont_touch $tree_nets
utl::info FLW 774 "[llength $tree_nets] clk_half divider tree nets kept from repair, [llength $data_loads] data loads on them buffered."

estimate_parasitics -placement
repair_timing -skip_gate_cloning -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# Tap and repair buffers join the supply nets.
global_connect
