source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name clk_core -period 8.333 [get_ports clk]

# FORWARDED TRANSMIT CLOCKS
# Each rises 1.5 core periods after the transmit data changes: master edges
# 4, 6 and 8. Data and clock leave through the same pad type.
create_generated_clock -name txa_fwd -source [get_ports clk] -edges {4 6 8} [get_ports txa_clk]
create_generated_clock -name txb_fwd -source [get_ports clk] -edges {4 6 8} [get_ports txb_clk]

# INTERFACE CLOCKS
create_clock -name rxa_clk -period 20.0 [get_ports rxa_clk]
create_clock -name rxb_clk -period 20.0 [get_ports rxb_clk]
create_clock -name host_clk -period 20.0 [get_ports host_clk]
create_clock -name spi_clk -period 100.0 [get_ports spi_sclk]

# UNCERTAINTY
foreach {clock setup} {
  clk_core 0.25  txa_fwd 0.50  txb_fwd 0.50
  rxa_clk 0.60  rxb_clk 0.60  host_clk 0.60  spi_clk 3.00
} {
  set_clock_uncertainty -setup $setup [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# MODE
# Functional mode: the test clock and reset muxes pass the functional side.
set_case_analysis 0 [get_ports test_mode]

# BOARD
set board_10pf [get_ports {host_ret_data[*] host_ret_valid host_ret_start host_fwd_ready
  txa_clk txa_data[*] txa_valid txa_start txb_clk txb_data[*] txb_valid txb_start}]
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 10.0 $board_10pf
set_load 5.0 [get_ports {spi_miso irq}]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# HOST INTERFACE
set host_clock [at_mean_arrival host_clk]
set host_inputs [get_ports {host_fwd_data[*] host_fwd_valid host_fwd_start host_ret_ready}]
set host_outputs [get_ports {host_ret_data[*] host_ret_valid host_ret_start host_fwd_ready}]
set_input_delay {*}$host_clock -max 13.0 $host_inputs
set_input_delay {*}$host_clock -min 2.0 $host_inputs
set_output_delay {*}$host_clock -max 8.0 $host_outputs
set_output_delay {*}$host_clock -min 0.0 $host_outputs

# RECEIVE INTERFACES
set rxa_clock [at_mean_arrival rxa_clk]
set rxa_inputs [get_ports {rxa_data[*] rxa_valid rxa_start}]
set_input_delay {*}$rxa_clock -max 9.0 $rxa_inputs
set_input_delay {*}$rxa_clock -min 1.0 $rxa_inputs

set rxb_clock [at_mean_arrival rxb_clk]
set rxb_inputs [get_ports {rxb_data[*] rxb_valid rxb_start}]
set_input_delay {*}$rxb_clock -max 9.0 $rxb_inputs
set_input_delay {*}$rxb_clock -min 1.0 $rxb_inputs

# TRANSMIT INTERFACES
set txa_outputs [get_ports {txa_data[*] txa_valid txa_start}]
set_output_delay -clock txa_fwd -max 7.5 $txa_outputs
set_output_delay -clock txa_fwd -min 0.0 $txa_outputs

set txb_outputs [get_ports {txb_data[*] txb_valid txb_start}]
set_output_delay -clock txb_fwd -max 7.5 $txb_outputs
set_output_delay -clock txb_fwd -min 0.0 $txb_outputs

set tx_outputs [concat $txa_outputs $txb_outputs]

# The core's view gives the transmit data arcs from the rising edge of clk,
# while inside the core clk_half launches them on every second one, 1.5 core
# periods before the forwarded edge (specification, Transmit clock). On
# clk_core the timer would pair each forwarded edge with the rising edge one
# core period after the real launch. The setup multicycle moves the launch
# back to the edge that clk_half shares, and the hold multicycle keeps hold on
# the next clk_half launch, half a core period after the forwarded edge. One
# divider flop drives clk_half and both forwarded clocks, so the phase is
# fixed from reset, and the testbench's transmit monitor checks both intervals
# at the pins.
set_multicycle_path 2 -setup -start -from [get_clocks clk_core] -to $tx_outputs
set_multicycle_path 1 -hold -start -from [get_clocks clk_core] -to $tx_outputs

# SPI
set spi_clock [at_mean_arrival spi_clk]
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay {*}$spi_clock -max 45.0 $spi_inputs
set_input_delay {*}$spi_clock -min 0.0 $spi_inputs
set_output_delay {*}$spi_clock -max 45.0 [get_ports spi_miso]
set_output_delay {*}$spi_clock -min 0.0 [get_ports spi_miso]

# ASYNCHRONOUS PINS
# rst_n, txa_ready and txb_ready end in synchronizers inside the core, and irq
# is a level that the host samples at leisure. The inputs are held to one core
# period, without hold. irq is held to two, because the core's timing view
# counts the core's clock latency into its clock-to-output arc (4.95 ns in the
# chip around run 017), ahead of 3.85 ns of output pad into 5 pF.
set async_inputs [get_ports {rst_n txa_ready txb_ready}]
set_max_delay 8.333 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
set_max_delay 16.667 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

# TEST PINS
# The board holds scan_en low in functional mode. The chip has no cells of
# its own to repair, and the core's shift and capture paths are timed in mode
# shift. The input delays keep the budget stated.
set_case_analysis 0 [get_ports scan_en]
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 1.0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
