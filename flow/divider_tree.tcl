# DIVIDER TREE
# Up to the clk_half gates the divider's tree is a data path to the timer, and
# the next flop of the divider's scan chain takes its scan input from a leaf
# of it. Run 025's ECO put a delay cell on the divider's output, and so into
# the clock of every transmit flop, to mend that scan input's hold. The hold
# repairs of the ECO stage therefore leave the tree's nets alone, and each
# data load on the tree gets a buffer of its own, where the delay can go.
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

proc divider_tree_sta_nets {tree_nets} {
  set found {}
  foreach net $tree_nets {
    set driver [$net getFirstOutput]
    lappend found [get_nets -of_objects [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
  }
  return $found
}

proc split_divider_branches {block data_loads} {
  set index 0
  foreach iterm $data_loads {
    while {[$block findInst eco_divider_branch_[incr index]] ne "NULL"} {}
    set box [$iterm getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    insert_buffer -buffer_cell sg13g2_buf_1 \
      -load_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
      -location $location \
      -buffer_name eco_divider_branch_$index -net_name eco_divider_branch_${index}_net
  }
}
