// Core partition of the relay frame scheduler, with every unit and the ten SRAMs.
module leatherback_core
  import lb_pkg::*;
(
  // CLOCK, RESET AND TEST
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,

  // HOST
  input  logic host_clk,
  input  logic [7:0] host_fwd_data,
  input  logic host_fwd_valid,
  input  logic host_fwd_start,
  output logic host_fwd_ready,
  output logic [7:0] host_ret_data,
  output logic host_ret_valid,
  output logic host_ret_start,
  input  logic host_ret_ready,

  // RECEIVE A AND B
  input  logic rxa_clk,
  input  logic [3:0] rxa_data,
  input  logic rxa_valid,
  input  logic rxa_start,
  input  logic rxb_clk,
  input  logic [3:0] rxb_data,
  input  logic rxb_valid,
  input  logic rxb_start,

  // TRANSMIT A AND B
  output logic txa_clk,
  output logic [3:0] txa_data,
  output logic txa_valid,
  output logic txa_start,
  input  logic txa_ready,
  output logic txb_clk,
  output logic [3:0] txb_data,
  output logic txb_valid,
  output logic txb_start,
  input  logic txb_ready,

  // SPI AND INTERRUPT
  input  logic spi_sclk,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_miso,
  output logic irq
);

  // CLOCKS AND RESETS
  logic clk_half;
  logic clk_rxa;
  logic clk_rxb;
  logic clk_host;
  logic clk_spi;
  logic rst_core_n;
  logic [5:0] soft_reset;                     // rx A, rx B, host in, tx A, tx B, host out
  logic [5:0] port_rst_n;
  logic [5:0] port_core_rst_n;
  logic [5:0] stream_reset;

  clock_reset u_clocks (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .rxa_clk         (rxa_clk),
    .rxb_clk         (rxb_clk),
    .host_clk        (host_clk),
    .spi_sclk        (spi_sclk),
    .clk_half        (clk_half),
    .clk_rxa         (clk_rxa),
    .clk_rxb         (clk_rxb),
    .clk_host        (clk_host),
    .clk_spi         (clk_spi),
    .txa_clk         (txa_clk),
    .txb_clk         (txb_clk),
    .soft_reset      (soft_reset),
    .rst_core_n      (rst_core_n),
    .port_rst_n      (port_rst_n),
    .port_core_rst_n (port_core_rst_n),
    .stream_reset    (stream_reset)
  );

  // SESSION TABLE, CONFIGURATION AND STATUS
  logic [NUM_SESSIONS-1:0] sess_valid;
  logic [NUM_SESSIONS-1:0][9:0] sess_scid;
  logic [NUM_SESSIONS-1:0] sess_channel;
  logic [NUM_SESSIONS-1:0] win_open;
  logic tick_us;
  logic [8:0] host_reserve;
  logic [8:0] fwd_quota;
  logic [3:0] reuse_limit;
  logic [NUM_SESSIONS-1:0][15:0] ack_timeout_us;
  logic [NUM_SESSIONS-1:0][15:0] rtt_holdoff_us;
  logic flush_cmd;
  logic [SESSION_W-1:0] flush_cmd_session;
  logic seq_set;
  logic [SESSION_W-1:0] seq_set_session;
  logic [7:0] seq_set_value;
  logic [8:0] free_pages;
  logic host_room;
  logic [NUM_SESSIONS-1:0][8:0] fwd_pages;
  logic [NUM_SESSIONS-1:0][7:0] send_seq;
  logic [NUM_SESSIONS-1:0][7:0] ack_seq;
  logic [NUM_SESSIONS-1:0][7:0] expect_seq;
  logic [NUM_SESSIONS-1:0] seq_allowed;
  logic [NUM_SESSIONS-1:0] flush_hold;
  logic [NUM_QUEUES-1:0][7:0] fwd_count;
  logic [NUM_QUEUES-1:0][7:0] ret_count;

  // INGRESS SIDE
  logic [NUM_STREAMS-1:0] in_fifo_valid;
  ing_entry_t [NUM_STREAMS-1:0] in_fifo_data;
  logic [NUM_STREAMS-1:0] in_fifo_pop;
  logic [NUM_STREAMS-1:0] alloc_req;
  logic [NUM_STREAMS-1:0] alloc_grant;
  logic [PAGE_W-1:0] alloc_page;
  logic [NUM_STREAMS-1:0] writing_valid;
  logic [NUM_STREAMS-1:0][BANK_W-1:0] writing_bank;
  logic [NUM_STREAMS-1:0] free_req;
  logic [NUM_STREAMS-1:0][PAGE_W-1:0] free_page;
  logic [NUM_STREAMS-1:0] free_grant;
  logic [NUM_STREAMS-1:0] wr_req;
  logic [NUM_STREAMS-1:0][BANK_W-1:0] wr_bank;
  logic [NUM_STREAMS-1:0][BANK_ADDR_W-1:0] wr_addr;
  logic [NUM_STREAMS-1:0][31:0] wr_data;
  logic [NUM_STREAMS-1:0] wr_grant;
  logic [NUM_STREAMS-1:0] link_wr_req;
  logic [NUM_STREAMS-1:0][PAGE_W-1:0] link_wr_page;
  logic [NUM_STREAMS-1:0][PAGE_W-1:0] link_wr_next;
  logic [NUM_STREAMS-1:0] link_wr_ack;
  logic [NUM_STREAMS-1:0] enq_req;
  logic [NUM_STREAMS-1:0][QUEUE_W-1:0] enq_queue;
  logic [NUM_STREAMS-1:0][PAGE_W-1:0] enq_first;
  descriptor_t [NUM_STREAMS-1:0] enq_desc;
  logic [NUM_STREAMS-1:0] enq_ack;
  logic seq_accept;
  logic [SESSION_W-1:0] seq_session;
  logic [1:0] plcw_valid;                     // receive streams only
  logic [1:0][SESSION_W-1:0] plcw_session;
  logic [1:0] plcw_retransmit;
  logic [1:0][7:0] plcw_report;
  logic [1:0] plcw_ready;
  logic [NUM_STREAMS-1:0] ev_frame_ok;
  logic [NUM_STREAMS-1:0] ev_crc_error;
  logic [NUM_STREAMS-1:0] ev_length_error;
  logic [NUM_STREAMS-1:0] ev_unknown_session;
  logic [NUM_STREAMS-1:0] ev_no_buffer;
  logic ev_seq_drop;                          // host stream only
  logic ev_quota_drop;

  // EGRESS SIDE
  logic [NUM_STREAMS-1:0] take_ready;
  logic [NUM_STREAMS-1:0] read_room;
  logic [NUM_STREAMS-1:0] grant_valid;
  logic [NUM_STREAMS-1:0][PAGE_W-1:0] grant_first;
  logic [NUM_STREAMS-1:0] desc_rd_req;
  logic [NUM_STREAMS-1:0][PAGE_W-1:0] desc_rd_page;
  logic [NUM_STREAMS-1:0] desc_rd_ack;
  logic [NUM_STREAMS-1:0] desc_rd_valid;
  descriptor_t desc_rd_data;
  logic [NUM_STREAMS-1:0] link_rd_req;
  logic [NUM_STREAMS-1:0][PAGE_W-1:0] link_rd_page;
  logic [NUM_STREAMS-1:0] link_rd_ack;
  logic [NUM_STREAMS-1:0] link_rd_valid;
  link_entry_t link_rd_data;
  logic [NUM_STREAMS-1:0] rd_req;
  logic [NUM_STREAMS-1:0][BANK_W-1:0] rd_bank;
  logic [NUM_STREAMS-1:0][BANK_ADDR_W-1:0] rd_addr;
  logic [NUM_STREAMS-1:0] rd_grant;
  logic [NUM_STREAMS-1:0] rd_valid;
  logic [NUM_STREAMS-1:0][31:0] rd_data;
  logic [NUM_STREAMS-1:0] done_valid;
  logic [NUM_STREAMS-1:0][PAGE_W-1:0] done_first;
  logic [1:0] port_clear;                     // transmit A, B: the soft reset clears the port
  logic [1:0] port_end;
  logic [NUM_STREAMS-1:0] out_fifo_write;
  egr_entry_t [NUM_STREAMS-1:0] out_fifo_data;
  logic [NUM_STREAMS-1:0][3:0] out_fifo_free;
  logic [NUM_STREAMS-1:0] port_ready;

  // QUEUES, SCHEDULER AND TRACKER
  logic [NUM_QUEUES-1:0] fwd_ready;
  logic [NUM_QUEUES-1:0][PAGE_W-1:0] fwd_page;
  logic [NUM_QUEUES-1:0] ret_ready;
  logic [NUM_QUEUES-1:0][PAGE_W-1:0] ret_page;
  logic fwd_fire;
  logic [QUEUE_W-1:0] fwd_fire_queue;
  logic ret_fire;
  logic [QUEUE_W-1:0] ret_fire_queue;
  logic [1:0] cut_valid;
  logic [1:0][SESSION_W-1:0] cut_session;
  logic ack_pop_req;
  logic [SESSION_W-1:0] ack_pop_session;
  logic ack_pop_ack;
  logic goback_req;
  logic [SESSION_W-1:0] goback_session;
  logic flush_req;
  logic [SESSION_W-1:0] flush_session;
  logic flush_expedited;
  logic [NUM_SESSIONS-1:0] flush_busy;
  logic walk_free_req;
  logic [PAGE_W-1:0] walk_free_page;
  logic walk_free_grant;
  logic ev_plcw_accepted;
  logic ev_plcw_dropped;
  logic ev_goback;
  logic [NUM_SESSIONS-1:0] ev_reuse_flush;

  // RECEIVE AND HOST INPUT PORTS
  rx_port u_rx_a (
    .clk        (clk),
    .core_rst_n (port_core_rst_n[0]),
    .scan_en    (scan_en),
    .rx_clk     (clk_rxa),
    .rx_rst_n   (port_rst_n[0]),
    .rx_data    (rxa_data),
    .rx_valid   (rxa_valid),
    .rx_start   (rxa_start),
    .fifo_valid (in_fifo_valid[STREAM_A]),
    .fifo_data  (in_fifo_data[STREAM_A]),
    .fifo_pop   (in_fifo_pop[STREAM_A])
  );

  rx_port u_rx_b (
    .clk        (clk),
    .core_rst_n (port_core_rst_n[1]),
    .scan_en    (scan_en),
    .rx_clk     (clk_rxb),
    .rx_rst_n   (port_rst_n[1]),
    .rx_data    (rxb_data),
    .rx_valid   (rxb_valid),
    .rx_start   (rxb_start),
    .fifo_valid (in_fifo_valid[STREAM_B]),
    .fifo_data  (in_fifo_data[STREAM_B]),
    .fifo_pop   (in_fifo_pop[STREAM_B])
  );

  host_in_port u_host_in (
    .clk            (clk),
    .core_rst_n     (port_core_rst_n[2]),
    .scan_en        (scan_en),
    .host_room      (host_room),
    .host_clk       (clk_host),
    .host_rst_n     (port_rst_n[2]),
    .host_fwd_data  (host_fwd_data),
    .host_fwd_valid (host_fwd_valid),
    .host_fwd_start (host_fwd_start),
    .host_fwd_ready (host_fwd_ready),
    .fifo_valid     (in_fifo_valid[STREAM_HOST]),
    .fifo_data      (in_fifo_data[STREAM_HOST]),
    .fifo_pop       (in_fifo_pop[STREAM_HOST])
  );

  // INGRESS STREAMS
  ingress_stream #(
    .STREAM (STREAM_A)
  ) u_ingress_a (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .soft_reset         (stream_reset[0]),
    .fifo_valid         (in_fifo_valid[STREAM_A]),
    .fifo_data          (in_fifo_data[STREAM_A]),
    .fifo_pop           (in_fifo_pop[STREAM_A]),
    .alloc_req          (alloc_req[STREAM_A]),
    .alloc_grant        (alloc_grant[STREAM_A]),
    .alloc_page         (alloc_page),
    .writing_valid      (writing_valid[STREAM_A]),
    .writing_bank       (writing_bank[STREAM_A]),
    .free_req           (free_req[STREAM_A]),
    .free_page          (free_page[STREAM_A]),
    .free_grant         (free_grant[STREAM_A]),
    .free_pages         (free_pages),
    .host_room          (host_room),
    .wr_req             (wr_req[STREAM_A]),
    .wr_bank            (wr_bank[STREAM_A]),
    .wr_addr            (wr_addr[STREAM_A]),
    .wr_data            (wr_data[STREAM_A]),
    .wr_grant           (wr_grant[STREAM_A]),
    .link_wr_req        (link_wr_req[STREAM_A]),
    .link_wr_page       (link_wr_page[STREAM_A]),
    .link_wr_next       (link_wr_next[STREAM_A]),
    .link_wr_ack        (link_wr_ack[STREAM_A]),
    .enq_req            (enq_req[STREAM_A]),
    .enq_queue          (enq_queue[STREAM_A]),
    .enq_first          (enq_first[STREAM_A]),
    .enq_last           (),
    .enq_desc           (enq_desc[STREAM_A]),
    .enq_ack            (enq_ack[STREAM_A]),
    .sess_valid         (sess_valid),
    .sess_scid          (sess_scid),
    .fwd_pages          (fwd_pages),
    .fwd_quota          (fwd_quota),
    .expect_seq         (expect_seq),
    .seq_accept         (),
    .seq_session        (),
    .plcw_valid         (plcw_valid[STREAM_A]),
    .plcw_session       (plcw_session[STREAM_A]),
    .plcw_retransmit    (plcw_retransmit[STREAM_A]),
    .plcw_report        (plcw_report[STREAM_A]),
    .plcw_ready         (plcw_ready[STREAM_A]),
    .ev_frame_ok        (ev_frame_ok[STREAM_A]),
    .ev_crc_error       (ev_crc_error[STREAM_A]),
    .ev_length_error    (ev_length_error[STREAM_A]),
    .ev_unknown_session (ev_unknown_session[STREAM_A]),
    .ev_no_buffer       (ev_no_buffer[STREAM_A]),
    .ev_seq_drop        (),
    .ev_quota_drop      ()
  );

  ingress_stream #(
    .STREAM (STREAM_B)
  ) u_ingress_b (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .soft_reset         (stream_reset[1]),
    .fifo_valid         (in_fifo_valid[STREAM_B]),
    .fifo_data          (in_fifo_data[STREAM_B]),
    .fifo_pop           (in_fifo_pop[STREAM_B]),
    .alloc_req          (alloc_req[STREAM_B]),
    .alloc_grant        (alloc_grant[STREAM_B]),
    .alloc_page         (alloc_page),
    .writing_valid      (writing_valid[STREAM_B]),
    .writing_bank       (writing_bank[STREAM_B]),
    .free_req           (free_req[STREAM_B]),
    .free_page          (free_page[STREAM_B]),
    .free_grant         (free_grant[STREAM_B]),
    .free_pages         (free_pages),
    .host_room          (host_room),
    .wr_req             (wr_req[STREAM_B]),
    .wr_bank            (wr_bank[STREAM_B]),
    .wr_addr            (wr_addr[STREAM_B]),
    .wr_data            (wr_data[STREAM_B]),
    .wr_grant           (wr_grant[STREAM_B]),
    .link_wr_req        (link_wr_req[STREAM_B]),
    .link_wr_page       (link_wr_page[STREAM_B]),
    .link_wr_next       (link_wr_next[STREAM_B]),
    .link_wr_ack        (link_wr_ack[STREAM_B]),
    .enq_req            (enq_req[STREAM_B]),
    .enq_queue          (enq_queue[STREAM_B]),
    .enq_first          (enq_first[STREAM_B]),
    .enq_last           (),
    .enq_desc           (enq_desc[STREAM_B]),
    .enq_ack            (enq_ack[STREAM_B]),
    .sess_valid         (sess_valid),
    .sess_scid          (sess_scid),
    .fwd_pages          (fwd_pages),
    .fwd_quota          (fwd_quota),
    .expect_seq         (expect_seq),
    .seq_accept         (),
    .seq_session        (),
    .plcw_valid         (plcw_valid[STREAM_B]),
    .plcw_session       (plcw_session[STREAM_B]),
    .plcw_retransmit    (plcw_retransmit[STREAM_B]),
    .plcw_report        (plcw_report[STREAM_B]),
    .plcw_ready         (plcw_ready[STREAM_B]),
    .ev_frame_ok        (ev_frame_ok[STREAM_B]),
    .ev_crc_error       (ev_crc_error[STREAM_B]),
    .ev_length_error    (ev_length_error[STREAM_B]),
    .ev_unknown_session (ev_unknown_session[STREAM_B]),
    .ev_no_buffer       (ev_no_buffer[STREAM_B]),
    .ev_seq_drop        (),
    .ev_quota_drop      ()
  );

  // The host stream carries forward frames, which hold no PLCW.
  ingress_stream #(
    .STREAM (STREAM_HOST)
  ) u_ingress_host (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .soft_reset         (stream_reset[2]),
    .fifo_valid         (in_fifo_valid[STREAM_HOST]),
    .fifo_data          (in_fifo_data[STREAM_HOST]),
    .fifo_pop           (in_fifo_pop[STREAM_HOST]),
    .alloc_req          (alloc_req[STREAM_HOST]),
    .alloc_grant        (alloc_grant[STREAM_HOST]),
    .alloc_page         (alloc_page),
    .writing_valid      (writing_valid[STREAM_HOST]),
    .writing_bank       (writing_bank[STREAM_HOST]),
    .free_req           (free_req[STREAM_HOST]),
    .free_page          (free_page[STREAM_HOST]),
    .free_grant         (free_grant[STREAM_HOST]),
    .free_pages         (free_pages),
    .host_room          (host_room),
    .wr_req             (wr_req[STREAM_HOST]),
    .wr_bank            (wr_bank[STREAM_HOST]),
    .wr_addr            (wr_addr[STREAM_HOST]),
    .wr_data            (wr_data[STREAM_HOST]),
    .wr_grant           (wr_grant[STREAM_HOST]),
    .link_wr_req        (link_wr_req[STREAM_HOST]),
    .link_wr_page       (link_wr_page[STREAM_HOST]),
    .link_wr_next       (link_wr_next[STREAM_HOST]),
    .link_wr_ack        (link_wr_ack[STREAM_HOST]),
    .enq_req            (enq_req[STREAM_HOST]),
    .enq_queue          (enq_queue[STREAM_HOST]),
    .enq_first          (enq_first[STREAM_HOST]),
    .enq_last           (),
    .enq_desc           (enq_desc[STREAM_HOST]),
    .enq_ack            (enq_ack[STREAM_HOST]),
    .sess_valid         (sess_valid),
    .sess_scid          (sess_scid),
    .fwd_pages          (fwd_pages),
    .fwd_quota          (fwd_quota),
    .expect_seq         (expect_seq),
    .seq_accept         (seq_accept),
    .seq_session        (seq_session),
    .plcw_valid         (),
    .plcw_session       (),
    .plcw_retransmit    (),
    .plcw_report        (),
    .plcw_ready         (1'b0),
    .ev_frame_ok        (ev_frame_ok[STREAM_HOST]),
    .ev_crc_error       (ev_crc_error[STREAM_HOST]),
    .ev_length_error    (ev_length_error[STREAM_HOST]),
    .ev_unknown_session (ev_unknown_session[STREAM_HOST]),
    .ev_no_buffer       (ev_no_buffer[STREAM_HOST]),
    .ev_seq_drop        (ev_seq_drop),
    .ev_quota_drop      (ev_quota_drop)
  );

  // BUFFER
  buffer_manager u_buffer (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .alloc_req       (alloc_req),
    .alloc_grant     (alloc_grant),
    .alloc_page      (alloc_page),
    .writing_valid   (writing_valid),
    .writing_bank    (writing_bank),
    .free_req        (free_req),
    .free_page       (free_page),
    .free_grant      (free_grant),
    .walk_free_req   (walk_free_req),
    .walk_free_page  (walk_free_page),
    .walk_free_grant (walk_free_grant),
    .free_pages      (free_pages),
    .host_reserve    (host_reserve),
    .host_room       (host_room),
    .wr_req          (wr_req),
    .wr_bank         (wr_bank),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_grant        (wr_grant),
    .rd_req          (rd_req),
    .rd_bank         (rd_bank),
    .rd_addr         (rd_addr),
    .rd_grant        (rd_grant),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data)
  );

  // QUEUES
  queue_manager u_queue (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .link_wr_req     (link_wr_req),
    .link_wr_page    (link_wr_page),
    .link_wr_next    (link_wr_next),
    .link_wr_ack     (link_wr_ack),
    .enq_req         (enq_req),
    .enq_queue       (enq_queue),
    .enq_first       (enq_first),
    .enq_desc        (enq_desc),
    .enq_ack         (enq_ack),
    .desc_rd_req     (desc_rd_req),
    .desc_rd_page    (desc_rd_page),
    .desc_rd_ack     (desc_rd_ack),
    .desc_rd_valid   (desc_rd_valid),
    .desc_rd_data    (desc_rd_data),
    .link_rd_req     (link_rd_req),
    .link_rd_page    (link_rd_page),
    .link_rd_ack     (link_rd_ack),
    .link_rd_valid   (link_rd_valid),
    .link_rd_data    (link_rd_data),
    .done_valid      (done_valid),
    .done_first      (done_first),
    .fwd_ready       (fwd_ready),
    .fwd_page        (fwd_page),
    .ret_ready       (ret_ready),
    .ret_page        (ret_page),
    .fwd_fire        (fwd_fire),
    .fwd_fire_queue  (fwd_fire_queue),
    .ret_fire        (ret_fire),
    .ret_fire_queue  (ret_fire_queue),
    .grant_valid     (grant_valid),
    .grant_first     (grant_first),
    .read_room       (read_room),
    .ack_pop_req     (ack_pop_req),
    .ack_pop_session (ack_pop_session),
    .ack_pop_ack     (ack_pop_ack),
    .goback_req      (goback_req),
    .goback_session  (goback_session),
    .flush_req       (flush_req),
    .flush_session   (flush_session),
    .flush_expedited (flush_expedited),
    .flush_busy      (flush_busy),
    .free_req        (walk_free_req),
    .free_page       (walk_free_page),
    .free_grant      (walk_free_grant),
    .fwd_pages       (fwd_pages),
    .fwd_count       (fwd_count),
    .ret_count       (ret_count)
  );

  scheduler u_scheduler (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .fwd_ready      (fwd_ready),
    .fwd_page       (fwd_page),
    .ret_ready      (ret_ready),
    .ret_page       (ret_page),
    .seq_allowed    (seq_allowed),
    .flush_hold     (flush_hold),
    .sess_valid     (sess_valid),
    .sess_channel   (sess_channel),
    .win_open       (win_open),
    .take_ready     (take_ready),
    .read_room      (read_room),
    .grant_valid    (grant_valid),
    .grant_first    (grant_first),
    .fwd_fire       (fwd_fire),
    .fwd_fire_queue (fwd_fire_queue),
    .ret_fire       (ret_fire),
    .ret_fire_queue (ret_fire_queue)
  );

  // RETRANSMIT TRACKER
  retransmit_tracker u_tracker (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .tick_us           (tick_us),
    .plcw_valid        (plcw_valid),
    .plcw_session      (plcw_session),
    .plcw_retransmit   (plcw_retransmit),
    .plcw_report       (plcw_report),
    .plcw_ready        (plcw_ready),
    .fwd_fire          (fwd_fire),
    .fwd_fire_queue    (fwd_fire_queue),
    .cut_valid         (cut_valid),
    .cut_session       (cut_session),
    .seq_accept        (seq_accept),
    .seq_session       (seq_session),
    .expect_seq        (expect_seq),
    .seq_allowed       (seq_allowed),
    .flush_hold        (flush_hold),
    .ack_pop_req       (ack_pop_req),
    .ack_pop_session   (ack_pop_session),
    .ack_pop_ack       (ack_pop_ack),
    .goback_req        (goback_req),
    .goback_session    (goback_session),
    .flush_req         (flush_req),
    .flush_session     (flush_session),
    .flush_expedited   (flush_expedited),
    .flush_busy        (flush_busy),
    .win_open          (win_open),
    .reuse_limit       (reuse_limit),
    .ack_timeout_us    (ack_timeout_us),
    .rtt_holdoff_us    (rtt_holdoff_us),
    .flush_cmd         (flush_cmd),
    .flush_cmd_session (flush_cmd_session),
    .seq_set           (seq_set),
    .seq_set_session   (seq_set_session),
    .seq_set_value     (seq_set_value),
    .send_seq          (send_seq),
    .ack_seq           (ack_seq),
    .ev_plcw_accepted  (ev_plcw_accepted),
    .ev_plcw_dropped   (ev_plcw_dropped),
    .ev_goback         (ev_goback),
    .ev_reuse_flush    (ev_reuse_flush)
  );

  // EGRESS STREAMS
  // Test mode resets a transmit port's stream but neither the port nor its FIFO.
  assign port_clear[STREAM_A] = stream_reset[3] && !test_mode;
  assign port_clear[STREAM_B] = stream_reset[4] && !test_mode;

  egress_stream #(
    .STREAM (STREAM_A)
  ) u_egress_a (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .soft_reset    (stream_reset[3]),
    .port_clear    (port_clear[STREAM_A]),
    .take_ready    (take_ready[STREAM_A]),
    .grant_valid   (grant_valid[STREAM_A]),
    .grant_first   (grant_first[STREAM_A]),
    .desc_rd_req   (desc_rd_req[STREAM_A]),
    .desc_rd_page  (desc_rd_page[STREAM_A]),
    .desc_rd_ack   (desc_rd_ack[STREAM_A]),
    .desc_rd_valid (desc_rd_valid[STREAM_A]),
    .desc_rd_data  (desc_rd_data),
    .link_rd_req   (link_rd_req[STREAM_A]),
    .link_rd_page  (link_rd_page[STREAM_A]),
    .link_rd_ack   (link_rd_ack[STREAM_A]),
    .link_rd_valid (link_rd_valid[STREAM_A]),
    .link_rd_data  (link_rd_data),
    .rd_req        (rd_req[STREAM_A]),
    .rd_bank       (rd_bank[STREAM_A]),
    .rd_addr       (rd_addr[STREAM_A]),
    .rd_grant      (rd_grant[STREAM_A]),
    .rd_valid      (rd_valid[STREAM_A]),
    .rd_data       (rd_data[STREAM_A]),
    .done_valid    (done_valid[STREAM_A]),
    .done_first    (done_first[STREAM_A]),
    .cut_valid     (cut_valid[STREAM_A]),
    .cut_session   (cut_session[STREAM_A]),
    .port_end      (port_end[STREAM_A]),
    .fifo_write    (out_fifo_write[STREAM_A]),
    .fifo_data     (out_fifo_data[STREAM_A]),
    .fifo_free     (out_fifo_free[STREAM_A]),
    .port_ready    (port_ready[STREAM_A])
  );

  egress_stream #(
    .STREAM (STREAM_B)
  ) u_egress_b (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .soft_reset    (stream_reset[4]),
    .port_clear    (port_clear[STREAM_B]),
    .take_ready    (take_ready[STREAM_B]),
    .grant_valid   (grant_valid[STREAM_B]),
    .grant_first   (grant_first[STREAM_B]),
    .desc_rd_req   (desc_rd_req[STREAM_B]),
    .desc_rd_page  (desc_rd_page[STREAM_B]),
    .desc_rd_ack   (desc_rd_ack[STREAM_B]),
    .desc_rd_valid (desc_rd_valid[STREAM_B]),
    .desc_rd_data  (desc_rd_data),
    .link_rd_req   (link_rd_req[STREAM_B]),
    .link_rd_page  (link_rd_page[STREAM_B]),
    .link_rd_ack   (link_rd_ack[STREAM_B]),
    .link_rd_valid (link_rd_valid[STREAM_B]),
    .link_rd_data  (link_rd_data),
    .rd_req        (rd_req[STREAM_B]),
    .rd_bank       (rd_bank[STREAM_B]),
    .rd_addr       (rd_addr[STREAM_B]),
    .rd_grant      (rd_grant[STREAM_B]),
    .rd_valid      (rd_valid[STREAM_B]),
    .rd_data       (rd_data[STREAM_B]),
    .done_valid    (done_valid[STREAM_B]),
    .done_first    (done_first[STREAM_B]),
    .cut_valid     (cut_valid[STREAM_B]),
    .cut_session   (cut_session[STREAM_B]),
    .port_end      (port_end[STREAM_B]),
    .fifo_write    (out_fifo_write[STREAM_B]),
    .fifo_data     (out_fifo_data[STREAM_B]),
    .fifo_free     (out_fifo_free[STREAM_B]),
    .port_ready    (port_ready[STREAM_B])
  );

  egress_stream #(
    .STREAM (STREAM_HOST)
  ) u_egress_host (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .soft_reset    (stream_reset[5]),
    .port_clear    (1'b0),
    .take_ready    (take_ready[STREAM_HOST]),
    .grant_valid   (grant_valid[STREAM_HOST]),
    .grant_first   (grant_first[STREAM_HOST]),
    .desc_rd_req   (desc_rd_req[STREAM_HOST]),
    .desc_rd_page  (desc_rd_page[STREAM_HOST]),
    .desc_rd_ack   (desc_rd_ack[STREAM_HOST]),
    .desc_rd_valid (desc_rd_valid[STREAM_HOST]),
    .desc_rd_data  (desc_rd_data),
    .link_rd_req   (link_rd_req[STREAM_HOST]),
    .link_rd_page  (link_rd_page[STREAM_HOST]),
    .link_rd_ack   (link_rd_ack[STREAM_HOST]),
    .link_rd_valid (link_rd_valid[STREAM_HOST]),
    .link_rd_data  (link_rd_data),
    .rd_req        (rd_req[STREAM_HOST]),
    .rd_bank       (rd_bank[STREAM_HOST]),
    .rd_addr       (rd_addr[STREAM_HOST]),
    .rd_grant      (rd_grant[STREAM_HOST]),
    .rd_valid      (rd_valid[STREAM_HOST]),
    .rd_data       (rd_data[STREAM_HOST]),
    .done_valid    (done_valid[STREAM_HOST]),
    .done_first    (done_first[STREAM_HOST]),
    .cut_valid     (),
    .cut_session   (),
    .port_end      (1'b0),
    .fifo_write    (out_fifo_write[STREAM_HOST]),
    .fifo_data     (out_fifo_data[STREAM_HOST]),
    .fifo_free     (out_fifo_free[STREAM_HOST]),
    .port_ready    (port_ready[STREAM_HOST])
  );

  // TRANSMIT AND HOST OUTPUT PORTS
  tx_port u_tx_a (
    .clk        (clk),
    .core_rst_n (port_core_rst_n[3]),
    .scan_en    (scan_en),
    .fifo_write (out_fifo_write[STREAM_A]),
    .fifo_data  (out_fifo_data[STREAM_A]),
    .fifo_free  (out_fifo_free[STREAM_A]),
    .port_ready (port_ready[STREAM_A]),
    .port_end   (port_end[STREAM_A]),
    .half_clk   (clk_half),
    .half_rst_n (port_rst_n[3]),
    .tx_ready   (txa_ready),
    .tx_data    (txa_data),
    .tx_valid   (txa_valid),
    .tx_start   (txa_start)
  );

  tx_port u_tx_b (
    .clk        (clk),
    .core_rst_n (port_core_rst_n[4]),
    .scan_en    (scan_en),
    .fifo_write (out_fifo_write[STREAM_B]),
    .fifo_data  (out_fifo_data[STREAM_B]),
    .fifo_free  (out_fifo_free[STREAM_B]),
    .port_ready (port_ready[STREAM_B]),
    .port_end   (port_end[STREAM_B]),
    .half_clk   (clk_half),
    .half_rst_n (port_rst_n[4]),
    .tx_ready   (txb_ready),
    .tx_data    (txb_data),
    .tx_valid   (txb_valid),
    .tx_start   (txb_start)
  );

  host_out_port u_host_out (
    .clk            (clk),
    .core_rst_n     (port_core_rst_n[5]),
    .scan_en        (scan_en),
    .fifo_write     (out_fifo_write[STREAM_HOST]),
    .fifo_data      (out_fifo_data[STREAM_HOST]),
    .fifo_free      (out_fifo_free[STREAM_HOST]),
    .port_ready     (port_ready[STREAM_HOST]),
    .host_clk       (clk_host),
    .host_rst_n     (port_rst_n[5]),
    .host_ret_ready (host_ret_ready),
    .host_ret_data  (host_ret_data),
    .host_ret_valid (host_ret_valid),
    .host_ret_start (host_ret_start)
  );

  // REGISTER PORT
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  spi_port u_spi (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .spi_clk   (clk_spi),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  register_file u_regs (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .sess_valid         (sess_valid),
    .sess_scid          (sess_scid),
    .sess_channel       (sess_channel),
    .win_open           (win_open),
    .tick_us            (tick_us),
    .host_reserve       (host_reserve),
    .fwd_quota          (fwd_quota),
    .reuse_limit        (reuse_limit),
    .ack_timeout_us     (ack_timeout_us),
    .rtt_holdoff_us     (rtt_holdoff_us),
    .flush_cmd          (flush_cmd),
    .flush_cmd_session  (flush_cmd_session),
    .seq_set            (seq_set),
    .seq_set_session    (seq_set_session),
    .seq_set_value      (seq_set_value),
    .soft_reset         (soft_reset),
    .irq                (irq),
    .free_pages         (free_pages),
    .fwd_pages          (fwd_pages),
    .send_seq           (send_seq),
    .ack_seq            (ack_seq),
    .expect_seq         (expect_seq),
    .fwd_count          (fwd_count),
    .ret_count          (ret_count),
    .ev_frame_ok        (ev_frame_ok),
    .ev_crc_error       (ev_crc_error),
    .ev_length_error    (ev_length_error),
    .ev_unknown_session (ev_unknown_session),
    .ev_no_buffer       (ev_no_buffer),
    .ev_seq_drop        (ev_seq_drop),
    .ev_quota_drop      (ev_quota_drop),
    .ev_plcw_accepted   (ev_plcw_accepted),
    .ev_plcw_dropped    (ev_plcw_dropped),
    .ev_goback          (ev_goback),
    .ev_reuse_flush     (ev_reuse_flush)
  );

endmodule
