# CLOCK TAPS
# Two kinds of sink are clocked ahead of the clk_core flops, from a buffer fed
# by the tree net whose arrival fits:
# - the ten SRAMs, 1.2 ns ahead of the mean flop arrival at the slow corner
#   (the specification allows 0.9 to 1.5 ns);
# - the clk_half divider, so that clk_half, which passes the divider, its
#   clock gate and the test mux, reaches its flops when clk_core does.
set block [ord::get_db_block]
set sram_offset 1.2
set sram_offset_low 0.9
set sram_offset_high 1.5
set ::buffer_cell sg13g2_buf_8
set ::buffer_delay 0.20
set ::wire_delay_per_um 0.0002
set ::max_fanout 8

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
# a buffer of their own beside them.
proc tap {block pins target name} {
  set box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set goal [expr {$target - $::buffer_delay}]
  set best ""
  set best_cost 1e9
  foreach candidate [tree_nets $block] {
    lassign $candidate net net_arrival x y
    if {[llength [$net getITerms]] > $::max_fanout} continue
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set cost [expr {abs($net_arrival + $distance * $::wire_delay_per_um - $goal)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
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
  insert_buffer -buffer_cell $::buffer_cell -load_pins $load_pins \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name $name -net_name ${name}_net
  estimate_parasitics -placement
}

estimate_parasitics -placement
report_wns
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
# The tree builder gives the divider's output trees of its own, rooted near
# the core's middle, so clk_half left the divider by way of the middle to reach
# the gate beside it. Those buffers are removed. The gate then takes the
# divider's output directly, and one buffer drives its data loads. The tree
# builder may also clone the gate for sinks far apart, and every copy is a
# clock load too.
set divider [$block findInst {u_clocks.half_phase$_DFF_PN0_}]
if {$divider eq "NULL"} { utl::error FLW 746 "No clk_half divider flop." }
set divider_net [[$divider findITerm Q] getNet]
set tree_buffers {}
set queue [list $divider_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match clkbuf_* [$inst getName]]} continue
    lappend tree_buffers [$inst getName]
    lappend queue [[$inst findITerm X] getNet]
  }
}
if {[llength $tree_buffers]} {
  remove_buffers {*}$tree_buffers
}
utl::info FLW 749 "Removed [llength $tree_buffers] tree buffers from the clk_half divider."
set divider_net [[$divider findITerm Q] getNet]
set data_loads {}
foreach iterm [$divider_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[string match *u_clocks.u_half_gate.u_cell [[$iterm getInst] getName]]} continue
  lappend data_loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
lassign [$divider getLocation] divider_x divider_y
estimate_parasitics -placement
insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $data_loads \
  -location [list [ord::dbu_to_microns $divider_x] [ord::dbu_to_microns $divider_y]] \
  -buffer_name half_phase_data -net_name half_phase_data_net
estimate_parasitics -placement

set divider_clock [$divider findITerm CLK]
set half_mean [mean_arrival clk_half]
set divider_arrival [arrival [get_pins "[$divider getName]/CLK"]]
utl::info FLW 747 [format "clk_half mean arrival %.3f ns, divider clocked at %.3f ns." \
  $half_mean $divider_arrival]
tap $block [list $divider_clock] [expr {$divider_arrival - ($half_mean - $core_mean)}] half_divider_tap

# The early divider gives its data loads hold misses. Their delay cells must go
# after the data buffer, since one on the divider's own net sat in clk_half's
# latency (0.78 ns in run 010).
set_dont_touch [get_nets [[[$divider findITerm Q] getNet] getName]]

# REPORT
report_wns
set core_mean [mean_arrival clk_core]
set half_mean [mean_arrival clk_half]
utl::info FLW 748 [format "Mean arrival clk_core %.3f ns, clk_half %.3f ns." $core_mean $half_mean]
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
