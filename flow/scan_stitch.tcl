# DOUT REGISTERS
# Each bank's read data registers go beside its pins before the chains are
# stitched by location.
source [file join [file dirname [info script]] dout_registers.tcl]

# SCAN CHAINS
# Eight chains run from host_fwd_data[i] to host_ret_data[i]. Chain i starts
# on the flop that captures host_fwd_data[i], whose scan input is then the pin
# itself, so the shift path has the same budget as the capture path. It ends on
# the flop that drives host_ret_data[i]. After global placement the other flops
# are split into eight upright stripes of equal count, and each chain runs down
# the left half of its stripe and up the right half.
#
# Two neighbours in a chain form a timed path in functional mode. Only paths
# within one clock, between clk_core and clk_half, and between clk_core and an
# interface clock have a timing relation or a crossing bound, so a run of flops
# on any other clock is entered and left from a clk_core flop.
set block [ord::get_db_block]
set chain_count 8
set chain_file $::env(RESULTS_DIR)/scan_chains.txt

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 720 "No port $name." }
  return [$bterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

proc is_buffer {inst} {
  return [string match sg13g2_buf* [[$inst getMaster] getName]]
}

proc clocked_through_inverter {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [driver_of $net]
  return [expr {$driver ne "NULL" && [string match *inv* [[[$driver getInst] getMaster] getName]]}]
}

proc clock_of {inst} {
  set names {}
  foreach clock [get_property [get_pins "[$inst getName]/CLK"] clocks] {
    lappend names [get_full_name $clock]
  }
  return [join [lsort $names] +]
}

# Scan flops whose D pin a net reaches, through buffers.
proc capture_flops {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[is_buffer $inst]} {
      lappend found {*}[capture_flops [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

# CHAIN HEADS AND TAILS
set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [capture_flops [port_net $block "host_fwd_data\[$chain\]"]]
  if {[llength $flops] != 1} {
    utl::error FLW 724 "host_fwd_data\[$chain\] is captured by [llength $flops] flops, not one."
  }
  lappend heads [lindex $flops 0]

  set net [port_net $block "host_ret_data\[$chain\]"]
  set tail NULL
  while {$tail eq "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { utl::error FLW 721 "host_ret_data\[$chain\] has no flop driver." }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      set tail $inst
    } elseif {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 722 "host_ret_data\[$chain\] is driven by [$inst getName], not a scan flop."
    }
  }
  lappend tails $tail
}

# SYNCHRONIZER PAIRS
# The second stage of every synchronizer follows its first stage in the chain.
# The first stage's output then reaches only its own second stage, and no
# chain can end on a first stage.
set second_of [dict create]
set paired [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_scan_flop $inst] || ![string match *u_first $name]} continue
  set second [$block findInst [string range $name 0 end-5]second]
  if {$second eq "NULL" || ![is_scan_flop $second]} continue
  if {[[$second findITerm D] getNet] ne [[$inst findITerm Q] getNet]} continue
  dict set second_of $name $second
  dict set paired [$second getName] 1
}

# STRIPES
set fixed [concat $heads $tails]
set units {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || $inst in $fixed} continue
  if {[dict exists $paired [$inst getName]]} continue
  set unit [list $inst]
  if {[dict exists $second_of [$inst getName]]} {
    lappend unit [dict get $second_of [$inst getName]]
  }
  lassign [$inst getLocation] x y
  lappend units [list $x $y $unit [llength $unit] [clock_of $inst]]
}
set units [lsort -integer -index 0 [lsort -integer -index 1 $units]]
set total 0
foreach unit $units { incr total [lindex $unit 3] }

# LOCKUP LATCHES
# In test mode each domain's clock comes from clk through its own mux and
# tree, and in run 017 a chain step from a clk_core flop into an interface
# domain missed shift hold by up to 2.6 ns. Where a chain changes clock
# between two rising-edge flops, a latch that is open while the launching
# flop's clock is low passes the bit on half a period later. It adds no shift
# cycle. A step into or out of a falling-edge flop already has half a period.
proc lockup_latch {block launch net name} {
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
  lassign [$launch getLocation] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set tie_net [odb::dbNet_create $block ${name}_reset]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
  [$latch findITerm D] connect $net
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  return $output
}
set lockup_count 0

set scan_enable [port_net $block scan_en]
set report [open $chain_file w]
set start 0
set taken 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  # Cut the stripes by flop count, keeping each pair whole.
  set target [expr {($chain + 1) * $total / $chain_count}]
  set end $start
  while {$end < [llength $units] && $taken < $target} {
    incr taken [lindex $units $end 3]
    incr end
  }
  set stripe [lrange $units $start [expr {$end - 1}]]
  set start $end
  set middle [expr {[llength $stripe] / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $stripe 0 [expr {$middle - 1}]]]
  set up [lsort -integer -increasing -index 1 [lrange $stripe $middle end]]

  set walk [concat $down $up]

  # Flops on clk_core, one of them kept back for the end of the chain.
  set core_units {}
  for {set index 0} {$index < [llength $walk]} {incr index} {
    if {[lindex $walk $index 4] eq "clk_core"} { lappend core_units $index }
  }
  if {![llength $core_units]} { utl::error FLW 725 "Scan stripe $chain has no clk_core flop." }
  set last_core [lindex $core_units end]
  set core_units [lrange $core_units 0 end-1]
  set emitted [dict create $last_core 1]

  set head [lindex $heads $chain]
  set order [list $head]
  set clock [clock_of $head]
  set next_core 0
  for {set index 0} {$index < [llength $walk]} {incr index} {
    if {[dict exists $emitted $index]} continue
    set unit_clock [lindex $walk $index 4]
    if {$unit_clock ne "clk_core" && $clock ne "clk_core" && $unit_clock ne $clock} {
      while {$next_core < [llength $core_units] && [dict exists $emitted [lindex $core_units $next_core]]} {
        incr next_core
      }
      if {$next_core < [llength $core_units]} {
        set core [lindex $core_units $next_core]
        lappend order {*}[lindex $walk $core 2]
        dict set emitted $core 1
      } else {
        utl::warn FLW 726 "Scan chain $chain goes from $clock to $unit_clock without a clk_core flop between."
      }
    }
    lappend order {*}[lindex $walk $index 2]
    dict set emitted $index 1
    set clock $unit_clock
  }
  lappend order {*}[lindex $walk $last_core 2] [lindex $tails $chain]

  # Stitch: scan input from the pin or the previous flop, enable from scan_en.
  set previous [port_net $block "host_fwd_data\[$chain\]"]
  # Clocks are read before any latch is added, since each new cell makes the
  # timer rebuild its graph on the next query.
  set clocks [dict create]
  foreach inst $order {
    dict set clocks [$inst getName] [clock_of $inst]
  }
  set previous_inst NULL
  set position 0
  foreach inst $order {
    if {$previous_inst ne "NULL"
        && [dict get $clocks [$inst getName]] ne [dict get $clocks [$previous_inst getName]]
        && ![clocked_through_inverter $previous_inst] && ![clocked_through_inverter $inst]} {
      set previous [lockup_latch $block $previous_inst $previous "scan_lockup_${chain}_$position"]
      incr lockup_count
    }
    set previous_inst $inst
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
      $q connect $previous
    }
    set edge [expr {[clocked_through_inverter $inst] ? "fall" : "rise"}]
    puts $report "$chain $position $edge [$inst getName]"
    incr position
  }
  utl::info FLW 723 "Scan chain $chain: [llength $order] flops."
}
close $report
utl::info FLW 727 "Placed $lockup_count lockup latches."
