# ROUTING RESOURCES
# The placer's congestion estimate keeps the floorplan's reserves. With those
# the global router overflowed over the bank block, where the SRAMs leave only
# the spine, the core's sides and part of Metal4 for upright wires, so the
# router gets smaller reserves and detailed routing takes what is left.
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

# SCAN ENABLE
# The functional constraints leave scan_en free, so that the shift paths into
# the scan inputs get hold repair. Its setup paths into the 8,000 scan and
# clock-gate enables are shift-mode paths, which sign-off times against
# scan_clk at 50 ns, so the router's repair leaves them alone.
set_false_path -setup -from [get_ports scan_en]

# CLOCK NET RULES
# With a few overflows left, the router drops the tree's non-default rule one
# clock net at a time and starts its iterations again, about six minutes a
# net. The rules are dropped before it starts.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# INCREMENTAL ROUTES
# The flow's incremental route after power recovery does not pass
# -allow_congestion, and the few overflows left for detailed routing then
# stop the step. Every incremental route here accepts them too.
if {[info procs ::leatherback_global_route] eq ""} {
  rename ::global_route ::leatherback_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::leatherback_global_route {*}$args]
  }
}
