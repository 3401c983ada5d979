# Usage: tclsh scripts/board_sheet.tcl OUTPUT.rst SLOW.tsv FAST.tsv
lassign $argv output slow_table fast_table

proc fail {message} {
  puts stderr "board_sheet: $message"
  exit 1
}

if {[llength $argv] != 3} {
  fail "usage: tclsh scripts/board_sheet.tcl OUTPUT.rst SLOW.tsv FAST.tsv"
}

# BUDGETS AT THE PINS
# Interface, title, clock, budget maximum and minimum, and the pins as the
# flat timing tables name them. An input's budget is the outside delay after
# its clock edge, an output's the external setup and hold before and after the
# capturing edge, and a bound is a set_max_delay of one core period.
set interfaces {
  host_in   "Host inputs"            host_clk  13.0  2.0 input
  host_out  "Host outputs"           host_clk   8.0  0.0 output
  rxa_in    "Receive A inputs"       rxa_clk    9.0  1.0 input
  rxb_in    "Receive B inputs"       rxb_clk    9.0  1.0 input
  txa_out   "Transmit A outputs"     txa_fwd    7.5  0.0 output
  txb_out   "Transmit B outputs"     txb_fwd    7.5  0.0 output
  spi_in    "SPI inputs"             spi_clk   45.0  0.0 input
  spi_out   "SPI output"             spi_clk   45.0  0.0 output
  async_in  "Asynchronous inputs"    -          8.333 - bound
  async_out "Interrupt output"       -         16.667 - bound
}

# READING
# One row per port and side: slack, arrival at the end and at the start,
# capture clock, its period and its latency at the capture pin.
proc read_table {path corner} {
  global header rows
  if {![file readable $path]} {
    fail "missing flat timing table $path"
  }
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^# (\S+) (.*)$} $line -> key value]} {
      dict set header $corner $key $value
      continue
    }
    set fields [split $line \t]
    if {[lindex $fields 0] eq "interface"} continue
    lassign $fields interface port side slack arrival start clock period latency
    dict set rows $corner $interface $port $side [list $slack $arrival $start $clock $period $latency]
  }
  close $file
  foreach key {run parasitics chip_netlist core_netlist chip_spef core_spef} {
    if {![dict exists $header $corner $key]} {
      fail "$path has no '$key' line"
    }
  }
  if {![string match "* mode func *" " [dict get $header $corner run] "]} {
    fail "$path is not from mode func"
  }
  if {![string match "* reference pin*" [dict get $header $corner run]]} {
    fail "$path counts its budgets from the mean clock arrival, not from the pins"
  }
}

set header {}
set rows {}
read_table $slow_table slow
read_table $fast_table fast
foreach key {chip_netlist core_netlist} {
  if {[dict get $header slow $key] ne [dict get $header fast $key]} {
    fail "the slow and fast tables were timed on different netlists ($key)"
  }
}
if {[lindex [dict get $header slow run] 0] ne [lindex [dict get $header fast run] 0]} {
  fail "the slow and fast tables come from different runs"
}
set draft [expr {[dict get $header slow parasitics] eq "draft" || [dict get $header fast parasitics] eq "draft"}]

# Pins of a bus share a row, named with its range.
proc row_name {port} {
  regsub {\[\d+\]$} $port {} base
  return $base
}

proc number {text} {
  format %.2f $text
}

# FIGURES
# A figure of one row: the worst over the row's pins. The slack is the margin,
# and the figure is the budget's allowance less that margin, so it carries the
# clock's uncertainty and the derates.
set misses {}
proc figures {corner interface clock maximum minimum kind} {
  global rows misses
  if {![dict exists $rows $corner $interface]} {
    fail "no $interface rows at the $corner corner"
  }
  set found {}
  dict for {port sides} [dict get $rows $corner $interface] {
    set name [row_name $port]
    foreach side [expr {$kind eq "bound" ? "max" : "max min"}] {
      if {![dict exists $sides $side] || [lindex [dict get $sides $side] 0] eq "-"} {
        fail "$port has no constrained $side path at the $corner corner"
      }
      lassign [dict get $sides $side] slack arrival start end_clock period latency
      if {$kind ne "bound" && $end_clock ne $clock} {
        fail "$port is captured by $end_clock, not $clock, at the $corner corner"
      }
      set budget [expr {$side eq "max" ? $maximum : $minimum}]
      if {$kind eq "input" && abs($start - $budget) > 0.0005} {
        fail "$port starts at $start ns, not at its budget of $budget ns, at the $corner corner"
      }
      switch $kind/$side {
        input/max  { set figure [expr {$period - $maximum - $slack}] }
        input/min  { set figure [expr {$minimum - $slack}] }
        output/max { set figure [expr {$period - $maximum - $slack}] }
        output/min { set figure [expr {$slack - $minimum}] }
        bound/max  { set figure [expr {$maximum - $slack}] }
      }
      if {$slack < 0} {
        lappend misses "$port $side $corner [number $slack]"
      }

      # Keep the worst figure and margin of each row.
      set worse [expr {$kind eq "output" && $side eq "min" ? "min" : "max"}]
      if {[dict exists $found $name $side]} {
        lassign [dict get $found $name $side] old_figure old_slack
        set figure [tcl::mathfunc::$worse $figure $old_figure]
        set slack [expr {min($slack, $old_slack)}]
      }
      dict set found $name $side [list $figure $slack]
      if {[string match tx* $interface]} {
        dict set found $name latency_$side $latency
      }
    }
  }
  return $found
}

# WRITING
proc table {headings body} {
  set text ".. list-table::\n   :header-rows: 1\n\n"
  foreach row [linsert $body 0 $headings] {
    set first 1
    foreach cell $row {
      append text [expr {$first ? "   * - " : "     - "}] $cell \n
      set first 0
    }
  }
  return "$text\n"
}

proc cell_name {name ports} {
  if {[llength $ports] > 1} {
    return "``$name\[[expr {[llength $ports] - 1}]:0\]``"
  }
  return "``$name``"
}

set text ".. Generated by scripts/board_sheet.tcl from the flat timing tables of run [lindex [dict get $header slow run] 0]. Edit the script, not this file.\n\n"
append text "Board timing\n============\n\n"
if {$draft} {
  append text "**Draft.** These figures come from netlists without extracted parasitics and with ideal clocks, so the pads' wires and every clock tree are left out. They show the method and the order of the figures, not the chip's timing.\n\n"
}
append text "This sheet gives the timing of every signal pin as the board sees it, from flat timing of the chip's netlist with the core's netlist inside it. Every figure counts from the clock at its own pin, not from the registers inside, and the clocks' setup uncertainty and the 5% derates are included. A margin is the flat timing slack against the specification's budget, and a figure plus its margin equals what the budget allows.\n\n"
append text "- Input setup is the time that data must reach its pin before the capturing edge at the clock pin, and input hold the time that it must stay after that edge.\n"
append text "- Clock-to-out is the time from the launching edge at the clock pin to the data at its pin. A transmit output counts from the rising edge of its forwarded clock (``txa_clk`` or ``txb_clk``) that comes before the data change.\n"
append text "- An asynchronous input is held to one core period from its pin to its synchronizer, setup included, and ``irq`` to two core periods from its flop to the pin. Neither has a hold check.\n\n"
append text "Board loads are 10 pF on host and transmit outputs and 5 pF on the others. The slow corner is 1.08 V and 125 C, the fast corner 1.32 V and -40 C.\n\n"

# RUN
append text "Run\n---\n\n"
set body {}
foreach corner {slow fast} {
  set names [dict get $header $corner]
  lappend body [list $corner "``[lindex [dict get $names run] 0]``" \
                  "``[dict get $names chip_netlist]``, ``[dict get $names core_netlist]``" \
                  [expr {[dict get $names parasitics] eq "draft" ? "none" : "``[dict get $names chip_spef]``, ``[dict get $names core_spef]``"}]]
}
append text [table {corner run "netlists (chip, core)" "SPEF (chip, core)"} $body]

foreach {interface title clock maximum minimum kind} $interfaces {
  set ports [dict keys [dict get $rows slow $interface]]
  set names {}
  foreach port $ports {
    dict lappend names [row_name $port] $port
  }
  set slow_rows [figures slow $interface $clock $maximum $minimum $kind]
  set fast_rows [figures fast $interface $clock $maximum $minimum $kind]

  append text "$title\n[string repeat - [string length $title]]\n\n"
  set body {}
  switch $kind {
    input {
      set period [lindex [dict get $rows slow $interface [lindex $ports 0] max] 4]
      set allowed [expr {$period - $maximum}]
      append text "Budget: the outside delay after ``$clock`` is at most $maximum ns and at least $minimum ns, so the board leaves [number $allowed] ns of setup and [number $minimum] ns of hold at the pins.\n\n"
      if {$clock in {rxa_clk rxb_clk}} {
        append text "``$clock`` may stop once at least three rising edges have followed the last nibble of a frame.\n\n"
      }
      dict for {name members} $names {
        foreach corner {slow fast} {
          set found [dict get [set ${corner}_rows] $name]
          lassign [dict get $found max] setup setup_slack
          lassign [dict get $found min] hold hold_slack
          lappend body [list [cell_name $name $members] $corner [number $setup] [number $setup_slack] [number $hold] [number $hold_slack]]
        }
      }
      append text [table {pin corner "setup (ns)" "setup margin (ns)" "hold (ns)" "hold margin (ns)"} $body]
    }
    output {
      set period [lindex [dict get $rows slow $interface [lindex $ports 0] max] 4]
      set allowed [expr {$period - $maximum}]
      append text "Budget: the outside needs data $maximum ns before the capturing edge of ``$clock``, and [number $minimum] ns after it, so clock-to-out may range from [number [expr {0.0 - $minimum + 0.0}]] to [number $allowed] ns.\n\n"
      dict for {name members} $names {
        foreach corner {slow fast} {
          set found [dict get [set ${corner}_rows] $name]
          lassign [dict get $found min] early early_slack
          lassign [dict get $found max] late late_slack
          lappend body [list [cell_name $name $members] $corner [number $early] [number $late] [number $early_slack] [number $late_slack]]
        }
      }
      append text [table {pin corner "clock-to-out min (ns)" "clock-to-out max (ns)" "min margin (ns)" "max margin (ns)"} $body]
      if {[string match tx* $interface]} {
        set forwarded [string range $interface 0 2]_clk
        set latencies {}
        foreach corner {slow fast} {
          set found [dict get [set ${corner}_rows] [lindex [dict keys $names] 0]]
          lappend latencies "[number [dict get $found latency_min]] to [number [dict get $found latency_max]] ns at the $corner corner"
        }
        append text "The forwarded clock reaches ``$forwarded`` [join $latencies {, and }] after the edge of ``clk`` that launches it.\n\n"
      }
    }
    bound {
      set route [expr {[string match *_in $interface] ? "from the pin to the first flop" : "from the last flop to the pin"}]
      append text "Budget: [number $maximum] ns $route, with no hold check.\n\n"
      dict for {name members} $names {
        foreach corner {slow fast} {
          lassign [dict get [set ${corner}_rows] $name max] delay slack
          lappend body [list [cell_name $name $members] $corner [number $delay] [number $slack]]
        }
      }
      append text [table {pin corner "delay (ns)" "margin (ns)"} $body]
    }
  }
}

# CLOCKS
append text "Clocks\n------\n\n"
append text "The clock pins carry no budget of their own. Every figure above counts from them.\n\n"
append text [table {pin "period (ns)" use} {
  {``clk`` 8.333 "core clock, and the source of ``txa_clk`` and ``txb_clk``"}
  {``host_clk`` 20.0 "host inputs and outputs"}
  {{``rxa_clk``, ``rxb_clk``} 20.0 "receive inputs, forwarded by the radio"}
  {``spi_sclk`` 100.0 "SPI inputs and output"}
}]
append text "``test_mode`` and ``scan_en`` are held at 0 in use and are not timed here.\n"

set file [open $output w]
puts -nonewline $file $text
close $file

if {[llength $misses] && !$draft} {
  fail "negative margins: [join $misses {, }]"
}
puts "board_sheet: wrote $output from run [lindex [dict get $header slow run] 0][expr {$draft ? ", draft" : ""}]"
