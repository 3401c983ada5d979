// Shift-mode testbench that runs a pattern and its inverse through all eight scan chains of the core netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAIN_COUNT = 8;
  localparam real PERIOD = 50.0;              // scan_clk
  localparam int WINDOW = 16;                 // cycles at the end of each pass with every flop checked

  // PINS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  leatherback_core dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .host_clk       (1'b0),
    .host_fwd_data  (scan_in),
    .host_fwd_valid (1'b0),
    .host_fwd_start (1'b0),
    .host_fwd_ready (),
    .host_ret_data  (scan_out),
    .host_ret_valid (),
    .host_ret_start (),
    .host_ret_ready (1'b0),
    .rxa_clk        (1'b0),
    .rxa_data       (4'd0),
    .rxa_valid      (1'b0),
    .rxa_start      (1'b0),
    .rxb_clk        (1'b0),
    .rxb_data       (4'd0),
    .rxb_valid      (1'b0),
    .rxb_start      (1'b0),
    .txa_clk        (),
    .txa_data       (),
    .txa_valid      (),
    .txa_start      (),
    .txa_ready      (1'b0),
    .txb_clk        (),
    .txb_data       (),
    .txb_valid      (),
    .txb_start      (),
    .txb_ready      (1'b0),
    .spi_sclk       (1'b0),
    .spi_cs_n       (1'b1),
    .spi_mosi       (1'b0),
    .spi_miso       (),
    .irq            ()
  );

  always #(PERIOD / 2) clk = !clk;

  // CHAINS
  // The include holds each chain's length and a check_flop call for every
  // flop of the chain file, in chain order.
  `include "chain_probes.svh"

  // PATTERN AND RESULTS
  // Each pass is long enough to fill the longest chain and then check
  // every flop for WINDOW cycles.
  localparam int PASS = MAX_LAG + 1 + WINDOW;
  localparam int TOTAL = 2 * PASS;

  logic pattern [CHAIN_COUNT][TOTAL];
  logic observed [CHAIN_COUNT][TOTAL];
  int pattern_errors [CHAIN_COUNT];
  int inverse_errors [CHAIN_COUNT];
  int order_errors [CHAIN_COUNT];
  int first_bad_position [CHAIN_COUNT];
  int seed = 1;

  task automatic check_flop(input int chain, input int position, input int cycle, input logic q);
    if (q !== pattern[chain][cycle]) begin
      if (order_errors[chain] == 0 || position < first_bad_position[chain]) first_bad_position[chain] = position;
      order_errors[chain]++;
    end
  endtask

  // Smallest delay at which the scan-out stream repeats the scan-in stream.
  function automatic int measured_lag(input int chain);
    bit match;
    for (int lag = 0; lag < TOTAL - WINDOW; lag++) begin
      match = 1'b1;
      for (int cycle = lag; cycle < TOTAL && match; cycle++) begin
        if (observed[chain][cycle] !== pattern[chain][cycle - lag]) match = 1'b0;
      end
      if (match) return lag;
    end
    return -1;
  endfunction

  // SHIFT
  initial begin
    bit failed;
    bit ok;
    int lag;
    string shifted;
    string where;

    failed = 1'b0;

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int cycle = 0; cycle < PASS; cycle++) begin
        pattern[chain][cycle] = $random(seed);
        pattern[chain][PASS + cycle] = !pattern[chain][cycle];
      end
      pattern_errors[chain] = 0;
      inverse_errors[chain] = 0;
      order_errors[chain] = 0;
      first_bad_position[chain] = -1;
    end

    // rst_n reaches every flop directly in test mode.
    repeat (4) @(posedge clk);
    #(PERIOD / 4) rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // Inputs change 5 ns before a rising edge and outputs are read 10 ns
    // before the next, after the falling-edge flops have taken their bit.
    #(PERIOD - 5.0);
    for (int cycle = 0; cycle < TOTAL; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) scan_in[chain] = pattern[chain][cycle];
      @(posedge clk);
      #(PERIOD - 10.0);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        if (cycle >= tail_lag[chain] && scan_out[chain] !== pattern[chain][cycle - tail_lag[chain]]) begin
          if (cycle - tail_lag[chain] < PASS) pattern_errors[chain]++;
          else inverse_errors[chain]++;
        end
      end
      if (cycle % PASS >= PASS - WINDOW) check_flops(cycle);
      #5.0;
    end

    // REPORT
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      lag = measured_lag(chain);
      ok = lag == tail_lag[chain] && pattern_errors[chain] == 0 && inverse_errors[chain] == 0
           && order_errors[chain] == 0;
      where = "";
      if (order_errors[chain]) where = $sformatf(" (lowest position %0d)", first_bad_position[chain]);
      shifted = "none";
      if (lag >= 0) shifted = $sformatf("%0d", lag + 1);
      $display("chain %0d  flops %0d  shift cycles %s (expected %0d)  pattern errors %0d  inverse errors %0d  flop mismatches %0d%s  %s",
               chain, chain_flops[chain], shifted, tail_lag[chain] + 1,
               pattern_errors[chain], inverse_errors[chain], order_errors[chain], where, ok ? "ok" : "FAIL");
      if (!ok) failed = 1'b1;
    end
    $display("scan shift: %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
