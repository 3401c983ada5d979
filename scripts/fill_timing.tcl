# SESSION
source flow/setup.tcl

proc fail {message} {
  puts "FILL FAIL: $message"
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

set stage [setting FILL_STAGE ""]
set mode [setting FILL_MODE func]
set corner [setting FILL_CORNER ""]
set case [setting FILL_CASE ""]
set out [setting FILL_OUT build/fill-timing]

# SUMMARY
# Runs in plain tclsh once every timing session has written its result.
if {$stage eq "summary"} {
  set rows {}
  set negative {}
  foreach mode {func shift} {
    foreach corner_name {slow_1p08V_125C fast_1p32V_m40C} {
      set row [list $mode $corner_name]
      foreach case {bare fill} {
        set result_file [need $out/${case}_${mode}_[lindex [split $corner_name _] 0].txt]
        set handle [open $result_file]
        set line [gets $handle]
        close $handle
        if {![regexp {^(\S+) (\S+) (\S+) setup (-?[0-9.]+) hold (-?[0-9.]+)$} $line -> \
                found_case found_mode found_corner setup hold]
            || "$found_case $found_mode $found_corner" ne "$case $mode $corner_name"} {
          fail "cannot parse '$line' in $result_file"
        }
        lappend row $setup $hold
        if {$case eq "fill"} {
          foreach check {setup hold} {
            if {[set $check] < 0} {
              lappend negative "$check [set $check] ns in $mode at $corner_name"
            }
          }
        }
      }
      lappend rows $row
    }
  }
  set handle [open $out/summary.txt w]
  set header [format "%-6s %-16s %9s %9s %9s %9s %9s %9s" mode corner setup fill delta hold fill delta]
  puts "FILL $header"
  puts $handle $header
  foreach row $rows {
    lassign $row mode corner_name setup_bare hold_bare setup_fill hold_fill
    set line [format "%-6s %-16s %9.4f %9.4f %9.4f %9.4f %9.4f %9.4f" $mode $corner_name \
      $setup_bare $setup_fill [expr {$setup_fill - $setup_bare}] \
      $hold_bare $hold_fill [expr {$hold_fill - $hold_bare}]]
    puts "FILL $line"
    puts $handle $line
  }
  close $handle
  if {[llength $negative]} {
    fail "negative slack with fill: [join $negative {, }]"
  }
  puts "FILL PASS"
  exit 0
}

if {$stage ni {extract time} || $mode ni {func shift} || $corner ni {slow fast} || $case ni {fill bare}} {
  fail "stage '$stage', mode '$mode', corner '$corner' or case '$case' is not one of\
    extract/time/summary, func/shift, slow/fast, fill/bare"
}
set odb_file [setting FILL_ODB $core_results/6_final.odb]
set fill_net metal_fill

# OpenRCX's rules hold a single model, so each corner scales its capacitance
# through *C_UNIT, as sign-off's own SPEFs of the core do. The SRAM views are
# characterized at -55 C, the coldest they come in.
array set views {
  slow {slow_1p08V_125C slow_1p08V_125C 1.12}
  fast {fast_1p32V_m40C fast_1p32V_m55C 0.88}
}
lassign $views($corner) corner_name sram_view cap_unit
set spef_file $out/${case}_$corner_name.spef

# Total capacitance of every net in a SPEF, by name
proc spef_totals {path} {
  set handle [open $path]
  set names [dict create]
  set totals [dict create]
  while {[gets $handle line] >= 0} {
    if {[regexp {^(\*\d+) (\S+)$} $line -> id name]} {
      dict set names $id $name
    } elseif {[regexp {^\*D_NET (\S+) (\S+)} $line -> id total]} {
      dict set totals [expr {[dict exists $names $id] ? [dict get $names $id] : $id}] $total
    }
  }
  close $handle
  if {![dict size $totals]} {
    fail "no *D_NET in $path"
  }
  return $totals
}

file mkdir $out
if {[catch {

if {$stage eq "extract"} {

  # LAYOUT
  read_db [need $odb_file]
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  # FILL NET
  # Every fill box becomes a special wire of one net with no pins. OpenRCX
  # leaves out special nets of signal type, so the net is given type GROUND,
  # and each signal wire's coupling to fill goes into its ground capacitance.
  if {$case eq "fill"} {
    if {[$block findNet $fill_net] ne "NULL"} {
      fail "$odb_file already has a net $fill_net"
    }
    set net [odb::dbNet_create $block $fill_net]
    $net setSpecial
    $net setSigType GROUND
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes_file [need [setting FILL_SHAPES $out/fill_shapes.txt]]
    set handle [open $shapes_file]
    set boxes [dict create]
    while {[gets $handle line] >= 0} {
      if {[llength $line] != 5} {
        fail "line '$line' of $shapes_file is not a layer and a box"
      }
      lassign $line name x1 y1 x2 y2
      set layer [$tech findLayer $name]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        fail "$shapes_file names '$name', which is no routing layer"
      }
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
      dict incr boxes $name
    }
    close $handle
    if {![dict size $boxes]} {
      fail "no fill shapes in $shapes_file"
    }
    dict for {name count} $boxes {
      puts "FILL net $fill_net $name $count boxes"
    }
  }

  # EXTRACTION
  # Via resistances, rules and commands are those of sign-off's extraction.
  set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
  dict for {layer ohms} $cuts {
    [$tech findLayer $layer] setResistance $ohms
  }
  set rules [need $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules]
  set start [clock milliseconds]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  set raw_file $out/${case}_$corner_name.raw
  write_spef $raw_file

  # CORNER SCALE
  set source [open $raw_file]
  set target [open $spef_file w]
  set scaled 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
      puts $target "*C_UNIT $cap_unit PF"
      set scaled 1
      break
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
  file delete $raw_file
  if {!$scaled} {
    fail "no '*C_UNIT 1 PF' in the header of $raw_file"
  }

  # FILL COUPLING
  # The fill shows as ground capacitance, so every net's total is compared
  # with the same extraction without fill.
  if {$case eq "fill"} {
    set totals [spef_totals $spef_file]
    set bare [spef_totals [need $out/bare_$corner_name.spef]]
    if {[dict size $totals] != [dict size $bare]} {
      fail "$spef_file has [dict size $totals] nets, the extraction without fill [dict size $bare]"
    }
    set added 0.0
    set sum 0.0
    set worst ""
    set worst_added 0.0
    dict for {name total} $totals {
      set before [dict get $bare $name]
      set added [expr {$added + $total - $before}]
      set sum [expr {$sum + $before}]
      if {$total - $before > $worst_added} {
        set worst $name
        set worst_added [expr {$total - $before}]
      }
    }
    if {$worst eq ""} {
      fail "the fill in $spef_file adds no capacitance to any net"
    }
    set probe [open $out/fill_${corner_name}_probe.txt w]
    puts $probe [list $worst [dict get $totals $worst] [dict get $bare $worst] $cap_unit]
    close $probe
    puts [format "FILL capacitance %.1f pF without fill, %.1f pF added (%.1f%%), most %.2f fF on %s" \
      [expr {$sum * $cap_unit}] [expr {$added * $cap_unit}] [expr {100 * $added / $sum}] \
      [expr {$worst_added * $cap_unit * 1e3}] $worst]
  }
  puts [format "FILL extraction %s %s %.0f s" $case $corner_name $seconds]

} else {

  # Output of a command, which fails the session on an error. A failure
  # inside sta::redirect_string_begin would print nowhere.
  proc capture {command} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $command} result]
    set text [sta::redirect_string_end]
    if {$status} {
      fail "$command: $result"
    }
    return $text
  }

  # LIBRARIES
  read_liberty [need $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_name.lib]
  foreach master $sram_masters {
    read_liberty [need $kit_dir/sg13g2_sram/lib/${master}_$sram_view.lib]
  }

  # LAYOUT AND PARASITICS
  read_db [need $odb_file]
  read_spef [need $spef_file]

  # CONSTRAINTS
  set sdc_file [need [setting FILL_SDC constraints/core_$mode.sdc]]
  set ::clock_tree_built 1
  set unmatched [read_constraints $sdc_file]
  if {[llength $unmatched]} {
    fail "[llength $unmatched] names in $sdc_file matched nothing, first: [lindex $unmatched 0]"
  }
  set_propagated_clock [all_clocks]

  # FILL READ BACK
  # The net that fill loads most must read exactly its total with fill.
  if {$case eq "fill"} {
    set handle [open [need $out/fill_${corner_name}_probe.txt]]
    lassign [gets $handle] name with_fill without_fill scale
    close $handle
    set probe_net [get_nets -quiet [string map {\\ {}} $name]]
    if {$probe_net eq ""} {
      fail "net $name of $spef_file is not in the timing network"
    }
    set text [capture [list report_net -digits 6 [get_full_name $probe_net]]]
    # At the fast corner the report gives each capacitance as a range, least
    # first (0.175168-0.175168), so the first number is read.
    if {![regexp {Wire capacitance:\s+([0-9.]+(?:e[-+]?[0-9]+)?)} $text -> wire_cap]} {
      fail "no wire capacitance in the report of net $name"
    }
    set wire_cap [expr {[sta::capacitance_ui_sta $wire_cap] * 1e15}]
    set with_fill [expr {$with_fill * $scale * 1e3}]
    set without_fill [expr {$without_fill * $scale * 1e3}]
    puts [format "FILL read back on %s: %.3f fF, SPEF %.3f fF with fill and %.3f fF without" \
      $name $wire_cap $with_fill $without_fill]
    if {abs($wire_cap - $with_fill) > 0.1 * ($with_fill - $without_fill)} {
      fail "net $name reads $wire_cap fF, not the $with_fill fF of $spef_file"
    }
  }

  # WORST SLACK
  set results {}
  foreach {check flag} {setup -max hold -min} {
    set text [capture [list report_worst_slack $flag -digits 4]]
    if {![regexp {worst slack(?: max| min)?\s+(-?[0-9.]+)} $text -> slack]} {
      fail "no worst $check slack in '[string trim $text]'"
    }
    dict set results $check $slack
    set report_file $out/${case}_${mode}_${corner}_$check.rpt
    report_checks -path_delay [string range $flag 1 end] -group_path_count 5 \
      -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 > $report_file
    set handle [open $report_file]
    set text [read $handle]
    close $handle
    set path_slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text]
    if {![llength $path_slacks]} {
      fail "no slack in $report_file"
    }
    set path_slack [tcl::mathfunc::min {*}[lmap {line value} $path_slacks { set value }]]
    if {abs($path_slack - $slack) > 0.001} {
      fail "worst $check path in $report_file has slack $path_slack, the timer's worst is $slack"
    }
    foreach path [lrange [split [regsub -all {(^|\n)Startpoint: } $text "\x01"] "\x01"] 1 end] {
      if {[regexp {^(\S+).*\nEndpoint: (\S+).*\nPath Group: (\S+).*\n\s*(-?[0-9.]+)\s+slack \(} $path -> from to group value]
          && $value == $path_slack} {
        puts "FILL $case $mode $corner_name worst $check path $from -> $to, group $group, $value ns"
        break
      }
    }
  }

  set result_file $out/${case}_${mode}_$corner.txt
  set handle [open $result_file w]
  puts $handle "$case $mode $corner_name setup [dict get $results setup] hold [dict get $results hold]"
  close $handle
  puts "FILL $case $mode $corner_name setup [dict get $results setup] ns hold [dict get $results hold] ns"
}

} message]} {
  fail $message
}
