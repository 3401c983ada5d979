# Timing view of the routed core for one corner, from the parasitics that
# sign-off extracted. Each corner runs in a session of its own, because with
# several corners loaded the fast view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set spef $::env(VIEW_SPEF)
set out_dir $::env(VIEW_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# LIBRARIES
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_suffix.lib
}

read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
source constraints/core_func.sdc

# FORWARDED CLOCKS
# A generated clock on an output port becomes, in the view, a clock pin that
# times itself, and the transmit outputs that count from it lose their arcs.
# The view instead times txa_clk and txb_clk from clk and the transmit data
# from clk_half as plain outputs, and the chip defines the forwarded clocks on
# its own ports.
delete_generated_clock [get_clocks {txa_fwd txb_fwd}]
set_output_delay -clock clk_core 0.0 [get_ports {txa_clk txb_clk}]
set_output_delay -clock clk_half 0.0 [get_ports {txa_data[*] txa_valid txa_start txb_data[*] txb_valid txb_start}]

# PARASITICS
# Without a SPEF (a view of an unrouted core) the placement estimate stands in.
if {$spef ne ""} {
  read_spef $spef
  report_parasitic_annotation
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# The chip's pads drive the core's inputs. The driving cell of the block's
# own SDC would be counted into every arc of the view, so it is taken off.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name leatherback_core_$corner $out_dir/leatherback_core_$corner.lib
