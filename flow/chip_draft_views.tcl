# Draft abstract and timing view of the core, taken from its placed database
# until the core's own flow writes the final views. Pins do not move after
# placement, so the chip can be laid out against this abstract.
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

read_db $::env(CORE_DB)

# ABSTRACT
if {$corner eq "slow"} {
  source [file join [file dirname [info script]] core_abstract.tcl]
}

# TIMING MODEL
# One corner a session, so that each view keeps its own clock-to-output.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_sdc $::env(CORE_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model $views/leatherback_core_$corner.lib
