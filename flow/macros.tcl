set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set site_width 0.48
set row_height 3.78

# FLOORPLAN SIZES
set spine 200.0             ;# read data return between the bank columns
set channel 130.0           ;# bank registers and arbiters between facing pin edges
set pair_gap 20.0           ;# backs of the two bank pairs
set south_band 340.0       ;# tables and control logic below the banks
set table_lift 50.0         ;# lets the south pins reach past the tables
set keep_out 6.0            ;# no cells against a macro edge

proc snap {value origin pitch} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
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

# BANKS
# Two columns of four around the spine. Each pair of rows faces its pin edges
# across a channel: MX below, R0 above. Bank b takes column b mod 2, row b / 2.
set banks [find_macros $block RM_IHPSG13_2P_512x32_c2_bm_bist u_buffer]
if {[llength $banks] != 8} {
  utl::error FLW 711 "Expected 8 bank SRAMs under u_buffer, found [llength $banks]."
}
set bank_master [[lindex $banks 0 2] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

set block_width [expr {2 * $bank_width + $spine}]
set column_x(0) [snap [expr {($core_x0 + $core_x1 - $block_width) / 2}] $core_x0 $site_width]
set column_x(1) [snap [expr {$column_x(0) + $bank_width + $spine}] $core_x0 $site_width]

set row_y(0) [snap [expr {$core_y0 + $south_band}] $core_y0 $row_height]
set row_y(1) [snap [expr {$row_y(0) + $bank_height + $channel}] $core_y0 $row_height]
set row_y(2) [snap [expr {$row_y(1) + $bank_height + $pair_gap}] $core_y0 $row_height]
set row_y(3) [snap [expr {$row_y(2) + $bank_height + $channel}] $core_y0 $row_height]

foreach entry $banks {
  lassign $entry index name inst
  set column [expr {$index % 2}]
  set row [expr {$index / 2}]
  set orientation [expr {$row % 2 ? "R0" : "MX"}]
  place_macro -macro_name $name -location [list $column_x($column) $row_y($row)] \
    -orientation $orientation
  $inst setPlacementStatus FIRM
}

# TABLES
# Link and descriptor tables sit under the bank columns, pins up towards the
# queue manager, lifted off the south edge.
set tables [find_macros $block RM_IHPSG13_1P_256x32_c2_bm_bist u_queue]
if {[llength $tables] != 2} {
  utl::error FLW 712 "Expected 2 table SRAMs under u_queue, found [llength $tables]."
}
set table_width [ord::dbu_to_microns [[[lindex $tables 0 2] getMaster] getWidth]]
set table_y [snap [expr {$core_y0 + $table_lift}] $core_y0 $row_height]
set column 0
foreach entry $tables {
  lassign $entry index name inst
  set center [expr {$column_x($column) + $bank_width / 2}]
  set table_x [snap [expr {$center - $table_width / 2}] $core_x0 $site_width]
  place_macro -macro_name $name -location [list $table_x $table_y] -orientation MX
  $inst setPlacementStatus FIRM
  incr column
}

# KEEP-OUTS
# Rows are cut around every macro, and the strip between the backs of the two
# pairs is blocked, since cells there would be cut off from both channels.
cut_rows -halo_width_x $keep_out -halo_width_y $keep_out
set gap_y0 [expr {$row_y(1) + $bank_height}]
set gap_y1 $row_y(2)
foreach column {0 1} {
  set box {}
  foreach value [list $column_x($column) $gap_y0 [expr {$column_x($column) + $bank_width}] $gap_y1] {
    lappend box [expr {int(round([ord::microns_to_dbu $value]))}]
  }
  odb::dbBlockage_create $block {*}$box
}

# CHANNEL MOUTHS
# The global router overflowed where each channel meets the spine and the
# side bands, since every wire out of a channel turns there. The placer may
# fill these stretches to a third only.
set mouth 120.0
set mouth_density 33.0
proc partial_blockage {block x0 y0 x1 y1 density} {
  set box {}
  foreach value [list $x0 $y0 $x1 $y1] {
    lappend box [expr {int(round([ord::microns_to_dbu $value]))}]
  }
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setMaxDensity $density
}

foreach row {0 2} {
  set channel_y0 [expr {$row_y($row) + $bank_height}]
  set channel_y1 $row_y([expr {$row + 1}])
  set left_x0 $column_x(0)
  set left_x1 [expr {$column_x(0) + $bank_width}]
  set right_x0 $column_x(1)
  set right_x1 [expr {$column_x(1) + $bank_width}]
  foreach {x0 x1} [list $left_x0 [expr {$left_x0 + $mouth}] \
                        [expr {$left_x1 - $mouth}] $right_x0 \
                        $right_x0 [expr {$right_x0 + $mouth}] \
                        [expr {$right_x1 - $mouth}] $right_x1] {
    partial_blockage $block $x0 $channel_y0 $x1 $channel_y1 $mouth_density
  }
}
