// Checks that a crossing FIFO word is stable around the edge that reads it.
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

  // The transmit FIFOs' word paths are bounded without clock latency and
  // have no hold check, so a word must be written at least two read clock
  // edges before the edge that reads it, and not again until two write clock
  // edges after that read. Edges are counted rather than timed because the
  // receive clocks may stop.
  localparam int ADDR_W = $clog2(DEPTH);

  longint wr_edges = 0;
  longint rd_edges = 0;
  longint written_at [DEPTH];                 // rd_edges when the word was written
  longint taken_at [DEPTH];                   // wr_edges when the word was read
  bit taken [DEPTH];

  initial begin
    for (int i = 0; i < DEPTH; i++) begin
      written_at[i] = -100;
      taken_at[i] = -100;
      taken[i] = 0;
    end
  end

  // WRITES
  always @(posedge wr_clk) begin
    wr_edges++;
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_write[i]) begin
        if (taken[i] && wr_edges - taken_at[i] < 2) begin
          $display("BENCH FAIL %t %m: entry %0d written %0d write clock edges after its read", $realtime, i,
                   wr_edges - taken_at[i]);
        end
        written_at[i] = rd_edges;
        taken[i] = 0;
      end
    end
  end

  // READS
  always @(posedge rd_clk) begin
    rd_edges++;
    if (rd_rst_n && rd_pop && rd_valid) begin
      if (rd_edges - written_at[rd_bin[ADDR_W-1:0]] < 2) begin
        $display("BENCH FAIL %t %m: entry %0d read %0d read clock edges after its write", $realtime,
                 rd_bin[ADDR_W-1:0], rd_edges - written_at[rd_bin[ADDR_W-1:0]]);
      end
      taken_at[rd_bin[ADDR_W-1:0]] = wr_edges;
      taken[rd_bin[ADDR_W-1:0]] = 1;
    end
  end

endmodule
