# SRAM CLOCK TAPS
# The ten SRAMs are clocked 1.2 ns ahead of the mean clk_core flop arrival at
# the slow corner (the specification allows 0.9 to 1.5 ns), each from a buffer
# of its own fed by the tree net whose arrival fits.
set block [ord::get_db_block]
set sram_offset 1.2
set sram_offset_low 0.9
set sram_offset_high 1.5
set ::buffer_delay 0.12            ;# sg13g2_buf_8 into one clock pin or a repeater, slow corner
set ::clock_blocks [macro_blocks $block $::keep_out]

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if {[string match *u_macro/* [get_full_name $pin]]} continue
    set value [arrival $pin]
    if {$value eq "" || $value eq "INF"} continue
    set sum [expr {$sum + $value}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Nets of the ungated clk_core tree, found by walking from the clock port
# through buffers only. A net behind a clock gate or an inverter is never a tap.
proc tree_nets {block} {
  set found {}
  set queue [list [[$block findBTerm clk] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL"} continue
      lassign [$inst getLocation] x y
      lappend found [list $output [arrival [get_pins "[$inst getName]/X"]] $x $y]
      lappend queue $output
    }
  }
  return $found
}

# Moves the pins onto the tree net that brings them nearest the arrival, with
# a buffer of their own beside them. The tree buffer feeds it along a path
# round the macros, with a repeater at each corner and every tap_reach. In
# run 023 the repeaters stood on the straight line, and the one that fell
# inside bank 6 was moved to its edge, 480 um from the one before.
proc tap {block pins target name} {
  lassign [iterm_point [lindex $pins 0]] pin_x pin_y
  set best ""
  set best_cost 1e9
  foreach candidate [tree_nets $block] {
    lassign $candidate net net_arrival x y
    if {[llength [$net getITerms]] > $::max_fanout} continue
    lassign [clock_path [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $pin_x $pin_y] points free
    if {!$free} continue
    set distance [path_length $points]
    set buffers [expr {[llength [path_sites $points]] + 1}]
    set arrival [expr {$net_arrival + $buffers * $::buffer_delay + $distance * $::wire_delay_per_um}]
    set cost [expr {abs($arrival - $target)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
      set best_points $points
    }
  }
  if {$best eq ""} { utl::error FLW 743 "No tree net can feed $name." }

  set load_pins {}
  foreach iterm $pins {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    disconnect_pin [[$iterm getNet] getName] $pin
    connect_pin [$best getName] $pin
    lappend load_pins $pin
  }
  estimate_parasitics -placement
  insert_buffer -buffer_cell $::buffer_cell -load_pins $load_pins -location [list $pin_x $pin_y] \
    -buffer_name $name -net_name ${name}_net
  set tap_input [[[[lindex $pins 0] getNet] getFirstOutput] getInst]
  buffer_path [$tap_input findITerm A] $best_points ${name}_repeater
  estimate_parasitics -placement
}

estimate_parasitics -placement
report_wns

# CLOCK GATES
# The tree builder balances the branches behind clock gates coarsely. In the
# trial tree c1 the 1,272 flops behind clk_core's gates took their clock
# 0.84 ns after the 4,888 free-running ones, which made hold misses on paths
# into gated flops and cost setup on paths out of them. A gate whose flops are
# more than 0.15 ns late is fed from the tree net that brings them to the free
# flops' mean.
proc gated_flops {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_buf* [$master getName]]} {
      lappend found {*}[gated_flops [[$inst findITerm X] getNet]]
    } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found [get_pins "[$inst getName]/CLK"]
    }
  }
  return $found
}

set gates {}
set gated [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  set clocks [lmap clock [get_property [get_pins "[$inst getName]/CLK"] clocks] {get_full_name $clock}]
  if {$clocks ne "clk_core"} continue
  set flops [gated_flops [[$inst findITerm GCLK] getNet]]
  if {![llength $flops]} continue
  lappend gates [list $inst $flops]
  foreach pin $flops {
    dict set gated [get_full_name $pin] 1
  }
}

set sum 0.0
set count 0
foreach pin [all_registers -rise_clock clk_core -clock_pins] {
  if {[string match *u_macro/* [get_full_name $pin]] || [dict exists $gated [get_full_name $pin]]} continue
  set value [arrival $pin]
  if {$value eq "" || $value eq "INF"} continue
  set sum [expr {$sum + $value}]
  incr count
}
set free_mean [expr {$sum / $count}]

set index 0
foreach entry $gates {
  lassign $entry inst flops
  set late [expr {[tcl::mathop::+ {*}[lmap pin $flops {arrival $pin}]] / [llength $flops] - $free_mean}]
  if {$late <= 0.15} continue
  set clock_pin [$inst findITerm CLK]
  set target [expr {[arrival [get_pins "[$inst getName]/CLK"]] - $late}]
  tap $block [list $clock_pin] $target gate_clk_tap_$index
  incr index
}
utl::info FLW 739 [format "Free-running flops' mean arrival %.3f ns, %d of %d clock gates moved earlier." \
  $free_mean $index [llength $gates]]

set core_mean [mean_arrival clk_core]
utl::info FLW 741 [format "Mean clk_core arrival at the flops %.3f ns." $core_mean]

# SRAMS
set parked [$block findNet sram_clk_parked]
set sram_pins {}
foreach iterm [$parked getITerms] {
  dict lappend sram_pins [$iterm getInst] $iterm
}
set index 0
foreach sram [dict keys $sram_pins] {
  tap $block [dict get $sram_pins $sram] [expr {$core_mean - $sram_offset}] sram_clk_tap_$index
  incr index
}
odb::dbNet_destroy $parked

# CLK_HALF DIVIDER
# clk_half passes the divider, the tree that the tree builder gives its output
# (one clone of the clock gate beside each transmit port), the gate, the test
# mux and its own trees, and reached its flops 3.1 ns after clk_core at this
# step. The transmit data then leave that much later against the forwarded
# clock, and the radio ready registers reach the scheduler that much later on
# clk_core. The divider is clocked early to win part of it back. In run 026 a
# lead of 1.1 ns here left clk_half 0.96 ns behind clk_core at the flops of the
# extracted layout, and the ready path into the scheduler 0.43 ns short once
# timed with clock latency. A lead of 1.5 ns wins that back. It costs as much
# transmit hold at the pins (1.92 ns of margin in run 026) and removal margin at
# the transmit reset synchronizers, which the hold repair mends. Sign-off does
# not count the divider among shift mode's port registers, whose skew was
# 0.64 ns against 1.5 ns.
set half_lead_limit 1.5
set divider [$block findInst {u_clocks.half_phase$_DFF_PN0_}]
if {$divider eq "NULL"} { utl::error FLW 746 "No clk_half divider flop." }
set half_mean [mean_arrival clk_half]
set divider_arrival [arrival [get_pins "[$divider getName]/CLK"]]
set half_lead [expr {min($half_mean - $core_mean, $half_lead_limit)}]
utl::info FLW 747 [format "clk_half mean arrival %.3f ns, divider clocked at %.3f ns, to lead clk_core by %.3f ns." \
  $half_mean $divider_arrival $half_lead]
tap $block [list [$divider findITerm CLK]] [expr {$core_mean - $half_lead}] half_divider_tap

# REPORT
report_wns
set core_mean [mean_arrival clk_core]
utl::info FLW 748 [format "Mean arrival clk_core %.3f ns, clk_half %.3f ns." $core_mean [mean_arrival clk_half]]
set divider_lead [expr {$core_mean - [arrival [get_pins "[$divider getName]/CLK"]]}]
utl::info FLW 742 [format "clk_half divider leads the mean flop arrival by %.3f ns." $divider_lead]
if {$divider_lead > $half_lead_limit + 0.1} {
  utl::warn FLW 749 [format "clk_half divider leads by %.3f ns, over the %.1f ns aimed at." $divider_lead $half_lead_limit]
}
dict for {sram pins} $sram_pins {
  foreach iterm $pins {
    set pin [get_pins "[$sram getName]/[[$iterm getMTerm] getName]"]
    set offset [expr {$core_mean - [arrival $pin]}]
    utl::info FLW 744 [format "%s offset %.3f ns." [get_full_name $pin] $offset]
    if {$offset < $sram_offset_low || $offset > $sram_offset_high} {
      utl::warn FLW 745 [format "%s is %.3f ns ahead of the flops, outside %.1f to %.1f ns." \
        [get_full_name $pin] $offset $sram_offset_low $sram_offset_high]
    }
  }
}
