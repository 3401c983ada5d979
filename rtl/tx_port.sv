// Transmit port that sends words as nibbles with a regenerated CRC-32 while the radio is ready.
module tx_port
  import lb_pkg::*;
(
  input  logic clk,
  input  logic core_rst_n,                    // core side of the crossing FIFO
  input  logic scan_en,

  // CROSSING FIFO, CORE SIDE
  input  logic fifo_write,
  input  egr_entry_t fifo_data,
  output logic [3:0] fifo_free,
  output logic port_ready,                    // radio ready and port out of reset, clk_half register
  output logic port_end,                      // toggles as a frame's last nibble is registered, clk_half register

  // TRANSMIT PINS
  input  logic half_clk,
  input  logic half_rst_n,
  input  logic tx_ready,                      // asynchronous
  output logic [3:0] tx_data,
  output logic tx_valid,
  output logic tx_start
);

  // CROSSING FIFO
  logic entry_valid;
  egr_entry_t entry;
  logic entry_pop;

  crossing_fifo #(
    .WIDTH ($bits(egr_entry_t)),
    .DEPTH (8)
  ) u_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk),
    .wr_rst_n (core_rst_n),
    .wr_en    (fifo_write),
    .wr_data  (fifo_data),
    .wr_free  (fifo_free),
    .rd_clk   (half_clk),
    .rd_rst_n (half_rst_n),
    .rd_pop   (entry_pop),
    .rd_valid (entry_valid),
    .rd_data  (entry)
  );

  // RADIO READY
  // clk_half is generated from clk, so the core reads this register directly.
  logic radio_ready;

  sync_cell u_ready_sync (
    .clk   (half_clk),
    .rst_n (half_rst_n),
    .d     (tx_ready),
    .q     (radio_ready)
  );

  assign port_ready = radio_ready;

  // HOLD REGISTER
  logic hold_valid;
  egr_entry_t hold;
  logic hold_take;

  assign entry_pop = entry_valid && (!hold_valid || hold_take);

  always_ff @(posedge half_clk or negedge half_rst_n) begin
    if (!half_rst_n) begin
      hold_valid <= 1'b0;
      hold <= '0;
    end else if (entry_pop) begin
      hold_valid <= 1'b1;
      hold <= entry;
    end else if (hold_take) begin
      hold_valid <= 1'b0;
    end
  end

  // SERIALIZER
  // The first word of a frame is loaded as soon as the previous frame ends,
  // and its first nibble leaves only while the synchronized ready is high.
  // A frame thus starts at most one clk_half cycle after the synchronizer
  // shows ready, and frames follow with no idle nibble.
  logic [31:0] shift;                         // data word, then the CRC
  logic [3:0] nibbles_left;
  logic word_last;
  logic sending_crc;
  logic in_frame;
  logic first;                                // the next nibble starts the frame
  logic [31:0] crc;

  logic emit;
  logic [3:0] nibble;
  logic word_end;
  logic data_end;
  logic frame_end;
  logic need_word;
  logic start_frame;
  logic [31:0] crc_next;
  logic [3:0] hold_nibbles;

  assign emit = (nibbles_left != 4'd0) && (!first || radio_ready);
  assign nibble = shift[31:28];
  assign word_end = emit && (nibbles_left == 4'd1);
  assign data_end = word_end && !sending_crc && word_last;
  assign frame_end = word_end && sending_crc;
  assign need_word = in_frame && !sending_crc && ((word_end && !word_last) || (nibbles_left == 4'd0));
  assign start_frame = !in_frame || frame_end;
  assign hold_take = hold_valid && (need_word || start_frame);
  assign hold_nibbles = hold.last ? {{1'b0, hold.bytes_m1} + 3'd1, 1'b0} : 4'd8;

  crc32_next #(
    .BITS (4)
  ) u_crc (
    .crc      (crc),
    .data     (nibble),
    .crc_next (crc_next)
  );

  always_ff @(posedge half_clk or negedge half_rst_n) begin
    if (!half_rst_n) begin
      shift <= '0;
      nibbles_left <= '0;
      word_last <= 1'b0;
      sending_crc <= 1'b0;
      in_frame <= 1'b0;
      first <= 1'b0;
      crc <= '0;
    end else begin
      if (emit) begin
        first <= 1'b0;
      end
      if (emit && !sending_crc) begin
        crc <= crc_next;
      end

      if (hold_take) begin
        shift <= hold.data;
        nibbles_left <= hold_nibbles;
        word_last <= hold.last;
        if (start_frame) begin
          in_frame <= 1'b1;
          sending_crc <= 1'b0;
          first <= 1'b1;
          crc <= '0;
        end
      end else if (data_end) begin
        shift <= crc_next;
        nibbles_left <= 4'd8;
        sending_crc <= 1'b1;
      end else if (emit) begin
        shift <= shift << 4;
        nibbles_left <= nibbles_left - 1'b1;
        if (frame_end) begin
          in_frame <= 1'b0;
          sending_crc <= 1'b0;
        end
      end
    end
  end

  // FRAME END
  always_ff @(posedge half_clk or negedge half_rst_n) begin
    if (!half_rst_n) begin
      port_end <= 1'b0;
    end else if (frame_end) begin
      port_end <= !port_end;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge half_clk or negedge half_rst_n) begin
    if (!half_rst_n) begin
      tx_data <= '0;
      tx_valid <= 1'b0;
      tx_start <= 1'b0;
    end else begin
      tx_data <= emit ? nibble : 4'd0;
      tx_valid <= emit;
      tx_start <= emit && first;
    end
  end

endmodule
