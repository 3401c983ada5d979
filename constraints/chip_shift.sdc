source /opt/signoff/sdc.tcl

# SCAN CLOCK
# In test mode every domain clock is muxed to clk, so scan_clk is the only
# clock, for shift and capture alike. The core's view times the host, receive
# and SPI domains from their own clock pins, through the functional side of
# the muxes, so scan_clk is put on those pins as well. The tester need not
# drive them, since the muxes ignore them in test mode. There clk reaches the
# muxes 4.4 to 5.0 ns after the core's clk pin at the slow corner (2.0 to 2.3 ns
# at the fast corner), which the view cannot show, so the chip's own timing
# clocks those domains early by that much and flat timing has the true figures.
create_clock -name scan_clk -period 50.0 [get_ports {clk host_clk rxa_clk rxb_clk spi_sclk}]
set_clock_uncertainty -setup 1.5 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE
# Test mode selects clk at every test clock mux and rst_n at every reset
# bypass. scan_en stays free, so that shift and capture paths are both timed.
set_case_analysis 1 [get_ports test_mode]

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

# TESTER PINS
# The tester changes each input once a cycle, on the falling edge of scan_clk,
# with 2 ns either way for its edge placement and the board. The scan flops'
# clock arrives up to 6.8 ns after the clk pin at the slow corner, so an input
# that changed soon after the rising edge would break hold.
set scan_clock [at_mean_arrival scan_clk]
set tester_inputs [get_ports {host_fwd_data[*] host_fwd_valid host_fwd_start host_ret_ready
  rxa_data[*] rxa_valid rxa_start rxb_data[*] rxb_valid rxb_start txa_ready txb_ready spi_mosi spi_cs_n}]
set_input_delay {*}$scan_clock -max 27.0 $tester_inputs
set_input_delay {*}$scan_clock -min 23.0 $tester_inputs

# scan_en also reaches the scan flops that clock on the falling edge (the
# forwarded clocks and their reset synchronizer), so it changes a quarter
# period after the rising edge, midway to the falling one.
set_input_delay {*}$scan_clock -max 14.5 [get_ports scan_en]
set_input_delay {*}$scan_clock -min 10.5 [get_ports scan_en]

# The tester strobes each output 20 ns before the next edge of the kind that
# launches it. txa_clk and txb_clk change on the falling edge of scan_clk.
set tester_outputs [get_ports {host_ret_data[*] host_ret_valid host_ret_start host_fwd_ready
  txa_data[*] txa_valid txa_start txb_data[*] txb_valid txb_start spi_miso irq}]
set_output_delay {*}$scan_clock -max 20.0 $tester_outputs
set_output_delay {*}$scan_clock -min 0.0 $tester_outputs

set forwarded_outputs [get_ports {txa_clk txb_clk}]
set_output_delay {*}$scan_clock -clock_fall -max 20.0 $forwarded_outputs
set_output_delay {*}$scan_clock -clock_fall -min 0.0 $forwarded_outputs

# ASYNCHRONOUS PINS
# rst_n resets every flop directly in test mode and is applied with the clock
# stopped. It is held to one scan period, without hold.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
