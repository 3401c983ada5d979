// Host input port that assembles bytes into words, checks the CRC-32 and drives host_fwd_ready.
module host_in_port
  import lb_pkg::*;
(
  input  logic clk,
  input  logic core_rst_n,                    // core side of the crossing FIFO
  input  logic scan_en,
  input  logic host_room,                     // free pages above HOST_RESERVE, core domain

  // HOST PINS
  input  logic host_clk,
  input  logic host_rst_n,
  input  logic [7:0] host_fwd_data,
  input  logic host_fwd_valid,
  input  logic host_fwd_start,
  output logic host_fwd_ready,

  // CROSSING FIFO, CORE SIDE
  output logic fifo_valid,
  output ing_entry_t fifo_data,
  input  logic fifo_pop
);

  // CAPTURE
  logic [7:0] capture_data;
  logic capture_valid;
  logic capture_start;
  logic ready_seen;                           // host_fwd_ready as the host saw it with the captured byte

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      capture_data <= '0;
      capture_valid <= 1'b0;
      capture_start <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      capture_data <= host_fwd_data;
      capture_valid <= host_fwd_valid;
      capture_start <= host_fwd_start;
      ready_seen <= host_fwd_ready;
    end
  end

  // FRAME STATE
  logic in_frame;
  logic [11:0] byte_count;                    // bytes of the frame so far, CRC included
  logic qos;
  logic pdu;
  logic [9:0] scid;
  logic [2:0] length_high;
  logic [10:0] frame_length;                  // FL, bytes before the CRC less one
  logic length_bad;
  logic [7:0] sequence_number;
  logic [31:0] crc;
  logic [31:0] word;

  logic byte_valid;
  logic accept;
  logic cut;
  logic [11:0] index;
  logic [31:0] crc_in;
  logic [31:0] crc_out;
  logic [3:0][7:0] word_next;
  logic [10:0] length_now;
  logic length_bad_now;
  logic is_data_byte;
  logic word_done;
  logic last_byte;

  assign byte_valid = capture_valid && ready_seen;
  assign accept = byte_valid && (capture_start || in_frame);
  assign cut = byte_valid && capture_start && in_frame;
  assign index = capture_start ? 12'd0 : byte_count;
  assign crc_in = capture_start ? '0 : crc;

  crc32_next #(
    .BITS (8)
  ) u_crc (
    .crc      (crc_in),
    .data     (capture_data),
    .crc_next (crc_out)
  );

  // Select whole bytes rather than an indexed part select of bits. Yosys reads
  // the part select as a shift by a negative offset, which Verilator then gets
  // wrong in the Verilog that Yosys writes.
  always_comb begin
    word_next = word;
    word_next[~index[1:0]] = capture_data;
  end

  assign length_now = {length_high, capture_data};
  assign length_bad_now = length_now[10] || (length_now < 11'd5);
  assign is_data_byte = (index == 12'd3) ? !length_bad_now : (!length_bad && index >= 12'd4 && index <= {1'b0, frame_length});
  assign word_done = is_data_byte && (index[1:0] == 2'd3 || index == {1'b0, frame_length});
  assign last_byte = (index >= 12'd4) && (index == {1'b0, frame_length} + 12'd4);

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      in_frame <= 1'b0;
      byte_count <= '0;
      qos <= 1'b0;
      pdu <= 1'b0;
      scid <= '0;
      length_high <= '0;
      frame_length <= '0;
      length_bad <= 1'b0;
      sequence_number <= '0;
      crc <= '0;
      word <= '0;
    end else if (accept) begin
      in_frame <= !last_byte;
      byte_count <= index + 1'b1;
      crc <= crc_out;
      word <= word_next;
      case (index)
        12'd0: begin
          qos <= capture_data[5];
          pdu <= capture_data[4];
          scid[9:8] <= capture_data[1:0];
        end
        12'd1: scid[7:0] <= capture_data;
        12'd2: length_high <= capture_data[2:0];
        12'd3: begin
          frame_length <= length_now;
          length_bad <= length_bad_now;
        end
        12'd4: sequence_number <= capture_data;
        default: ;
      endcase
    end
  end

  // ENTRY TO THE FIFO
  frame_end_t frame_end;
  logic entry_write;
  ing_entry_t entry;
  logic [3:0] fifo_free;

  always_comb begin
    frame_end.qos = qos;
    frame_end.pdu = pdu;
    frame_end.seq = sequence_number;
    frame_end.scid = scid;
    frame_end.len_m1 = frame_length[9:0];
    if (cut || length_bad) begin
      frame_end.status = STATUS_LENGTH;
    end else if (crc_out != '0) begin
      frame_end.status = STATUS_CRC;
    end else begin
      frame_end.status = STATUS_OK;
    end
  end

  assign entry_write = cut || (accept && (word_done || last_byte));
  assign entry.is_end = cut || last_byte;
  assign entry.data = (cut || last_byte) ? frame_end : word_next;

  crossing_fifo #(
    .WIDTH ($bits(ing_entry_t)),
    .DEPTH (8)
  ) u_fifo (
    .scan_en  (scan_en),
    .wr_clk   (host_clk),
    .wr_rst_n (host_rst_n),
    .wr_en    (entry_write),
    .wr_data  (entry),
    .wr_free  (fifo_free),
    .rd_clk   (clk),
    .rd_rst_n (core_rst_n),
    .rd_pop   (fifo_pop),
    .rd_valid (fifo_valid),
    .rd_data  (fifo_data)
  );

  // BUFFER RESERVE
  logic buffer_open;
  logic buffer_open_host;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      buffer_open <= 1'b0;
    end else begin
      buffer_open <= host_room;
    end
  end

  sync_cell u_open_sync (
    .clk   (host_clk),
    .rst_n (host_rst_n),
    .d     (buffer_open),
    .q     (buffer_open_host)
  );

  // READY
  // Three free entries are needed, because two bytes taken earlier and the
  // byte taken under this ready can each still write one.
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      host_fwd_ready <= 1'b0;
    end else begin
      host_fwd_ready <= (fifo_free >= 4'd3) && buffer_open_host;
    end
  end

endmodule
