set output $::env(PAD_OUTPUT)
set database [expr {[info exists ::env(PAD_DB)] ? $::env(PAD_DB) : ""}]
set rtl [expr {[info exists ::env(PAD_RTL)] ? $::env(PAD_RTL) : "rtl/leatherback_chip.sv"}]

proc fail {message} {
  puts "PAD FAIL: $message"
  exit 1
}

# RING ORDER OF THE SPECIFICATION
# Leatherback-RFS architecture, Pads and ports. North and south count from
# west to east, west and east from south to north.
array set expected {
  north {
    host_fwd_data[0] host_fwd_data[1] host_fwd_data[2] host_fwd_data[3]
    host_fwd_data[4] host_fwd_data[5] host_fwd_data[6] host_fwd_data[7]
    host_fwd_valid host_fwd_start host_fwd_ready IOVSS VSS host_clk VDD IOVDD
    host_ret_ready host_ret_start host_ret_valid
    host_ret_data[7] host_ret_data[6] host_ret_data[5] host_ret_data[4]
    host_ret_data[3] host_ret_data[2] host_ret_data[1] host_ret_data[0]
  }
  west {
    txa_data[3] txa_data[2] txa_data[1] txa_data[0] txa_valid txa_start txa_clk txa_ready
    IOVSS VSS VDD IOVDD
    rxa_clk rxa_start rxa_valid rxa_data[3] rxa_data[2] rxa_data[1] rxa_data[0]
  }
  east {
    txb_data[3] txb_data[2] txb_data[1] txb_data[0] txb_valid txb_start txb_clk txb_ready
    IOVSS VSS VDD IOVDD
    rxb_clk rxb_start rxb_valid rxb_data[3] rxb_data[2] rxb_data[1] rxb_data[0]
  }
  south {
    spi_sclk spi_cs_n spi_mosi spi_miso irq IOVSS VSS clk VDD IOVDD rst_n test_mode scan_en
  }
}
set sides {north west east south}
array set supply_of {
  sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS
}

# PADS FROM THE FLOORPLAN
# Each pad's side is the die edge nearest to it, and its place in the side
# follows its centre along the edge.
proc pads_from_database {path} {
  global supply_of
  read_db $path
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set found {}
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $cell]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
      north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
      west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    set along [expr {$side in {north south} ? $x : $y}]
    if {[info exists supply_of($cell)]} {
      set signal $supply_of($cell)
    } else {
      set iterm [$inst findITerm pad]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      set bterms [expr {$net eq "NULL" ? {} : [$net getBTerms]}]
      if {[llength $bterms] != 1} {
        fail "[$inst getName] does not reach exactly one chip pin"
      }
      set signal [[lindex $bterms 0] getName]
    }
    lappend found [list $side $along [$inst getName] $cell $signal]
  }
  return $found
}

# PADS FROM THE RTL
# The chip's RTL lists its pads side by side, in ring order, under a comment
# that names the side.
proc pads_from_rtl {path} {
  global supply_of
  set file [open $path]
  set side ""
  set along 0
  set found {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*//\s*PADS (NORTH|SOUTH|WEST|EAST)\M} $line -> name]} {
      set side [string tolower $name]
      continue
    }
    if {![regexp {^\s*(?:\(\*[^*]*\*\)\s*)?(sg13g2_IOPad\w+)\s+(\w+)\s*\((.*)$} $line -> cell inst rest]} continue
    if {$side eq ""} {
      fail "$inst stands before any side comment in $path"
    }
    if {[info exists supply_of($cell)]} {
      set signal $supply_of($cell)
    } elseif {![regexp {\.pad\s*\(\s*([\w\[\]]+)\s*\)} $rest -> signal]} {
      fail "$inst has no pad connection on its line in $path"
    }
    lappend found [list $side [incr along] $inst $cell $signal]
  }
  close $file
  return $found
}

proc direction_of {cell} {
  switch -glob $cell {
    sg13g2_IOPadIn { return input }
    sg13g2_IOPadOut* { return output }
    sg13g2_IOPadIOV* { return "I/O supply" }
    default { return "core supply" }
  }
}

proc group_of {signal} {
  switch -regexp $signal {
    {^host_} { return host }
    {^(rxa|txa)_} { return "radio A" }
    {^(rxb|txb)_} { return "radio B" }
    {^(clk|rst_n|test_mode|scan_en)$} { return "clock, reset and test" }
    {^(spi_|irq$)} { return "SPI and interrupt" }
    {^(IO)?V(DD|SS)$} { return supply }
  }
  fail "$signal belongs to no pad group"
}

# Every error below ends the session with exit 1.
if {[catch {

# READING
if {$database ne ""} {
  if {![file readable $database]} {
    fail "missing floorplan database '$database'"
  }
  set source "the chip's database ``[file tail $database]``"
  set pads [pads_from_database $database]
} else {
  if {![file readable $rtl]} {
    fail "missing RTL '$rtl'"
  }
  set source "the chip's RTL ``$rtl`` (no floorplan database yet)"
  set pads [pads_from_rtl $rtl]
}

# CHECKS
if {[llength $pads] != 78} {
  fail "[llength $pads] pads, not 78"
}
set rows {}
foreach side $sides {
  set placed [lsort -real -index 1 [lsearch -all -inline -index 0 $pads $side]]
  set signals [lmap pad $placed {lindex $pad 4}]
  if {[join $signals " "] ne [join $expected($side) " "]} {
    set index 0
    foreach have $signals want $expected($side) {
      if {$have ne $want} break
      incr index
    }
    fail "$side side differs from the specification at position [expr {$index + 1}]: '[lindex $signals $index]' where '[lindex $expected($side) $index]' belongs"
  }
  set position 0
  foreach pad $placed {
    lassign $pad side along inst cell signal
    lappend rows [list [group_of $signal] $side [incr position] $inst $cell $signal [direction_of $cell]]
  }
}

# WRITING
set group_order {host "radio A" "radio B" "clock, reset and test" "SPI and interrupt" supply}
set side_rank {north 0 west 1 east 2 south 3}
set rows [lsort -command {apply {{a b} {
  global group_order side_rank
  foreach index {0 1 2} {
    set left [lindex $a $index]
    set right [lindex $b $index]
    switch $index {
      0 { set left [lsearch $group_order $left]; set right [lsearch $group_order $right] }
      1 { set left [dict get $side_rank $left]; set right [dict get $side_rank $right] }
    }
    if {$left != $right} { return [expr {$left < $right ? -1 : 1}] }
  }
  return 0
}}} $rows]

set text ".. Generated by scripts/pad_list.tcl from [string map {`` {}} $source]. Edit the script, not this file.\n\n"
append text "Pad list\n========\n\n"
set supplies [llength [lsearch -all -index 0 $rows supply]]
set cells {}
foreach direction {input output} {
  set used [lsort -unique [lmap row [lsearch -all -inline -index 6 $rows $direction] {lindex $row 4}]]
  lappend cells "${direction}s use [join [lmap cell $used {string cat ``$cell``}] { and }]"
}
append text "The chip has 78 pads in a CQFP-80 package, [expr {78 - $supplies}] for signals and $supplies for supplies. The [join $cells {, and the }]. Each side has one core supply pair (VDD, VSS) and one I/O supply pair (IOVDD, IOVSS).\n\n"
append text "Positions count from the west on the north and south sides, and from the south on the west and east sides. This list was read from $source and matches the specification's ring order on every side.\n\n"

append text "Sides\n-----\n\n"
append text ".. list-table::\n   :header-rows: 1\n\n   * - side\n     - counted from\n     - pads\n     - signal pads\n"
foreach side $sides {
  set all [lsearch -all -inline -index 1 $rows $side]
  set signals [lsearch -all -inline -not -index 0 $all supply]
  append text "   * - $side\n     - [expr {$side in {north south} ? "west" : "south"}]\n     - [llength $all]\n     - [llength $signals]\n"
}
append text "\n"

append text "Pads by group\n-------------\n\n"
append text ".. list-table::\n   :header-rows: 1\n\n"
append text "   * - group\n     - side\n     - position\n     - pad\n     - cell\n     - signal\n     - direction\n"
foreach row $rows {
  lassign $row group side position inst cell signal direction
  set signal [expr {[string match *V?? $signal] && $group eq "supply" ? $signal : "``$signal``"}]
  append text "   * - $group\n     - $side\n     - $position\n     - ``$inst``\n     - ``$cell``\n     - $signal\n     - $direction\n"
}

set file [open $output w]
puts -nonewline $file $text
close $file

} message]} {
  fail $message
}
puts "PAD PASS: 78 pads in the specification's ring order, from [string map {`` {}} $source], written to $output"
