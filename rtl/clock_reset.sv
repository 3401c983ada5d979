// Test clock muxes, the transmit clock divider, forwarded clocks and every reset of the chip.
module clock_reset (
  input  logic clk,                           // clk_core, and the scan clock in test mode
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,

  // PIN CLOCKS
  input  logic rxa_clk,
  input  logic rxb_clk,
  input  logic host_clk,
  input  logic spi_sclk,

  // DOMAIN CLOCKS
  output logic clk_half,
  output logic clk_rxa,
  output logic clk_rxb,
  output logic clk_host,
  output logic clk_spi,
  output logic txa_clk,
  output logic txb_clk,

  // RESETS
  input  logic [5:0] soft_reset,              // rx A, rx B, host in, tx A, tx B, host out
  output logic rst_core_n,
  output logic [5:0] port_rst_n,              // each port's own domain
  output logic [5:0] port_core_rst_n,         // core side of each port's crossing FIFO
  output logic [5:0] stream_reset             // level to each port's stream, aligned with port_core_rst_n
);

  // TEST CLOCK MUXES
  clock_mux u_rxa_mux (
    .clk_func  (rxa_clk),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (clk_rxa)
  );

  clock_mux u_rxb_mux (
    .clk_func  (rxb_clk),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (clk_rxb)
  );

  clock_mux u_host_mux (
    .clk_func  (host_clk),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (clk_host)
  );

  clock_mux u_spi_mux (
    .clk_func  (spi_sclk),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (clk_spi)
  );

  // CORE RESET
  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_rst_n (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_n)
  );

  // TRANSMIT CLOCK DIVIDER
  // The flow defines clk_half as a generated clock at u_half_gate.
  logic half_phase;
  logic half_divided;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      half_phase <= 1'b0;
    end else begin
      half_phase <= !half_phase;
    end
  end

  clock_gate u_half_gate (
    .clk       (half_phase),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .clk_gated (half_divided)
  );

  clock_mux u_half_mux (
    .clk_func  (half_divided),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (clk_half)
  );

  // FORWARDED TRANSMIT CLOCKS
  // Taken on the falling edge of clk from the inverted divider, so each rises
  // 1.5 core periods after clk_half. The keep attribute stops synthesis from
  // merging the two flops, which sit by their own pads on opposite edges.
  // Their reset is released on the falling edge too, because the core reset
  // leaves them half a period for recovery.
  logic clk_inverted;
  logic forward_rst_n;

  assign clk_inverted = !clk;

  reset_sync u_forward_reset (
    .clk        (clk_inverted),
    .rst_n      (rst_n),
    .test_rst_n (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (forward_rst_n)
  );

  (* keep *)
  always_ff @(negedge clk or negedge forward_rst_n) begin
    if (!forward_rst_n) begin
      txa_clk <= 1'b0;
    end else begin
      txa_clk <= !half_phase;
    end
  end

  (* keep *)
  always_ff @(negedge clk or negedge forward_rst_n) begin
    if (!forward_rst_n) begin
      txb_clk <= 1'b0;
    end else begin
      txb_clk <= !half_phase;
    end
  end

  // PORT RESETS
  // A soft reset clears port_enable, which resets the core side of the FIFO at
  // once and asserts the port's own reset_sync at the same moment, so both
  // sides of the crossing are in reset together. In test mode the port
  // synchronizers take rst_n as well, so that shifting a 0 through
  // port_enable clears no scan flop.
  logic [5:0] port_enable;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      port_enable <= '0;
    end else begin
      port_enable <= ~soft_reset;
    end
  end

  assign port_core_rst_n = test_mode ? {6{rst_n}} : port_enable;

  // Each stream takes its own copy of the enable, loaded from the same soft
  // reset bit in the same cycle. A single register served both the port
  // synchronizer at the pads and the stream's control in the core's centre,
  // and its wire set the core's worst setup path.
  (* keep *)
  logic [5:0] stream_reset_q;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stream_reset_q <= '1;
    end else begin
      stream_reset_q <= soft_reset;
    end
  end

  assign stream_reset = stream_reset_q;

  reset_sync u_rxa_reset (
    .clk        (clk_rxa),
    .rst_n      (port_core_rst_n[0]),
    .test_rst_n (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (port_rst_n[0])
  );

  reset_sync u_rxb_reset (
    .clk        (clk_rxb),
    .rst_n      (port_core_rst_n[1]),
    .test_rst_n (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (port_rst_n[1])
  );

  reset_sync u_host_in_reset (
    .clk        (clk_host),
    .rst_n      (port_core_rst_n[2]),
    .test_rst_n (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (port_rst_n[2])
  );

  reset_sync u_txa_reset (
    .clk        (clk_half),
    .rst_n      (port_core_rst_n[3]),
    .test_rst_n (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (port_rst_n[3])
  );

  reset_sync u_txb_reset (
    .clk        (clk_half),
    .rst_n      (port_core_rst_n[4]),
    .test_rst_n (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (port_rst_n[4])
  );

  reset_sync u_host_out_reset (
    .clk        (clk_host),
    .rst_n      (port_core_rst_n[5]),
    .test_rst_n (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (port_rst_n[5])
  );

endmodule
