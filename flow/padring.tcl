source [file join [file dirname [info script]] ring.tcl]

# PAD SITES
# Pads sit between the bond pads and the core, 140 um in from the die edge
# (70 um bond pad and 70 um to the seal ring), with 180 um corners.
set pad_length 180.0
set pad_width 80.0
set ring_offset 140.0

add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $ring_offset

# PADS
# Each slot of a side gets an equal share of the row and its pad is centred
# in it. Pad edges are rounded to whole microns, because the narrowest I/O
# filler is 1 um wide. The gaps are then 6 um or more, so no pad abuts
# another. A slot name maps to its pad instance: host_fwd_data[3] to
# pad_host_fwd_data_3, a supply slot on the north side to pad_vdd_n.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set row_start [expr {$ring_offset + $pad_length}]
array set row_name {north IO_NORTH south IO_SOUTH west IO_WEST east IO_EAST}
array set side_letter {north n south s west w east e}

foreach side {north south west east} {
  set slots $ring_order($side)
  set length [expr {($side in {north south} ? $die_width : $die_height) - 2 * $row_start}]
  set pitch [expr {$length / [llength $slots]}]
  set index 0
  foreach slot $slots {
    if {[string index $slot 0] eq "@"} {
      set name "pad_[string range $slot 1 end]_$side_letter($side)"
    } else {
      set name "pad_[string map {[ _ ] {}} $slot]"
    }
    if {[$block findInst $name] eq "NULL"} {
      utl::error FLW 740 "No pad instance $name for ring slot $slot."
    }
    set offset [expr {$row_start + round($index * $pitch + ($pitch - $pad_width) / 2)}]
    place_pad -row $row_name($side) -location $offset $name
    incr index
  }
}

# CORNERS AND FILLERS
place_corners sg13g2_Corner
foreach side {north south west east} {
  place_io_fill -row $row_name($side) sg13g2_Filler10000 sg13g2_Filler4000 \
    sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# BOND PADS
# Every pad gets a 70 um bond pad outside it.
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $pads

# PORTS
# Each signal port is a Metal5 pin on its pad's outer pin, where the bond pad
# joins it. place_bondpad leaves it on the bond pad's TopMetal2, and no signal
# net may rise above Metal5. Supply ports stay on their bond pads.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match sg13g2_IOPad* [$master getName]] || [[$iterm getMTerm] getName] ne "pad"} {
      continue
    }
    set box [$iterm getBBox]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $pin setPlacementStatus FIRM
  }
}
remove_io_rows
