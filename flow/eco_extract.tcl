source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_EXTRACT_ODB) 5_route.sdc

# EXTRACTION
# Extraction rewrites every wire in memory and drops the detailed router's
# patches, so this session writes parasitics only and never a database. A
# database written after it gave the router some 200,000 violations.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
set stem $::env(RESULTS_DIR)/$::env(ECO_SPEF_STEM)
write_spef $stem.spef

# Sign-off times the slow corner at maximum RC and the fast one at minimum RC,
# with the extracted capacitance scaled by 1.12 and 0.88.
set file [open $stem.spef]
set text [read $file]
close $file
foreach {corner scale} {slow 1.12 fast 0.88} {
  set file [open ${stem}_$corner.spef w]
  puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $file
  read_spef -corner $corner ${stem}_$corner.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
set summary [open $stem.txt w]
puts $summary "worst setup slack [worst_slack -max]"
puts $summary "worst hold slack [worst_slack -min]"
puts $summary "slew violations [sta::max_slew_violation_count]"
puts $summary "capacitance violations [sta::max_capacitance_violation_count]"
puts $summary "fanout violations [sta::max_fanout_violation_count]"
close $summary
