// Checks that a transmit FIFO word is stable around the clk_half edge that reads it.
module lb_fifo_word_check #(
  parameter int DEPTH = 8
) (
  input logic wr_clk,
  input logic rd_clk,
  input logic rd_rst_n,
  input logic [DEPTH-1:0] entry_write,
  input logic rd_pop,
  input logic rd_valid,
  input logic [$clog2(DEPTH):0] rd_bin
);

  // The constraints bound the word paths without clock latency and check no
  // hold on them, so a word must be written at least two wr_clk cycles before
  // the read edge and not again until two cycles after it.
  localparam int ADDR_W = $clog2(DEPTH);

  realtime period = 0;
  realtime last_edge = 0;
  realtime written [DEPTH];
  realtime taken [DEPTH];
  bit ever_taken [DEPTH];

  initial begin
    for (int i = 0; i < DEPTH; i++) begin
      written[i] = -1.0e9;
      taken[i] = -1.0e9;
      ever_taken[i] = 0;
    end
  end

  // WRITES
  always @(posedge wr_clk) begin
    if (last_edge > 0) begin
      period = $realtime - last_edge;
    end
    last_edge = $realtime;
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_write[i]) begin
        if (ever_taken[i] && $realtime - taken[i] < 1.5 * period) begin
          $display("BENCH FAIL %t %m: entry %0d written %0t after its read", $realtime, i, $realtime - taken[i]);
        end
        written[i] = $realtime;
      end
    end
  end

  // READS
  always @(posedge rd_clk) begin
    if (rd_rst_n && rd_pop && rd_valid) begin
      if ($realtime - written[rd_bin[ADDR_W-1:0]] < 1.5 * period) begin
        $display("BENCH FAIL %t %m: entry %0d read %0t after its write", $realtime, rd_bin[ADDR_W-1:0],
                 $realtime - written[rd_bin[ADDR_W-1:0]]);
      end
      taken[rd_bin[ADDR_W-1:0]] = $realtime;
      ever_taken[rd_bin[ADDR_W-1:0]] = 1;
    end
  end

endmodule
