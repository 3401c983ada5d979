# Abstract of the core for the chip, with antenna areas. Reads the open
# database and writes leatherback_core.lef into $::env(VIEWS_DIR).
set views $::env(VIEWS_DIR)
file mkdir $views

# Occupied layers are blocked over the whole block.
write_abstract_lef -bloat_occupied_layers $views/leatherback_core.lef

# ANTENNA AREAS
# OpenROAD's abstract states no antenna areas, and without them the chip's
# nets into the core go unchecked. Each input pin gets the gate area of the
# cells that it drives and the diffusion area of its pin diode, and each
# output pin the diffusion area of its driver, as the cells' LEF gives them.
set areas [dict create]
set lef [open $::env(CELL_LEF)]
while {[gets $lef line] >= 0} {
  regexp {^MACRO (\S+)} $line -> macro
  regexp {^\s*PIN (\S+)} $line -> pin
  if {[regexp {(ANTENNAGATEAREA|ANTENNADIFFAREA) ([0-9.]+)} $line -> kind area]} {
    dict set areas $macro/$pin/$kind $area
  }
}
close $lef

set pin_area [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  set kinds [expr {[$bterm getIoType] eq "INPUT" ? {ANTENNAGATEAREA ANTENNADIFFAREA} : "ANTENNADIFFAREA"}]
  foreach kind $kinds {
    set total 0.0
    foreach iterm [[$bterm getNet] getITerms] {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]/$kind
      if {[dict exists $areas $key]} {
        set total [expr {$total + [dict get $areas $key]}]
      }
    }
    if {$total > 0} {
      dict lappend pin_area [$bterm getName] [list $kind $total]
    }
  }
}

set in [open $views/leatherback_core.lef]
set text [split [read $in] "\n"]
close $in
set out [open $views/leatherback_core.lef w]
foreach line $text {
  puts $out $line
  regexp {^\s*PIN (\S+)} $line -> pin
  if {[regexp {^\s*USE SIGNAL ;} $line] && [dict exists $pin_area $pin]} {
    foreach area [dict get $pin_area $pin] {
      lassign $area kind total
      puts $out [format "    %s %.4f ;" $kind $total]
    }
  }
}
close $out
