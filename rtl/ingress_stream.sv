// Moves one ingress port's frames from its crossing FIFO into buffer pages and onto a queue.
module ingress_stream
  import lb_pkg::*;
#(
  parameter int STREAM = STREAM_A
) (
  input  logic clk,
  input  logic rst_n,
  input  logic soft_reset,                    // port soft reset: drop the frame in flight, hold idle

  // CROSSING FIFO
  input  logic fifo_valid,
  input  ing_entry_t fifo_data,
  output logic fifo_pop,

  // PAGE ALLOCATION AND FREE
  output logic alloc_req,
  input  logic alloc_grant,
  input  logic [PAGE_W-1:0] alloc_page,
  output logic writing_valid,                 // a page of this stream is open
  output logic [BANK_W-1:0] writing_bank,
  output logic free_req,
  output logic [PAGE_W-1:0] free_page,
  input  logic free_grant,
  input  logic [8:0] free_pages,              // pages on the free list
  input  logic host_room,                     // free_pages is above the host reserve

  // BANK WRITE
  output logic wr_req,
  output logic [BANK_W-1:0] wr_bank,
  output logic [BANK_ADDR_W-1:0] wr_addr,
  output logic [31:0] wr_data,
  input  logic wr_grant,

  // LINK WRITE
  output logic link_wr_req,
  output logic [PAGE_W-1:0] link_wr_page,
  output logic [PAGE_W-1:0] link_wr_next,
  input  logic link_wr_ack,

  // ENQUEUE
  output logic enq_req,
  output logic [QUEUE_W-1:0] enq_queue,       // {class, session}
  output logic [PAGE_W-1:0] enq_first,
  output logic [PAGE_W-1:0] enq_last,
  output descriptor_t enq_desc,
  input  logic enq_ack,

  // SESSION TABLE
  input  logic [NUM_SESSIONS-1:0] sess_valid,
  input  logic [NUM_SESSIONS-1:0][9:0] sess_scid,
  input  logic [NUM_SESSIONS-1:0][8:0] fwd_pages,     // forward pages held per session
  input  logic [8:0] fwd_quota,
  input  logic [NUM_SESSIONS-1:0][7:0] expect_seq,    // next sequence-controlled forward number
  output logic seq_accept,                    // a sequence-controlled forward frame was queued
  output logic [SESSION_W-1:0] seq_session,

  // PLCW REPORT
  output logic plcw_valid,
  output logic [SESSION_W-1:0] plcw_session,
  output logic plcw_retransmit,
  output logic [7:0] plcw_report,
  input  logic plcw_ready,

  // EVENTS
  output logic ev_frame_ok,
  output logic ev_crc_error,
  output logic ev_length_error,
  output logic ev_unknown_session,
  output logic ev_no_buffer,
  output logic ev_seq_drop,
  output logic ev_quota_drop
);

  localparam bit RETURN_LINK = (STREAM != STREAM_HOST);
  localparam int MAX_PAGES = MAX_FRAME_BYTES / (4 * WORDS_PER_PAGE);
  localparam int COUNT_W = $clog2(MAX_PAGES) + 1;
  localparam int WORD_W = $clog2(MAX_PAGES * WORDS_PER_PAGE) + 1;
  localparam int OFFSET_W = $clog2(WORDS_PER_PAGE);
  localparam logic [9:0] PLCW_MIN_LEN_M1 = 10'd6;

  typedef enum logic [2:0] {
    S_FILL,                                   // writing words, or idle between frames
    S_LOOKUP,
    S_CHECK,
    S_DECIDE,
    S_ENQUEUE,
    S_REPORT,
    S_FREE
  } state_t;

  state_t state_q;
  state_t state_d;

  // INPUT BUFFER
  logic head_valid_q;
  ing_entry_t head_q;
  logic spare_valid_q;
  ing_entry_t spare_q;
  logic consume;

  // FRAME
  logic [WORD_W-1:0] word_count_q;            // data words taken, 0 to 256
  logic [COUNT_W-1:0] pages_q;                // pages allocated to the frame
  logic [COUNT_W-1:0] header_pages_q;         // pages the header length asks for, at most 16
  logic [MAX_PAGES-1:0][PAGE_W-1:0] page_list_q;
  logic [PAGE_W-1:0] last_page_q;
  logic discard_q;                            // no more writes, the rest of the frame is dropped
  logic plcw_q;                               // a PLCW frame, read without pages
  logic overflow_q;
  logic no_buffer_q;
  logic retransmit_q;
  logic [7:0] report_q;
  frame_end_t end_q;
  logic [SESSION_W-1:0] session_q;
  logic found_q;
  logic seq_match_q;
  logic quota_ok_q;
  logic [COUNT_W-1:0] free_index_q;

  // REQUEST REGISTERS
  logic alloc_req_q;
  logic link_req_q;

  // NEXT STATE TERMS
  logic head_data;
  logic head_end;
  /* verilator lint_off UNUSEDSIGNAL */
  frame_end_t head_fields;                    // only the status is read before the end is taken
  /* verilator lint_on UNUSEDSIGNAL */
  logic quick_drop;
  logic [COUNT_W-1:0] page_index;
  logic page_ready;
  logic write_slot;
  logic frame_full;
  logic need_now;
  logic need_ahead;
  logic room;
  logic out_of_pages;
  logic take_word;
  logic header_plcw;
  logic skip_word;
  logic start_discard;
  logic alloc_want;
  logic [PAGE_W-1:0] write_page;
  logic [COUNT_W-1:0] word_pages;
  logic seq_now;
  logic enq_take;
  logic frame_done;
  logic free_done;
  logic free_active;
  logic [COUNT_W-1:0] free_index_next;
  logic drained;
  logic [SESSION_W-1:0] lookup_session;
  logic lookup_found;
  logic [9:0] quota_sum;
  logic event_crc;
  logic event_length;
  logic event_no_buffer;
  logic event_unknown;
  logic event_seq;
  logic event_quota;

  // HEAD ENTRY
  assign head_data = head_valid_q && !head_q.is_end;
  assign head_end = head_valid_q && head_q.is_end;
  assign head_fields = frame_end_t'(head_q.data);
  assign page_index = COUNT_W'(word_count_q >> OFFSET_W);
  assign page_ready = page_index < pages_q;
  assign write_slot = !wr_req || wr_grant;
  assign frame_full = word_count_q[WORD_W-1];
  assign write_page = page_list_q[page_index[COUNT_W-2:0]];

  // Frames carry at most 16 pages, so an 11-bit header length from 1,024 up
  // asks for all of them.
  assign word_pages = head_q.data[10] ? COUNT_W'(MAX_PAGES) : COUNT_W'(head_q.data[9:6]) + 1'b1;

  // PAGE NEEDS
  // A page is taken ahead of its first word once the header length says the
  // frame reaches it, so that a long frame never stalls at a page boundary.
  // A PLCW frame (return link, PDU type 1 in the first word) takes no page, so
  // that an acknowledgement still gets in while the buffer is full.
  assign header_plcw = RETURN_LINK && head_data && (word_count_q == '0) && head_q.data[28];
  assign need_now = head_data && !discard_q && !plcw_q && !header_plcw && !frame_full && (page_index == pages_q);
  assign need_ahead = (word_count_q != '0) && !discard_q && !plcw_q && (pages_q == page_index + 1'b1) && (pages_q < header_pages_q);
  assign room = RETURN_LINK || host_room;
  assign out_of_pages = RETURN_LINK && need_now && (free_pages == '0);

  always_comb begin
    take_word = 1'b0;
    skip_word = 1'b0;
    start_discard = 1'b0;
    consume = 1'b0;
    if (state_q == S_FILL && !soft_reset) begin
      if (head_end) begin
        consume = 1'b1;
      end else if (head_data) begin
        if (discard_q) begin
          consume = 1'b1;
        end else if (frame_full) begin
          consume = 1'b1;
          start_discard = 1'b1;
        end else if (plcw_q || header_plcw) begin
          consume = 1'b1;
          skip_word = 1'b1;
        end else if (page_ready && write_slot) begin
          consume = 1'b1;
          take_word = 1'b1;
        end else if (out_of_pages) begin
          start_discard = 1'b1;
        end
      end
    end
  end

  assign alloc_want = (state_q == S_FILL) && !soft_reset && !alloc_req_q && !link_req_q && !start_discard && !head_end && (need_now || need_ahead);

  // SESSION LOOKUP
  always_comb begin
    lookup_session = '0;
    lookup_found = 1'b0;
    for (int s = NUM_SESSIONS - 1; s >= 0; s--) begin
      if (sess_valid[s] && sess_scid[s] == end_q.scid) begin
        lookup_session = SESSION_W'(s);
        lookup_found = 1'b1;
      end
    end
  end

  // FORWARD CHECKS
  assign quota_sum = 10'(fwd_pages[session_q]) + 10'(pages_q);
  assign seq_now = expect_seq[session_q] == end_q.seq;

  // STATE MACHINE
  // A length error that holds no page is counted as its end entry is taken, so
  // that a start on every pin cycle never overruns the receive FIFO.
  assign quick_drop = (state_q == S_FILL) && !soft_reset && head_end && (head_fields.status == STATUS_LENGTH)
                   && (pages_q == '0) && !alloc_req_q;
  assign drained = !wr_req && !link_req_q;
  assign free_done = free_index_q == pages_q;
  assign enq_take = enq_req && enq_ack;
  assign frame_done = enq_take || quick_drop || (state_q == S_FREE && free_done && !link_req_q && !soft_reset);

  always_comb begin
    state_d = state_q;
    event_crc = 1'b0;
    event_length = 1'b0;
    event_no_buffer = 1'b0;
    event_unknown = 1'b0;
    event_seq = 1'b0;
    event_quota = 1'b0;
    case (state_q)
      S_FILL: begin
        if (quick_drop) begin
          event_length = 1'b1;
        end else if (consume && head_end) begin
          state_d = S_LOOKUP;
        end
      end
      S_LOOKUP: begin
        state_d = S_CHECK;
      end
      S_CHECK: begin
        state_d = S_DECIDE;
      end
      S_DECIDE: begin
        if (drained) begin
          state_d = S_FREE;
          if (end_q.status == STATUS_CRC) begin
            event_crc = 1'b1;
          end else if (end_q.status != STATUS_OK || overflow_q || (RETURN_LINK && end_q.pdu && end_q.len_m1 < PLCW_MIN_LEN_M1)) begin
            event_length = 1'b1;
          end else if (no_buffer_q) begin
            event_no_buffer = 1'b1;
          end else if (!found_q) begin
            event_unknown = 1'b1;
          end else if (RETURN_LINK && end_q.pdu) begin
            state_d = S_REPORT;
          end else if (!RETURN_LINK && !end_q.qos && !seq_match_q) begin
            event_seq = 1'b1;
          end else if (!RETURN_LINK && !quota_ok_q) begin
            event_quota = 1'b1;
          end else begin
            state_d = S_ENQUEUE;
          end
        end
      end
      S_ENQUEUE: begin
        if (enq_take) begin
          state_d = S_FILL;
        end else if (!RETURN_LINK && !end_q.qos && !seq_match_q) begin
          state_d = S_FREE;
          event_seq = 1'b1;
        end
      end
      S_REPORT: begin
        if (plcw_valid && plcw_ready) begin
          state_d = S_FREE;
        end
      end
      S_FREE: begin
        if (frame_done) begin
          state_d = S_FILL;
        end
      end
      default: begin
        state_d = S_FILL;
      end
    endcase
    if (soft_reset) begin
      state_d = S_FREE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= S_FILL;
    end else begin
      state_q <= state_d;
    end
  end

  // INPUT BUFFER
  // The FIFO is popped on registered state only. The spare entry keeps the
  // FIFO moving when the head stalls for a cycle.
  assign fifo_pop = fifo_valid && (soft_reset || !spare_valid_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else if (soft_reset) begin
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else if (head_valid_q && !consume) begin
      spare_valid_q <= spare_valid_q || fifo_pop;
    end else if (spare_valid_q) begin
      head_valid_q <= 1'b1;
      spare_valid_q <= 1'b0;
    end else begin
      head_valid_q <= fifo_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid_q && !consume) begin
      if (!spare_valid_q) begin
        spare_q <= fifo_data;
      end
    end else if (spare_valid_q) begin
      head_q <= spare_q;
    end else begin
      head_q <= fifo_data;
    end
  end

  // FRAME PROGRESS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count_q <= '0;
      pages_q <= '0;
      header_pages_q <= '0;
      discard_q <= 1'b0;
      plcw_q <= 1'b0;
      overflow_q <= 1'b0;
      no_buffer_q <= 1'b0;
      free_index_q <= '0;
    end else if (frame_done) begin
      word_count_q <= '0;
      pages_q <= '0;
      header_pages_q <= '0;
      discard_q <= 1'b0;
      plcw_q <= 1'b0;
      overflow_q <= 1'b0;
      no_buffer_q <= 1'b0;
      free_index_q <= '0;
    end else begin
      if (take_word || skip_word) begin
        word_count_q <= word_count_q + 1'b1;
      end
      if (header_plcw && skip_word) begin
        plcw_q <= 1'b1;
      end
      if (take_word && word_count_q == '0) begin
        header_pages_q <= word_pages;
      end
      if (alloc_grant) begin
        pages_q <= pages_q + 1'b1;
      end
      if (start_discard) begin
        discard_q <= 1'b1;
        overflow_q <= frame_full;
        no_buffer_q <= !frame_full;
      end
      if (free_req && free_grant) begin
        free_index_q <= free_index_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_grant) begin
      page_list_q[pages_q[COUNT_W-2:0]] <= alloc_page;
      last_page_q <= alloc_page;
    end
    if (consume && head_end) begin
      end_q <= frame_end_t'(head_q.data);
    end
    if (state_q == S_LOOKUP) begin
      session_q <= lookup_session;
    end
    if (state_q == S_CHECK) begin
      quota_ok_q <= (quota_sum <= 10'(fwd_quota));
    end
    seq_match_q <= seq_now;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_q <= 1'b0;
    end else if (state_q == S_LOOKUP) begin
      found_q <= lookup_found;
    end
  end

  // PLCW FIELDS, DATA BYTES 5 AND 6
  if (RETURN_LINK) begin : g_plcw
    always_ff @(posedge clk) begin
      if (skip_word && word_count_q == WORD_W'(1)) begin
        retransmit_q <= head_q.data[19];
        report_q <= head_q.data[15:8];
      end
    end
  end else begin : g_no_plcw
    assign retransmit_q = 1'b0;
    assign report_q = '0;
  end

  // BANK WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_req <= 1'b0;
    end else if (soft_reset) begin
      wr_req <= 1'b0;
    end else if (take_word) begin
      wr_req <= 1'b1;
    end else if (wr_grant) begin
      wr_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_word) begin
      wr_bank <= write_page[BANK_W-1:0];
      wr_addr <= {write_page[PAGE_W-1:BANK_W], word_count_q[OFFSET_W-1:0]};
      wr_data <= head_q.data;
    end
  end

  // PAGE ALLOCATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_req_q <= 1'b0;
    end else if (soft_reset || alloc_grant || start_discard || (consume && head_end)) begin
      alloc_req_q <= 1'b0;
    end else if (alloc_want) begin
      alloc_req_q <= 1'b1;
    end
  end

  assign alloc_req = alloc_req_q && room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing_valid <= 1'b0;
    end else begin
      writing_valid <= (state_q == S_FILL) && !discard_q && page_ready;
    end
  end

  always_ff @(posedge clk) begin
    writing_bank <= write_page[BANK_W-1:0];
  end

  // LINK WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_req_q <= 1'b0;
    end else if (alloc_grant && pages_q != '0) begin
      link_req_q <= 1'b1;
    end else if (soft_reset || link_wr_ack) begin
      link_req_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_grant) begin
      link_wr_page <= last_page_q;
      link_wr_next <= alloc_page;
    end
  end

  assign link_wr_req = link_req_q && !soft_reset;

  // PAGE FREE
  // Request and page are registered. The page after a granted one is taken
  // from the list in the grant cycle, so a page is freed in every cycle.
  assign free_active = (state_q == S_FREE || discard_q) && !wr_req;
  assign free_index_next = free_index_q + COUNT_W'(free_req && free_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_req <= 1'b0;
    end else begin
      free_req <= free_active && !frame_done && (free_index_next != pages_q);
    end
  end

  always_ff @(posedge clk) begin
    free_page <= page_list_q[free_index_next[COUNT_W-2:0]];
  end

  // ENQUEUE
  // The sequence check is registered and repeated in every cycle of the request,
  // because a flush can move the expected number while the frame waits. The
  // queue manager takes no enqueue of the session in the flush request cycle
  // or the one after, so the registered check has caught up before it can win.
  assign enq_req = (state_q == S_ENQUEUE) && !soft_reset && (RETURN_LINK || end_q.qos || seq_match_q);
  assign enq_queue = {end_q.qos, session_q};
  assign enq_first = page_list_q[0];
  assign enq_last = last_page_q;

  always_comb begin
    enq_desc = '0;
    enq_desc.session = 4'(session_q);
    enq_desc.dir = RETURN_LINK ? DIR_RET : DIR_FWD;
    enq_desc.cls = end_q.qos;
    enq_desc.seq = end_q.seq;
    enq_desc.len_m1 = end_q.len_m1;
  end

  assign seq_accept = !RETURN_LINK && enq_take && !end_q.qos;
  assign seq_session = session_q;

  // PLCW REPORT
  assign plcw_valid = RETURN_LINK && (state_q == S_REPORT) && !soft_reset;
  assign plcw_session = session_q;
  assign plcw_retransmit = retransmit_q;
  assign plcw_report = report_q;

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_frame_ok <= 1'b0;
      ev_crc_error <= 1'b0;
      ev_length_error <= 1'b0;
      ev_unknown_session <= 1'b0;
      ev_no_buffer <= 1'b0;
      ev_seq_drop <= 1'b0;
      ev_quota_drop <= 1'b0;
    end else begin
      ev_frame_ok <= enq_take || (plcw_valid && plcw_ready);
      ev_crc_error <= event_crc && !soft_reset;
      ev_length_error <= event_length && !soft_reset;
      ev_unknown_session <= event_unknown && !soft_reset;
      ev_no_buffer <= event_no_buffer && !soft_reset;
      ev_seq_drop <= event_seq && !soft_reset;
      ev_quota_drop <= event_quota && !soft_reset;
    end
  end

endmodule
