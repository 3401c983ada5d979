# SESSION
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set draft [expr {[info exists ::env(FLAT_DRAFT)] && $::env(FLAT_DRAFT) eq "1"}]
set reference [expr {[info exists ::env(FLAT_REFERENCE)] ? $::env(FLAT_REFERENCE) : "mean"}]
# The run name is kept as a string, since expr reads 012 as an octal 10.
set run unnamed
if {[info exists ::env(FLAT_RUN)]} {
  set run $::env(FLAT_RUN)
}
set out $::env(FLAT_OUT)

proc fail {message} {
  puts "FLAT FAIL: $message"
  exit 1
}

proc need {path} {
  if {$path eq "" || ![file readable $path]} {
    fail "missing file '$path'"
  }
  return $path
}

if {$mode ni {func shift} || $corner ni {slow fast} || $reference ni {mean pin}} {
  fail "mode $mode, corner $corner or reference $reference is not one of func/shift, slow/fast, mean/pin"
}

# Every error below ends the session through fail, with exit 1.
if {[catch {

# LIBRARIES
set kit [need $::env(PDK_ROOT)/ihp-sg13g2/libs.ref]
array set views {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign $views($corner) stdcell_view io_view sram_view
read_liberty [need $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$stdcell_view.lib]
read_liberty [need $kit/sg13g2_io/lib/sg13g2_io_$io_view.lib]
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty [need $kit/sg13g2_sram/lib/${sram}_$sram_view.lib]
}

# NETLISTS
# The chip's netlist holds u_core as an instance of leatherback_core, which the
# core's netlist defines, so the link keeps the core as a level of hierarchy.
set chip_netlist [need $::env(CHIP_NETLIST)]
set core_netlist [need $::env(CORE_NETLIST)]
read_verilog $chip_netlist
read_verilog $core_netlist
link_design -no_black_boxes leatherback_chip
if {[get_cells -quiet u_core] eq "" || [get_cells -quiet u_core/*] eq ""} {
  fail "u_core did not link as a hierarchical instance of leatherback_core"
}

# PARASITICS
if {$draft} {
  set chip_spef "none (draft)"
  set core_spef "none (draft)"
} else {
  set chip_spef [need $::env(CHIP_SPEF)]
  set core_spef [need $::env(CORE_SPEF)]
  read_spef $chip_spef
  read_spef -path u_core $core_spef
}

# CONSTRAINTS
# With the tree built, the SDC counts port budgets from the registers' mean
# clock arrival, as sign-off does. The board sheet needs them counted from the
# pins instead, so for it the SDC is read with the flag unset and the clocks
# are propagated afterwards.
if {!$draft && $reference eq "mean"} {
  set ::clock_tree_built 1
}
read_sdc [need constraints/chip_$mode.sdc]

# CORE INTERNALS
# The chip's SDC sees the core as a block, so the core's own clock and its
# crossing bounds are added here, as its functional constraints give them,
# on every copy of the clk_half gate that the clock tree builder made.
if {$mode eq "func"} {
  create_generated_clock -name clk_half -source [get_ports clk] -divide_by 2 \
    [get_pins u_core/*u_clocks.u_half_gate.u_cell/CLK]
  set_clock_uncertainty -setup 0.50 [get_clocks clk_half]
  set_clock_uncertainty -hold 0.05 [get_clocks clk_half]

  foreach domain {rxa_clk rxb_clk host_clk spi_clk} {
    foreach {launch capture} [list $domain clk_core clk_core $domain] {
      # Synchronized crossing, bounded by the core period
      set_max_delay 8.333 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
      # No hold check across unrelated clocks
      set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }

  # Transmit FIFO pointers and words, bounded as above, and every other path
  # between clk_core and clk_half timed as synchronous
  set pointer_syncs_half [get_pins {u_core/u_tx_a.u_fifo.u_wr_sync.g_bit*.u_first/D u_core/u_tx_b.u_fifo.u_wr_sync.g_bit*.u_first/D}]
  set pointer_syncs_core [get_pins {u_core/u_tx_a.u_fifo.u_rd_sync.g_bit*.u_first/D u_core/u_tx_b.u_fifo.u_rd_sync.g_bit*.u_first/D}]
  set fifo_words [get_cells {u_core/u_tx_a.u_fifo.g_entry*.word*$_DFF_P_ u_core/u_tx_b.u_fifo.g_entry*.word*$_DFF_P_}]
  foreach {found count} [list $pointer_syncs_half 8 $pointer_syncs_core 8 $fifo_words 560] {
    if {[llength $found] != $count} {
      fail "[llength $found] transmit FIFO objects found where $count were expected"
    }
  }
  set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to $pointer_syncs_half
  set_false_path -hold -from [get_clocks clk_core] -to $pointer_syncs_half
  set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_half] -to $pointer_syncs_core
  set_false_path -hold -from [get_clocks clk_half] -to $pointer_syncs_core
  set_max_delay 8.333 -ignore_clock_latency -from $fifo_words -to [get_clocks clk_half]
  set_false_path -hold -from $fifo_words -to [get_clocks clk_half]
  set reset_syncs_half [get_pins {u_core/u_clocks.u_txa_reset.u_*/RESET_B u_core/u_clocks.u_txb_reset.u_*/RESET_B}]
  if {[llength $reset_syncs_half] != 4} {
    fail "[llength $reset_syncs_half] transmit reset synchronizer pins found where 4 were expected"
  }
  set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to $reset_syncs_half
  set_false_path -hold -from [get_clocks clk_core] -to $reset_syncs_half
}
if {!$draft} {
  set_propagated_clock [all_clocks]
}

# ANNOTATION
# Both SPEFs together must annotate every driver of the flat design. A chip
# port sits on its pad's outside pin and has no wire, so an input port or a
# pad's outside pin may stay unannotated.
if {!$draft} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set missing {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partial]} {
      set section [expr {$partial eq "" ? "unannotated" : "partially annotated"}]
      dict set missing $section {}
    } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> driver]} {
      if {$section eq "unannotated" && ([string first / $driver] < 0 || [string match pad_*/pad $driver])} continue
      # The clock tree's dummy loads drive no net, so they have nothing to annotate.
      if {$section eq "unannotated"} {
        set net [get_nets -quiet -of_objects [get_pins $driver]]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
      }
      dict lappend missing $section $driver
    }
  }
  if {[dict size $missing] != 2} {
    fail "report_parasitic_annotation gave no counts"
  }
  dict for {section drivers} $missing {
    puts "FLAT [llength $drivers] drivers $section"
    if {[llength $drivers]} {
      set file [open $out/${mode}_${corner}_annotation.txt w]
      puts $file [join $drivers \n]
      close $file
      fail "[llength $drivers] drivers $section, listed in $out/${mode}_${corner}_annotation.txt"
    }
  }
}

# HEADER
set label [expr {$draft ? "DRAFT (no parasitics, ideal clocks)" : "extracted parasitics, propagated clocks"}]
puts "FLAT run $run mode $mode corner $corner reference $reference, $label"
puts "FLAT chip netlist $chip_netlist"
puts "FLAT core netlist $core_netlist"
puts "FLAT chip SPEF $chip_spef"
puts "FLAT core SPEF $core_spef"

# UNCONSTRAINED ENDPOINTS
check_setup -verbose -unconstrained_endpoints

# CLOCK GROUPS
report_checks -path_delay max -format slack_only
report_checks -path_delay min -format slack_only

# INTERFACES AT THE PINS
set interfaces {
  host_in       input  {host_fwd_data[*] host_fwd_valid host_fwd_start host_ret_ready}
  host_out      output {host_ret_data[*] host_ret_valid host_ret_start host_fwd_ready}
  rxa_in        input  {rxa_data[*] rxa_valid rxa_start}
  rxb_in        input  {rxb_data[*] rxb_valid rxb_start}
  txa_out       output {txa_data[*] txa_valid txa_start}
  txb_out       output {txb_data[*] txb_valid txb_start}
  spi_in        input  {spi_mosi spi_cs_n}
  spi_out       output {spi_miso}
  async_in      input  {rst_n txa_ready txb_ready}
  async_out     output {irq}
  test_in       input  {scan_en}
  forwarded     output {txa_clk txb_clk}
}

# Worst end of one port for one side: slack, arrival at the end, arrival at
# the start, capture clock and its period, and its latency.
proc worst_end {direction port side} {
  set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst {}
  foreach end [find_timing_paths $from_to [get_ports $port] -path_delay $side \
                 -group_path_count 1 -endpoint_path_count 1] {
    if {[$end is_unconstrained]} continue
    set slack [$end slack]
    if {[llength $worst] && $slack >= [lindex $worst 0]} continue
    set clock [$end target_clk]
    set clock_name [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]
    set period [expr {$clock eq "NULL" ? 0.0 : [$clock period]}]
    set worst [list $slack [$end data_arrival_time] [[[$end path] start_path] arrival] \
                 $clock_name $period [$end target_clk_delay] [$end is_path_delay]]
  }
  return $worst
}

proc ns {value} {
  format %.3f [sta::time_sta_ui $value]
}

set table [open $out/${mode}_$corner.tsv w]
puts $table "# run $run mode $mode corner $corner reference $reference"
puts $table "# parasitics [expr {$draft ? "draft" : "extracted"}]"
puts $table "# chip_netlist $chip_netlist"
puts $table "# core_netlist $core_netlist"
puts $table "# chip_spef $chip_spef"
puts $table "# core_spef $core_spef"
puts $table [join {interface port side slack_ns arrival_ns start_ns clock period_ns clock_latency_ns path_delay} \t]

puts "\nInterface      setup WS (ns)  hold WS (ns)  worst setup pin"
set worst_setup {}
set worst_hold {}
foreach {interface direction patterns} $interfaces {
  set setup {}
  set hold {}
  set setup_pin -
  foreach port [lsort -dictionary [lmap pin [get_ports $patterns] {get_full_name $pin}]] {
    foreach side {max min} {
      set end [worst_end $direction $port $side]
      if {![llength $end]} {
        puts $table [join [list $interface $port $side - - - - - - -] \t]
        continue
      }
      lassign $end slack arrival start clock period latency path_delay
      puts $table [join [list $interface $port $side [ns $slack] [ns $arrival] [ns $start] \
                           $clock [ns $period] [ns $latency] $path_delay] \t]
      if {$side eq "max" && ($setup eq "" || $slack < $setup)} {
        set setup $slack
        set setup_pin $port
      }
      if {$side eq "min" && ($hold eq "" || $slack < $hold)} {
        set hold $slack
      }
    }
  }
  puts [format "%-14s %14s %13s  %s" $interface \
          [expr {$setup eq "" ? "-" : [ns $setup]}] [expr {$hold eq "" ? "-" : [ns $hold]}] $setup_pin]
}
close $table

# WORST PATHS
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 3
report_checks -path_delay min -group_path_count 1 -fields {slew capacitance fanout} -digits 3

# SUMMARY
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts "FLAT setup_slack_ns [ns $setup_slack] hold_slack_ns [ns $hold_slack] mode $mode corner $corner"

} message]} {
  fail $message
}

if {$draft} {
  puts "FLAT DRAFT: figures without parasitics or clock trees, not judged"
} elseif {$reference eq "pin"} {
  puts "FLAT PIN: budgets counted from the clock pins, judged by the board sheet"
} elseif {$setup_slack < 0 || $hold_slack < 0} {
  fail "negative slack in mode $mode at the $corner corner"
} else {
  puts "FLAT PASS"
}
