# DIVIDER TREE
# Up to the clk_half gates the divider's tree is a data path to the timer, and
# the next flop of the divider's scan chain takes its scan input from a leaf
# of it. Hold repairs then put a delay cell on the divider's output, and so
# into the clock of every transmit flop, to mend that scan input's hold (run
# 025's ECO, run 026's repair at global routing). From the tree step on, each
# data load on the tree gets a buffer of its own, where the delay can go, and
# the tree's nets are kept from every repair. The ECO stage looks again and
# removes a delay cell that it finds there.
proc divider_flop {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match {u_clocks.half_phase$_DFF_*} [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 770 "[llength $found] clk_half divider flops found, not one."
  }
  return $found
}

# Nets of the tree from the divider through buffers and delay cells, and the
# data loads on them. A net with data loads alone is a branch that an earlier
# pass split off, and an antenna diode is no load.
proc divider_tree {block} {
  set tree_nets {}
  set data_loads {}
  set queue [list [[[divider_flop $block] findITerm Q] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set below {}
    set other_loads 0
    set net_data {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_antenna* $master]} continue
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend below [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_inv* $master] || [[$iterm getMTerm] getName] eq "CLK"} {
        incr other_loads
      } else {
        lappend net_data $iterm
      }
    }
    if {![llength $below] && !$other_loads} continue
    lappend tree_nets $net
    lappend data_loads {*}$net_data
    lappend queue {*}$below
  }
  return [list $tree_nets $data_loads]
}

# A delay cell that an earlier hold repair put on the tree goes, and its
# loads return to its input net. The names of the nets whose wires must be
# routed again are returned.
proc remove_divider_delays {block} {
  set changed {}
  foreach net [lindex [divider_tree $block] 0] {
    set inst [[$net getFirstOutput] getInst]
    if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set input [[[$inst findITerm A] getNet] getName]
    set output [$net getName]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    disconnect_pin $input [get_pins $name/A]
    disconnect_pin $output [get_pins $name/X]
    foreach pin $loads {
      disconnect_pin $output $pin
      connect_pin $input $pin
    }
    delete_instance [get_cells $name]
    delete_net [get_nets $output]
    utl::info FLW 772 "Delay cell $name removed from the clk_half divider tree, [llength $loads] loads back on $input."
    lappend changed $input
  }
  if {![llength $changed]} {
    utl::info FLW 773 "No delay cell on the clk_half divider tree."
  }
  return $changed
}

proc divider_tree_sta_nets {tree_nets} {
  set found {}
  foreach net $tree_nets {
    set driver [$net getFirstOutput]
    lappend found [get_nets -of_objects [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
  }
  return $found
}

proc split_divider_branches {block data_loads prefix} {
  set index 0
  foreach iterm $data_loads {
    while {[$block findInst ${prefix}_[incr index]] ne "NULL"} {}
    set box [$iterm getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    insert_buffer -buffer_cell sg13g2_buf_1 \
      -load_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
      -location $location \
      -buffer_name ${prefix}_$index -net_name ${prefix}_${index}_net
  }
}
