set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set site_width 0.48
set row_height 3.78

# FLOORPLAN SIZES
set keep_out 6.0            ;# no cells against a macro edge

# Down to the grid, so that a macro flush with the top or right edge stays inside.
proc snap {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# Instances of a master under one hierarchy prefix, ordered by their first index.
proc find_macros {block master prefix} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [$inst getName]
    if {[string first $prefix $name] != 0} continue
    set index 0
    regexp {(\d+)} [string range $name [string length $prefix] end] -> index
    lappend found [list $index $name $inst]
  }
  return [lsort -integer -index 0 [lsort -index 1 $found]]
}

proc place {entry x y orientation} {
  global core_x0 core_y0 site_width row_height
  lassign $entry index name inst
  set x [snap $x $core_x0 $site_width]
  set y [snap $y $core_y0 $row_height]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set banks [find_macros $block RM_IHPSG13_2P_512x32_c2_bm_bist u_buffer]
if {[llength $banks] != 8} {
  utl::error FLW 711 "Expected 8 bank SRAMs under u_buffer, found [llength $banks]."
}
set tables [find_macros $block RM_IHPSG13_1P_256x32_c2_bm_bist u_queue]
if {[llength $tables] != 2} {
  utl::error FLW 712 "Expected 2 table SRAMs under u_queue, found [llength $tables]."
}
set bank_master [[lindex $banks 0 2] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set table_master [[lindex $tables 0 2] getMaster]
set table_width [ord::dbu_to_microns [$table_master getWidth]]

# NORTH AND SOUTH ROWS
# Banks 0 to 2 stand along the north edge and banks 3 to 5 along the south
# edge, with their pin edges facing the logic between the rows. The two gaps
# in each row carry that side's pins.
set row_gap [expr {($core_x1 - $core_x0 - 3 * $bank_width) / 2}]
foreach column {0 1 2} {
  set x [expr {$core_x0 + $column * ($bank_width + $row_gap)}]
  place [lindex $banks $column] $x [expr {$core_y1 - $bank_height}] R0
  place [lindex $banks [expr {$column + 3}]] $x $core_y0 MX
}

# MIDDLE PAIR
# Banks 6 and 7 stand back to back in the middle of the core, bank 6 facing
# north and bank 7 south, with the two tables east of them: the descriptor
# table faces north and the link table south. Neither layer that runs north
# and south (Metal2, Metal4) crosses a macro, so a channel between the pair
# and the tables is kept free of cells for the clock trunk and the wires
# between the two halves, which would otherwise go round the row's ends.
set channel 90.0
set middle_width [expr {$bank_width + $channel + $table_width}]
set middle_x [expr {($core_x0 + $core_x1 - $middle_width) / 2}]
set middle_y [snap [expr {($core_y0 + $core_y1) / 2}] $core_y0 $row_height]
set table_x [expr {$middle_x + $bank_width + $channel}]
set table_height [ord::dbu_to_microns [$table_master getHeight]]
place [lindex $banks 6] $middle_x $middle_y MX
place [lindex $banks 7] $middle_x [expr {$middle_y - $bank_height}] R0
place [lindex $tables 0] $table_x $middle_y MX
place [lindex $tables 1] $table_x [expr {$middle_y - $table_height}] R0

set pair_east [[[lindex $banks 6 2] getBBox] xMax]
set table_west [[[lindex $tables 0 2] getBBox] xMin]
set row_south [ord::microns_to_dbu [expr {$middle_y - $bank_height}]]
set row_north [ord::microns_to_dbu [expr {$middle_y + $bank_height}]]
odb::dbBlockage_create $block $pair_east $row_south $table_west $row_north

# KEEP-OUTS
cut_rows -halo_width_x $keep_out -halo_width_y $keep_out

# PINS
# Pins go after the macros, so that each side's pins fall into the gaps
# that the macros leave on that edge.
source [file join [file dirname [info script]] pins.tcl]
