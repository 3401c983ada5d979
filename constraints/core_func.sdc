source /opt/signoff/sdc.tcl

# CORE CLOCKS
create_clock -name clk_core -period 8.333 [get_ports clk]

# clk_half is defined at the clock pin of the gate after the divider, not on
# the divider flop's own output, which stops the clock tree builder. The gate's
# scan enable is then timed against it.
# The clock tree builder may clone the gate and its test mux for sinks far
# apart (clone_1_u_clocks.u_half_gate.u_cell), so the clock is defined on the
# clock pin of every copy.
create_generated_clock -name clk_half -source [get_ports clk] -divide_by 2 \
  [get_pins *u_clocks.u_half_gate.u_cell/CLK]

# FORWARDED TRANSMIT CLOCKS
# Each is the inverted divider retimed on the falling edge of clk, so it rises
# 1.5 core periods after clk_half: master edges 4, 6 and 8.
create_generated_clock -name txa_fwd -source [get_ports clk] -edges {4 6 8} [get_ports txa_clk]
create_generated_clock -name txb_fwd -source [get_ports clk] -edges {4 6 8} [get_ports txb_clk]

# INTERFACE CLOCKS
create_clock -name rxa_clk -period 20.0 [get_ports rxa_clk]
create_clock -name rxb_clk -period 20.0 [get_ports rxb_clk]
create_clock -name host_clk -period 20.0 [get_ports host_clk]
create_clock -name spi_clk -period 100.0 [get_ports spi_sclk]

# UNCERTAINTY
foreach {clock setup} {
  clk_core 0.25  clk_half 0.50  txa_fwd 0.50  txb_fwd 0.50
  rxa_clk 0.60  rxb_clk 0.60  host_clk 0.60  spi_clk 3.00
} {
  set_clock_uncertainty -setup $setup [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# MODE
# Functional mode: the test clock and reset muxes pass the functional side.
set_case_analysis 0 [get_ports test_mode]

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.1 [all_outputs]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# DESIGN RULES
# The kit's default maximum transition is 2.5 ns, which let repair_design leave
# sg13g2_buf_1 trees with 1 to 1.9 ns slews on long data nets.
set_max_transition 0.75 [current_design]
# The clock tree is built to 0.20 ns at the slow corner, which keeps the
# clock pins within 150 ps at the typical corner.
set_max_transition -clock_path 0.20 [all_clocks]

# HOST INTERFACE
# The minimum input delays of the host, receive and SPI inputs are below the
# pin budgets less pad and wire, because the capture flops sit on short local
# trees that clock them well before the mean arrival that the budgets count
# from. The margins come from flat timing of run 012 at the chip's pins.
set host_clock [at_mean_arrival host_clk]
set host_inputs [get_ports {host_fwd_data[*] host_fwd_valid host_fwd_start host_ret_ready}]
set host_outputs [get_ports {host_ret_data[*] host_ret_valid host_ret_start host_fwd_ready}]
set_input_delay {*}$host_clock -max 13.95 $host_inputs
set_input_delay {*}$host_clock -min 0.60 $host_inputs
set_output_delay {*}$host_clock -max 12.55 $host_outputs
set_output_delay {*}$host_clock -min 1.35 $host_outputs

# RECEIVE INTERFACES
set rxa_clock [at_mean_arrival rxa_clk]
set rxa_inputs [get_ports {rxa_data[*] rxa_valid rxa_start}]
set_input_delay {*}$rxa_clock -max 9.95 $rxa_inputs
set_input_delay {*}$rxa_clock -min -0.30 $rxa_inputs

set rxb_clock [at_mean_arrival rxb_clk]
set rxb_inputs [get_ports {rxb_data[*] rxb_valid rxb_start}]
set_input_delay {*}$rxb_clock -max 9.95 $rxb_inputs
set_input_delay {*}$rxb_clock -min -0.30 $rxb_inputs

# TRANSMIT INTERFACES
# Data counts from the forwarded clock at its own port, so no mean arrival.
set txa_outputs [get_ports {txa_data[*] txa_valid txa_start}]
set_output_delay -clock txa_fwd -max 8.05 $txa_outputs
set_output_delay -clock txa_fwd -min -0.85 $txa_outputs

set txb_outputs [get_ports {txb_data[*] txb_valid txb_start}]
set_output_delay -clock txb_fwd -max 8.05 $txb_outputs
set_output_delay -clock txb_fwd -min -0.85 $txb_outputs

# SPI
set spi_clock [at_mean_arrival spi_clk]
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay {*}$spi_clock -max 45.95 $spi_inputs
set_input_delay {*}$spi_clock -min -0.90 $spi_inputs
set_output_delay {*}$spi_clock -max 48.95 [get_ports spi_miso]
set_output_delay {*}$spi_clock -min 1.15 [get_ports spi_miso]

# ASYNCHRONOUS PINS
# rst_n, txa_ready and txb_ready end in synchronizers, and irq is a level that
# the host samples at leisure. Each is held to one core period, without hold.
set async_inputs [get_ports {rst_n txa_ready txb_ready}]
set_max_delay 8.333 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
set_max_delay 8.333 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

# TEST PINS
# The board holds scan_en low in functional mode, as the chip's constraints
# state, so every scan mux passes its functional input here and shift paths
# are timed in mode shift. Timed as an input of clk_core instead, it made all
# 6,000 scan flops port registers of clk_core. The flow lifts the case while
# it repairs, so that shift paths inside a domain still get hold repair.
set_case_analysis 0 [get_ports scan_en]
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 2.0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]

# CLOCK DOMAIN CROSSINGS
# Each crossing ends in a two-flop synchronizer, or on a FIFO word that one
# qualifies. The bound is the faster clock's period, which keeps the bits of a
# Gray pointer within one cycle of each other, and hold is not checked.
foreach {launch capture bound} {
  rxa_clk clk_core 8.333
  clk_core rxa_clk 8.333
  rxb_clk clk_core 8.333
  clk_core rxb_clk 8.333
  host_clk clk_core 8.333
  clk_core host_clk 8.333
  spi_clk clk_core 8.333
  clk_core spi_clk 8.333
} {
  # Synchronized crossing, bounded as above
  set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  # No hold check across unrelated clocks
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# TRANSMIT FIFOS
# clk_half derives from clk_core, so every path between the two is timed as
# synchronous, with clock latency, except the transmit FIFOs' own crossing.
# Their Gray pointers end in two-flop synchronizers and their words are read
# only after the write pointer has passed those, so these paths are bounded as
# above.
set pointer_syncs_half [get_pins {u_tx_a.u_fifo.u_wr_sync.g_bit*.u_first/D u_tx_b.u_fifo.u_wr_sync.g_bit*.u_first/D}]
set pointer_syncs_core [get_pins {u_tx_a.u_fifo.u_rd_sync.g_bit*.u_first/D u_tx_b.u_fifo.u_rd_sync.g_bit*.u_first/D}]
set fifo_words [get_cells {u_tx_a.u_fifo.g_entry*.word*$_DFF_P_ u_tx_b.u_fifo.g_entry*.word*$_DFF_P_}]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to $pointer_syncs_half
set_false_path -hold -from [get_clocks clk_core] -to $pointer_syncs_half
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_half] -to $pointer_syncs_core
set_false_path -hold -from [get_clocks clk_half] -to $pointer_syncs_core
set_max_delay 8.333 -ignore_clock_latency -from $fifo_words -to [get_clocks clk_half]
set_false_path -hold -from $fifo_words -to [get_clocks clk_half]

# The transmit reset synchronizers take port_enable at their reset pins and
# release it on their own second clk_half edge, as every reset synchronizer
# does, so that input is bounded like the crossings and has no removal check.
set reset_syncs_half [get_pins {u_clocks.u_txa_reset.u_*/RESET_B u_clocks.u_txb_reset.u_*/RESET_B}]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to $reset_syncs_half
set_false_path -hold -from [get_clocks clk_core] -to $reset_syncs_half
