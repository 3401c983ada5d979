# SESSION
source flow/setup.tcl

proc fail {message} {
  puts "SLEW FAIL: $message"
  exit 1
}

proc need {path} {
  if {$path eq "" || ![file readable $path]} {
    fail "missing file '$path'"
  }
  return $path
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [setting SLEW_MODE ""]
set corner [setting SLEW_CORNER ""]
if {$mode ni {func shift} || $corner ni {slow typ fast}} {
  fail "mode '$mode' or corner '$corner' is not one of func/shift, slow/typ/fast"
}
set odb_file [setting SLEW_ODB $core_results/6_final.odb]
set parasitics [setting SLEW_PARASITICS build/signoff/leatherback_core/parasitics]
set sdc_file [setting SLEW_SDC constraints/core_$mode.sdc]
set out [setting SLEW_OUT build/clock-slew]

# The SRAM views are characterized at -55 C, the coldest they come in.
array set views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign $views($corner) corner_name sram_view

# Every error below ends the session through fail, with exit 1.
if {[catch {

# LIBRARIES
read_liberty [need $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_name.lib]
foreach master $sram_masters {
  read_liberty [need $kit_dir/sg13g2_sram/lib/${master}_$sram_view.lib]
}

# LAYOUT AND PARASITICS
set spef_file [need $parasitics/$corner_name.spef]
read_db [need $odb_file]
read_spef $spef_file

# CONSTRAINTS
set ::clock_tree_built 1
set unmatched [read_constraints [need $sdc_file]]
if {[llength $unmatched]} {
  fail "[llength $unmatched] names in $sdc_file matched nothing, first: [lindex $unmatched 0]"
}
set_propagated_clock [all_clocks]

# CLOCK PATH LIMITS
# The limits are read back from the timer through write_sdc. The timer's own
# max_slew check holds a propagated clock's pins to the data limit (0.75 ns),
# so the clock-path limit is compared here instead.
file mkdir $out
set effective $out/${mode}_$corner.sdc
write_sdc $effective
set handle [open $effective]
set text [read $handle]
close $handle
set limits {}
foreach line [split $text \n] {
  if {![regexp {^set_max_transition\s+(.*)\s+\[get_clocks\s+(.*)\]\s*$} $line -> options clocks]} continue
  if {"-clock_path" ni $options} continue
  set value [lindex [lmap word $options { if {![string is double -strict $word]} continue; set word }] 0]
  if {$value eq ""} {
    fail "no value in '$line'"
  }
  foreach clock [join $clocks] {
    if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
      dict set limits $clock $value
    }
  }
}
if {![dict size $limits]} {
  fail "$sdc_file sets no set_max_transition -clock_path"
}

# CLOCK NETWORK
# The core's ports count as well. An input's slew comes from the SDC's
# driving cell, and a forwarded clock's from the core's own driver into the
# SDC's output load.
set pins {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    lappend pins $pin
  }
}
foreach port [get_ports *] {
  set pin [sta::find_pin [get_full_name $port]]
  if {$pin ne "NULL" && $pin ne "" && [sta::is_clock $pin]} {
    lappend pins $pin
  }
}
if {![llength $pins]} {
  fail "no clock network pins in mode $mode at the $corner corner"
}

# CLK_HALF SOURCE
# clk_half is defined at its clock gates, so the timer does not count the
# buffers from the divider to the gates as clock network. In func mode their
# input pins and the gates' clock pins are added and held to clk_half's limit.
# The walk passes delay cells too, since the shift-mode hold repair of run
# 025 put one on the divider's output, ahead of the whole tree.
proc gate_feeds {driver} {
  set found {}
  foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
    set inst [$load instance]
    if {[string match *u_half_gate.u_cell [get_full_name $inst]]} {
      lappend found $load
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [get_property $inst ref_name]]} {
      set below [gate_feeds [get_pins -of_objects $inst -filter "direction==output"]]
      if {[llength $below]} {
        lappend found $load {*}$below
      }
    }
  }
  return $found
}

set source_pins [dict create]
if {$mode eq "func"} {
  set divider [get_cells {u_clocks.half_phase$_DFF_*}]
  if {[llength $divider] != 1} {
    fail "[llength $divider] clk_half divider flops found, not one"
  }
  if {![dict exists $limits clk_half]} {
    fail "clk_half has no clock-path transition limit"
  }
  foreach pin [gate_feeds [get_pins -of_objects $divider -filter "direction==output"]] {
    dict set source_pins [get_full_name $pin] [dict get $limits clk_half]
    if {![sta::is_clock $pin]} {
      lappend pins $pin
    }
  }
  if {![dict size $source_pins]} {
    fail "no path from the clk_half divider to its clock gates"
  }
}

# FORWARDED CLOCK PATHS
# A clock generated on an output port is data to the timer from its flop to
# the port. The pins of the buffers between, and the flop's output, are held
# to that clock's limit.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source direction] ne "output"} continue
    set clock_name [get_name $clock]
    if {![dict exists $limits $clock_name]} {
      fail "clock $clock_name has no clock-path transition limit"
    }
    set port_net [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
    set driver [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction==output"]
    set walked 0
    while {[llength $driver] == 1} {
      set inst [get_cells -of_objects $driver]
      lappend pins $driver
      dict set source_pins [get_full_name $driver] [dict get $limits $clock_name]
      incr walked
      if {![regexp {^sg13g2_(buf|inv)} [get_property $inst ref_name]]} break
      set input [get_pins -of_objects $inst -filter "direction==input"]
      lappend pins $input
      dict set source_pins [get_full_name $input] [dict get $limits $clock_name]
      set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction==output"]
    }
    if {!$walked} {
      fail "no driver found for the forwarded clock [get_full_name $source]"
    }
  }
}

# SLEWS
# A pin that several clocks reach is held to the tightest of their limits.
proc ps {value} {
  format %.1f [expr {[sta::time_ui_sta $value] * 1e12}]
}

set worst_slew -1
set worst_pin ""
set over {}
foreach pin $pins {
  set name [get_full_name $pin]
  set limit ""
  if {[dict exists $source_pins $name]} {
    set limit [dict get $source_pins $name]
  }
  foreach clock [get_property $pin clocks] {
    set clock_name [get_name $clock]
    if {![dict exists $limits $clock_name]} {
      fail "clock $clock_name at $name has no clock-path transition limit"
    }
    set clock_limit [dict get $limits $clock_name]
    if {$limit eq "" || $clock_limit < $limit} {
      set limit $clock_limit
    }
  }
  if {$limit eq ""} {
    fail "$name is on the clock network but no clock reaches it"
  }
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $name
  }
  if {$slew > $limit} {
    lappend over [list $slew $limit $name]
  }
}

# REPORT
set listing [open $out/${mode}_${corner}_over.txt w]
foreach entry [lsort -real -decreasing -index 0 $over] {
  lassign $entry slew limit name
  puts $listing "[ps $slew] [ps $limit] $name"
}
close $listing

set bounds [lsort -unique -real [dict values $limits]]
puts "SLEW mode $mode corner $corner_name, [llength $pins] clock pins, worst [ps $worst_slew] ps at $worst_pin,\
  [llength $over] over [join [lmap bound $bounds { ps $bound }] /] ps"
puts "SLEW database $odb_file"
puts "SLEW parasitics $spef_file"
puts "SLEW constraints $sdc_file"

} message]} {
  fail $message
}

if {[llength $over]} {
  fail "[llength $over] clock pins over the limit in mode $mode at the $corner corner, listed in $out/${mode}_${corner}_over.txt"
}
puts "SLEW PASS"
