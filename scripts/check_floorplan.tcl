# Holds the placed core and the flow's settings to the floorplan and scan
# targets. Run from the project's root: openroad -exit scripts/check_floorplan.tcl
# A database other than the placed core can be named in CHECK_ODB.
source flow/ring.tcl
set odb_file build/core/results/ihp-sg13g2/leatherback_core/base/3_place.odb
if {[info exists ::env(CHECK_ODB)]} { set odb_file $::env(CHECK_ODB) }
read_db $odb_file
set block [ord::get_db_block]
set failures {}

proc um {dbu} { return [ord::dbu_to_microns $dbu] }

proc setting {file name} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^\\s*(?:export\\s+|set\\s+)?$name\\s*=?\\s*(\\S+)" $text -> value]} {
    utl::error FLW 730 "$name is not set in $file."
  }
  return $value
}

# UTILIZATION
# Synthesized cells, without the mapper's buffers, and macros must fill 52% of
# the core, within half a point. The placed figure is printed alongside.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
proc cell_area {block {skip_buffers 0}} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$skip_buffers && [string match sg13g2_buf_* [$master getName]]} continue
    if {[string match sg13g2_fill_* [$master getName]]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db [file join [file dirname $odb_file] 1_synth.odb]
set starting [expr {100.0 * [cell_area [[$synth_db getChip] getBlock] 1] / $core_area}]
set placed [expr {100.0 * [cell_area $block] / $core_area}]
puts [format "utilization %.1f%% at synthesis, %.1f%% placed, of %.0f um2" $starting $placed $core_area]
if {abs($starting - 52.0) > 0.5} {
  lappend failures [format "starting utilization %.1f%% is not 52%%" $starting]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    lappend cells $inst
  }
}

# MACRO ORIENTATION
# Every SRAM stands upright, R0 with its pins on the bottom edge or MX with
# them on the top, since the grid reaches a turned SRAM's supply bars only in
# part. The strip beyond each pin edge lies inside the core and clear of every
# other macro, so that the pins face logic.
set pin_reach [ord::microns_to_dbu 40.0]
set core_box [$block getCoreArea]
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    lappend failures "macro $name is $orient, not R0 or MX"
    continue
  }
  set box [$inst getBBox]
  if {$orient eq "R0"} {
    set strip [list [$box xMin] [expr {[$box yMin] - $pin_reach}] [$box xMax] [$box yMin]]
  } else {
    set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $pin_reach}]]
  }
  lassign $strip x0 y0 x1 y1
  if {$y0 < [$core_box yMin] || $y1 > [$core_box yMax]} {
    lappend failures "macro $name faces the core's edge"
    continue
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {$x0 < [$obox xMax] && $x1 > [$obox xMin] && $y0 < [$obox yMax] && $y1 > [$obox yMin]} {
      lappend failures "macro $name faces [$other getName]"
    }
  }
}

# KEEP-OUTS
# No cell within the keep-out of a macro.
set keep_out [ord::microns_to_dbu [setting flow/macros.tcl keep_out]]
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set halo [$macro getBBox]
    if {[$box xMax] > [$halo xMin] - $keep_out && [$box xMin] < [$halo xMax] + $keep_out &&
        [$box yMax] > [$halo yMin] - $keep_out && [$box yMin] < [$halo yMax] + $keep_out} {
      lappend failures "cell [$inst getName] lies within the keep-out of [$macro getName]"
    }
  }
}

# MIDDLE CHANNEL
# The channel between banks 6 and 7 and the tables carries the clock trunk
# and the wires between the two halves on Metal2 and Metal4, which no macro
# lets through. Trial c2 of run record 019 had its channel filled by the
# placer and overflowed there, so it must hold no cell over the pair's height.
set pair_north [$block findInst {u_buffer.g_bank\[6\].u_bank.u_sram.u_macro}]
set pair_south [$block findInst {u_buffer.g_bank\[7\].u_bank.u_sram.u_macro}]
set table_north [$block findInst u_queue.u_desc.u_table.u_macro]
if {$pair_north eq "NULL" || $pair_south eq "NULL" || $table_north eq "NULL"} {
  lappend failures "banks 6 and 7 or the descriptor table not found"
} else {
  set channel_x0 [[$pair_north getBBox] xMax]
  set channel_x1 [[$table_north getBBox] xMin]
  set channel_y0 [[$pair_south getBBox] yMin]
  set channel_y1 [[$pair_north getBBox] yMax]
  set channel [setting flow/macros.tcl channel]
  if {[um [expr {$channel_x1 - $channel_x0}]] < $channel - 0.5} {
    lappend failures [format "middle channel %.1f um wide, %s um set" [um [expr {$channel_x1 - $channel_x0}]] $channel]
  }
  set inside 0
  foreach inst $cells {
    set box [$inst getBBox]
    if {[$box xMax] > $channel_x0 && [$box xMin] < $channel_x1 && [$box yMax] > $channel_y0 && [$box yMin] < $channel_y1} {
      incr inside
    }
  }
  puts [format "middle channel %.1f um wide, %d cells in it" [um [expr {$channel_x1 - $channel_x0}]] $inside]
  if {$inside} {
    lappend failures "$inside cells lie in the middle channel"
  }
}

# DOUT REGISTERS
# Every read data pin of a bank or table reaches its register's D pin within
# the limit, measured centre to centre along the axes. A register in the first row outside the
# keep-out lies about 10 um from its pin, or 23 um on a west edge, where the D
# pin is on the far side of the flop. The wirelength pass of detailed placement
# may then move it by five row heights along its row and one row across. 50 um
# of wire is still far below the SRAM output's 64 fF.
set dout_limit 50.0
proc dout_register {net} {
  while {$net ne "NULL"} {
    set loads {}
    # The antenna diode beside the register is not a load.
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
      lappend loads $iterm
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} { return NULL }
    set load [lindex $loads 0]
    set master [[$load getInst] getMaster]
    if {[$master isSequential]} { return $load }
    if {![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} { return NULL }
    set net [[[$load getInst] findITerm X] getNet]
  }
  return NULL
}
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set dout_far {}
set dout_count 0
set dout_worst 0.0
set read_pins {RM_IHPSG13_2P_512x32_c2_bm_bist B_DOUT RM_IHPSG13_1P_256x32_c2_bm_bist A_DOUT}
foreach inst $macros {
  set pin_name [dict get $read_pins [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if {![string match "$pin_name\\\[*\\\]" [[$iterm getMTerm] getName]]} continue
    if {[$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] < 2} continue
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set register [dout_register [$iterm getNet]]
    if {$register eq "NULL"} {
      lappend failures "$pin does not drive exactly one register"
      continue
    }
    lassign [centre [$iterm getBBox]] pin_x pin_y
    lassign [centre [$register getBBox]] d_x d_y
    set distance [um [expr {abs($pin_x - $d_x) + abs($pin_y - $d_y)}]]
    incr dout_count
    set dout_worst [expr {max($dout_worst, $distance)}]
    if {$distance > $dout_limit} {
      lappend dout_far [list $distance $pin [[$register getInst] getName]]
    }
  }
}
puts [format "DOUT registers: %d, worst %.1f um from the pin, %d over %.0f um" \
  $dout_count $dout_worst [llength $dout_far] $dout_limit]
foreach entry [lrange [lsort -real -decreasing -index 0 $dout_far] 0 9] {
  lassign $entry distance pin register
  lappend failures [format "register %s is %.1f um from %s" $register $distance $pin]
}
if {[llength $dout_far] > 10} {
  lappend failures "[expr {[llength $dout_far] - 10}] more DOUT registers are over $dout_limit um from their pins"
}

# PIN SIDES
# Every signal port on the core's edge that faces its pad.
set die [$block getDieArea]
foreach side {north south west east} {
  foreach name $ring_order($side) {
    if {[string index $name 0] eq "@"} continue
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { lappend failures "no port $name"; continue }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    switch $side {
      north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
      south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
      west  { set on_edge [expr {[$box xMin] == [$die xMin]}] }
      east  { set on_edge [expr {[$box xMax] == [$die xMax]}] }
    }
    if {!$on_edge} { lappend failures "port $name is not on the $side edge" }
  }
}

# ROUTING LAYERS
# Signals on Metal1 to Metal5, supplies on TopMetal1.
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  set layer [setting flow/core.mk $name]
  if {$layer ni $signal_layers} { lappend failures "$name is $layer" }
}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply ? $layer ne "TopMetal1" : $layer ni $signal_layers} {
        lappend failures "port [$bterm getName] has a pin on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode ni [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} continue
    set layer [[$decoder getLayer] getName]
    if {$layer ni $signal_layers} {
      lappend failures "net [$net getName] is routed on $layer"
      break
    }
  }
}

# SCAN CHAINS
# Every flop is a scan flop on one of eight chains, each from host_fwd_data[i]
# to the flop that drives host_ret_data[i], within 10% of the mean length.
set scan_flops {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  } elseif {[$master isSequential] && [$master findMTerm CLK] ne "NULL"
            && ![string match *lgcp* [$master getName]]} {
    lappend failures "flop [$inst getName] ([$master getName]) is not a scan flop"
  }
}
# The scan flop or port behind a net, through the buffers and hold delay cells
# that repair added and the lockup latches between clocks.
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return {none {}} }
    if {[[$driver getMaster] findMTerm SCD] ne "NULL"} { return [list flop $driver] }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_dllrq* $master]} {
      set net [[$driver findITerm D] getNet]
      continue
    }
    if {![regexp {^sg13g2_(buf|dlygate)} $master]} { return {none {}} }
    set net [[$driver findITerm A] getNet]
  }
  return {none {}}
}

# Each chain is traced back from its output. The flop on the pin must also
# capture that pin, and a synchronizer's first stage must shift into its own
# second stage.
set lengths {}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  lassign [source_of [[$block findBTerm "host_ret_data\[$chain\]"] getNet]] kind inst
  set length 0
  set next NULL
  while {$kind eq "flop" && $length <= [llength $scan_flops]} {
    incr length
    set name [$inst getName]
    set second "[string range $name 0 end-5]second"
    if {[string match *u_first $name] && ($next eq "NULL" || [$next getName] ne $second)} {
      lappend failures "chain $chain does not shift $name into its second stage"
    }
    set head $inst
    set next $inst
    lassign [source_of [[$inst findITerm SCD] getNet]] kind inst
  }
  if {$kind ne "port" || $inst ne "host_fwd_data\[$chain\]"} {
    lappend failures "chain $chain does not run from host_fwd_data\[$chain\] to host_ret_data\[$chain\]"
  } elseif {[source_of [[$head findITerm D] getNet]] ne [list port $inst]} {
    lappend failures "chain $chain starts on [$head getName], which does not capture $inst"
  }
  lappend lengths $length
  incr chained $length
}
puts "scan chains: $lengths"
if {$chained != [llength $scan_flops]} {
  lappend failures "$chained of [llength $scan_flops] scan flops are on a chain"
}
set mean [expr {double($chained) / 8}]
foreach length $lengths {
  if {abs($length - $mean) > 0.1 * $mean} { lappend failures "chain lengths $lengths are unbalanced" ; break }
}

foreach failure [lrange $failures 0 40] { puts "FAIL $failure" }
if {[llength $failures]} {
  utl::error FLW 739 "[llength $failures] floorplan or scan target(s) missed."
}
puts "Floorplan and scan targets met."
