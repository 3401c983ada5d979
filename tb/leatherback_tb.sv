`timescale 1ns/1ps

module leatherback_tb;
  import lb_model_pkg::*;

  // PINS

  logic       clk = 0;
  logic       rst_n = 1;  // edge-triggered reset models need a falling edge from a random start
  logic       test_mode = 0;
  logic       scan_en = 0;
  logic       host_clk = 0;
  wire  [7:0] host_fwd_data;
  wire        host_fwd_valid;
  wire        host_fwd_start;
  wire        host_fwd_ready;
  wire  [7:0] host_ret_data;
  wire        host_ret_valid;
  wire        host_ret_start;
  wire        host_ret_ready;
  wire        rxa_clk, rxb_clk;
  wire  [3:0] rxa_data, rxb_data;
  wire        rxa_valid, rxb_valid;
  wire        rxa_start, rxb_start;
  wire        txa_clk, txb_clk;
  wire  [3:0] txa_data, txb_data;
  wire        txa_valid, txb_valid;
  wire        txa_start, txb_start;
  logic       txa_ready = 1;
  logic       txb_ready = 1;
  logic       spi_sclk = 0;
  logic       spi_cs_n = 1;
  logic       spi_mosi = 0;
  wire        spi_miso;
  wire        irq;

  leatherback_chip dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .host_clk       (host_clk),
    .host_fwd_data  (host_fwd_data),
    .host_fwd_valid (host_fwd_valid),
    .host_fwd_start (host_fwd_start),
    .host_fwd_ready (host_fwd_ready),
    .host_ret_data  (host_ret_data),
    .host_ret_valid (host_ret_valid),
    .host_ret_start (host_ret_start),
    .host_ret_ready (host_ret_ready),
    .rxa_clk        (rxa_clk),
    .rxa_data       (rxa_data),
    .rxa_valid      (rxa_valid),
    .rxa_start      (rxa_start),
    .rxb_clk        (rxb_clk),
    .rxb_data       (rxb_data),
    .rxb_valid      (rxb_valid),
    .rxb_start      (rxb_start),
    .txa_clk        (txa_clk),
    .txa_data       (txa_data),
    .txa_valid      (txa_valid),
    .txa_start      (txa_start),
    .txa_ready      (txa_ready),
    .txb_clk        (txb_clk),
    .txb_data       (txb_data),
    .txb_valid      (txb_valid),
    .txb_start      (txb_start),
    .txb_ready      (txb_ready),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .irq            (irq)
  );

  // In test mode scan_clk is a copy of clk, and the drivers and monitors take their edges
  // from it. It stays low otherwise.
  logic clocks_held = 0;              // host and receive clocks stop at their next low phase
  logic scan_clk = 0;

  lb_rx_driver #(.CHANNEL(0), .PHASE_NS(3.0)) u_rxa (
    .hold(clocks_held), .scan_clk(scan_clk), .rx_clk(rxa_clk), .rx_data(rxa_data),
    .rx_valid(rxa_valid), .rx_start(rxa_start));
  lb_rx_driver #(.CHANNEL(1), .PHASE_NS(11.3)) u_rxb (
    .hold(clocks_held), .scan_clk(scan_clk), .rx_clk(rxb_clk), .rx_data(rxb_data),
    .rx_valid(rxb_valid), .rx_start(rxb_start));
  lb_host_driver u_host (
    .scan_clk(scan_clk), .host_clk(host_clk), .host_fwd_ready(host_fwd_ready),
    .host_fwd_data(host_fwd_data), .host_fwd_valid(host_fwd_valid),
    .host_fwd_start(host_fwd_start));
  lb_tx_monitor #(.CHANNEL(0)) u_txa_mon (
    .scan_clk(scan_clk), .tx_clk(txa_clk), .tx_data(txa_data), .tx_valid(txa_valid),
    .tx_start(txa_start), .tx_ready(txa_ready));
  lb_tx_monitor #(.CHANNEL(1)) u_txb_mon (
    .scan_clk(scan_clk), .tx_clk(txb_clk), .tx_data(txb_data), .tx_valid(txb_valid),
    .tx_start(txb_start), .tx_ready(txb_ready));
  lb_ret_monitor u_ret_mon (
    .scan_clk(scan_clk), .host_clk(host_clk), .host_ret_data(host_ret_data),
    .host_ret_valid(host_ret_valid), .host_ret_start(host_ret_start),
    .host_ret_ready(host_ret_ready));

  // CLOCKS

  realtime period_ns = 8.333;
  string   test_name = "workload";
  int      seed = 1;
  lb_model model;

  localparam bit [9:0] SCID[NUM_SESSIONS] = '{10'h011, 10'h3A2, 10'h155, 10'h2C8};
  localparam bit [9:0] SCID_UNKNOWN = 10'h3FF;
  localparam bit [31:0] WINDOW_END_OPEN = 32'hFFFF_FFFF;

  bit clk_held = 0;                   // test mode drives clk from its run

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #1;
    forever begin
      #(period_ns / 2);
      if (!clk_held)
        clk = ~clk;
    end
  end

  initial begin
    #7;
    forever begin
      #10;
      if (!clocks_held || host_clk)
        host_clk = ~host_clk;
    end
  end

  // SPI MASTER

  realtime spi_half = 50.0;
  realtime spi_gap = 250.0;
  realtime last_write_t = 0;
  bit      spi_busy = 0;

  // One process drives every access, so that the edge loop is built once rather than
  // inlined into each of the several hundred register accesses.
  bit [7:0]  spi_command;
  bit [7:0]  spi_addr;
  bit [31:0] spi_data;
  int        spi_edges;
  bit [31:0] spi_read_data;
  event      spi_start;
  event      spi_done;

  task automatic spi_access(input bit [7:0] command, input bit [7:0] addr, input bit [31:0] data,
                            input int edges, output bit [31:0] read_data);
    while (spi_busy)
      #10;
    spi_busy = 1;
    spi_command = command;
    spi_addr = addr;
    spi_data = data;
    spi_edges = edges;
    ->spi_start;
    @(spi_done);
    read_data = spi_read_data;
    spi_busy = 0;
  endtask

  // A write takes effect in the model at the 48th rising edge, as in the chip.
  initial forever begin
    bit [55:0] stream;
    bit reading;
    @(spi_start);
    stream = {spi_command, spi_addr, spi_command[7] ? 32'h0 : spi_data, 8'h00};
    reading = spi_command[7];
    spi_read_data = 0;
    if (spi_miso !== 1'b0)
      model.err($sformatf("spi_miso is %b between accesses", spi_miso));
    spi_cs_n = 0;
    for (int k = 1; k <= spi_edges; k++) begin
      spi_mosi = (k <= 56) ? stream[56 - k] : 1'($urandom);
      #(spi_half);
      if (reading && k >= 25 && k <= 56)
        spi_read_data[56 - k] = spi_miso;
      else if (k <= 56 && spi_miso !== 1'b0)
        model.err($sformatf("spi_miso is %b before edge %0d of a %s", spi_miso, k,
                            reading ? "read" : "write"));
      spi_sclk = 1;
      if (k == 48 && !reading) begin
        last_write_t = $realtime;
        model.reg_write(spi_addr, spi_data, $realtime);
        if (spi_addr == REG_CONTROL)
          for (int p = 0; p < 3; p++)
            if (spi_data[p])
              ingress_reset_window(p);
      end
      #(spi_half);
      spi_sclk = 0;
    end
    #(spi_half);
    spi_cs_n = 1;
    spi_mosi = 0;
    #(spi_gap);
    ->spi_done;
  end

  task automatic write_reg(input bit [7:0] addr, input bit [31:0] data);
    bit [31:0] unused;
    spi_access({1'b0, 7'($urandom)}, addr, data, 48, unused);
  endtask

  task automatic read_reg(input bit [7:0] addr, output bit [31:0] data);
    spi_access({1'b1, 7'($urandom)}, addr, 32'h0, 56, data);
  endtask

  task automatic expect_reg(input bit [7:0] addr, input bit [31:0] expected, input string where,
                            input bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] value;
    read_reg(addr, value);
    if ((value & mask) !== (expected & mask))
      model.err($sformatf("%s: register 0x%02x reads %08x, expected %08x (mask %08x)",
                          where, addr, value, expected, mask));
  endtask

  // SETUP

  function automatic bit [31:0] timers_of(int holdoff_us, int timeout_us);
    return {16'(holdoff_us), 16'(timeout_us)};
  endfunction

  task automatic configure_session(int s, bit channel, bit [31:0] start = 0,
                                   bit [31:0] stop = WINDOW_END_OPEN,
                                   bit [31:0] timers = TIMERS_RESET);
    write_reg(sess_reg(s, SESS_WIN_START), start);
    write_reg(sess_reg(s, SESS_WIN_END), stop);
    if (timers != TIMERS_RESET)
      write_reg(sess_reg(s, SESS_TIMERS), timers);
    write_reg(sess_reg(s, SESS_CFG), {16'h0, 1'b1, 2'b0, channel, 2'b0, SCID[s]});
    env.plcw_scid[s] = SCID[s];
  endtask

  // With leave_test set, test_mode falls while rst_n is low and the functional clocks
  // start again. The scan clock must already have stopped low.
  task automatic chip_reset(realtime low_ns, bit leave_test = 0);
    env.chip_in_reset = 1;
    for (int i = 0; i < 3; i++)
      env.cut_ok[i] = 1;
    rst_n = 0;
    env.reset_epoch++;
    model.reset_all();
    env.flush_inputs();
    env.rx_abort[0] = 1;
    env.rx_abort[1] = 1;
    env.host_abort = 1;
    if (leave_test) begin
      #(10.0);
      test_mode = 0;
      env.scan = 0;
      env.capture = 0;
      clk_held = 0;
      clocks_held = 0;
    end
    #(low_ns);
    rst_n = 1;
    model.time_zero = $realtime + 3 * period_ns;
    env.chip_in_reset = 0;
    #(period_ns);
    for (int i = 0; i < 3; i++)
      env.cut_ok[i] = 0;
    env.monitor_on = 1;
  endtask

  // TRAFFIC

  task automatic send_rx(int ch, bytes_t frame, int gap = 0);
    env.rx_q[ch].push_back(nibble_burst(frame, gap));
  endtask

  task automatic send_host(bytes_t frame, int gap = 0);
    env.host_q.push_back(byte_burst(frame, gap));
  endtask

  task automatic send_plcw(int ch, int s, bit [7:0] report, bit retransmit);
    plcw_req request = new;
    request.session = s;
    request.report = report;
    request.retransmit = retransmit;
    env.plcw_q[ch].push_back(request);
  endtask

  // A PLCW on its way and processed.
  task automatic plcw(int ch, int s, bit [7:0] report, bit retransmit);
    send_plcw(ch, s, report, retransmit);
    wait_rx(50.0);
    #(1000.0);
  endtask

  task automatic wait_rx(realtime limit_us);
    realtime stop = $realtime + limit_us * 1000.0;
    while ((env.rx_q[0].size() || env.rx_q[1].size() || env.plcw_q[0].size() || env.plcw_q[1].size()
            || env.rx_busy[0] || env.rx_busy[1]) && $realtime < stop)
      @(posedge host_clk);
    repeat (2) @(posedge host_clk);
  endtask

  task automatic wait_inputs(realtime limit_us);
    realtime stop = $realtime + limit_us * 1000.0;
    while (!env.inputs_idle() && $realtime < stop)
      @(posedge host_clk);
    if (!env.inputs_idle())
      model.err("inputs still busy after the time allowed");
    repeat (2) @(posedge host_clk);
  endtask

  function automatic bit all_out();
    return env.inputs_idle() && env.outputs_idle() && model.fwd_unsent() == 0
           && model.ret_waiting() == 0;
  endfunction

  // Everything sent has come out, or the frames left are reported.
  task automatic wait_quiet(realtime limit_us, string where);
    realtime stop = $realtime + limit_us * 1000.0;
    do begin
      while (!all_out() && $realtime < stop)
        #(100.0);
      #(1500.0);
    end while (!all_out() && $realtime < stop);
    if (!all_out()) begin
      model.err($sformatf("%s: not drained after %0.0f us: %0d forward and %0d return frames left",
                          where, limit_us, model.fwd_unsent(), model.ret_waiting()));
      for (int s = 0; s < NUM_SESSIONS; s++)
        if (model.fwd_exp[s].size() || model.ne[s] != model.send_next[s]
            || model.gb_pending[s].size() || model.ret_q[2*s].size() || model.ret_q[2*s+1].size())
          $display("  session %0d: expedited %0d, next to send %0d, expected %0d, go-backs %0d, return %0d+%0d",
                   s, model.fwd_exp[s].size(), model.send_next[s], model.ne[s],
                   model.gb_pending[s].size(), model.ret_q[2*s].size(), model.ret_q[2*s+1].size());
    end
    model.forget_maybe();
  endtask

  // A flush takes at most 6 core cycles per queued frame, and ends when the forward
  // counts in QUEUE_STATUS read 0. A read takes its data from its 16th edge on.
  task automatic flush_session(int s);
    int queued = model.fwd_exp[s].size() + model.seq_queued(s);
    realtime bound;
    realtime sampled;
    bit [31:0] value;
    write_reg(REG_FLUSH, s);
    bound = last_write_t + 6 * period_ns * queued + 200.0;
    do begin
      sampled = $realtime + 31 * spi_half;
      read_reg(sess_reg(s, SESS_QUEUE_STATUS), value);
    end while (value[15:0] != 0 && sampled < bound);
    if (value[15:0] != 0)
      model.err($sformatf("session %0d: forward queues hold %04x %0.0f ns after a flush of %0d frames",
                          s, value[15:0], sampled - last_write_t, queued));
  endtask

  task automatic wait_returns(realtime limit_us, string where);
    realtime stop = $realtime + limit_us * 1000.0;
    while ((model.ret_waiting() != 0 || env.out_busy[2]) && $realtime < stop)
      #(100.0);
    if (model.ret_waiting() != 0)
      model.err($sformatf("%s: %0d return frames not delivered", where, model.ret_waiting()));
  endtask

  task automatic wait_sent(int s, bit [7:0] next, realtime limit_us);
    realtime stop = $realtime + limit_us * 1000.0;
    while ((model.send_next[s] != next || !env.outputs_idle()) && $realtime < stop)
      #(100.0);
    if (model.send_next[s] != next)
      model.err($sformatf("session %0d: next to send is %0d, expected %0d", s,
                          model.send_next[s], next));
  endtask

  // Waits until the go-backs that the model expects for session s have been seen.
  task automatic wait_goback(int s, realtime limit_us);
    realtime stop = $realtime + limit_us * 1000.0;
    while (model.gb_pending[s].size() > 0 && $realtime < stop)
      #(100.0);
    if (model.gb_pending[s].size() > 0)
      model.err($sformatf("session %0d: go-back to %0d never seen", s, model.gb_pending[s].at(0).target));
    wait_output_idle(limit_us);
  endtask

  task automatic wait_output_idle(realtime limit_us);
    realtime stop = $realtime + limit_us * 1000.0;
    realtime idle_since = $realtime;
    while ($realtime < idle_since + 2000.0 && $realtime < stop) begin
      #(100.0);
      if (!env.outputs_idle())
        idle_since = $realtime;
    end
  endtask

  task automatic set_tx_ready(int ch, bit value);
    if (ch == 0)
      txa_ready = value;
    else
      txb_ready = value;
    env.tx_ready[ch] = value;
  endtask

  // CHECKS

  task automatic check_counters(string where);
    bit [31:0] value;
    for (int i = 0; i < 16; i++) begin
      read_reg(REG_COUNTERS + 8'(i), value);
      model.check_counter(i, value, where);
    end
  endtask

  task automatic check_counter(int index, string where);
    bit [31:0] value;
    read_reg(REG_COUNTERS + 8'(index), value);
    model.check_counter(index, value, where);
  endtask

  task automatic check_session(int s, string where);
    expect_reg(sess_reg(s, SESS_SEQ_STATUS), model.seq_status(s), where);
    expect_reg(sess_reg(s, SESS_QUEUE_STATUS), model.queue_status(s), where);
    expect_reg(sess_reg(s, SESS_FWD_PAGES), 32'(model.fwd_pages(s)), where);
  endtask

  task automatic check_free_pages(string where);
    bit [31:0] value;
    int most = TOTAL_PAGES - model.held_pages();
    int least = most - model.partial_pages();
    read_reg(REG_FREE_PAGES, value);
    if (value > most || value < least)
      model.err($sformatf("%s: FREE_PAGES reads %0d, expected %0d..%0d", where, value, least, most));
  endtask

  task automatic check_irq(string where);
    bit [31:0] value;
    read_reg(REG_IRQ_STATUS, value);
    if (value !== model.irq_status)
      model.err($sformatf("%s: IRQ_STATUS reads %08x, expected %08x", where, value,
                          model.irq_status));
    #(100.0);
    if (irq !== |(value & model.irq_enable))
      model.err($sformatf("%s: irq is %b with IRQ_STATUS %08x and IRQ_ENABLE %08x", where, irq,
                          value, model.irq_enable));
  endtask

  task automatic check_all(string where);
    check_counters(where);
    for (int s = 0; s < NUM_SESSIONS; s++)
      if (model.cfg_valid[s])
        check_session(s, where);
    check_free_pages(where);
    check_irq(where);
  endtask

  // SURFACE RECEIVER

  // Acknowledges the forward link as a surface receiver would. A frame marked as lost
  // is ignored, and every later frame asks for a retransmission stop_at it comes back.
  bit [7:0] rcv_next[NUM_SESSIONS];
  bit       rcv_enable[NUM_SESSIONS];
  bit       rcv_recovering[NUM_SESSIONS];
  bit [7:0] rcv_max_seen[NUM_SESSIONS];
  int       rcv_force_loss[NUM_SESSIONS];
  realtime  rcv_quiet_until[NUM_SESSIONS];
  int       rcv_loss_pct = 0;
  int       rcv_losses = 0;
  int       rcv_stale_pct = 0;
  int       rcv_stale = 0;
  bit [7:0] host_next[NUM_SESSIONS];

  initial begin
    for (int s = 0; s < NUM_SESSIONS; s++) begin
      rcv_next[s] = 0;
      rcv_enable[s] = 0;
      rcv_recovering[s] = 0;
      rcv_max_seen[s] = 0;
      rcv_force_loss[s] = -1;
      rcv_quiet_until[s] = 0;
      host_next[s] = 0;
    end
  end

  function automatic void queue_ack(int s);
    int ch = model.cfg_chan[s];
    plcw_req request = (env.plcw_q[ch].size() > 0) ? env.plcw_q[ch].back() : null;
    if (request != null && request.session == s && !request.retransmit && request.length == 7) begin
      request.report = rcv_next[s];
      return;
    end
    request = new;
    request.session = s;
    request.report = rcv_next[s];
    env.plcw_q[ch].push_back(request);
    if ($urandom_range(0, 99) < rcv_stale_pct) begin
      request = new;
      request.session = s;
      request.report = rcv_next[s] + 8'd128;
      request.retransmit = 1'($urandom);
      request.length = 8;
      env.plcw_q[ch].push_back(request);
      rcv_stale++;
    end
  endfunction

  function automatic void receive(out_rec rec);
    int s = rec.session;
    plcw_req request;
    if (s < 0 || rec.qos || !rcv_enable[s])
      return;
    if (rec.seq == rcv_next[s]) begin
      bit lose = 0;
      if (rcv_force_loss[s] == int'(rec.seq)) begin
        lose = 1;
        rcv_force_loss[s] = -1;
      end else if (!rcv_recovering[s] && $realtime >= rcv_quiet_until[s]
                   && host_next[s] != rec.seq + 8'd1
                   && $urandom_range(0, 99) < rcv_loss_pct)
        lose = 1;
      if (lose) begin
        rcv_recovering[s] = 1;
        rcv_max_seen[s] = rec.seq;
        rcv_losses++;
        return;
      end
      rcv_next[s]++;
      if (rcv_recovering[s] && 8'(rcv_next[s] - rcv_max_seen[s]) >= 1
          && 8'(rcv_next[s] - rcv_max_seen[s]) < 128) begin
        rcv_recovering[s] = 0;
        rcv_quiet_until[s] = $realtime + 5000.0;
      end
      queue_ack(s);
    end else if (8'(rec.seq - rcv_next[s]) < 128) begin
      if (8'(rec.seq - rcv_max_seen[s]) < 128)
        rcv_max_seen[s] = rec.seq;
      request = new;
      request.session = s;
      request.report = rcv_next[s];
      request.retransmit = 1;
      env.plcw_q[model.cfg_chan[s]].push_back(request);
    end else
      queue_ack(s);
  endfunction

  initial begin
    forever begin
      @(posedge host_clk);
      if (env != null)
        for (int ch = 0; ch < 2; ch++)
          while (env.feedback[ch].size() > 0)
            receive(env.feedback[ch].pop_front());
    end
  end

  function automatic bit receivers_done();
    for (int s = 0; s < NUM_SESSIONS; s++)
      if (rcv_enable[s] && (rcv_next[s] != model.ne[s] || model.va[s] != model.ne[s]))
        return 0;
    return 1;
  endfunction

  task automatic wait_receivers(realtime limit_us, string where);
    realtime stop = $realtime + limit_us * 1000.0;
    while (!receivers_done() && $realtime < stop)
      #(200.0);
    if (!receivers_done())
      for (int s = 0; s < NUM_SESSIONS; s++)
        if (rcv_enable[s] && (rcv_next[s] != model.ne[s] || model.va[s] != model.ne[s]))
          model.err($sformatf("%s: session %0d receiver at %0d, V(A) %0d, expected number %0d",
                              where, s, rcv_next[s], model.va[s], model.ne[s]));
  endtask

  // TRAFFIC GENERATORS

  function automatic int pick_length(int short_max, int long_pct);
    if ($urandom_range(0, 99) < long_pct)
      return 1024;
    return $urandom_range(6, short_max);
  endfunction

  task automatic host_generator(realtime stop_at, bit mix);
    while ($realtime < stop_at) begin
      if (env.host_q.size() < 2) begin
        int s = $urandom_range(0, NUM_SESSIONS - 1);
        bit qos = ($urandom_range(0, 99) < 25);
        int length = pick_length(200, 6);
        if (mix && $urandom_range(0, 99) < 4)
          send_host(build_frame(make_header(SCID[s], 1, 0, 0), random_bytes(length - 5), -1, 1),
                    $urandom_range(0, 3));
        else if (model.fwd_pages(s) + 40 > int'(model.fwd_quota))
          ;
        else if (qos)
          send_host(data_frame(SCID[s], 1, 8'($urandom), length),
                    mix ? $urandom_range(0, 8) : 0);
        else begin
          send_host(data_frame(SCID[s], 0, host_next[s], length), mix ? $urandom_range(0, 8) : 0);
          host_next[s]++;
        end
      end
      @(posedge host_clk);
    end
  endtask

  task automatic rx_generator(int ch, realtime stop_at, bit mix);
    while ($realtime < stop_at) begin
      if (env.rx_q[ch].size() < 2) begin
        int s = 2 * $urandom_range(0, NUM_SESSIONS / 2 - 1) + ch;
        int length = pick_length(256, 0);
        int kind = mix ? $urandom_range(0, 99) : 99;
        int gap = mix ? $urandom_range(0, 12) : 0;
        if (kind < 3)
          send_rx(ch, build_frame(make_header(SCID[s], 1, 0, 0), random_bytes(length - 5), -1, 1),
                  gap);
        else if (kind < 5)
          send_rx(ch, data_frame(SCID_UNKNOWN, 1'($urandom), 0, length), gap);
        else if (kind < 7)
          send_rx(ch, build_frame(make_header(SCID[s], 0, 0, 0), random_bytes(2), 3), gap);
        else
          send_rx(ch, data_frame(SCID[s], ($urandom_range(0, 99) < 30), 8'($urandom), length), gap);
      end
      @(posedge host_clk);
    end
  endtask

  task automatic ready_toggler(realtime stop_at);
    while ($realtime < stop_at) begin
      int ch = $urandom_range(0, 1);
      #(1000.0 * $urandom_range(3, 12));
      set_tx_ready(ch, 0);
      #(100.0 * $urandom_range(2, 30));
      set_tx_ready(ch, 1);
    end
  endtask

  // RUN: WORKLOAD

  task automatic run_workload(bit mix);
    realtime stop_at;
    realtime steady_start;
    realtime steady_end;
    longint busy;
    longint wanted;
    int figure = 100;
    string names[6] = '{"rxa", "rxb", "host_fwd", "txa", "txb", "host_ret"};

    for (int s = 0; s < NUM_SESSIONS; s++) begin
      bit [7:0] first = 8'($urandom_range(0, 255));
      configure_session(s, s % 2, 0, WINDOW_END_OPEN, timers_of(60, 500));
      write_reg(REG_SEQ_SET, {20'h0, 4'(s), first});
      host_next[s] = first;
      rcv_next[s] = first;
      rcv_enable[s] = 1;
    end
    rcv_loss_pct = 10;
    rcv_stale_pct = 5;
    env.feedback_on = 1;
    env.ret_ready_pct = mix ? 75 : 100;
    #(2000.0);

    env.clear_rate();
    env.plcw_nibbles[0] = 0;
    env.plcw_nibbles[1] = 0;
    model.delivered_nibbles[0] = 0;
    model.delivered_nibbles[1] = 0;
    model.accepted_host_bytes = 0;
    env.measure = 1;
    steady_start = $realtime;
    stop_at = $realtime + (mix ? 100_000.0 : 200_000.0);
    fork
      host_generator(stop_at, mix);
      rx_generator(0, stop_at, mix);
      rx_generator(1, stop_at, mix);
      if (mix)
        ready_toggler(stop_at);
    join
    steady_end = $realtime;
    set_tx_ready(0, 1);
    set_tx_ready(1, 1);
    rcv_loss_pct = 0;
    rcv_stale_pct = 0;
    wait_inputs(100.0);
    wait_receivers(400.0, "workload");
    wait_quiet(200.0, "workload");
    env.measure = 0;
    env.ret_ready_pct = 100;

    // Every go-back that the model predicted was seen on the pins.
    if (model.gobacks_seen != model.cnt_lo[CNT_GOBACKS])
      model.err($sformatf("workload: %0d go-backs predicted, %0d seen", model.cnt_lo[CNT_GOBACKS],
                          model.gobacks_seen));
    check_all("workload");
    $display("workload: %0d forward and %0d return frames out, %0d losses, %0d go-backs, %0d stale PLCWs",
             env.frames_out[0] + env.frames_out[1], env.frames_out[2], rcv_losses,
             model.cnt_lo[CNT_GOBACKS], rcv_stale);

    // rate figure, lowest over the six ports
    for (int port = 0; port < 6; port++) begin
      if (port < 2) begin
        busy = model.delivered_nibbles[port];
        if (model.cnt_lo[CNT_PLCW_ACCEPTED] + model.cnt_lo[CNT_PLCW_DROPPED] == env.plcws_sent)
          busy += env.plcw_nibbles[port];
        wanted = env.in_driven[port];
      end else if (port == 2) begin
        busy = model.accepted_host_bytes;
        wanted = env.in_driven[PORT_HOST];
      end else begin
        busy = env.out_busy_cycles[port - 3];
        wanted = env.out_wanted_cycles[port - 3];
      end
      $display("rate %-8s %0d of %0d (%0.3f%%)", names[port], busy, wanted,
               wanted ? 100.0 * busy / wanted : 100.0);
      if (wanted > 0 && 100 * busy / wanted < figure)
        figure = int'(100 * busy / wanted);
    end
    if (!mix) begin
      $display("FIGURE rate_pct %0d", figure);
      $display("FIGURE steady_start_ns %0d", longint'(steady_start));
      $display("FIGURE steady_end_ns %0d", longint'(steady_end));
    end else
      $display("mix rate_pct %0d", figure);
  endtask

  // RUN: GO-BACK-N

  task automatic run_gobackn();
    realtime t_ack;
    realtime t_open;
    out_rec seen;
    bit [31:0] value;

    configure_session(0, 0, 0, WINDOW_END_OPEN, timers_of(5, 0));
    configure_session(1, 1, 0, WINDOW_END_OPEN, timers_of(20, 0));
    model.log_enable = 1;

    // six frames out, none acknowledged
    for (int n = 0; n < 6; n++)
      send_host(data_frame(SCID[0], 0, 8'(n), 40));
    wait_inputs(20.0);
    wait_sent(0, 6, 20.0);
    write_reg(REG_SEQ_SET, {20'h0, 4'd0, 8'd100});
    check_session(0, "six sent");

    // acknowledgement, repeated and stale reports
    plcw(0, 0, 3, 0);
    check_session(0, "three acknowledged");
    plcw(0, 0, 3, 0);
    plcw(1, 0, 1, 0);
    plcw(0, 0, 9, 0);
    check_counter(CNT_PLCW_ACCEPTED, "stale reports");
    check_counter(CNT_PLCW_DROPPED, "stale reports");
    check_irq("stale reports");
    write_reg(REG_IRQ_ENABLE, 32'h0002_0000);
    check_irq("PLCW drop enabled");
    write_reg(REG_IRQ_STATUS, 32'h0001_000F);
    check_irq("wrong bits cleared");
    write_reg(REG_IRQ_STATUS, 32'h0002_0000);
    check_irq("PLCW drop cleared");

    // one go-back for two requests, then one held by the hold-off
    send_plcw(0, 0, 4, 1);
    send_plcw(0, 0, 4, 1);
    wait_inputs(10.0);
    wait_sent(0, 6, 20.0);
    plcw(0, 0, 4, 1);
    check_counter(CNT_GOBACKS, "one go-back");
    check_session(0, "one go-back");

    // the hold-off over, the same report acts again, up to the reuse limit
    write_reg(REG_IRQ_ENABLE, 32'h0000_0001);
    for (int i = 0; i < 3; i++) begin
      #(8000.0);
      plcw(0, 0, 4, 1);
      if (i < 2)
        wait_sent(0, 6, 20.0);
    end
    check_counter(CNT_GOBACKS, "reuse limit");
    check_session(0, "reuse limit");
    check_irq("reuse limit");
    write_reg(REG_IRQ_STATUS, 32'h0000_0001);
    write_reg(REG_IRQ_ENABLE, 32'h0);

    // the host resends from V(A)
    for (int n = 4; n < 7; n++)
      send_host(data_frame(SCID[0], 0, 8'(n), 40 + n));
    wait_inputs(20.0);
    wait_sent(0, 7, 20.0);
    check_session(0, "resent after flush");

    // a lost last frame comes back on the acknowledgement timer
    write_reg(sess_reg(0, SESS_TIMERS), timers_of(5, 10));
    plcw(0, 0, 6, 0);
    t_ack = $realtime - 1000.0;
    model.goback(0, t_ack + 10_000.0, 1);
    wait_goback(0, 30.0);
    seen = model.out_log[0].back();
    if (seen.seq != 6 || seen.start_t < t_ack + 8_500.0 || seen.start_t > t_ack + 13_000.0)
      model.err($sformatf("timer: number %0d resent at %0.0f ns, acknowledgement at %0.0f ns",
                          seen.seq, seen.start_t, t_ack));
    plcw(0, 0, 7, 0);
    #(15_000.0);
    check_counter(CNT_GOBACKS, "timer");

    // the timer stands still while the window is closed
    send_host(data_frame(SCID[0], 0, 7, 30));
    wait_inputs(10.0);
    wait_sent(0, 8, 10.0);
    write_reg(sess_reg(0, SESS_WIN_END), 32'h0);
    #(25_000.0);
    write_reg(sess_reg(0, SESS_WIN_END), WINDOW_END_OPEN);
    t_open = last_write_t;
    model.goback(0, t_open + 5_000.0, 1);
    wait_goback(0, 30.0);
    seen = model.out_log[0].back();
    if (seen.seq != 7 || seen.start_t < t_open + 1_000.0 || seen.start_t > t_open + 12_000.0)
      model.err($sformatf("timer in window: number %0d resent at %0.0f ns, window open at %0.0f ns",
                          seen.seq, seen.start_t, t_open));
    plcw(0, 0, 8, 0);
    check_session(0, "timer in window");
    write_reg(sess_reg(0, SESS_TIMERS), timers_of(5, 0));

    // one lost frame costs one go-back, however many requests are in flight
    rcv_next[1] = 0;
    rcv_enable[1] = 1;
    rcv_force_loss[1] = 2;
    env.feedback_on = 1;
    for (int n = 0; n < 10; n++) begin
      send_host(data_frame(SCID[1], 0, 8'(n), 40));
      host_next[1]++;
    end
    wait_inputs(20.0);
    wait_receivers(60.0, "repeated requests");
    wait_quiet(20.0, "repeated requests");
    check_counter(CNT_GOBACKS, "repeated requests");
    check_session(1, "repeated requests");

    // no more than 127 frames outstanding
    rcv_enable[1] = 0;
    write_reg(REG_FWD_QUOTA, 200);
    for (int n = 10; n < 140; n++)
      send_host(data_frame(SCID[1], 0, 8'(n), 6));
    wait_inputs(40.0);
    wait_output_idle(60.0);
    if (model.send_next[1] != 137)
      model.err($sformatf("send window: %0d frames sent, expected 127", 8'(model.send_next[1] - 10)));
    check_session(1, "send window full");
    plcw(1, 1, 20, 0);
    wait_sent(1, 140, 10.0);
    plcw(1, 1, 140, 0);
    write_reg(REG_FWD_QUOTA, 104);

    // numbers wrap around
    write_reg(REG_SEQ_SET, {20'h0, 4'd0, 8'd254});
    for (int n = 254; n < 258; n++)
      send_host(data_frame(SCID[0], 0, 8'(n), 20));
    wait_inputs(10.0);
    wait_sent(0, 2, 10.0);
    plcw(0, 0, 1, 0);
    check_session(0, "wrapped");
    plcw(0, 0, 2, 0);

    // the acknowledgement timer of every other session
    configure_session(2, 0, 0, WINDOW_END_OPEN);
    configure_session(3, 1, 0, WINDOW_END_OPEN);
    for (int s = 1; s < NUM_SESSIONS; s++) begin
      bit [7:0] n = model.ne[s];
      realtime t_sent;
      write_reg(sess_reg(s, SESS_TIMERS), timers_of(5, 10));
      send_host(data_frame(SCID[s], 0, n, 30));
      wait_inputs(10.0);
      wait_sent(s, n + 8'd1, 10.0);
      t_sent = model.out_log[model.cfg_chan[s]].back().start_t;
      model.goback(s, t_sent + 10_000.0, 1);
      wait_goback(s, 30.0);
      seen = model.out_log[model.cfg_chan[s]].back();
      if (seen.session != s || seen.seq != n || seen.start_t < t_sent + 8_500.0
          || seen.start_t > t_sent + 13_000.0)
        model.err($sformatf("session %0d timer: number %0d resent at %0.0f ns, sent at %0.0f ns",
                            s, seen.seq, seen.start_t, t_sent));
      plcw(model.cfg_chan[s], s, n + 8'd1, 0);
      write_reg(sess_reg(s, SESS_TIMERS), timers_of(5, 0));
    end
    check_counter(CNT_GOBACKS, "timers of every session");

    wait_quiet(20.0, "go-back-N");
    check_all("go-back-N");
  endtask

  // RUN: ERRORS

  // Frames that every ingress port must drop and count, with good ones in between.
  task automatic bad_frames(int port, int s);
    bytes_t frame;
    bytes_t good;
    bit [7:0] seq = 0;
    bit qos = (port == PORT_HOST);
    good = data_frame(SCID[s], qos, 0, 30);

    // bad CRC, unknown session, oversize, short
    frame = build_frame(make_header(SCID[s], qos, 0, 0), random_bytes(40), -1, 1);
    send_any(port, frame);
    send_any(port, data_frame(SCID_UNKNOWN, qos, 0, 50));
    send_any(port, build_frame(make_header(SCID[s], qos, 0, 0), random_bytes(1020)));
    send_any(port, build_frame(make_header(SCID[s], qos, 0, 0), random_bytes(0), 4));
    send_any(port, build_frame(make_header(SCID[s], qos, 0, 0), random_bytes(0), 0));
    send_any(port, good);

    // a start inside a frame ends it and opens the next
    frame = data_frame(SCID[s], qos, 0, 200);
    frame = frame[0:60];
    send_any(port, frame);
    send_any(port, data_frame(SCID[s], qos, 0, 25));

    // FL too short: the CRC is read from the data, the rest lies outside any frame
    frame = build_frame(make_header(SCID[s], qos, 0, 0), random_bytes(30));
    frame[2][2:0] = 3'b000;
    frame[3] = 8'd12;
    send_any(port, frame);

    // FL too long: the next start ends it
    frame = build_frame(make_header(SCID[s], qos, 0, 0), random_bytes(30), 300);
    send_any(port, frame);
    send_any(port, data_frame(SCID[s], qos, 0, 64), 5);

    // bytes outside a frame are ignored
    if (port == PORT_HOST)
      env.host_q.push_back(byte_burst(random_bytes(9), 0, 0));
    else begin
      env.rx_q[port].push_back(nibble_burst(random_bytes(9), 0, 0));
      // a PLCW frame one byte short, and pauses inside a good frame
      send_rx(port, build_frame(make_header(SCID[s], 1, 1, 0), random_bytes(1)));
      frame = data_frame(SCID[s], 0, 0, 90);
      begin
        burst paused = nibble_burst(frame);
        for (int i = 0; i < 6; i++)
          paused.beats.insert($urandom_range(1, paused.beats.size() - 1), 10'h000);
        env.rx_q[port].push_back(paused);
      end
      // a start on the low nibble of a byte
      begin
        burst odd = nibble_burst(data_frame(SCID[s], 1, 0, 40));
        odd.beats = odd.beats[0:16];
        env.rx_q[port].push_back(odd);
      end
      send_rx(port, data_frame(SCID[s], 1, 0, 33));
    end
    send_any(port, good);
  endtask

  task automatic send_any(int port, bytes_t frame, int gap = 0);
    if (port == PORT_HOST)
      send_host(frame, gap);
    else
      send_rx(port, frame, gap);
  endtask

  // STANDARD CRC

  // One 6-byte expedited frame of SCID 1 with its CRC written out, so that every port is
  // checked against the standard's numbers rather than against the model alone.
  localparam byte unsigned CRC_FRAME[10] = '{8'h20, 8'h01, 8'h00, 8'h05, 8'h00, 8'hA5,
                                             8'hC6, 8'hC5, 8'h6F, 8'h74};
  localparam byte unsigned CRC_FRAME_ONES[4] = '{8'h2C, 8'hFB, 8'h68, 8'h1A};

  task automatic expect_counter(int index, bit [31:0] expected, string where);
    expect_reg(REG_COUNTERS + 8'(index), expected, where);
  endtask

  task automatic clear_counter(int index);
    write_reg(REG_COUNTERS + 8'(index), 0);
  endtask

  task automatic standard_crc();
    bytes_t digits;
    bytes_t frame;
    bytes_t ones_preset;
    bit [31:0] value;
    string where;

    // check value of the model
    for (int i = 1; i <= 9; i++)
      digits.push_back(8'h30 + 8'(i));
    value = crc32(digits, digits.size());
    if (value != 32'h5169_3C0C)
      model.err($sformatf("bench: CRC-32 of \"123456789\" is %08x, expected 51693c0c", value));
    foreach (CRC_FRAME[i])
      frame.push_back(CRC_FRAME[i]);
    for (int i = 0; i < 6; i++)
      ones_preset.push_back(CRC_FRAME[i]);
    foreach (CRC_FRAME_ONES[i])
      ones_preset.push_back(CRC_FRAME_ONES[i]);

    write_reg(sess_reg(0, SESS_WIN_START), 0);
    write_reg(sess_reg(0, SESS_WIN_END), WINDOW_END_OPEN);
    write_reg(sess_reg(0, SESS_CFG), 32'h0000_8001);

    // receive A and B to the host output
    for (int port = PORT_RXA; port <= PORT_RXB; port++) begin
      int frames = env.frames_out[2];
      where = $sformatf("standard CRC from rx%s", port ? "b" : "a");
      clear_counter(CNT_FRAMES + port);
      clear_counter(CNT_CRC + port);
      send_rx(port, frame);
      wait_rx(10.0);
      #(5000.0);
      expect_counter(CNT_FRAMES + port, 1, where);
      expect_counter(CNT_CRC + port, 0, where);
      if (env.frames_out[2] != frames + 1 || env.last_out[2] != frame)
        model.err($sformatf("%s: %0d frames at the host output, the last %s, expected one, %s",
                            where, env.frames_out[2] - frames, hex_bytes(env.last_out[2], 16),
                            hex_bytes(frame, 16)));
    end

    // the CRC of an all-ones preset is wrong
    begin
      int frames = env.frames_out[2];
      where = "all-ones CRC from rxa";
      clear_counter(CNT_FRAMES + PORT_RXA);
      clear_counter(CNT_CRC + PORT_RXA);
      send_rx(0, ones_preset);
      wait_rx(10.0);
      #(5000.0);
      expect_counter(CNT_FRAMES + PORT_RXA, 0, where);
      expect_counter(CNT_CRC + PORT_RXA, 1, where);
      if (env.frames_out[2] != frames)
        model.err($sformatf("%s: the frame reached the host output", where));
    end

    // host input to transmit A, then to transmit B
    for (int ch = 0; ch < 2; ch++) begin
      int frames = env.frames_out[ch];
      where = $sformatf("standard CRC to %s", port_name(ch));
      write_reg(sess_reg(0, SESS_CFG), 32'h0000_8001 | (32'(ch) << 12));
      clear_counter(CNT_FRAMES + PORT_HOST);
      clear_counter(CNT_CRC + PORT_HOST);
      send_host(frame);
      wait_inputs(10.0);
      #(5000.0);
      expect_counter(CNT_FRAMES + PORT_HOST, 1, where);
      expect_counter(CNT_CRC + PORT_HOST, 0, where);
      if (env.frames_out[ch] != frames + 1 || env.last_out[ch] != frame)
        model.err($sformatf("%s: %0d frames, the last %s, expected one, %s", where,
                            env.frames_out[ch] - frames, hex_bytes(env.last_out[ch], 16),
                            hex_bytes(frame, 16)));
    end
    wait_quiet(10.0, "standard CRC");

    // the run's own count of receive A's CRC errors starts from zero
    clear_counter(CNT_CRC + PORT_RXA);
  endtask

  task automatic run_errors();
    bit [31:0] value;
    standard_crc();
    configure_session(0, 0);
    configure_session(1, 1);
    configure_session(2, 0);

    for (int port = 0; port < 3; port++) begin
      bad_frames(port, port == PORT_RXB ? 1 : 0);
      if (port == PORT_HOST)
        send_host(build_frame(make_header(SCID[2], 1, 0, 0), random_bytes(2043), 2047));
      wait_quiet(100.0, $sformatf("errors on port %0d", port));
      check_counters($sformatf("errors on port %0d", port));
    end
    if (model.cnt_lo[CNT_CRC + PORT_RXA] != 2 || model.cnt_lo[CNT_LENGTH + PORT_RXA] != 7
        || model.cnt_lo[CNT_LENGTH + PORT_HOST] != 6 || model.cnt_lo[CNT_UNKNOWN] != 3)
      model.err($sformatf("bench: error counts in the model are %0d %0d %0d %0d",
                          model.cnt_lo[CNT_CRC + PORT_RXA], model.cnt_lo[CNT_LENGTH + PORT_RXA],
                          model.cnt_lo[CNT_LENGTH + PORT_HOST], model.cnt_lo[CNT_UNKNOWN]));

    // A lost sequence-controlled frame leaves a gap stop_at the host resends it.
    send_host(data_frame(SCID[0], 0, 0, 50));
    send_host(build_frame(make_header(SCID[0], 0, 0, 1), random_bytes(45), -1, 1));
    for (int n = 2; n < 5; n++)
      send_host(data_frame(SCID[0], 0, 8'(n), 50 + n));
    send_host(data_frame(SCID_UNKNOWN, 0, 1, 20));
    wait_inputs(20.0);
    #(3000.0);
    read_reg(sess_reg(0, SESS_SEQ_STATUS), value);
    if (value[23:16] != 1)
      model.err($sformatf("gap: expected number reads %0d, expected 1", value[23:16]));
    for (int n = value[23:16]; n < 6; n++)
      send_host(data_frame(SCID[0], 0, 8'(n), 60 + n));
    wait_inputs(20.0);
    plcw(0, 0, 6, 0);
    wait_quiet(30.0, "gap");
    if (model.cnt_lo[CNT_SEQ_DROP] != 3)
      model.err("bench: the gap did not drop three frames in the model");

    // Two valid sessions with one SCID: the lower one takes the frames.
    write_reg(sess_reg(3, SESS_WIN_END), WINDOW_END_OPEN);
    write_reg(sess_reg(3, SESS_CFG), {16'h0, 1'b1, 2'b0, 1'b1, 2'b0, SCID[0]});
    send_host(data_frame(SCID[0], 1, 0, 44));
    send_rx(1, data_frame(SCID[0], 1, 0, 45));
    wait_quiet(20.0, "shared SCID");
    write_reg(sess_reg(0, SESS_CFG), {16'h0, 1'b0, 2'b0, 1'b0, 2'b0, SCID[0]});
    send_host(data_frame(SCID[0], 1, 0, 46));
    wait_quiet(20.0, "shared SCID, lower one invalid");
    if (env.frames_out[1] == 0)
      model.err("shared SCID: no frame left on channel B");
    write_reg(sess_reg(3, SESS_CFG), 0);
    write_reg(sess_reg(0, SESS_CFG), {16'h0, 1'b1, 2'b0, 1'b0, 2'b0, SCID[0]});

    // Three ports drop a 1,024-byte frame at once, so their pages go back to the free
    // list in turn, and the frames right behind on both receive channels must arrive.
    for (int step = 0; step < 4; step++)
      drop_three_at_once(40.0 * step - 120.0);
    check_all("errors");
  endtask

  // The host frame ends offset_ns after the receive frames, which take twice as long.
  task automatic drop_three_at_once(realtime offset_ns);
    realtime t_start = $realtime + 1000.0;
    burst long_frame[3];
    for (int port = 0; port < 3; port++) begin
      bytes_t frame = build_frame(make_header(SCID[port], 1, 0, 0), random_bytes(1019), -1, 1);
      long_frame[port] = (port == PORT_HOST) ? byte_burst(frame) : nibble_burst(frame);
      long_frame[port].not_before = t_start;
    end
    long_frame[PORT_HOST].not_before = t_start + 1028 * 20.0 + offset_ns;
    env.rx_q[0].push_back(long_frame[0]);
    env.rx_q[1].push_back(long_frame[1]);
    env.host_q.push_back(long_frame[PORT_HOST]);
    send_rx(0, data_frame(SCID[0], 0, 0, 60));
    send_rx(1, data_frame(SCID[1], 0, 0, 60));
    wait_inputs(100.0);
    wait_quiet(20.0, $sformatf("three drops, host %0.0f ns after", offset_ns));
  endtask

  // RUN: FULL BUFFER

  task automatic wait_ready_low(realtime limit_us, string where);
    realtime stop = $realtime + limit_us * 1000.0;
    while (!env.host_stalled && $realtime < stop)
      @(negedge host_clk);
    if (!env.host_stalled)
      model.err($sformatf("%s: host_fwd_ready never fell", where));
  endtask

  // The host's page-link write is held for two cycles by egress reads, and receive A's
  // write arrives in the second cycle after it. Transmit B starts exactly 256 core cycles
  // (one page) after transmit A, so both request a link read in the cycle of the host's
  // write and the arbiter serves them one per cycle ahead of it. The meeting depends on
  // the phase of clk against host_clk, which moves by about a third of a cycle from one
  // step to the next, and about half of the steps reach it.
  task automatic link_writes_meet();
    for (int step = 0; step < 6; step++) begin
      realtime start_t;
      realtime ready_t;
      burst frame;
      set_tx_ready(0, 0);
      set_tx_ready(1, 0);
      send_host(data_frame(SCID[0], 1, 0, 256));
      send_host(data_frame(SCID[1], 1, 0, 256));
      wait_inputs(40.0);
      #(500.0);

      // receive A and host frames start together
      @(posedge rxa_clk);
      start_t = $realtime + 1000.0;
      frame = nibble_burst(data_frame(SCID[0], 1, 0, 160));
      frame.not_before = start_t;
      env.rx_q[0].push_back(frame);
      frame = byte_burst(data_frame(SCID[0], 1, 0, 300));
      frame.not_before = start_t;
      env.host_q.push_back(frame);

      // transmit B one page behind transmit A
      ready_t = start_t - 624.0 + 6.0 * (step % 2);
      #(ready_t - $realtime);
      @(negedge clk);
      set_tx_ready(0, 1);
      repeat (256) @(negedge clk);
      set_tx_ready(1, 1);
      wait_inputs(40.0);
      wait_quiet(40.0, $sformatf("link writes, step %0d", step));
    end
  endtask

  // Six sequence-controlled frames of session 0 are sent and not acknowledged, return frames
  // of session 1 behind a stopped host output take every other page, and a PLCW for all
  // six comes on receive A. It needs no page, so it must be accepted.
  task automatic plcw_buffer_full();
    string where = "PLCW with no page free";
    int lengths[6] = '{100, 300, 170, 240, 130, 210};
    bit [7:0] n = model.ne[0];
    int sent_pages = 0;
    bit [31:0] free_pages;

    write_reg(REG_HOST_RESERVE, 0);
    if (model.va[0] != n)
      model.err($sformatf("bench: %s starts with V(A) %0d and expected number %0d", where,
                          model.va[0], n));

    // six frames out, none acknowledged
    foreach (lengths[i]) begin
      send_host(data_frame(SCID[0], 0, n + 8'(i), lengths[i]));
      sent_pages += frame_pages(lengths[i]);
    end
    wait_inputs(60.0);
    wait_sent(0, n + 8'd6, 40.0);
    check_session(0, where);

    // one long return frame and short ones until no page is free
    env.ret_ready_pct = 0;
    read_reg(REG_FREE_PAGES, free_pages);
    if (free_pages != TOTAL_PAGES - sent_pages)
      model.err($sformatf("%s: FREE_PAGES reads %0d with the six frames queued, expected %0d",
                          where, free_pages, TOTAL_PAGES - sent_pages));
    send_rx(0, data_frame(SCID[1], 0, 0, 1024));
    for (int i = frame_pages(1024); i < int'(free_pages); i++)
      send_rx(0, data_frame(SCID[1], 1'(i % 2), 0, 6));
    wait_rx(200.0);
    #(2000.0);
    expect_reg(REG_FREE_PAGES, 0, where);

    // the PLCW acknowledges all six
    clear_counter(CNT_NO_BUFFER);
    clear_counter(CNT_PLCW_ACCEPTED);
    send_plcw(0, 0, n + 8'd6, 0);
    wait_rx(10.0);
    #(5000.0);
    expect_reg(sess_reg(0, SESS_SEQ_STATUS), {8'h00, n + 8'd6, n + 8'd6, n + 8'd6}, where);
    expect_counter(CNT_PLCW_ACCEPTED, 1, where);
    expect_counter(CNT_NO_BUFFER, 0, where);
    expect_reg(REG_IRQ_STATUS, 0, where, 32'h0001_0000);
    check_session(0, where);
    expect_reg(REG_FREE_PAGES, sent_pages, where);

    env.ret_ready_pct = 100;
    wait_quiet(150.0, where);
    wait_all_free(20.0, where);
    write_reg(REG_HOST_RESERVE, 48);
  endtask

  task automatic run_buffer();
    realtime stop_at;
    configure_session(0, 0, 0, WINDOW_END_OPEN, timers_of(20, 0));
    configure_session(1, 1, 0, WINDOW_END_OPEN, timers_of(20, 0));
    configure_session(2, 0);
    configure_session(3, 0, 0, 0);

    // one session up to its quota, a frame over it does not use its number
    for (int n = 0; n < 105; n++)
      send_host(data_frame(SCID[0], 0, 8'(n), 6));
    wait_inputs(40.0);
    wait_output_idle(60.0);
    check_counter(CNT_QUOTA_DROP, "quota");
    check_session(0, "quota");

    // the host share full, host_fwd_ready low
    for (int n = 0; n < 104; n++)
      send_host(data_frame(SCID[1], 0, 8'(n), 6));
    send_host(data_frame(SCID[2], 1, 0, 300));
    send_host(data_frame(SCID[2], 1, 1, 200));
    wait_ready_low(60.0, "host share");
    #(3000.0);
    if (!env.host_stalled)
      model.err("host share: host_fwd_ready rose with the share full");
    check_free_pages("host share");

    // receive traffic at full rate loses nothing
    stop_at = $realtime + 150_000.0;
    fork
      while ($realtime < stop_at) begin
        if (env.rx_q[0].size() < 2)
          send_rx(0, data_frame(SCID[0], 1'($urandom), 0, pick_length(1024, 50)));
        if (env.rx_q[1].size() < 2)
          send_rx(1, data_frame(SCID[1], 1'($urandom), 0, pick_length(1024, 50)));
        @(posedge host_clk);
      end
    join
    wait_rx(100.0);
    wait_returns(100.0, "full rate receive");
    if (!env.host_stalled)
      model.err("full rate receive: host_fwd_ready high with the share full");
    check_counter(CNT_NO_BUFFER, "full rate receive");
    check_free_pages("full rate receive");

    // the slow acknowledgement frees the share
    plcw(0, 0, 104, 0);
    wait_quiet(30.0, "acknowledged");
    check_session(0, "acknowledged");

    // FLUSH of one session lets another one through
    for (int n = 104; n < 208; n++)
      send_host(data_frame(SCID[0], 0, 8'(n), 6));
    send_host(data_frame(SCID[2], 1, 2, 400));
    wait_ready_low(60.0, "second fill");
    #(2000.0);
    flush_session(1);
    wait_inputs(20.0);
    wait_output_idle(20.0);
    check_session(1, "flushed");
    for (int n = 0; n < 3; n++)
      send_host(data_frame(SCID[1], 0, 8'(n), 80));
    wait_inputs(10.0);
    wait_sent(1, 3, 20.0);
    plcw(1, 1, 3, 0);
    plcw(0, 0, 208, 0);
    wait_quiet(40.0, "flushed");

    // with no reserve the host takes every page and a receive frame is dropped
    write_reg(REG_HOST_RESERVE, 0);
    write_reg(REG_FWD_QUOTA, 511);
    write_reg(REG_IRQ_ENABLE, 32'h0001_0000);
    for (int n = 0; n < 256; n++)
      send_host(data_frame(SCID[3], 1, 8'(n), 6));
    wait_inputs(80.0);
    #(2000.0);
    if (host_fwd_ready !== 1'b0)
      model.err("no reserve: host_fwd_ready high with every page taken");
    check_free_pages("no reserve");
    send_rx(0, data_frame(SCID[2], 0, 0, 100));
    wait_rx(10.0);
    #(2000.0);
    check_counter(CNT_NO_BUFFER, "no reserve");
    check_irq("no reserve");
    flush_session(3);
    check_session(3, "no reserve flushed");
    write_reg(REG_IRQ_STATUS, 32'h0001_0000);
    write_reg(REG_HOST_RESERVE, 48);
    write_reg(REG_FWD_QUOTA, 104);
    send_rx(0, data_frame(SCID[2], 0, 0, 100));
    wait_quiet(20.0, "buffer");

    // Receive A and the host write into the only bank with free pages. A page comes
    // from the bank with the most free pages, the lower one on a tie, so from an empty
    // buffer the k-th one-page frame lands in bank k mod 8.
    write_reg(REG_HOST_RESERVE, 0);
    write_reg(REG_FWD_QUOTA, 511);
    configure_session(2, 0, 0, 0);
    for (int k = 0; k < TOTAL_PAGES; k++)
      send_host(data_frame(SCID[(k % 8 == 5) ? 2 : 3], 1, 8'(k), 6));
    wait_inputs(80.0);
    #(2000.0);
    flush_session(2);
    for (int i = 0; i < 24; i++) begin
      send_rx(0, data_frame(SCID[0], 0, 0, 100 + (37 * i) % 200), i % 5);
      send_host(data_frame(SCID[i % 2], 1, 0, 80 + (53 * i) % 200), 40 + i % 7);
    end
    wait_inputs(300.0);
    wait_returns(100.0, "one bank");
    wait_output_idle(20.0);
    check_free_pages("one bank");
    flush_session(3);
    write_reg(REG_HOST_RESERVE, 48);
    write_reg(REG_FWD_QUOTA, 104);

    // A third read on each transmit channel. Short expedited frames end while the free
    // walk returns the long frames of a flush on the other channel, so their entries wait
    // for it, and the long frame after them is read into the third entry. It is
    // acknowledged while it is read, or is expedited, and its pages must come back
    // either way. Sessions 0 and 1 are on channels A and B.
    for (int variant = 0; variant < 8; variant++) begin
      int ch = variant / 4;
      bit qos = variant[0];
      int delay = 16 * variant[1];
      string where = $sformatf("third read on tx%s, class %0d, ready %0d cycles after the flush",
                               ch ? "b" : "a", qos, delay);
      bit [7:0] n_read = model.ne[ch];
      bit [7:0] n_flush = model.ne[1 - ch];
      set_tx_ready(0, 0);
      set_tx_ready(1, 0);
      for (int i = 0; i < 3; i++)
        send_host(data_frame(SCID[1 - ch], 0, n_flush + 8'(i), 1024));
      send_host(data_frame(SCID[ch], 1, 0, 6));
      send_host(data_frame(SCID[ch], 1, 0, 6));
      send_host(data_frame(SCID[ch], qos, n_read, 1024));
      wait_inputs(120.0);
      #(1000.0);
      fork
        write_reg(REG_FLUSH, 1 - ch);
        begin
          #(4750.0 + delay * period_ns);
          set_tx_ready(ch, 1);
        end
      join
      if (!qos) begin
        while (model.send_next[ch] != n_read + 8'd1)
          #(1.0);
        #(2000.0);
        send_plcw(ch, ch, n_read + 8'd1, 0);
      end
      wait_quiet(60.0, where);
      wait_all_free(30.0, where);
    end

    // two page-link writes waiting together
    link_writes_meet();
    wait_all_free(30.0, "link writes");
    set_tx_ready(0, 1);
    set_tx_ready(1, 1);

    plcw_buffer_full();
    check_all("buffer");
  endtask

  // RUN: WINDOWS AND FAIRNESS

  // Checks the order of frames that were all queued before the port was let go.
  // From skip on, each frame is of the first group and class that still has frames,
  // and of the next session in turn after the last one served in that class.
  function automatic void check_turns(int port, int skip, int in_window[$], string where);
    int left[NUM_SESSIONS*2];
    int last[4];
    bit open_group[NUM_SESSIONS];
    out_rec log[$] = model.out_log[port].items;
    for (int i = 0; i < NUM_SESSIONS*2; i++)
      left[i] = 0;
    for (int i = 0; i < 4; i++)
      last[i] = -1;
    for (int s = 0; s < NUM_SESSIONS; s++)
      open_group[s] = 0;
    foreach (in_window[i])
      open_group[in_window[i]] = 1;
    foreach (log[i])
      left[2*log[i].session + log[i].qos]++;
    foreach (log[i]) begin
      int s = log[i].session;
      int group_class;
      int best_group = -1;
      int best_class = -1;
      left[2*s + log[i].qos]--;
      if (i < skip) begin
        last[2*open_group[s] + log[i].qos] = s;
        continue;
      end
      // the group and class that must be served, counting this frame
      left[2*s + log[i].qos]++;
      for (int g = 1; g >= 0 && best_group < 0; g--)
        for (int c = 1; c >= 0 && best_group < 0; c--)
          for (int t = 0; t < NUM_SESSIONS; t++)
            if (open_group[t] == g && left[2*t + c] > 0) begin
              best_group = g;
              best_class = c;
            end
      left[2*s + log[i].qos]--;
      if (open_group[s] != best_group || log[i].qos != best_class) begin
        model.err($sformatf("%s: frame %0d is session %0d class %0d, expected group %0d class %0d",
                            where, i, s, log[i].qos, best_group, best_class));
        continue;
      end
      group_class = 2*best_group + best_class;
      if (last[group_class] >= 0) begin
        int expected = -1;
        for (int step = 1; step <= NUM_SESSIONS && expected < 0; step++) begin
          int t = (last[group_class] + step) % NUM_SESSIONS;
          if (open_group[t] == best_group && (left[2*t + best_class] > 0 || t == s))
            expected = t;
        end
        if (s != expected)
          model.err($sformatf("%s: frame %0d is session %0d, session %0d was next in turn",
                              where, i, s, expected));
      end
      last[group_class] = s;
    end
  endfunction

  task automatic run_windows();
    longint now_us;
    realtime t_open;
    realtime t_close;
    int in_window[$];
    model.log_enable = 1;

    // A return frame received in its window is still delivered after it closes,
    // behind the sessions whose window is open.
    now_us = model.time_us($realtime);
    configure_session(0, 0, 0, 32'(now_us + 60));
    configure_session(1, 1);
    configure_session(2, 0);
    configure_session(3, 1, 0, 0);
    env.ret_ready_pct = 0;
    send_rx(0, data_frame(SCID[2], 0, 0, 1024));
    wait_inputs(50.0);
    #(2000.0);
    model.out_log[2].clear();
    for (int i = 0; i < 3; i++) begin
      send_rx(0, data_frame(SCID[0], 1'(i), 0, 20 + i));
      send_rx(1, data_frame(SCID[3], 1'(i), 0, 30 + i));
    end
    wait_inputs(20.0);
    while (model.window_state(0, $realtime) != 0)
      #(1000.0);
    for (int i = 0; i < 4; i++) begin
      send_rx(0, data_frame(SCID[2], 1'(i % 2), 0, 40 + i));
      send_rx(1, data_frame(SCID[1], 1'(i / 2), 0, 50 + i));
    end
    wait_inputs(20.0);
    #(2000.0);
    env.ret_ready_pct = 100;
    wait_quiet(50.0, "return windows");
    in_window = '{1, 2};
    check_turns(2, 2, in_window, "return windows");

    // Forward frames wait for their window and stop when it closes.
    now_us = model.time_us($realtime);
    configure_session(3, 0, 32'(now_us + 70), 32'(now_us + 100), timers_of(10, 0));
    t_open = model.time_zero + (now_us + 70) * model.tick_ns;
    t_close = model.time_zero + (now_us + 100) * model.tick_ns;
    for (int n = 0; n < 3; n++) begin
      send_host(data_frame(SCID[3], 1, 8'(n), 100));
      send_host(data_frame(SCID[3], 0, 8'(n), 100));
    end
    wait_inputs(20.0);
    #(2000.0);
    if ($realtime > t_open - 10_000.0)
      model.err("bench: forward window opened too early for the check");
    check_session(3, "before the window");
    if (model.fwd_unsent() != 6)
      model.err("forward window: frames left before the window opened");
    if ($realtime < t_close + 2000.0)
      #(t_close + 2000.0 - $realtime);
    for (int n = 3; n < 5; n++) begin
      send_host(data_frame(SCID[3], 1, 8'(n), 100));
      send_host(data_frame(SCID[3], 0, 8'(n), 100));
    end
    wait_inputs(20.0);
    #(10_000.0);
    if (model.fwd_unsent() != 4)
      model.err($sformatf("forward window: %0d frames waiting after it closed, expected 4",
                          model.fwd_unsent()));
    check_session(3, "after the window");

    // A cleared valid bit holds forward frames, and the open window lets them go.
    write_reg(sess_reg(3, SESS_CFG), {16'h0, 1'b0, 2'b0, 1'b0, 2'b0, SCID[3]});
    write_reg(sess_reg(3, SESS_WIN_END), WINDOW_END_OPEN);
    #(10_000.0);
    if (model.fwd_unsent() != 4)
      model.err("forward frames of an invalid session left");
    write_reg(sess_reg(3, SESS_CFG), {16'h0, 1'b1, 2'b0, 1'b0, 2'b0, SCID[3]});
    wait_sent(3, 5, 20.0);
    plcw(0, 3, 5, 0);
    wait_quiet(20.0, "forward windows");

    // Three sessions on two channels take turns, each channel on its own.
    configure_session(0, 0);
    write_reg(sess_reg(3, SESS_CFG), 0);
    set_tx_ready(0, 0);
    set_tx_ready(1, 0);
    #(1000.0);
    model.out_log[0].clear();
    model.out_log[1].clear();
    for (int n = 0; n < 5; n++)
      for (int s = 0; s < 3; s++) begin
        send_host(data_frame(SCID[s], 0, 8'(n), 30 + 7 * s + n));
        send_host(data_frame(SCID[s], 1, 8'(n), 40 + 5 * s + n));
      end
    for (int n = 5; n < 12; n++)
      send_host(data_frame(SCID[1], 0, 8'(n), 20));
    wait_inputs(60.0);
    #(2000.0);
    set_tx_ready(1, 1);
    #(3000.0);
    set_tx_ready(0, 1);
    #(1500.0);
    set_tx_ready(0, 0);
    #(4000.0);
    set_tx_ready(0, 1);
    wait_sent(0, 5, 50.0);
    wait_sent(2, 5, 50.0);
    wait_sent(1, 12, 50.0);
    in_window = '{0, 1, 2};
    check_turns(0, 1, in_window, "channel A turns");
    check_turns(1, 1, in_window, "channel B turns");
    for (int s = 0; s < 3; s++)
      plcw(s % 2, s, s == 1 ? 12 : 5, 0);
    wait_quiet(20.0, "windows");
    check_all("windows");
  endtask

  // RUN: SPI AND REGISTERS

  task automatic run_spi();
    bit [31:0] value;
    bit [31:0] first;
    bit [31:0] pattern;
    realtime t_first;
    realtime t_second;
    bit [7:0] rw_addr[$];
    bit [31:0] rw_mask[$];
    bit [7:0] ro_addr[$];
    bit [31:0] ro_value[$];

    // counters at reset, then a start in every cycle of three ports, each one a
    // length error, runs under the other checks until the counters saturate
    for (int i = 0; i < 16; i++)
      expect_reg(REG_COUNTERS + 8'(i), 0, "reset");
    env.rx_q[0].push_back(start_spam(65_540));
    env.rx_q[1].push_back(start_spam(65_540));
    env.host_q.push_back(start_spam(65_540));

    // reset values
    expect_reg(REG_ID, ID_VALUE, "reset");
    expect_reg(REG_CONTROL, 0, "reset");
    expect_reg(REG_IRQ_STATUS, 0, "reset");
    expect_reg(REG_IRQ_ENABLE, 0, "reset");
    expect_reg(REG_HOST_RESERVE, 48, "reset");
    expect_reg(REG_FWD_QUOTA, 104, "reset");
    expect_reg(REG_REUSE_LIMIT, 3, "reset");
    for (int s = 0; s < NUM_SESSIONS; s++) begin
      expect_reg(sess_reg(s, SESS_CFG), 0, "reset");
      expect_reg(sess_reg(s, SESS_WIN_START), 0, "reset");
      expect_reg(sess_reg(s, SESS_WIN_END), 0, "reset");
      expect_reg(sess_reg(s, SESS_TIMERS), TIMERS_RESET, "reset");
      expect_reg(sess_reg(s, SESS_SEQ_STATUS), 0, "reset");
      expect_reg(sess_reg(s, SESS_QUEUE_STATUS), 0, "reset");
      expect_reg(sess_reg(s, SESS_FWD_PAGES), 0, "reset");
      expect_reg(sess_reg(s, 8'h7), 0, "reset");
    end
    foreach (addr_unused[i])
      expect_reg(addr_unused[i], 0, "reset");

    // TIME counts microseconds. A read takes its data about 2.4 us after it starts.
    t_first = $realtime;
    read_reg(REG_TIME, first);
    #(20_000.0);
    t_second = $realtime;
    read_reg(REG_TIME, value);
    if (real'(value - first) < (t_second - t_first) / model.tick_ns - 1.5
        || real'(value - first) > (t_second - t_first) / model.tick_ns + 1.5
        || real'(first) < model.time_us(t_first) - 1 || first > model.time_us(t_first) + 4)
      model.err($sformatf("TIME reads %0d at %0.0f ns and %0d at %0.0f ns", first, t_first,
                          value, t_second));

    // read-write registers; HOST_RESERVE waits for the end of the host traffic
    rw_addr = '{REG_IRQ_ENABLE, REG_FWD_QUOTA, REG_REUSE_LIMIT};
    rw_mask = '{IRQ_BITS, 32'h0000_01FF, 32'h0000_000F};
    for (int s = 0; s < NUM_SESSIONS; s++) begin
      rw_addr.push_back(sess_reg(s, SESS_CFG));
      rw_mask.push_back(32'h0000_93FF);
      rw_addr.push_back(sess_reg(s, SESS_WIN_START));
      rw_mask.push_back(32'hFFFF_FFFF);
      rw_addr.push_back(sess_reg(s, SESS_WIN_END));
      rw_mask.push_back(32'hFFFF_FFFF);
      rw_addr.push_back(sess_reg(s, SESS_TIMERS));
      rw_mask.push_back(32'hFFFF_FFFF);
    end
    foreach (rw_addr[i]) begin
      pattern = $urandom;
      if (rw_addr[i] >= 8'h40 && rw_addr[i][2:0] == 0)
        pattern[15] = 0;
      write_reg(rw_addr[i], pattern);
      expect_reg(rw_addr[i], pattern & rw_mask[i], "read-write");
      // Accesses follow each other in an even number of core cycles, so this read
      // samples the register in the other phase.
      if (rw_addr[i] < 8'h40) begin
        #(period_ns);
        expect_reg(rw_addr[i], pattern & rw_mask[i], "read-write, one core cycle later");
      end
      write_reg(rw_addr[i], ~pattern & ~32'h8000);
    end

    // writes to read-only and unused addresses change nothing
    ro_addr = '{REG_ID, REG_CONTROL};
    ro_value = '{ID_VALUE, 0};
    for (int s = 0; s < NUM_SESSIONS; s++) begin
      ro_addr.push_back(sess_reg(s, SESS_SEQ_STATUS));
      ro_value.push_back(0);
      ro_addr.push_back(sess_reg(s, SESS_QUEUE_STATUS));
      ro_value.push_back(0);
      ro_addr.push_back(sess_reg(s, SESS_FWD_PAGES));
      ro_value.push_back(0);
    end
    foreach (ro_addr[i])
      if (ro_addr[i] != REG_CONTROL)
        write_reg(ro_addr[i], $urandom);
    write_reg(REG_FREE_PAGES, $urandom);
    read_reg(REG_TIME, first);
    write_reg(REG_TIME, 32'h0);
    read_reg(REG_TIME, value);
    if (value < first)
      model.err($sformatf("TIME went from %0d to %0d after a write", first, value));
    foreach (addr_unused[i])
      write_reg(addr_unused[i], $urandom | 32'h1);
    foreach (ro_addr[i])
      expect_reg(ro_addr[i], ro_value[i], "read-only");
    foreach (addr_unused[i])
      expect_reg(addr_unused[i], 0, "unused");
    foreach (rw_addr[i])
      expect_reg(rw_addr[i], model_rw(rw_addr[i]) & rw_mask[i], "after other writes");
    write_reg(REG_FWD_QUOTA, 104);
    write_reg(REG_REUSE_LIMIT, 3);

    // saturated counters, and clear on any write
    wait_inputs(1500.0);
    #(2000.0);
    for (int p = 0; p < 3; p++) begin
      expect_reg(REG_COUNTERS + 8'(CNT_LENGTH + p), 32'hFFFF, "saturated");
      expect_reg(REG_COUNTERS + 8'(CNT_LENGTH + p), 32'hFFFF, "read twice");
    end
    check_counters("saturated");
    write_reg(REG_COUNTERS + 8'(CNT_LENGTH), 32'h0);
    write_reg(REG_COUNTERS + 8'(CNT_LENGTH + 1), 32'hFFFF_FFFF);
    write_reg(REG_COUNTERS + 8'(CNT_LENGTH + 2), $urandom);
    write_reg(REG_COUNTERS + 8'(CNT_PLCW_DROPPED), $urandom);
    check_counters("cleared");

    // W1C and the interrupt pin
    configure_session(0, 0);
    write_reg(REG_IRQ_ENABLE, 0);
    plcw(0, 0, 50, 0);
    check_irq("PLCW dropped");
    write_reg(REG_IRQ_ENABLE, 32'h0002_0000);
    check_irq("enabled");
    write_reg(REG_IRQ_STATUS, 32'hFFFD_FFFF);
    check_irq("other bits written");
    write_reg(REG_IRQ_ENABLE, 32'h0001_000F);
    check_irq("bit 17 disabled");
    write_reg(REG_IRQ_STATUS, 32'h0002_0000);
    write_reg(REG_IRQ_ENABLE, 32'h0002_0000);
    check_irq("cleared");

    // HOST_RESERVE, a cut access and one with extra edges
    pattern = $urandom;
    write_reg(REG_HOST_RESERVE, pattern);
    expect_reg(REG_HOST_RESERVE, pattern & 32'h1FF, "read-write");
    write_edges(REG_HOST_RESERVE, 32'h55, 47);
    expect_reg(REG_HOST_RESERVE, pattern & 32'h1FF, "cut write");
    write_edges(REG_HOST_RESERVE, 32'h0000_00A7, 53);
    expect_reg(REG_HOST_RESERVE, 32'hA7, "long write");

    // accesses past the 63rd edge, and edges while spi_cs_n is high
    spi_access(8'hC5, REG_ID, 32'h0, 70, value);
    if (value != ID_VALUE)
      model.err($sformatf("read of 70 edges: ID reads %08x", value));
    write_edges(REG_HOST_RESERVE, 32'h0000_015A, 70);
    expect_reg(REG_HOST_RESERVE, 32'h15A, "write of 70 edges");
    idle_edges(12);
    expect_reg(REG_HOST_RESERVE, 32'h15A, "edges with spi_cs_n high");
    write_reg(REG_HOST_RESERVE, 48);
    check_all("spi");
  endtask

  task automatic idle_edges(int edges);
    while (spi_busy)
      #10;
    spi_busy = 1;
    for (int k = 0; k < edges; k++) begin
      spi_mosi = 1'($urandom);
      #(spi_half);
      spi_sclk = 1;
      #(spi_half);
      spi_sclk = 0;
      if (spi_miso !== 1'b0)
        model.err($sformatf("spi_miso is %b on an edge with spi_cs_n high", spi_miso));
    end
    spi_mosi = 0;
    #(spi_gap);
    spi_busy = 0;
  endtask

  function automatic burst start_spam(int count);
    burst spam = new;
    for (int i = 0; i < count; i++)
      spam.beats.push_back({2'b11, 8'($urandom)});
    return spam;
  endfunction

  bit [7:0] addr_unused[$];
  initial begin
    addr_unused = '{8'h07, 8'h0C, 8'h0D, 8'h0E, 8'h0F, 8'h20, 8'h2A, 8'h3F, 8'h47, 8'h5F,
                   8'h60, 8'h61, 8'h7E, 8'h80, 8'hA5, 8'hFF};
  end

  function automatic bit [31:0] model_rw(bit [7:0] addr);
    if (addr >= 8'h40) begin
      int s = (addr - 8'h40) / 8;
      case (addr[2:0])
        3'd0: return {16'h0, model.cfg_valid[s], 2'b0, model.cfg_chan[s], 2'b0, model.cfg_scid[s]};
        3'd1: return model.win_start[s];
        3'd2: return model.win_end[s];
        default: return model.timers[s];
      endcase
    end
    case (addr)
      REG_IRQ_ENABLE: return model.irq_enable;
      REG_HOST_RESERVE: return 32'(model.host_reserve);
      REG_FWD_QUOTA: return 32'(model.fwd_quota);
      default: return 32'(model.reuse_limit);
    endcase
  endfunction

  task automatic write_edges(bit [7:0] addr, bit [31:0] data, int edges);
    bit [31:0] unused;
    spi_access(8'h00, addr, data, edges, unused);
  endtask

  // RUN: SOFT RESETS

  // Receive pins are ignored from the write's 48th edge until the reset has run out, and
  // a frame that starts in the next few cycles may be taken or ignored whole. The host
  // input shows its reset on host_fwd_ready, so its run ends the uncertain time itself.
  task automatic ingress_reset_window(int port);
    model.port_reset(port);
    model.ingress_mode[port] = (port == PORT_HOST) ? 2 : 1;
    if (port != PORT_HOST)
      fork
        begin
          #(62 * period_ns);
          model.ingress_mode[port] = 2;
          #(400.0);
          model.ingress_mode[port] = 0;
        end
      join_none
  endtask

  task automatic soft_reset(int bit_index);
    write_reg(REG_CONTROL, 32'(1) << bit_index);
  endtask

  // Checks that an output is low soon after the next register write takes effect
  // and still low before the reset runs out.
  task automatic expect_low_after_write(int port);
    realtime previous = last_write_t;
    while (last_write_t == previous)
      #(1.0);
    #(100.0);
    if (output_valid(port) !== 1'b0)
      model.err($sformatf("%s reset: outputs not low 100 ns after the write", port_name(port)));
    #(64 * period_ns - 200.0);
    if (output_valid(port) !== 1'b0)
      model.err($sformatf("%s reset: outputs not low in the reset", port_name(port)));
  endtask

  function automatic logic output_valid(int port);
    return (port == 0) ? txa_valid : (port == 1) ? txb_valid : host_ret_valid;
  endfunction

  function automatic string port_name(int port);
    return (port == 0) ? "txa" : (port == 1) ? "txb" : "host output";
  endfunction

  // Waits for a frame of over 1000 bytes to be on its way out of the port.
  task automatic wait_long_frame(int port, realtime limit_us);
    realtime stop = $realtime + limit_us * 1000.0;
    while ($realtime < stop && !(env.out_busy[port] && (port == 2
           || model.tx_rec[port] != null && model.tx_rec[port].bytes.size() > 1000)))
      #(20.0);
    if ($realtime >= stop)
      model.err($sformatf("%s: the long frame never started", port_name(port)));
  endtask

  // A transmit A reset whose write takes effect offset_ns before the last nibble of a
  // sequence-controlled frame F of 1,024 bytes, with a 6-byte frame queued behind F when
  // behind is set. Session 0 has no acknowledgement timer and REUSE_LIMIT is 0, so the
  // frames come again only from the reset's go-back, and a counted go-back would flush.
  localparam realtime LATE_CUT_NS[4] = '{1000.0, 600.0, 300.0, 100.0};

  task automatic late_transmit_cut(realtime offset_ns, bit behind);
    string where = $sformatf("transmit reset %0.1f us before the last nibble", offset_ns / 1000.0);
    bit [7:0] n = model.ne[0];
    int frames = behind ? 2 : 1;
    int errors = model.errors;
    int cuts = model.tx_cuts[0];
    realtime t_last;
    realtime t_edge;

    send_host(data_frame(SCID[0], 0, n, 1024));
    if (behind) begin
      send_host(data_frame(SCID[0], 0, n + 8'd1, 6));
      where = {where, ", one frame behind"};
    end
    model.out_log[0].clear();

    // The last nibble changes the pins 2055 nibbles after the first, which the rising
    // txa_clk samples 1.5 core periods after it changed. Edge 48 comes 95 half periods
    // of spi_sclk after the write starts.
    do
      @(posedge txa_clk);
    while (!(txa_valid === 1'b1 && txa_start === 1'b1));
    t_last = $realtime - 1.5 * period_ns + 2055 * 2 * period_ns;
    #(t_last - offset_ns - 95 * spi_half - $realtime);
    if (model.tx_rec[0] == null || model.tx_rec[0] != model.seq_store[0][n])
      model.err($sformatf("bench: %s: the frame on txa is not number %0d", where, n));
    env.cut_ok[0] = 1;
    fork
      soft_reset(3);
      expect_low_after_write(0);
    join
    env.cut_ok[0] = 0;
    t_edge = last_write_t;
    if (t_last - t_edge < offset_ns - 1.0 || t_last - t_edge > offset_ns + 1.0)
      model.err($sformatf("bench: %s: edge 48 came %0.1f ns before the last nibble", where,
                          t_last - t_edge));
    if (model.tx_cuts[0] != cuts + 1)
      model.err($sformatf("%s: %0d frames cut at the pins, expected F alone", where,
                          model.tx_cuts[0] - cuts));

    // everything from V(A) again, whole, and still held
    wait_goback(0, 60.0);
    wait_sent(0, n + 8'(frames), 20.0);
    expect_sent(0, 0, t_edge, numbers(n, frames), where);
    check_session(0, where);
    check_irq(where);

    // Nothing lost. A failed point leaves frames that the chip will not send, and a flush
    // clears them so that the next point starts from an empty queue.
    if (model.errors == errors) begin
      plcw(0, 0, n + 8'(frames), 0);
      wait_quiet(20.0, where);
      wait_all_free(20.0, where);
    end else begin
      flush_session(0);
      wait_quiet(20.0, where);
    end
    check_counter(CNT_GOBACKS, where);
  endtask

  // Three sequence-controlled frames of session ch leave channel ch whole and stay
  // unacknowledged, then the idle port is reset. The reset cuts nothing, so the session
  // must not go back to V(A), although its frames are still held.
  task automatic idle_transmit_reset(int ch);
    string where = $sformatf("%s reset with the port idle", port_name(ch));
    int s = ch;                         // session 0 sends on A, session 1 on B
    bit [7:0] n = model.ne[s];
    int starts;
    bit [31:0] status;
    bit [31:0] gobacks;
    bit [31:0] interrupts;

    if (model.cfg_chan[s] != 1'(ch) || model.reuse_limit != 0 || model.timers[s][15:0] != 0)
      model.err($sformatf("bench: %s: session %0d is not set up for the stage", where, s));
    for (int i = 0; i < 3; i++)
      send_host(data_frame(SCID[s], 0, n + 8'(i), 60));
    wait_inputs(10.0);
    wait_sent(s, n + 8'd3, 20.0);
    #(5000.0);

    // three frames outstanding
    read_reg(sess_reg(s, SESS_SEQ_STATUS), status);
    if (status !== model.seq_status(s) || status[15:8] != n || status[7:0] != n + 8'd3)
      model.err($sformatf("%s: SEQ_STATUS reads %08x before the reset, expected V(A) %0d and V(S) %0d",
                          where, status, n, n + 8'd3));
    read_reg(REG_COUNTERS + 8'(CNT_GOBACKS), gobacks);
    model.check_counter(CNT_GOBACKS, gobacks, where);
    read_reg(REG_IRQ_STATUS, interrupts);
    if (interrupts !== model.irq_status)
      model.err($sformatf("%s: IRQ_STATUS reads %08x before the reset, expected %08x", where,
                          interrupts, model.irq_status));

    // reset, then 30 us of silence
    starts = model.tx_starts[ch];
    soft_reset(3 + ch);
    #(last_write_t + 30_000.0 - $realtime);
    if (model.tx_starts[ch] != starts || env.out_busy[ch])
      model.err($sformatf("%s: %0d frames left %s in the 30 us after the reset, expected none",
                          where, model.tx_starts[ch] - starts, port_name(ch)));
    expect_reg(sess_reg(s, SESS_SEQ_STATUS), status, {where, ", SEQ_STATUS"});
    expect_reg(REG_COUNTERS + 8'(CNT_GOBACKS), gobacks, {where, ", GOBACKS"});
    expect_reg(REG_IRQ_STATUS, interrupts, {where, ", IRQ_STATUS"});

    // acknowledged, every page back
    plcw(ch, s, n + 8'd3, 0);
    wait_quiet(20.0, where);
    wait_all_free(20.0, where);
    check_session(s, where);
  endtask

  task automatic run_softreset();
    realtime t_write;
    realtime t_rise;
    configure_session(0, 0, 0, WINDOW_END_OPEN, timers_of(10, 0));
    configure_session(1, 1, 0, WINDOW_END_OPEN, timers_of(10, 0));
    configure_session(2, 0, 0, 0);
    write_reg(REG_REUSE_LIMIT, 0);

    // Receive ports: the frame in flight is lost and uncounted, queued frames stay, and
    // the other ports carry on.
    for (int ch = 0; ch < 2; ch++) begin
      env.ret_ready_pct = 0;
      send_rx(ch, data_frame(SCID[ch], 1, 0, 200));
      send_rx(1 - ch, data_frame(SCID[1 - ch], 0, 0, 900));
      send_host(data_frame(SCID[1 - ch], 1, 0, 500));
      send_rx(ch, data_frame(SCID[ch], 0, 0, 1000));
      #(12_000.0);
      soft_reset(ch);
      #(5_000.0);
      env.ret_ready_pct = 100;
      wait_quiet(60.0, "receive reset");

      // A short frame starts one cycle later each time across the end of the reset,
      // and a frame after it must always arrive.
      for (int step = 0; step < 16; step++) begin
        soft_reset(ch);
        t_write = last_write_t;
        begin
          burst probe = nibble_burst(data_frame(SCID[ch], 1, 0, 12));
          probe.not_before = t_write + 64 * period_ns - 100.0 + 20.0 * step;
          env.rx_q[ch].push_back(probe);
        end
        send_rx(ch, data_frame(SCID[ch], 0, 0, 10));
        wait_inputs(10.0);
        #(1000.0);
      end
      wait_quiet(20.0, "receive reset sweep");
      check_counters("receive reset");
    end

    // Host input: host_fwd_ready low through the reset, the frame in flight is lost, queued
    // frames stay, and the next frame is offered in the first cycle that ready is high.
    for (int step = 0; step < 3; step++) begin
      send_host(data_frame(SCID[2], 1, 0, 120));
      send_host(data_frame(SCID[0], 1, 0, 1000));
      send_rx(1, data_frame(SCID[1], 1, 0, 600));
      #(4_000.0 + 1_000.0 * step);
      soft_reset(2);
      t_write = last_write_t;
      if (host_fwd_ready !== 1'b0)
        model.err("host reset: host_fwd_ready high in the reset");
      env.host_abort = 1;
      send_host(data_frame(SCID[0], 1, 0, 50));
      while (host_fwd_ready !== 1'b1 && $realtime < t_write + 3000.0)
        @(negedge host_clk);
      t_rise = $realtime;
      if (t_rise - t_write < 62 * period_ns || t_rise - t_write > 64 * period_ns + 1000.0)
        model.err($sformatf("host reset: host_fwd_ready rose %0.0f ns after the write",
                            t_rise - t_write));
      repeat (6) @(negedge host_clk);
      model.ingress_mode[PORT_HOST] = 0;
      send_host(data_frame(SCID[1], 1, 0, 70));
      wait_inputs(30.0);
      #(3000.0);
      check_session(2, "host reset");
    end
    flush_session(2);
    wait_quiet(40.0, "host reset");

    // Transmit ports: an expedited frame on the wire is lost, a sequence-controlled one
    // stays and is sent again from V(A), without using the reuse limit (set to 0).
    for (int ch = 0; ch < 2; ch++)
      for (int qos = 1; qos >= 0; qos--) begin
        bit [7:0] n = model.ne[ch];
        if (!qos) begin
          send_host(data_frame(SCID[ch], 0, n, 200));
          n++;
        end
        send_host(data_frame(SCID[ch], 1'(qos), n, 1000));
        send_host(data_frame(SCID[ch], 1, 0, 80));
        send_host(data_frame(SCID[ch], 0, qos ? n : n + 8'd1, 90));
        send_rx(1 - ch, data_frame(SCID[1 - ch], 1, 0, 300));
        wait_long_frame(ch, 50.0);
        #(3000.0);
        env.cut_ok[ch] = 1;
        fork
          soft_reset(3 + ch);
          expect_low_after_write(ch);
        join
        env.cut_ok[ch] = 0;
        wait_inputs(20.0);
        wait_sent(ch, model.ne[ch], 80.0);
        plcw(ch, ch, model.ne[ch], 0);
        wait_quiet(40.0, "transmit reset");
        check_session(ch, "transmit reset");
      end
    check_counter(CNT_GOBACKS, "transmit reset");

    // the same from 1.0 to 0.1 us before the end of a long frame
    model.log_enable = 1;
    for (int behind = 0; behind < 2; behind++)
      foreach (LATE_CUT_NS[i])
        late_transmit_cut(LATE_CUT_NS[i], 1'(behind));
    model.log_enable = 0;
    check_counter(CNT_GOBACKS, "late transmit reset");

    // Host output: the return frame on the wire is lost, queued ones follow.
    for (int step = 0; step < 2; step++) begin
      send_rx(0, data_frame(SCID[0], 1, 0, 1000));
      send_rx(0, data_frame(SCID[1], 0, 0, 200));
      send_rx(0, data_frame(SCID[0], 0, 0, 60));
      send_host(data_frame(SCID[1], 1, 0, 100));
      wait_long_frame(2, 60.0);
      #(2000.0 + 1000.0 * step);
      env.cut_ok[2] = 1;
      fork
        soft_reset(5);
        expect_low_after_write(2);
      join
      env.cut_ok[2] = 0;
      wait_quiet(60.0, "host output reset");
    end

    // all at once, then CONTROL reads 0 and every port still works
    write_reg(REG_CONTROL, 32'h3F);
    #(2000.0);
    model.ingress_mode[PORT_HOST] = 0;
    expect_reg(REG_CONTROL, 0, "after resets");
    send_rx(0, data_frame(SCID[0], 0, 0, 40));
    send_rx(1, data_frame(SCID[1], 1, 0, 40));
    send_host(data_frame(SCID[0], 1, 0, 40));
    send_host(data_frame(SCID[1], 1, 0, 40));
    wait_quiet(30.0, "soft resets");
    check_all("soft resets");

    // transmit resets that cut nothing
    for (int ch = 0; ch < 2; ch++)
      idle_transmit_reset(ch);
  endtask

  // RUN: CHIP RESET

  task automatic random_traffic(realtime span_ns);
    realtime stop_at = $realtime + span_ns;
    for (int s = 0; s < 4; s++) begin
      rcv_next[s] = 0;
      host_next[s] = 0;
      rcv_enable[s] = 1;
    end
    env.feedback_on = 1;
    rcv_loss_pct = 10;
    fork
      host_generator(stop_at, 1);
      rx_generator(0, stop_at, 1);
      rx_generator(1, stop_at, 1);
    join
  endtask

  task automatic after_reset_checks(string where);
    bit [31:0] value;
    expect_reg(REG_FREE_PAGES, 256, where);
    expect_reg(REG_CONTROL, 0, where);
    expect_reg(sess_reg(0, SESS_CFG), 0, where);
    expect_reg(sess_reg(0, SESS_QUEUE_STATUS), 0, where);
    expect_reg(REG_HOST_RESERVE, 48, where);
    expect_reg(REG_IRQ_STATUS, 0, where);
  endtask

  task automatic end_traffic();
    env.feedback_on = 0;
    for (int s = 0; s < NUM_SESSIONS; s++) begin
      rcv_enable[s] = 0;
      rcv_recovering[s] = 0;
    end
    rcv_loss_pct = 0;
  endtask

  task automatic run_chipreset();
    bit [31:0] value;

    // from a random state, with accesses in the first cycle after the reset
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < 4; s++)
        configure_session(s, s % 2, 0, WINDOW_END_OPEN, timers_of(60, 200));
      if (round == 1) begin
        write_reg(REG_CONTROL, 32'h3F);
        #($urandom_range(0, 500) * 1.0);
      end else
        random_traffic(1000.0 * $urandom_range(15, 40));
      #($urandom_range(0, 1000) * 0.01);
      end_traffic();
      chip_reset(100.0);
      for (int p = 0; p < 3; p++)
        model.ingress_mode[p] = 2;
      send_rx(0, data_frame(SCID[0], 0, 0, 20));
      send_host(data_frame(SCID[0], 1, 0, 20));
      read_reg(REG_ID, value);
      if (value != ID_VALUE)
        model.err($sformatf("first access after reset reads ID %08x", value));
      for (int p = 0; p < 3; p++)
        model.ingress_mode[p] = 0;
      after_reset_checks("chip reset");
      check_counters("chip reset");
    end

    // The reset lands in each cycle of a host frame crossing into the core.
    for (int step = 0; step < 12; step++) begin
      configure_session(0, 0);
      send_host(data_frame(SCID[0], 1, 0, 10));
      wait_inputs(5.0);
      #(period_ns * step + 0.01 * $urandom_range(0, 800));
      chip_reset(100.0);
      after_reset_checks("reset against a host frame");
    end

    // The reset lands in each cycle of a receive frame crossing into the core and out.
    for (int step = 0; step < 12; step++) begin
      configure_session(0, 0);
      send_rx(0, data_frame(SCID[0], 1, 0, 10));
      wait_inputs(5.0);
      #(period_ns * step * 2.0 + 0.01 * $urandom_range(0, 800));
      chip_reset(100.0);
      after_reset_checks("reset against a crossing");
    end

    // and the chip still works
    configure_session(0, 0);
    configure_session(1, 1);
    send_rx(0, data_frame(SCID[0], 0, 0, 40));
    send_rx(1, data_frame(SCID[1], 1, 0, 60));
    send_host(data_frame(SCID[0], 0, 0, 40));
    send_host(data_frame(SCID[1], 1, 0, 40));
    wait_inputs(10.0);
    wait_sent(0, 1, 20.0);
    plcw(0, 0, 1, 0);
    wait_quiet(20.0, "chip reset");
    check_all("chip reset");
  endtask

  // RUN: MODEL CASES

  // Frames of session s that started on channel ch from t on, by number, with an "e"
  // after expedited ones.
  function automatic string sent_since(int ch, int s, realtime t);
    string text = "";
    out_rec log[$] = model.out_log[ch].items;
    foreach (log[i])
      if (log[i].session == s && log[i].start_t >= t) begin
        text = {text, $sformatf(" %0d", log[i].seq)};
        if (log[i].qos)
          text = {text, "e"};
      end
    return text;
  endfunction

  function automatic string numbers(bit [7:0] first, int count);
    string text = "";
    for (int i = 0; i < count; i++)
      text = {text, $sformatf(" %0d", 8'(first + 8'(i)))};
    return text;
  endfunction

  task automatic expect_sent(int ch, int s, realtime t, string expected, string where);
    string seen = sent_since(ch, s, t);
    if (seen != expected)
      model.err($sformatf("%s: frames%s left, expected%s", where, seen, expected));
  endtask

  // Pages released by an acknowledgement or a flush reach the free list through the
  // free walk, one frame after another, so the count is polled for a while.
  task automatic wait_all_free(realtime limit_us, string where);
    realtime stop = $realtime + limit_us * 1000.0;
    realtime start = $realtime;
    bit [31:0] value;
    do
      read_reg(REG_FREE_PAGES, value);
    while (value != TOTAL_PAGES && $realtime < stop);
    if (value != TOTAL_PAGES)
      model.err($sformatf("%s: FREE_PAGES reads %0d after %0.1f us, expected %0d", where, value,
                          ($realtime - start) / 1000.0, TOTAL_PAGES));
    else if ($realtime - start > 7000.0)
      $display("%s: FREE_PAGES reached %0d after %0.1f us", where, TOTAL_PAGES,
               ($realtime - start) / 1000.0);
  endtask

  // Returns once the model has taken a PLCW after the count given.
  task automatic wait_plcw_taken(int count_before, realtime limit_us);
    realtime stop = $realtime + limit_us * 1000.0;
    while (model.cnt_lo[CNT_PLCW_ACCEPTED] + model.cnt_lo[CNT_PLCW_DROPPED] == count_before
           && $realtime < stop)
      #(1.0);
    if ($realtime >= stop)
      model.err("bench: PLCW never reached the model");
  endtask

  function automatic int plcws_taken();
    return model.cnt_lo[CNT_PLCW_ACCEPTED] + model.cnt_lo[CNT_PLCW_DROPPED];
  endfunction

  // Sends frames of session s from its expected number and waits until they are out.
  task automatic send_numbered(int s, int count, int length = 20);
    bit [7:0] n = model.ne[s];
    for (int i = 0; i < count; i++)
      send_host(data_frame(SCID[s], 0, n + 8'(i), length));
    wait_inputs(10.0 + count * 0.5);
    wait_sent(s, n + 8'(count), 10.0 + count * 0.5);
  endtask

  // Acknowledges every frame sent on session s and waits for the pages to return.
  task automatic ack_all(int s, string where);
    plcw(model.cfg_chan[s], s, model.vs[s], 0);
    wait_quiet(30.0, where);
  endtask

  // M1: a FLUSH write meets the grant of the frame it releases. txa_ready rises k core
  // cycles from the write's 48th edge. A frame granted before the write reached the
  // tracker may still leave whole, but it must not count as sent after the flush, and a
  // later txa_ready can never let out a frame that an earlier one held.
  task automatic case_flush_grant();
    bit [7:0] n;
    int last_left = -100;
    int first_held = 100;
    for (int k = -4; k <= 8; k++) begin
      string where = $sformatf("M1 flush %0d cycles from txa_ready", k);
      int starts;
      realtime t_access;
      set_tx_ready(0, 0);
      n = model.ne[0];
      send_host(data_frame(SCID[0], 0, n, 20));
      wait_inputs(10.0);
      #(2000.0);
      starts = model.tx_starts[0];
      t_access = $realtime;
      fork
        write_reg(REG_FLUSH, 0);
        begin
          #(4750.0 + k * period_ns);
          set_tx_ready(0, 1);
        end
      join
      if (last_write_t != t_access + 4750.0)
        model.err($sformatf("bench: FLUSH took effect at %0.1f ns, not %0.1f ns", last_write_t,
                            t_access + 4750.0));
      wait_output_idle(5.0);
      if (model.tx_starts[0] != starts) begin
        last_left = k;
        if (k > first_held)
          model.err($sformatf("%s: number %0d left, but was held with txa_ready at %0d cycles",
                              where, n, first_held));
        model.vs[0] = model.va[0];
        model.send_next[0] = model.va[0];
      end else if (first_held == 100)
        first_held = k;
      expect_reg(sess_reg(0, SESS_SEQ_STATUS), model.seq_status(0), where);
    end
    $display("M1: frame granted before the flush up to txa_ready at %0d cycles from the 48th edge",
             last_left);

    // the same number is taken again and sent
    n = model.ne[0];
    send_numbered(0, 1);
    ack_all(0, "M1");
    wait_all_free(30.0, "M1");
    check_session(0, "M1");
  endtask

  // A FLUSH write meets the enqueue of the next number. The frame is either queued
  // before the flush and released by it, or checked against the number the flush sets
  // and dropped. Expedited frames behind it wait for the flush and are then sent.
  task automatic case_flush_enqueue();
    bit [31:0] value;
    int taken;
    int dropped;
    for (int j = 0; j <= 12; j++) begin
      string where = $sformatf("flush %0d cycles after an enqueue", j);
      bit [7:0] n = model.ne[0];
      realtime t_mark;
      realtime t_first;
      set_tx_ready(0, 0);
      for (int i = 0; i < 50; i++)
        send_host(data_frame(SCID[0], 0, n + 8'(i), 6));
      wait_inputs(20.0);
      #(1000.0);
      t_mark = $realtime;
      send_host(data_frame(SCID[0], 0, n + 8'd50, 296));
      send_host(data_frame(SCID[0], 1, 8'd0, 40));
      send_host(data_frame(SCID[0], 1, 8'd1, 60));
      @(posedge host_fwd_start);
      t_first = $realtime;

      // The 300-byte frame ends at t_first + 5990 ns with host_fwd_ready high, and the
      // write's 48th edge comes j core cycles later.
      #(1240.0 + j * period_ns);
      write_reg(REG_FLUSH, 0);
      if (last_write_t != t_first + 5990.0 + j * period_ns)
        model.err($sformatf("bench: FLUSH at %0.1f ns, frame end at %0.1f ns", last_write_t,
                            t_first + 5990.0));
      set_tx_ready(0, 1);
      wait_quiet(30.0, where);
      expect_sent(0, 0, t_mark, " 0e 1e", where);
      expect_reg(sess_reg(0, SESS_SEQ_STATUS), model.seq_status(0), where);
    end

    // Each frame of the sweep was queued or dropped for its number, exactly once.
    read_reg(REG_COUNTERS + 8'(CNT_FRAMES + PORT_HOST), value);
    taken = value;
    read_reg(REG_COUNTERS + 8'(CNT_SEQ_DROP), value);
    dropped = value;
    if (taken + dropped != model.cnt_lo[CNT_FRAMES + PORT_HOST] + model.cnt_lo[CNT_SEQ_DROP])
      model.err($sformatf("flush against enqueue: %0d frames queued and %0d dropped, expected %0d together",
                          taken, dropped, model.cnt_lo[CNT_FRAMES + PORT_HOST]
                          + model.cnt_lo[CNT_SEQ_DROP]));
    model.cnt_lo[CNT_FRAMES + PORT_HOST] = taken;
    model.cnt_hi[CNT_FRAMES + PORT_HOST] = taken;
    model.cnt_lo[CNT_SEQ_DROP] = dropped;
    model.cnt_hi[CNT_SEQ_DROP] = dropped;
    check_all("flush against enqueue");
  endtask

  // Session 2 releases 30 acknowledged frames while session 0's flush walks 50.
  task automatic case_release_flush();
    bit [7:0] n2 = model.ne[2];
    set_tx_ready(0, 0);
    for (int i = 0; i < 50; i++)
      send_host(data_frame(SCID[0], 0, model.ne[0] + 8'(i), 6));
    send_numbered(2, 30, 6);
    fork
      write_reg(REG_FLUSH, 0);
      begin
        #(4750.0 - 200.0);
        send_plcw(1, 2, n2 + 8'd30, 0);
      end
    join
    set_tx_ready(0, 1);
    wait_rx(10.0);
    wait_quiet(30.0, "release against flush");
    wait_all_free(30.0, "release against flush");
    check_session(0, "release against flush");
    check_session(2, "release against flush");
  endtask

  // M2: the acknowledgement timer sends the session back to frame n while the PLCW
  // that acknowledges n is on its way. Frame n is not sent again, and n + 1 follows.
  task automatic case_ack_past_position();
    bit [7:0] n = model.ne[0];
    int starts = model.tx_starts[0];
    realtime t_start;
    realtime t_mark;
    write_reg(sess_reg(0, SESS_TIMERS), timers_of(0, 1));
    set_tx_ready(0, 1);
    send_host(data_frame(SCID[0], 0, n, 20));
    while (model.tx_starts[0] == starts)
      #(1.0);
    set_tx_ready(0, 0);
    t_start = $realtime;
    send_host(data_frame(SCID[0], 0, n + 8'd1, 24));
    #(2500.0);
    model.goback(0, t_start + 1000.0, 1);
    write_reg(sess_reg(0, SESS_TIMERS), timers_of(0, 0));
    t_mark = $realtime;
    plcw(0, 0, n + 8'd1, 0);
    set_tx_ready(0, 1);
    wait_goback(0, 20.0);
    wait_sent(0, n + 8'd2, 10.0);
    expect_sent(0, 0, t_mark, numbers(n + 8'd1, 1), "M2");
    check_session(0, "M2");
    ack_all(0, "M2");
    wait_all_free(30.0, "M2");
    check_counter(CNT_GOBACKS, "M2");
  endtask

  // M3: an acknowledgement meets a grant while its releases are pending. txa_ready
  // rises k core cycles after the PLCW's last nibble, first with the send position
  // sent back to the acknowledged frame, then against a go-back with three releases.
  task automatic case_pending_release();
    int first_held = 100;
    for (int k = 0; k <= 24; k++) begin
      string where = $sformatf("M3 acknowledgement, txa_ready %0d cycles after", k);
      bit [7:0] n = model.ne[0];
      int plcws_before;
      realtime t_mark;
      set_tx_ready(0, 1);
      send_numbered(0, 1);
      set_tx_ready(0, 0);
      send_host(data_frame(SCID[0], 0, n + 8'd1, 24));
      wait_inputs(10.0);
      #(1000.0);
      plcw(0, 0, n, 1);
      t_mark = $realtime;
      plcws_before = plcws_taken();
      send_plcw(0, 0, n + 8'd1, 0);
      wait_plcw_taken(plcws_before, 10.0);
      #(k * period_ns);
      set_tx_ready(0, 1);
      wait_goback(0, 20.0);
      wait_sent(0, n + 8'd2, 10.0);

      // A resend of n granted before the PLCW was taken may lead, as long as no earlier
      // txa_ready already held it back.
      if (sent_since(0, 0, t_mark) == numbers(n, 2) && k < first_held)
        expect_sent(0, 0, t_mark, numbers(n, 2), where);
      else
        expect_sent(0, 0, t_mark, numbers(n + 8'd1, 1), where);
      if (sent_since(0, 0, t_mark) == numbers(n + 8'd1, 1) && first_held == 100)
        first_held = k;
      expect_reg(sess_reg(0, SESS_SEQ_STATUS), model.seq_status(0), where);
      plcw(0, 0, n + 8'd2, 0);
    end
    $display("M3: resend granted before the PLCW was taken up to txa_ready at %0d cycles",
             first_held - 1);

    for (int k = 0; k <= 16; k++) begin
      string where = $sformatf("M3 go-back past three releases, txa_ready %0d cycles after", k);
      bit [7:0] n = model.ne[0];
      int plcws_before;
      realtime t_mark;
      set_tx_ready(0, 1);
      send_numbered(0, 5);
      set_tx_ready(0, 0);
      #(1000.0);
      t_mark = $realtime;
      plcws_before = plcws_taken();
      send_plcw(0, 0, n + 8'd3, 1);
      wait_plcw_taken(plcws_before, 10.0);
      #(k * period_ns);
      set_tx_ready(0, 1);
      wait_goback(0, 20.0);
      wait_sent(0, n + 8'd5, 10.0);
      expect_sent(0, 0, t_mark, numbers(n + 8'd3, 2), where);
      expect_reg(sess_reg(0, SESS_SEQ_STATUS), model.seq_status(0), where);
      plcw(0, 0, n + 8'd5, 0);
    end
    wait_quiet(20.0, "M3");
    wait_all_free(30.0, "M3");
    check_counter(CNT_GOBACKS, "M3");
  endtask

  // M4: the send window is full and frame n is lost. The go-back resends it at once.
  task automatic case_window_resend();
    bit [7:0] n = model.ne[1];
    realtime t_mark;
    out_rec first;
    write_reg(REG_FWD_QUOTA, 200);
    write_reg(REG_IRQ_ENABLE, IRQ_BITS);
    for (int i = 0; i < 127; i++)
      send_host(data_frame(SCID[1], 0, n + 8'(i), 6));
    wait_inputs(60.0);
    wait_sent(1, n + 8'd127, 60.0);
    wait_output_idle(10.0);
    t_mark = $realtime;
    plcw(1, 1, n, 1);
    wait_goback(1, 20.0);
    wait_sent(1, n + 8'd127, 80.0);
    expect_sent(1, 1, t_mark, numbers(n, 127), "M4");
    foreach (model.out_log[1].items[i])
      if (model.out_log[1].items[i].start_t >= t_mark) begin
        first = model.out_log[1].items[i];
        break;
      end
    if (first == null || first.start_t > t_mark + 3000.0)
      model.err($sformatf("M4: resend of %0d did not start within 3 us of the PLCW", n));
    plcw(1, 1, n + 8'd127, 0);
    wait_quiet(20.0, "M4");
    check_irq("M4");
    wait_all_free(30.0, "M4");
    write_reg(REG_IRQ_ENABLE, 0);
    write_reg(REG_FWD_QUOTA, 104);
  endtask

  // P1: the enqueue of frame B meets the grant of frame A, the last one to send in its
  // queue. txa_ready rises k core cycles after B's last byte is taken.
  task automatic case_enqueue_last_frame(bit qos);
    for (int k = 0; k <= 24; k++) begin
      string where = $sformatf("P1 class %0d, txa_ready %0d cycles after the enqueue", qos, k);
      bit [7:0] n = model.ne[0];
      int queued;
      realtime t_mark;
      set_tx_ready(0, 0);
      t_mark = $realtime;
      send_host(data_frame(SCID[0], qos, n, 30));
      wait_inputs(5.0);
      #(1500.0);
      queued = model.fwd_exp[0].size();
      send_host(data_frame(SCID[0], qos, n + 8'd1, 40));
      while (qos ? model.fwd_exp[0].size() == queued : model.ne[0] != n + 8'd2)
        #(1.0);
      #(k * period_ns);
      set_tx_ready(0, 1);
      if (qos)
        wait_quiet(10.0, where);
      else
        wait_sent(0, n + 8'd2, 10.0);
      expect_sent(0, 0, t_mark, qos ? $sformatf(" %0de %0de", n, 8'(n + 8'd1)) : numbers(n, 2),
                  where);
      if (!qos)
        plcw(0, 0, n + 8'd2, 0);
    end
    wait_quiet(20.0, "P1");
    check_counter(CNT_GOBACKS, "P1");
  endtask

  // P2: a go-back meets the read that moves the send position after a grant. Number
  // n is outstanding, n + 1 and n + 2 wait, and txa_ready rises k core cycles after
  // PLCW(R = n, retransmit). Frames granted before the go-back still go first, but the
  // frame after the go-back must be n.
  task automatic case_goback_advance_read();
    for (int k = 0; k <= 25; k++) begin
      string where = $sformatf("P2 go-back, txa_ready %0d cycles after", k);
      bit [7:0] n = model.ne[0];
      int plcws_before;
      realtime t_mark;
      set_tx_ready(0, 1);
      send_numbered(0, 1);
      set_tx_ready(0, 0);
      send_host(data_frame(SCID[0], 0, n + 8'd1, 24));
      send_host(data_frame(SCID[0], 0, n + 8'd2, 28));
      wait_inputs(10.0);
      #(1500.0);
      t_mark = $realtime;
      plcws_before = plcws_taken();
      send_plcw(0, 0, n, 1);
      wait_plcw_taken(plcws_before, 10.0);
      #(k * period_ns);
      set_tx_ready(0, 1);
      wait_goback(0, 20.0);
      wait_sent(0, n + 8'd3, 10.0);
      begin
        string seen = sent_since(0, 0, t_mark);
        if (seen != numbers(n, 3) && seen != {numbers(n + 8'd1, 1), numbers(n, 3)}
            && seen != {numbers(n + 8'd1, 2), numbers(n, 3)})
          model.err($sformatf("%s: frames%s left, expected%s after the frames granted before",
                              where, seen, numbers(n, 3)));
      end
      plcw(0, 0, n + 8'd3, 0);
    end
    wait_quiet(20.0, "P2");
    wait_all_free(30.0, "P2");
    check_session(0, "P2");
  endtask

  // P3: a go-back meets the head read after a release. Numbers n and n + 1 are sent,
  // and PLCW(R = n + 1, retransmit) starts k core cycles after n + 1's header is seen.
  // Then a frame is acknowledged while it is still being read for the wire.
  task automatic case_goback_head_read();
    bit [7:0] n;
    for (int k = 0; k <= 11; k++) begin
      string where = $sformatf("P3 go-back, PLCW %0d cycles after the header", k);
      realtime t_mark;
      n = model.ne[0];
      set_tx_ready(0, 1);
      send_host(data_frame(SCID[0], 0, n, 20));
      send_host(data_frame(SCID[0], 0, n + 8'd1, 100 + 8 * k));
      while (model.send_next[0] != n + 8'd2)
        #(1.0);
      #(k * period_ns);
      t_mark = $realtime;
      send_plcw(0, 0, n + 8'd1, 1);
      wait_goback(0, 20.0);
      wait_sent(0, n + 8'd2, 10.0);
      expect_sent(0, 0, t_mark, numbers(n + 8'd1, 1), where);
      plcw(0, 0, n + 8'd2, 0);
    end
    wait_quiet(20.0, "P3");
    wait_all_free(30.0, "P3");

    // acknowledged on the wire: sent whole, freed at its end
    n = model.ne[0];
    send_host(data_frame(SCID[0], 0, n, 600));
    while (model.send_next[0] != n + 8'd1)
      #(1.0);
    #(2000.0);
    send_plcw(0, 0, n + 8'd1, 0);
    wait_quiet(30.0, "acknowledged on the wire");
    wait_all_free(30.0, "acknowledged on the wire");
    check_session(0, "acknowledged on the wire");
  endtask

  // PLCWs from both receive ports within a core cycle or two, for two sessions.
  task automatic case_plcw_both_ports();
    for (int i = 0; i < 6; i++) begin
      bit [7:0] n0 = model.ne[0];
      bit [7:0] n1 = model.ne[1];
      send_host(data_frame(SCID[0], 0, n0, 20));
      send_host(data_frame(SCID[1], 0, n1, 20));
      wait_inputs(10.0);
      wait_sent(0, n0 + 8'd1, 10.0);
      wait_sent(1, n1 + 8'd1, 10.0);
      #(3.3 * i);
      send_plcw(0, 0, n0 + 8'd1, 0);
      send_plcw(1, 1, n1 + 8'd1, 0);
      wait_rx(10.0);
      #(1000.0);
    end
    wait_quiet(20.0, "PLCWs on both ports");
    check_counter(CNT_PLCW_ACCEPTED, "PLCWs on both ports");
    check_session(0, "PLCWs on both ports");
    check_session(1, "PLCWs on both ports");
  endtask

  // PLCW(R = n + 4, retransmit) on receive A is overtaken, before its go-back is taken,
  // by PLCW(R = n + 7) on receive B, which acknowledges every frame. Nothing is left to
  // resend. Whether the go-back that came to nothing counts in GOBACKS is left open.
  task automatic case_plcw_overtaken();
    bit [7:0] n = model.ne[0];
    realtime t_mark;
    plcw_req late = new;
    set_tx_ready(0, 1);
    send_numbered(0, 7);
    wait_output_idle(10.0);
    t_mark = $realtime;
    late.session = 0;
    late.report = n + 8'd7;
    late.length = 9;
    send_plcw(0, 0, n + 8'd4, 1);
    env.plcw_q[1].push_back(late);
    wait_rx(10.0);
    #(3000.0);
    if (model.gb_pending[0].size() > 0) begin
      model.gb_pending[0].clear();
      model.cnt_lo[CNT_GOBACKS]--;
    end
    expect_sent(0, 0, t_mark, "", "overtaken go-back");
    check_session(0, "overtaken go-back");
    check_counter(CNT_GOBACKS, "overtaken go-back");
    check_counter(CNT_PLCW_ACCEPTED, "overtaken go-back");
  endtask

  // Session 1 releases 30 acknowledged frames, and an acknowledgement of session 3 on
  // the other receive port is taken while they leave the queue, or just before. Both
  // sessions must end with every frame released and every page free.
  task automatic case_release_overlap();
    set_tx_ready(0, 1);
    set_tx_ready(1, 1);
    for (int step = 0; step < 6; step++) begin
      realtime apart = 150.0 * step - 150.0;
      string where = $sformatf("releases, PLCW of session 3 %0.0f ns after session 1's", apart);
      bit [7:0] n1 = model.ne[1];
      bit [7:0] n3 = model.ne[3];
      send_numbered(3, 3, 6);
      send_numbered(1, 30, 6);
      if (apart < 0) begin
        send_plcw(0, 3, n3 + 8'd3, 0);
        #(-apart);
        send_plcw(1, 1, n1 + 8'd30, 0);
      end else begin
        send_plcw(1, 1, n1 + 8'd30, 0);
        #(apart);
        send_plcw(0, 3, n3 + 8'd3, 0);
      end
      wait_rx(10.0);
      #(2000.0);
      check_session(1, where);
      check_session(3, where);
      wait_all_free(30.0, where);
    end
  endtask

  task automatic run_models();
    configure_session(0, 0, 0, WINDOW_END_OPEN, timers_of(0, 0));
    configure_session(1, 1, 0, WINDOW_END_OPEN, timers_of(0, 0));
    configure_session(2, 1, 0, WINDOW_END_OPEN, timers_of(0, 0));
    configure_session(3, 0, 0, WINDOW_END_OPEN, timers_of(0, 0));
    model.log_enable = 1;

    case_flush_grant();
    case_flush_enqueue();
    case_release_flush();
    case_ack_past_position();
    case_pending_release();
    case_window_resend();
    case_enqueue_last_frame(0);
    case_enqueue_last_frame(1);
    case_goback_advance_read();
    case_goback_head_read();
    case_plcw_both_ports();
    case_plcw_overtaken();
    case_release_overlap();
    wait_quiet(20.0, "models");
    check_all("models");
  endtask

  // RUN: TEST MODE

  localparam int SCAN_READY_LAST = 34;
  localparam int SCAN_OFFSET_LAST = 28;
  localparam int SCAN_WAIT = 180;         // clk cycles of each sweep point
  localparam int SCAN_LENGTH[2] = '{8, 9};

  bit scan_running = 0;
  int scan_alone[2];
  int scan_joined[2];
  int scan_prefix_min[2];
  int scan_prefix_max[2];
  bit scan_start_seen[2][SCAN_WAIT];  // first nibble cycles of F before the reset ended
  bit scan_after_crc[2];              // F ended before the write
  bit scan_after_reset[2];            // F started after the reset ended
  int scan_resend_end[2];             // last cycle of a joined frame's second part

  task automatic scan_clock();
    scan_running = 1;
    while (scan_running) begin
      #(env.scan_period_ns / 2);
      clk = 1;
      scan_clk = 1;
      #(env.scan_period_ns / 2);
      clk = 0;
      scan_clk = 0;
    end
  endtask

  task automatic stop_scan_clock();
    scan_running = 0;
    #(env.scan_period_ns);
  endtask

  // Every clock stops low before test_mode rises, and clk then runs at the scan period
  // from half a period later. The inputs must be idle.
  task automatic enter_test_mode();
    clocks_held = 1;
    @(negedge clk);
    clk_held = 1;
    while (host_clk || rxa_clk || rxb_clk)
      #(1.0);
    #(5.0);
    if (spi_sclk !== 1'b0 || spi_cs_n !== 1'b1 || !env.inputs_idle())
      model.err("test mode entered with the SPI or an input busy");
    test_mode = 1;
    env.scan = 1;
    #(5.0);
  endtask

  // The one access that test mode allows after test_mode or rst_n rises. Its first bit
  // is taken at the first rising clk, so the task must start while clk is low. The
  // master changes spi_mosi and samples spi_miso on the falling edge.
  task automatic scan_access(input bit [7:0] command, input bit [7:0] addr,
                             input bit [31:0] data, output bit [31:0] read_data);
    bit reading = command[7];
    bit [55:0] stream = {command, addr, reading ? 32'h0 : data, 8'h00};
    read_data = 0;
    spi_cs_n = 0;
    for (int k = 1; k <= (reading ? 56 : 48); k++) begin
      spi_mosi = stream[56 - k];
      @(posedge clk);
      if (k == 48 && !reading) begin
        last_write_t = $realtime;
        model.reg_write(addr, data, $realtime);
      end
      @(negedge clk);
      if (reading && k >= 24 && k <= 55)
        read_data[55 - k] = spi_miso;
    end
    spi_cs_n = 1;
    spi_mosi = 0;
  endtask

  // rst_n in test mode falls and rises while clk is low.
  task automatic scan_reset();
    @(negedge clk);
    #(5.0);
    env.chip_in_reset = 1;
    rst_n = 0;
    env.reset_epoch++;
    model.reset_all();
    env.flush_inputs();
    repeat (3)
      @(negedge clk);
    #(5.0);
    rst_n = 1;
    model.time_zero = $realtime;
    env.chip_in_reset = 0;
  endtask

  task automatic open_session(int s, bit channel);
    write_reg(sess_reg(s, SESS_WIN_END), WINDOW_END_OPEN);
    write_reg(sess_reg(s, SESS_CFG), {16'h0, 1'b1, 2'b0, channel, 2'b0, SCID[s]});
    env.plcw_scid[s] = SCID[s];
  endtask

  // Frames on every port in test mode, one nibble or byte per clk cycle, then rst_n in
  // test mode. The access after test_mode rises reads ID, the one after rst_n rises a
  // register that the set-up wrote.
  task automatic scan_traffic();
    bit [31:0] value;
    realtime t_entry;
    open_session(0, 0);
    open_session(1, 1);
    write_reg(REG_FWD_QUOTA, 200);
    write_reg(REG_IRQ_ENABLE, 32'h0001_0003);
    model.log_enable = 1;
    enter_test_mode();
    t_entry = $realtime;
    for (int n = 0; n < 4; n++) begin
      send_host(data_frame(SCID[n % 2], 0, 8'(n / 2), 8 + 7 * n));
      send_rx(n % 2, data_frame(SCID[n % 2], 1'(n / 2), 0, 12 + 5 * n));
    end
    send_host(data_frame(SCID[1], 1, 0, 30));
    send_rx(0, data_frame(SCID[1], 0, 0, 40));
    fork
      scan_clock();
    join_none
    scan_access({1'b1, 7'($urandom)}, REG_ID, 0, value);
    if (value !== ID_VALUE)
      model.err($sformatf("test mode: ID reads %08x, expected %08x", value, ID_VALUE));
    wait_quiet(60.0, "test mode traffic");

    // one word per clk cycle at every output
    for (int port = 0; port < 3; port++)
      for (int i = 0; i < model.out_log[port].size(); i++) begin
        out_rec rec = model.out_log[port].at(i);
        realtime span = (port < 2 ? 2 * rec.length - 1 : rec.length - 1) * env.scan_period_ns;
        if (rec.start_t < t_entry)
          continue;
        if (rec.end_t - rec.start_t < span - 0.1 || rec.end_t - rec.start_t > span + 0.1)
          model.err($sformatf("test mode: %s frame of %0d bytes took %0.1f ns, expected %0.1f ns",
                              port_name(port), rec.length, rec.end_t - rec.start_t, span));
      end
    if (model.out_log[0].size() != 2 || model.out_log[1].size() != 3 || model.out_log[2].size() != 5)
      model.err($sformatf("test mode: %0d, %0d and %0d frames on txa, txb and the host output",
                          model.out_log[0].size(), model.out_log[1].size(), model.out_log[2].size()));
    model.log_enable = 0;

    // sequence-controlled frames are still held when rst_n falls
    scan_reset();
    scan_access({1'b1, 7'($urandom)}, sess_reg(0, SESS_CFG), 0, value);
    if (value !== 0)
      model.err($sformatf("test mode: SESS_CFG of session 0 reads %08x after rst_n", value));
    send_host(data_frame(SCID[0], 1, 0, 20));
    repeat (100)
      @(negedge clk);
    if (!env.inputs_idle() || !env.outputs_idle())
      model.err("test mode: ports busy after rst_n");
    stop_scan_clock();
    chip_reset(200.0, 1);
    #(1000.0);
    check_reset_values("after test mode");
  endtask

  task automatic check_reset_values(string where);
    expect_reg(REG_ID, ID_VALUE, where);
    expect_reg(REG_CONTROL, 0, where);
    expect_reg(REG_IRQ_STATUS, 0, where);
    expect_reg(REG_IRQ_ENABLE, 0, where);
    expect_reg(REG_HOST_RESERVE, 48, where);
    expect_reg(REG_FWD_QUOTA, 104, where);
    expect_reg(REG_REUSE_LIMIT, 3, where);
    expect_reg(REG_FREE_PAGES, 256, where);
    for (int i = 0; i < 16; i++)
      expect_reg(REG_COUNTERS + 8'(i), 0, where);
    for (int s = 0; s < NUM_SESSIONS; s++) begin
      expect_reg(sess_reg(s, SESS_CFG), 0, where);
      expect_reg(sess_reg(s, SESS_WIN_START), 0, where);
      expect_reg(sess_reg(s, SESS_WIN_END), 0, where);
      expect_reg(sess_reg(s, SESS_TIMERS), TIMERS_RESET, where);
      expect_reg(sess_reg(s, SESS_SEQ_STATUS), 0, where);
      expect_reg(sess_reg(s, SESS_QUEUE_STATUS), 0, where);
      expect_reg(sess_reg(s, SESS_FWD_PAGES), 0, where);
    end
  endtask

  // The pins of one transmit channel after a soft reset met frame f: f alone, or a
  // joined frame of a proper prefix of f, a gap, f again and one CRC over both.
  function automatic void check_scan_pins(int ch, bytes_t f, string point);
    string where = $sformatf("test mode, %s: %s", point, port_name(ch));
    bytes_t first;
    bytes_t second;
    bytes_t seen;
    bit [3:0] high = 0;
    int nibbles[2];
    int segments = 0;
    int starts = 0;
    bit misplaced = 0;
    bit last_valid = 0;
    bytes_t body;
    bytes_t joined;
    bit [31:0] crc;
    int first_cycle = -1;
    int last_cycle = -1;
    for (int i = 0; i < env.pins[ch].size(); i++) begin
      bit [5:0] beat = env.pins[ch].at(i);
      if (beat[5]) begin
        if (first_cycle < 0)
          first_cycle = i + 1;
        last_cycle = i + 1;
        if (!last_valid)
          segments++;
        if (beat[4]) begin
          starts++;
          if (segments != 1 || nibbles[0] != 0)
            misplaced = 1;
        end
        if (segments <= 2) begin
          if (nibbles[segments - 1] % 2 == 0)
            high = beat[3:0];
          else if (segments == 1)
            first.push_back({high, beat[3:0]});
          else
            second.push_back({high, beat[3:0]});
          nibbles[segments - 1]++;
        end
      end
      last_valid = beat[5];
    end
    for (int i = 0; i < f.size() - 4; i++)
      body.push_back(f[i]);
    model.note($sformatf("%s: valid in cycles %0d to %0d, %0d parts, write at cycle 48", where,
                         first_cycle, last_cycle, segments));
    if (first_cycle > 0 && first_cycle < 48 + 64)
      scan_start_seen[ch][first_cycle] = 1;
    if (segments == 1 && last_cycle < 48)
      scan_after_crc[ch] = 1;
    if (segments == 1 && first_cycle > 48 + 64)
      scan_after_reset[ch] = 1;

    if (segments == 0) begin
      model.err($sformatf("%s: frame %s lost", where, hex_bytes(f)));
      return;
    end
    if (segments == 2 && first == f && second == f) begin
      model.err($sformatf("%s: frame %s whole twice", where, hex_bytes(f, 40)));
      return;
    end
    if (starts != 1 || misplaced || segments > 2 || nibbles[0] % 2 || nibbles[segments - 1] % 2) begin
      model.err($sformatf("%s: %0d starts in %0d parts of %0d and %0d nibbles (%s then %s), expected %s once",
                          where, starts, segments, nibbles[0], nibbles[1], hex_bytes(first, 40),
                          hex_bytes(second, 40), hex_bytes(f, 40)));
      return;
    end
    if (segments == 1) begin
      if (first != f)
        model.err($sformatf("%s: %s, expected %s", where, hex_bytes(first, 40), hex_bytes(f, 40)));
      scan_alone[ch]++;
      return;
    end

    seen = first;
    foreach (second[i])
      seen.push_back(second[i]);
    joined = first;
    foreach (body[i])
      joined.push_back(body[i]);
    crc = crc32(joined, joined.size());
    for (int i = 3; i >= 0; i--)
      joined.push_back(crc[i*8 +: 8]);
    if (first.size() >= body.size() || !same_prefix(body, first, first.size())
        || seen != joined) begin
      model.err($sformatf("%s: joined frame %s then %s, expected a prefix of %s, then it whole with one CRC",
                          where, hex_bytes(first, 40), hex_bytes(second, 40), hex_bytes(f, 40)));
      return;
    end
    scan_joined[ch]++;
    if (last_cycle > scan_resend_end[ch])
      scan_resend_end[ch] = last_cycle;
    if (first.size() < scan_prefix_min[ch])
      scan_prefix_min[ch] = first.size();
    if (first.size() > scan_prefix_max[ch])
      scan_prefix_max[ch] = first.size();
  endfunction

  // One sweep point: a functional set-up, test mode, and a soft reset of both transmit
  // ports by the one SPI access while each port's only frame F is on its way out. F
  // enters the host input offset clk cycles after the first edge. With held set, F is
  // taken in functional mode while txa_ready and txb_ready are low, and they rise
  // offset cycles after the first edge, so that F can leave before the write.
  task automatic scan_soft_reset(int offset, bit held);
    bytes_t frames[2];
    bit [31:0] unused;
    open_session(0, 0);
    open_session(1, 1);
    for (int ch = 0; ch < 2; ch++) begin
      frames[ch] = data_frame(SCID[ch], 0, 0, SCAN_LENGTH[ch]);
      env.pins[ch].clear();
    end
    if (held) begin
      set_tx_ready(0, 0);
      set_tx_ready(1, 0);
      send_host(frames[0]);
      send_host(frames[1]);
      wait_inputs(10.0);
    end
    enter_test_mode();
    if (!held) begin
      send_host(frames[0], offset);
      send_host(frames[1]);
    end
    env.capture = 1;
    fork
      scan_clock();
    join_none
    fork
      scan_access({1'b0, 7'($urandom)}, REG_CONTROL, 32'h18, unused);
      if (held) begin
        repeat (offset)
          @(negedge clk);
        set_tx_ready(0, 1);
        set_tx_ready(1, 1);
      end
    join
    repeat (SCAN_WAIT - 48)
      @(negedge clk);
    for (int ch = 0; ch < 2; ch++)
      check_scan_pins(ch, frames[ch], held ? $sformatf("ready at %0d", offset)
                                            : $sformatf("offset %0d", offset));
    stop_scan_clock();
    chip_reset(200.0, 1);
    #(100.0);
  endtask

  task automatic run_testmode();
    scan_traffic();
    for (int ch = 0; ch < 2; ch++) begin
      scan_alone[ch] = 0;
      scan_joined[ch] = 0;
      scan_prefix_min[ch] = 1_000_000;
      scan_prefix_max[ch] = 0;
      scan_resend_end[ch] = 0;
    end
    for (int offset = 0; offset <= SCAN_READY_LAST; offset++)
      scan_soft_reset(offset, 1);
    for (int offset = 0; offset <= SCAN_OFFSET_LAST; offset++)
      scan_soft_reset(offset, 0);
    for (int ch = 0; ch < 2; ch++)
      $display("test mode %s: %0d sweep points with the frame alone, %0d joined (first part %0d to %0d bytes)",
               port_name(ch), scan_alone[ch], scan_joined[ch], scan_prefix_min[ch], scan_prefix_max[ch]);

    // The sweep is one cycle apart from F leaving before the write to F held past the reset.
    for (int ch = 0; ch < 2; ch++) begin
      int first = -1;
      int last = -1;
      for (int c = 0; c < SCAN_WAIT; c++)
        if (scan_start_seen[ch][c]) begin
          if (first < 0)
            first = c;
          last = c;
        end
      for (int c = first; c >= 0 && c <= last; c++)
        if (!scan_start_seen[ch][c])
          model.err($sformatf("test mode %s: no sweep point with F starting in cycle %0d", port_name(ch), c));
      if (!scan_after_crc[ch] || !scan_after_reset[ch] || scan_joined[ch] == 0)
        model.err($sformatf("test mode %s: the sweep misses a case (after the CRC %0d, after the reset %0d, joined %0d)",
                            port_name(ch), scan_after_crc[ch], scan_after_reset[ch], scan_joined[ch]));

      // A go-back after a frame that left whole shows only as the frame whole twice. The
      // go-back of a joined frame ends as late as such a resend would, so it must end well
      // inside the sweep point.
      if (scan_resend_end[ch] > SCAN_WAIT - 16)
        model.err($sformatf("test mode %s: a resend ended in cycle %0d, too near the end of a sweep point (%0d)",
                            port_name(ch), scan_resend_end[ch], SCAN_WAIT));
    end
  endtask

  // RUNS

  // Every run is a process of its own, so that each becomes a C++ function of its own.
  // One process holding all the runs made a function that took most of the build time.
  localparam string RUN_NAMES[11] = '{"workload", "mix", "gobackn", "errors", "buffer", "windows",
                                      "spi", "softreset", "chipreset", "models", "testmode"};
  event run_start;
  bit   run_over = 0;

  initial begin @(run_start); if (test_name == "workload")  begin run_workload(0); run_over = 1; end end
  initial begin @(run_start); if (test_name == "mix")       begin run_workload(1); run_over = 1; end end
  initial begin @(run_start); if (test_name == "gobackn")   begin run_gobackn();   run_over = 1; end end
  initial begin @(run_start); if (test_name == "errors")    begin run_errors();    run_over = 1; end end
  initial begin @(run_start); if (test_name == "buffer")    begin run_buffer();    run_over = 1; end end
  initial begin @(run_start); if (test_name == "windows")   begin run_windows();   run_over = 1; end end
  initial begin @(run_start); if (test_name == "spi")       begin run_spi();       run_over = 1; end end
  initial begin @(run_start); if (test_name == "softreset") begin run_softreset(); run_over = 1; end end
  initial begin @(run_start); if (test_name == "chipreset") begin run_chipreset(); run_over = 1; end end
  initial begin @(run_start); if (test_name == "models")    begin run_models();    run_over = 1; end end
  initial begin @(run_start); if (test_name == "testmode")  begin run_testmode();  run_over = 1; end end

  // GRANT TO FIRST WORD

  // Only a build with lb_first_word_bind.sv fills these.
  function automatic void report_first_word();
    string names[3] = '{"txa", "txb", "host_ret"};
    int worst = -1;
    for (int i = 0; i < 3; i++) begin
      first_word_stats stats = env.first_word[i];
      if (stats == null)
        continue;
      $display("first word %-8s %0d clear (worst %0d), %0d lost a bank (worst %0d), %0d met a full FIFO (worst %0d), %0d cut",
               names[i], stats.clear, stats.clear_worst, stats.lost, stats.lost_worst,
               stats.full, stats.full_worst, stats.cut);
      if (stats.clear > 0 && stats.clear_worst > worst)
        worst = stats.clear_worst;
    end
    if (worst >= 0)
      $display("FIGURE first_word_cycles %0d", worst);
  endfunction

  // MAIN

  initial begin
    realtime limit_us = 20_000.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    env = new;
    model = env.model;
    model.period_ns = period_ns;
    model.tick_ns = 120.0 * period_ns;
    model.verbose = $test$plusargs("verbose");

    fork
      begin
        #(limit_us * 1000.0);
        $display("BENCH FAIL watchdog: %s still running at %0.0f us", test_name, $realtime / 1000.0);
        $finish;
      end
    join_none

    // One spi_sclk pulse with spi_cs_n high, as when the master talks to another device on
    // the bus. The SPI port's access reset is low from time 0, so only a clock edge clears
    // its bit counter and read shifter from a random start.
    #(10.0);
    spi_sclk = 1;
    #(20.0);
    spi_sclk = 0;
    #(20.0);
    chip_reset(200.0);
    #(1000.0);
    if (test_name inside {RUN_NAMES}) begin
      ->run_start;
      wait (run_over);
    end else
      model.err($sformatf("no run named %s", test_name));
    #(2000.0);
    if (!env.inputs_idle() || !env.outputs_idle())
      model.err("ports still busy at the end");
    report_first_word();
    $display("%s: %0d errors at %0.1f us", test_name, model.errors, $realtime / 1000.0);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", model.errors);
    $finish;
  end

endmodule
