// Receive port that assembles nibbles into words, checks the CRC-32 and parses the header.
module rx_port
  import lb_pkg::*;
(
  input  logic clk,
  input  logic core_rst_n,                    // core side of the crossing FIFO
  input  logic scan_en,

  // RECEIVE PINS
  input  logic rx_clk,
  input  logic rx_rst_n,
  input  logic [3:0] rx_data,
  input  logic rx_valid,
  input  logic rx_start,

  // CROSSING FIFO, CORE SIDE
  output logic fifo_valid,
  output ing_entry_t fifo_data,
  input  logic fifo_pop
);

  // CAPTURE
  logic [3:0] capture_data;
  logic capture_valid;
  logic capture_start;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      capture_data <= '0;
      capture_valid <= 1'b0;
      capture_start <= 1'b0;
    end else begin
      capture_data <= rx_data;
      capture_valid <= rx_valid;
      capture_start <= rx_start;
    end
  end

  // NIBBLES TO BYTES
  // A start nibble is passed on by itself, so a frame is opened, and a frame
  // in progress is cut, even when no byte of the new frame is completed.
  logic [3:0] high_nibble;
  logic have_high;
  logic frame_open;
  logic byte_valid;
  logic [7:0] byte_data;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      high_nibble <= '0;
      have_high <= 1'b0;
      frame_open <= 1'b0;
      byte_valid <= 1'b0;
      byte_data <= '0;
    end else begin
      frame_open <= capture_valid && capture_start;
      byte_valid <= capture_valid && !capture_start && have_high;
      if (capture_valid) begin
        if (capture_start || !have_high) begin
          high_nibble <= capture_data;
          have_high <= 1'b1;
        end else begin
          byte_data <= {high_nibble, capture_data};
          have_high <= 1'b0;
        end
      end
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

  logic accept;
  logic cut;
  logic [31:0] crc_out;
  logic [3:0][7:0] word_next;
  logic [10:0] length_now;
  logic length_bad_now;
  logic is_data_byte;
  logic word_done;
  logic last_byte;

  assign accept = byte_valid && in_frame;
  assign cut = frame_open && in_frame;

  crc32_next #(
    .BITS (8)
  ) u_crc (
    .crc      (crc),
    .data     (byte_data),
    .crc_next (crc_out)
  );

  // Select whole bytes rather than an indexed part select of bits. Yosys reads
  // the part select as a shift by a negative offset, which Verilator then gets
  // wrong in the Verilog that Yosys writes.
  always_comb begin
    word_next = word;
    word_next[~byte_count[1:0]] = byte_data;
  end

  // A PLCW frame needs its two data bytes, so protocol frames must have FL of at least 6.
  assign length_now = {length_high, byte_data};
  assign length_bad_now = length_now[10] || (length_now < 11'd5) || (pdu && length_now < 11'd6);
  assign is_data_byte = (byte_count == 12'd3) ? !length_bad_now : (!length_bad && byte_count >= 12'd4 && byte_count <= {1'b0, frame_length});
  assign word_done = is_data_byte && (byte_count[1:0] == 2'd3 || byte_count == {1'b0, frame_length});
  assign last_byte = (byte_count >= 12'd4) && (byte_count == {1'b0, frame_length} + 12'd4);

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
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
    end else if (frame_open) begin
      in_frame <= 1'b1;
      byte_count <= '0;
      crc <= '0;
    end else if (accept) begin
      in_frame <= !last_byte;
      byte_count <= byte_count + 1'b1;
      crc <= crc_out;
      word <= word_next;
      case (byte_count)
        12'd0: begin
          qos <= byte_data[5];
          pdu <= byte_data[4];
          scid[9:8] <= byte_data[1:0];
        end
        12'd1: scid[7:0] <= byte_data;
        12'd2: length_high <= byte_data[2:0];
        12'd3: begin
          frame_length <= length_now;
          length_bad <= length_bad_now;
        end
        12'd4: sequence_number <= byte_data;
        default: ;
      endcase
    end
  end

  // ENTRY TO THE FIFO
  frame_end_t frame_end;
  logic entry_write;
  ing_entry_t entry;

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
    .wr_clk   (rx_clk),
    .wr_rst_n (rx_rst_n),
    .wr_en    (entry_write),
    .wr_data  (entry),
    .wr_free  (),
    .rd_clk   (clk),
    .rd_rst_n (core_rst_n),
    .rd_pop   (fifo_pop),
    .rd_valid (fifo_valid),
    .rd_data  (fifo_data)
  );

endmodule
