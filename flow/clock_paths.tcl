# CLOCK PATHS ROUND THE MACROS
# Metal2 and Metal4 never cross a macro, so a clock net between the two sides
# of a macro row is routed round its end, which the placement estimate does
# not see. In run 023 such a net, 460 um from pin to pin, carried 0.46 pF of
# wire and gave its load 0.72 ns of slew. Clock paths are therefore planned
# as Manhattan legs that keep out of every macro block.
set ::buffer_cell sg13g2_buf_8
set ::long_buffer_cell sg13g2_buf_16
set ::tap_reach 250.0
set ::wire_delay_per_um 0.0002
set ::max_fanout 8
set ::reparent_window 0.10         ;# ns between a load's arrival and its new driver's
set ::keep_out 6.0                 ;# the floorplan's keep-out round each macro
set ::detour_margin 12.0           ;# path corners beside a block, outside the keep-out
set ::block_gap 20.0               ;# macros closer than this form one block
set ::stretch_limit 500.0          ;# longest stretch without a buffer that a path may keep

# Macro blocks in microns, and the boxes that take no buffer: macros with
# their keep-out and the placement blockages (the middle channel, which
# takes wires but no cells).
proc macro_blocks {block keep_out} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  }
  set ::site_blocks {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend ::site_blocks [list [expr {$x0 - $keep_out}] [expr {$y0 - $keep_out}] [expr {$x1 + $keep_out}] [expr {$y1 + $keep_out}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend ::site_blocks [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  }
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    while {[llength $boxes]} {
      set boxes [lassign $boxes first]
      set rest {}
      foreach box $boxes {
        lassign $first x0 y0 x1 y1
        lassign $box a0 b0 a1 b1
        if {$a0 <= $x1 + $::block_gap && $x0 <= $a1 + $::block_gap && $b0 <= $y1 + $::block_gap && $y0 <= $b1 + $::block_gap} {
          set first [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
          set merged 1
        } else {
          lappend rest $box
        }
      }
      set boxes $rest
      lappend result $first
    }
    set boxes $result
  }
  return $boxes
}

proc in_box {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# The first block that an axis-parallel leg enters, or an empty string.
proc leg_block {x0 y0 x1 y1} {
  set lx [expr {min($x0, $x1)}]
  set hx [expr {max($x0, $x1)}]
  set ly [expr {min($y0, $y1)}]
  set hy [expr {max($y0, $y1)}]
  foreach box $::clock_blocks {
    lassign $box bx0 by0 bx1 by1
    if {$hx > $bx0 && $lx < $bx1 && $hy > $by0 && $ly < $by1} {
      return $box
    }
  }
  return ""
}

proc path_free {points} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    if {[leg_block {*}$a {*}$b] ne ""} {
      return 0
    }
  }
  return 1
}

proc path_length {points} {
  set length 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a x0 y0
    lassign $b x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# A pin on a macro's edge lies inside its box: the path starts or ends
# beside the macro instead.
proc outside {x y} {
  foreach box $::clock_blocks {
    lassign $box x0 y0 x1 y1
    if {!($x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1)} continue
    set m $::detour_margin
    set moves [list [list [expr {$x - $x0}] [expr {$x0 - $m}] $y] [list [expr {$x1 - $x}] [expr {$x1 + $m}] $y] \
                    [list [expr {$y - $y0}] $x [expr {$y0 - $m}]] [list [expr {$y1 - $y}] $x [expr {$y1 + $m}]]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# Shortest free path from the driver to the load: one of the two L shapes,
# or round either end of the block that the straight legs enter. The second
# value is 0 when no candidate keeps out of every block.
proc clock_path {x0 y0 x1 y1} {
  lassign [outside $x0 $y0] x0 y0
  lassign [outside $x1 $y1] x1 y1
  set candidates [list [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]] \
                       [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]]]
  foreach shape $candidates {
    foreach a [lrange $shape 0 end-1] b [lrange $shape 1 end] {
      set box [leg_block {*}$a {*}$b]
      if {$box eq ""} continue
      lassign $box bx0 by0 bx1 by1
      set m $::detour_margin
      foreach x [list [expr {$bx0 - $m}] [expr {$bx1 + $m}]] {
        lappend candidates [list [list $x0 $y0] [list $x $y0] [list $x $y1] [list $x1 $y1]]
      }
      foreach y [list [expr {$by0 - $m}] [expr {$by1 + $m}]] {
        lappend candidates [list [list $x0 $y0] [list $x0 $y] [list $x1 $y] [list $x1 $y1]]
      }
    }
  }
  set best ""
  set best_cost 0.0
  foreach points $candidates {
    if {![path_free $points]} continue
    set cost [path_cost $points]
    if {$best eq "" || $cost < $best_cost} {
      set best $points
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    return [list [lindex $candidates 0] 0]
  }
  return [list $best 1]
}

# A stretch without a buffer over stretch_limit (a leg through the middle
# channel that starts in it) is kept only where no other path serves.
proc path_cost {points} {
  set ends [list [lindex $points 0] {*}[path_sites $points] [lindex $points end]]
  set cost [path_length $points]
  foreach a [lrange $ends 0 end-1] b [lrange $ends 1 end] {
    if {[path_length [list $a $b]] > $::stretch_limit} {
      set cost [expr {$cost + 10000.0}]
    }
  }
  return $cost
}

# Buffer sites along a path from the driver end: each corner, and repeaters
# so that no stretch exceeds tap_reach. A site where no cell may stand is
# left out, so a leg through the middle channel takes no repeater.
proc path_sites {points} {
  set sites {}
  set count [llength $points]
  for {set index 1} {$index < $count} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] x0 y0
    lassign [lindex $points $index] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil($length / $::tap_reach)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      if {$index == $count - 1 && $step == $steps} break
      set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
      set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
      if {[in_box $x $y $::site_blocks]} continue
      lappend sites [list $x $y]
    }
  }
  return $sites
}

# Buffers from the driver's net to one load along the path's sites, inserted
# from the load end back, so that each new buffer drives the one after it.
# A buffer with more than tap_reach ahead of it is the larger one.
proc buffer_path {iterm points name} {
  set sites [path_sites $points]
  set ends [list {*}$sites [lindex $points end]]
  set index [llength $sites]
  foreach site [lreverse $sites] {
    set next [lindex $ends $index]
    set cell $::buffer_cell
    if {[path_length [list $site $next]] > 1.2 * $::tap_reach} {
      set cell $::long_buffer_cell
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    insert_buffer -buffer_cell $cell -load_pins $pin -location $site \
      -buffer_name ${name}_$index -net_name ${name}_${index}_net
    set iterm [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]
    incr index -1
  }
}

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Nets of a clock tree below a net, through buffers only.
proc tree_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL"} continue
      lappend found $output
      lappend queue $output
    }
  }
  return $found
}

proc tree_top {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Tree nets that could take a load instead: driver place and arrival.
proc feed_candidates {top} {
  set found {}
  foreach net [tree_below $top] {
    set driver [$net getFirstOutput]
    lassign [iterm_point $driver] x y
    set arrival [get_property [sta_pin $driver] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    lappend found [list $net $x $y $arrival]
  }
  return $found
}

# Every clock net load that no L shape reaches outside the macros is led
# round them. A macro's own clock pins are left to the SRAM taps.
proc detour_clock_nets {block name} {
  set ::clock_blocks [macro_blocks $block $::keep_out]
  set work {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![sta::is_clock [sta_pin $driver]]} continue
    lassign [iterm_point $driver] x0 y0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
      lassign [iterm_point $iterm] x1 y1
      if {[path_free [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]]] ||
          [path_free [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]]]} continue
      lappend work $iterm
    }
  }
  lassign [lead_clock_loads $work $name] moved chained
  utl::info FLW 756 "[llength $work] clock net loads crossed a macro block: $moved moved to a tree net on their side, $chained led round it."
  return $chained
}

# A buffer left with no load goes, and so does the one before it that then
# drives nothing, since the router stops on a net with one pin (DRT-0222).
# The net where it stops is returned.
proc drop_idle_buffers {net} {
  while {1} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return [$net getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
      return [$net getName]
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Each load is moved to a tree net whose driver is within tap_reach, on an
# L shape outside the macros, and brings it the same arrival, so that the
# tree stays balanced. A load with no such net gets a chain of buffers along
# its path. Returns the counts of both and the names of the nets that lost
# or gained a load.
proc lead_clock_loads {work name} {
  # Arrivals are read before any change, since a move leaves the placement
  # parasitics stale until they are estimated again.
  set candidates [dict create]
  set targets {}
  foreach iterm $work {
    set top [tree_top [$iterm getNet]]
    if {![dict exists $candidates $top]} {
      dict set candidates $top [feed_candidates $top]
    }
    lappend targets [get_property [sta_pin $iterm] arrival_max_rise]
  }

  set added [dict create]
  set moved 0
  set chains {}
  set vacated {}
  set touched {}
  foreach iterm $work target $targets {
    set net [$iterm getNet]
    set own [dict create]
    set inst [$iterm getInst]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
      foreach below [tree_below [[$inst findITerm X] getNet]] {
        dict set own $below 1
      }
    }
    lassign [iterm_point $iterm] x1 y1
    set best ""
    set best_cost $::reparent_window
    foreach candidate [dict get $candidates [tree_top $net]] {
      lassign $candidate feed x0 y0 arrival
      if {$feed eq $net || [dict exists $own $feed]} continue
      set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$distance > $::tap_reach} continue
      set loads [expr {[llength [$feed getITerms]] - 1}]
      if {[dict exists $added $feed]} {
        incr loads [dict get $added $feed]
      }
      if {$loads >= $::max_fanout} continue
      if {![path_free [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]]] &&
          ![path_free [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]]]} continue
      # A load with no arrival (NaN) is never moved.
      if {[catch {expr {abs($arrival + $distance * $::wire_delay_per_um - $target)}} cost]} break
      if {$cost < $best_cost} {
        set best $feed
        set best_cost $cost
      }
    }
    if {$best ne ""} {
      set pin [sta_pin $iterm]
      disconnect_pin [$net getName] $pin
      connect_pin [$best getName] $pin
      dict incr added $best
      lappend vacated $net
      lappend touched [$net getName] [$best getName]
      incr moved
      continue
    }
    lassign [iterm_point [$net getFirstOutput]] x0 y0
    lassign [clock_path $x0 $y0 $x1 $y1] points free
    if {!$free} {
      utl::warn FLW 757 "No path round the macros to [$inst getName]."
      continue
    }
    lappend chains [list $iterm $points]
  }

  foreach net $vacated {
    lappend touched [drop_idle_buffers $net]
  }
  estimate_parasitics -placement
  set index 0
  foreach entry $chains {
    lassign $entry iterm points
    buffer_path $iterm $points ${name}_$index
    incr index
  }
  return [list $moved $index $touched]
}
