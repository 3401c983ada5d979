// Walks a granted frame's pages, reads the banks and fills one egress crossing FIFO.
module egress_stream
  import lb_pkg::*;
#(
  parameter int STREAM = STREAM_A
) (
  input  logic clk,
  input  logic rst_n,
  input  logic soft_reset,                    // port soft reset: cut the frame off, hold idle
  input  logic port_clear,                    // the soft reset also clears the port and its FIFO

  // GRANT
  output logic take_ready,                    // a grant is accepted in this cycle
  input  logic grant_valid,
  input  logic [PAGE_W-1:0] grant_first,

  // DESCRIPTOR AND LINK READ
  output logic desc_rd_req,
  output logic [PAGE_W-1:0] desc_rd_page,
  input  logic desc_rd_ack,
  input  logic desc_rd_valid,
  input  descriptor_t desc_rd_data,
  output logic link_rd_req,
  output logic [PAGE_W-1:0] link_rd_page,
  input  logic link_rd_ack,
  input  logic link_rd_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  link_entry_t link_rd_data,           // only page_next is used
  /* verilator lint_on UNUSEDSIGNAL */

  // BANK READ
  output logic rd_req,
  output logic [BANK_W-1:0] rd_bank,
  output logic [BANK_ADDR_W-1:0] rd_addr,
  input  logic rd_grant,
  input  logic rd_valid,
  input  logic [31:0] rd_data,

  // FRAME DONE
  output logic done_valid,
  output logic [PAGE_W-1:0] done_first,

  // CUT REPORT, transmit streams only
  output logic cut_valid,                     // a sequence-controlled forward frame was cut
  output logic [SESSION_W-1:0] cut_session,
  input  logic port_end,                      // toggles as a frame's last nibble leaves the pins

  // CROSSING FIFO
  output logic fifo_write,
  output egr_entry_t fifo_data,
  input  logic [3:0] fifo_free,               // free entries, counted before this cycle's write
  input  logic port_ready                     // the port can start frames (radio ready, out of reset)
);

  localparam int OFFSET_W = $clog2(WORDS_PER_PAGE);
  localparam int WORD_W = $clog2(MAX_FRAME_BYTES / 4);
  localparam int INDEX_W = $clog2(MAX_FRAME_BYTES / (4 * WORDS_PER_PAGE));
  localparam int READ_LATENCY = 3;            // rd_grant to rd_valid

  // FRAME BEING READ
  logic frame_active_q;
  logic frame_cut_q;
  logic [PAGE_W-1:0] frame_first_q;
  logic [PAGE_W-1:0] page_q;
  logic [INDEX_W-1:0] page_index_q;
  logic [PAGE_W-1:0] next_page_q;
  logic next_known_q;
  logic [WORD_W-1:0] word_q;                  // next word to request
  descriptor_t desc_q;
  logic desc_known_q;
  logic desc_req_q;
  logic link_req_q;
  logic link_wait_q;

  // READ REQUEST AND RETURN TAGS
  logic rd_last_q;
  logic [1:0] rd_bytes_q;
  logic [READ_LATENCY-1:0] tag_last_q;
  logic [READ_LATENCY-1:0][1:0] tag_bytes_q;
  logic [3:0] inflight_q;                     // requested reads not yet at the FIFO
  logic output_stage_q;

  // FRAME AWAITING ITS LAST READ
  logic ret_valid_q;
  logic ret_cut_q;
  logic done_cut;
  descriptor_t done_desc;

  // NEXT STATE TERMS
  descriptor_t desc_now;
  logic desc_known_now;
  logic [WORD_W-1:0] last_word;
  logic is_last;
  logic new_page;
  logic [PAGE_W-1:0] load_page;
  logic read_slot;
  logic fifo_room;
  logic ret_free;
  logic load;
  logic load_first;
  logic handoff;
  logic cut_handoff;
  logic link_want;

  // DESCRIPTOR BYPASS
  assign desc_now = desc_rd_valid ? desc_rd_data : desc_q;
  assign desc_known_now = desc_known_q || desc_rd_valid;
  assign last_word = desc_now.len_m1[9:2];
  assign is_last = desc_known_now && (word_q == last_word);

  // READ REQUESTS
  // Word 0 is read from the granted page at once. Later words wait for the
  // descriptor, so that no read passes the frame's end.
  assign read_slot = !rd_req || rd_grant;
  assign fifo_room = inflight_q < fifo_free;
  assign ret_free = !ret_valid_q || done_valid;
  assign new_page = (word_q[OFFSET_W-1:0] == '0) && (word_q != '0);
  assign load_page = new_page ? next_page_q : page_q;

  assign load_first = grant_valid && !soft_reset && read_slot && fifo_room;
  assign load = frame_active_q && !frame_cut_q && !soft_reset && read_slot && fifo_room
             && ((word_q == '0) || desc_known_now)
             && (!new_page || next_known_q)
             && (!is_last || ret_free);
  assign handoff = load && is_last;
  assign cut_handoff = frame_active_q && frame_cut_q && desc_known_q && !link_req_q && !link_wait_q && ret_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active_q <= 1'b0;
      frame_cut_q <= 1'b0;
      word_q <= '0;
      page_index_q <= '0;
      next_known_q <= 1'b0;
    end else if (grant_valid) begin
      frame_active_q <= 1'b1;
      frame_cut_q <= soft_reset;
      word_q <= load_first ? WORD_W'(1) : '0;
      page_index_q <= '0;
      next_known_q <= 1'b0;
    end else begin
      if (handoff || cut_handoff) begin
        frame_active_q <= 1'b0;
      end
      if (soft_reset && frame_active_q) begin
        frame_cut_q <= 1'b1;
      end
      if (load) begin
        word_q <= word_q + 1'b1;
      end
      if (load && new_page) begin
        page_index_q <= page_index_q + 1'b1;
        next_known_q <= 1'b0;
      end else if (link_rd_valid) begin
        next_known_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      frame_first_q <= grant_first;
      page_q <= grant_first;
    end else if (load && new_page) begin
      page_q <= next_page_q;
    end
    if (link_rd_valid) begin
      next_page_q <= link_rd_data.page_next;
    end
    if (desc_rd_valid) begin
      desc_q <= desc_rd_data;
    end
  end

  // READ REQUEST REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req <= 1'b0;
    end else if (load_first || load) begin
      rd_req <= 1'b1;
    end else if (rd_grant) begin
      rd_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_first) begin
      rd_bank <= grant_first[BANK_W-1:0];
      rd_addr <= {grant_first[PAGE_W-1:BANK_W], OFFSET_W'(0)};
      rd_last_q <= 1'b0;
      rd_bytes_q <= 2'd3;
    end else if (load) begin
      rd_bank <= load_page[BANK_W-1:0];
      rd_addr <= {load_page[PAGE_W-1:BANK_W], word_q[OFFSET_W-1:0]};
      rd_last_q <= is_last;
      rd_bytes_q <= is_last ? desc_now.len_m1[1:0] : 2'd3;
    end
  end

  // DESCRIPTOR READ
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_req_q <= 1'b0;
      desc_known_q <= 1'b0;
    end else begin
      if (grant_valid) begin
        desc_req_q <= 1'b1;
      end else if (desc_rd_ack) begin
        desc_req_q <= 1'b0;
      end
      if (grant_valid) begin
        desc_known_q <= 1'b0;
      end else if (desc_rd_valid) begin
        desc_known_q <= 1'b1;
      end
    end
  end

  assign desc_rd_req = desc_req_q;
  assign desc_rd_page = frame_first_q;

  // LINK READ
  // The next page is fetched while the current one is read, so a page change
  // never waits on the link table.
  assign link_want = frame_active_q && !frame_cut_q && desc_known_q && !next_known_q && !link_req_q && !link_wait_q
                  && (page_index_q < desc_q.len_m1[9:6]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_req_q <= 1'b0;
      link_wait_q <= 1'b0;
    end else begin
      if (link_want) begin
        link_req_q <= 1'b1;
      end else if (link_rd_ack) begin
        link_req_q <= 1'b0;
      end
      if (link_rd_req && link_rd_ack) begin
        link_wait_q <= 1'b1;
      end else if (link_rd_valid) begin
        link_wait_q <= 1'b0;
      end
    end
  end

  assign link_rd_req = link_req_q;
  assign link_rd_page = page_q;

  // RETURN TAGS
  always_ff @(posedge clk) begin
    tag_last_q <= {tag_last_q[READ_LATENCY-2:0], rd_last_q};
    tag_bytes_q <= {tag_bytes_q[READ_LATENCY-2:0], rd_bytes_q};
  end

  // READS IN FLIGHT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight_q <= '0;
      output_stage_q <= 1'b0;
    end else begin
      inflight_q <= inflight_q + 4'(load_first || load) - 4'(output_stage_q);
      output_stage_q <= rd_valid;
    end
  end

  // FIFO WRITE
  // Words that come back during a soft reset are dropped, since the port
  // clears its FIFO.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 1'b0;
    end else begin
      fifo_write <= rd_valid && !soft_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      fifo_data.last <= tag_last_q[READ_LATENCY-1];
      fifo_data.bytes_m1 <= tag_bytes_q[READ_LATENCY-1];
      fifo_data.data <= rd_data;
    end
  end

  // FRAME DONE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_valid_q <= 1'b0;
      ret_cut_q <= 1'b0;
      done_valid <= 1'b0;
      done_cut <= 1'b0;
    end else begin
      if (handoff || cut_handoff) begin
        ret_valid_q <= 1'b1;
        ret_cut_q <= cut_handoff;
      end else if (done_valid) begin
        ret_valid_q <= 1'b0;
        ret_cut_q <= 1'b0;
      end
      if (rd_valid && tag_last_q[READ_LATENCY-1]) begin
        done_valid <= 1'b1;
        done_cut <= soft_reset;
      end else if (ret_valid_q && ret_cut_q && inflight_q == '0 && !done_valid) begin
        done_valid <= 1'b1;
        done_cut <= 1'b1;
      end else begin
        done_valid <= 1'b0;
        done_cut <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (handoff || cut_handoff) begin
      done_first <= frame_first_q;
      done_desc <= desc_now;
    end
  end

  // FRAMES IN THE PORT
  // A frame is listed from its last bank read until its last nibble has left
  // the pins. A transmit reset clears the FIFO and the port, so every
  // sequence-controlled frame still listed then is cut, wherever its words
  // are, and its session is reported once a cycle.
  if (STREAM != STREAM_HOST) begin : g_port_list
    localparam int LIST_DEPTH = 8;            // at most six frames fit in the FIFO, hold and shift registers
    localparam int LIST_W = $clog2(LIST_DEPTH);

    logic [LIST_DEPTH-1:0] list_seq_q;
    logic [LIST_DEPTH-1:0][SESSION_W-1:0] list_session_q;
    logic [LIST_W-1:0] head_q;
    logic [LIST_W-1:0] tail_q;
    logic [LIST_W:0] count_q;
    logic end_sync_q;                         // clk_half register read directly, as port_ready is
    logic end_seen_q;
    logic push;
    logic pop;
    logic left_pins;
    logic drain;
    logic done_cut_seq;

    assign done_cut_seq = done_valid && done_cut && (done_desc.dir == DIR_FWD) && (done_desc.cls == CLASS_SEQ);
    assign push = done_valid && !done_cut;
    assign left_pins = !port_clear && (end_sync_q != end_seen_q);
    assign drain = port_clear && (count_q != '0) && !done_cut_seq;
    assign pop = left_pins || drain;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_q <= '0;
        tail_q <= '0;
        count_q <= '0;
        end_sync_q <= 1'b0;
        end_seen_q <= 1'b0;
      end else begin
        end_sync_q <= port_end;
        if (port_clear || left_pins) begin
          end_seen_q <= end_sync_q;
        end
        if (push) begin
          tail_q <= tail_q + 1'b1;
        end
        if (pop) begin
          head_q <= head_q + 1'b1;
        end
        count_q <= count_q + (LIST_W + 1)'(push) - (LIST_W + 1)'(pop);
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        list_seq_q[tail_q] <= (done_desc.dir == DIR_FWD) && (done_desc.cls == CLASS_SEQ);
        list_session_q[tail_q] <= done_desc.session[SESSION_W-1:0];
      end
    end

    assign cut_valid = done_cut_seq || (drain && list_seq_q[head_q]);
    assign cut_session = done_cut_seq ? done_desc.session[SESSION_W-1:0] : list_session_q[head_q];
  end else begin : g_no_port_list
    assign cut_valid = 1'b0;
    assign cut_session = '0;
  end

  // GRANT ACCEPTANCE
  // A grant decided on take_ready in one cycle arrives in the next, so
  // take_ready drops while a grant is present to avoid a second one. It also
  // waits for the previous frame's last read to be granted, so that a grant's
  // first read can go out at once and the grant-to-first-word bound holds.
  assign take_ready = !frame_active_q && !rd_req && !(ret_valid_q && ret_cut_q) && port_ready && !soft_reset && !grant_valid;

endmodule
