// Four-state reset testbench that samples every output pin of the chip for unknown values after rst_n rises.
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real HOST_PERIOD = 20.0;
  localparam real RX_PERIOD = 20.0;
  localparam real SPI_PERIOD = 100.0;
  localparam real RESET_LENGTH = 102.0;       // just over the 100 ns minimum of the interface
  localparam real RUN_LENGTH = 5000.0;

  // PINS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic host_clk = 1'b0;
  logic rxa_clk = 1'b0;
  logic rxb_clk = 1'b0;
  logic spi_sclk = 1'b0;

  wire host_fwd_ready;
  wire [7:0] host_ret_data;
  wire host_ret_valid;
  wire host_ret_start;
  wire txa_clk;
  wire [3:0] txa_data;
  wire txa_valid;
  wire txa_start;
  wire txb_clk;
  wire [3:0] txb_data;
  wire txb_valid;
  wire txb_start;
  wire spi_miso;
  wire irq;

  leatherback_chip dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .host_clk       (host_clk),
    .host_fwd_data  (8'd0),
    .host_fwd_valid (1'b0),
    .host_fwd_start (1'b0),
    .host_fwd_ready (host_fwd_ready),
    .host_ret_data  (host_ret_data),
    .host_ret_valid (host_ret_valid),
    .host_ret_start (host_ret_start),
    .host_ret_ready (1'b1),
    .rxa_clk        (rxa_clk),
    .rxa_data       (4'd0),
    .rxa_valid      (1'b0),
    .rxa_start      (1'b0),
    .rxb_clk        (rxb_clk),
    .rxb_data       (4'd0),
    .rxb_valid      (1'b0),
    .rxb_start      (1'b0),
    .txa_clk        (txa_clk),
    .txa_data       (txa_data),
    .txa_valid      (txa_valid),
    .txa_start      (txa_start),
    .txa_ready      (1'b1),
    .txb_clk        (txb_clk),
    .txb_data       (txb_data),
    .txb_valid      (txb_valid),
    .txb_start      (txb_start),
    .txb_ready      (1'b1),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (1'b1),
    .spi_mosi       (1'b0),
    .spi_miso       (spi_miso),
    .irq            (irq)
  );

  // CLOCKS
  // The receive clocks are offset from the host clock.
  always #(CORE_PERIOD / 2) clk = !clk;
  always #(HOST_PERIOD / 2) host_clk = !host_clk;
  initial #3.1 forever #(RX_PERIOD / 2) rxa_clk = !rxa_clk;
  initial #7.3 forever #(RX_PERIOD / 2) rxb_clk = !rxb_clk;
  always #(SPI_PERIOD / 2) spi_sclk = !spi_sclk;

  // SAMPLING
  localparam int PIN_COUNT = 14;

  string pin_names [PIN_COUNT] = '{
    "host_fwd_ready", "host_ret_valid", "host_ret_start", "host_ret_data",
    "txa_clk", "txa_valid", "txa_start", "txa_data",
    "txb_clk", "txb_valid", "txb_start", "txb_data",
    "spi_miso", "irq"
  };

  int samples [PIN_COUNT];
  int unknown [PIN_COUNT];
  realtime first_unknown [PIN_COUNT];
  int txa_clk_rises = 0;
  int txb_clk_rises = 0;
  bit sampling = 1'b0;

  task automatic sample(input int pin, input logic [7:0] value);
    samples[pin]++;
    if ($isunknown(value)) begin
      if (unknown[pin] == 0) first_unknown[pin] = $realtime;
      unknown[pin]++;
    end
  endtask

  // Data pins are read only while their valid is low, where the reset
  // leaves them at 0.
  task automatic sample_pins;
    sample(0, host_fwd_ready);
    sample(1, host_ret_valid);
    sample(2, host_ret_start);
    if (host_ret_valid !== 1'b1) sample(3, host_ret_data);
    sample(4, txa_clk);
    sample(5, txa_valid);
    sample(6, txa_start);
    if (txa_valid !== 1'b1) sample(7, txa_data);
    sample(8, txb_clk);
    sample(9, txb_valid);
    sample(10, txb_start);
    if (txb_valid !== 1'b1) sample(11, txb_data);
    sample(12, spi_miso);
    sample(13, irq);
  endtask

  always @(clk or posedge host_clk or posedge rxa_clk or posedge rxb_clk or posedge spi_sclk) begin
    if (sampling) sample_pins();
  end

  always @(posedge txa_clk) if (sampling) txa_clk_rises++;
  always @(posedge txb_clk) if (sampling) txb_clk_rises++;

  // RESET AND RUN
  initial begin
    bit failed;

    failed = 1'b0;
    for (int pin = 0; pin < PIN_COUNT; pin++) begin
      samples[pin] = 0;
      unknown[pin] = 0;
    end

    // Inputs hold their idle values from time 0 and every clock runs through
    // the reset.
    #(RESET_LENGTH) rst_n = 1'b1;
    sampling = 1'b1;
    #(RUN_LENGTH);
    sampling = 1'b0;

    // REPORT
    for (int pin = 0; pin < PIN_COUNT; pin++) begin
      if (unknown[pin] == 0 && samples[pin] > 0) begin
        $display("%-15s  samples %5d  unknown 0  ok", pin_names[pin], samples[pin]);
      end else begin
        $display("%-15s  samples %5d  unknown %0d  first at %0.3f ns  FAIL",
                 pin_names[pin], samples[pin], unknown[pin], first_unknown[pin]);
        failed = 1'b1;
      end
    end

    // A transmit clock that never toggles means the chip did not run.
    $display("txa_clk rises %0d, txb_clk rises %0d, host_fwd_ready %b at the end",
             txa_clk_rises, txb_clk_rises, host_fwd_ready);
    if (txa_clk_rises < 100 || txb_clk_rises < 100) failed = 1'b1;

    $display("reset x: %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
