# REBUFFER CHAINS
# The setup repair after global routing strung 58 single-fanout buffers from
# u_clocks.port_enable[2] toward u_ingress_host in run 017, which sign-off read
# at -2.46 ns. Chains are taken out again here, and the nets that they leave
# are repaired for slew and setup once more.
source [file join [file dirname $::env(POST_GLOBAL_ROUTE_TCL)] buffer_chains.tcl]
set block [ord::get_db_block]

global_route -start_incremental
remove_buffer_chains $block 4
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_chains.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -skip_gate_cloning -sequence $::env(SETUP_MOVE_SEQUENCE) \
  -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_chains_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ANTENNAS
# The divider tree's nets stay dont_touch through the repairs up to here, and
# an antenna diode must be free to join them, so the flags end here. No
# repair follows before the ECO stage, which sets them again around its own.
source [file join [file dirname $::env(POST_GLOBAL_ROUTE_TCL)] divider_tree.tcl]
unset_dont_touch [divider_tree_sta_nets [lindex [divider_tree $block] 0]]
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
