// Host output port that sends words as bytes with a regenerated CRC-32 under valid and ready.
module host_out_port
  import lb_pkg::*;
(
  input  logic clk,
  input  logic core_rst_n,                    // core side of the crossing FIFO
  input  logic scan_en,

  // CROSSING FIFO, CORE SIDE
  input  logic fifo_write,
  input  egr_entry_t fifo_data,
  output logic [3:0] fifo_free,
  output logic port_ready,                    // port out of reset

  // HOST PINS
  input  logic host_clk,
  input  logic host_rst_n,
  input  logic host_ret_ready,
  output logic [7:0] host_ret_data,
  output logic host_ret_valid,
  output logic host_ret_start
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
    .rd_clk   (host_clk),
    .rd_rst_n (host_rst_n),
    .rd_pop   (entry_pop),
    .rd_valid (entry_valid),
    .rd_data  (entry)
  );

  // PORT READY
  logic running;

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  sync_cell u_running_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (running),
    .q     (port_ready)
  );

  // HOLD REGISTER
  logic hold_valid;
  egr_entry_t hold;
  logic hold_take;

  assign entry_pop = entry_valid && (!hold_valid || hold_take);

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      hold_valid <= 1'b0;
      hold <= '0;
    end else if (entry_pop) begin
      hold_valid <= 1'b1;
      hold <= entry;
    end else if (hold_take) begin
      hold_valid <= 1'b0;
    end
  end

  // BYTE RING
  // The ready pin is read only by the output registers below. Everything else
  // learns a byte's transfer one cycle later from ready_seen, so the ring
  // holds the bytes that may still be needed meanwhile.
  logic [3:0][8:0] ring;                      // start flag and byte
  logic [2:0] ring_write;
  logic [2:0] ring_read;
  logic [2:0] read_now;
  logic ready_seen;
  logic valid_seen;
  logic available_seen;
  logic moved;
  logic available;
  logic ring_space;
  logic [8:0] candidate;

  assign moved = (ready_seen || !valid_seen) && available_seen;
  assign read_now = ring_read + {2'b00, moved};
  assign available = (ring_write != read_now);
  assign ring_space = (ring_write - read_now) != 3'd4;
  assign candidate = ring[read_now[1:0]];

  // SERIALIZER
  logic [31:0] shift;                         // data word, then the CRC
  logic [2:0] bytes_left;
  logic word_last;
  logic sending_crc;
  logic in_frame;
  logic first;
  logic [31:0] crc;

  logic emit;
  logic [7:0] current_byte;
  logic word_end;
  logic data_end;
  logic frame_end;
  logic need_word;
  logic start_frame;
  logic [31:0] crc_next;

  assign emit = ring_space && (bytes_left != 3'd0);
  assign current_byte = shift[31:24];
  assign word_end = emit && (bytes_left == 3'd1);
  assign data_end = word_end && !sending_crc && word_last;
  assign frame_end = word_end && sending_crc;
  assign need_word = in_frame && !sending_crc && ((word_end && !word_last) || (bytes_left == 3'd0));
  assign start_frame = !in_frame || frame_end;
  assign hold_take = hold_valid && (need_word || start_frame);

  crc32_next #(
    .BITS (8)
  ) u_crc (
    .crc      (crc),
    .data     (current_byte),
    .crc_next (crc_next)
  );

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      shift <= '0;
      bytes_left <= '0;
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
        bytes_left <= hold.last ? {1'b0, hold.bytes_m1} + 3'd1 : 3'd4;
        word_last <= hold.last;
        if (start_frame) begin
          in_frame <= 1'b1;
          sending_crc <= 1'b0;
          first <= 1'b1;
          crc <= '0;
        end
      end else if (data_end) begin
        shift <= crc_next;
        bytes_left <= 3'd4;
        sending_crc <= 1'b1;
      end else if (emit) begin
        shift <= shift << 8;
        bytes_left <= bytes_left - 1'b1;
        if (frame_end) begin
          in_frame <= 1'b0;
          sending_crc <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      ring <= '0;
      ring_write <= '0;
      ring_read <= '0;
      ready_seen <= 1'b0;
      valid_seen <= 1'b0;
      available_seen <= 1'b0;
    end else begin
      if (emit) begin
        ring[ring_write[1:0]] <= {first, current_byte};
        ring_write <= ring_write + 1'b1;
      end
      ring_read <= read_now;
      ready_seen <= host_ret_ready;
      valid_seen <= host_ret_valid;
      available_seen <= available;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      host_ret_data <= '0;
      host_ret_valid <= 1'b0;
      host_ret_start <= 1'b0;
    end else if (host_ret_ready || !host_ret_valid) begin
      host_ret_data <= available ? candidate[7:0] : 8'd0;
      host_ret_valid <= available;
      host_ret_start <= available && candidate[8];
    end
  end

endmodule
