`timescale 1ns/1ps

// RECEIVE DRIVER

module lb_rx_driver #(
  parameter int CHANNEL = 0,
  parameter realtime PHASE_NS = 0.0
) (
  input  logic       hold,              // rx_clk stops at its next low phase
  input  logic       scan_clk,          // runs only in test mode
  output logic       rx_clk,
  output logic [3:0] rx_data,
  output logic       rx_valid,
  output logic       rx_start
);
  import lb_model_pkg::*;

  realtime period_ns = 20.0;
  burst    current = null;
  int      index = 0;

  initial begin
    rx_clk = 0;
    rx_data = 0;
    rx_valid = 0;
    rx_start = 0;
    #(PHASE_NS);
    forever begin
      #(period_ns / 2);
      if (!hold || rx_clk)
        rx_clk = ~rx_clk;
    end
  end

  function automatic burst next_burst();
    plcw_req request;
    burst b;
    if (env.plcw_q[CHANNEL].size() > 0) begin
      request = env.plcw_q[CHANNEL].pop_front();
      env.plcws_sent++;
      b = nibble_burst(plcw_frame(env.plcw_scid[request.session], request.report,
                                  request.retransmit, request.length));
      if (env.measure)
        env.plcw_nibbles[CHANNEL] += b.beats.size();
      return b;
    end
    if (env.rx_q[CHANNEL].size() > 0)
      return env.rx_q[CHANNEL].pop_front();
    return null;
  endfunction

  // Data changes on the falling edge, half a period from the sampling edge.
  task automatic step(output bit [9:0] beat);
    if (env == null)
      beat = '0;
    else begin
      if (env.rx_abort[CHANNEL]) begin
        current = null;
        env.rx_abort[CHANNEL] = 0;
      end
      if (current == null || index >= current.beats.size()) begin
        current = next_burst();
        index = 0;
      end
      if (current != null && current.not_before > $realtime) begin
        beat = '0;
      end else if (current != null && index < current.beats.size()) begin
        beat = current.beats[index];
        index++;
      end else
        beat = '0;
      env.rx_busy[CHANNEL] = current != null && index < current.beats.size();
    end
    if (env != null && beat[9]) begin
      if (env.measure)
        env.in_driven[CHANNEL]++;
      env.model.nibble_in(CHANNEL, beat[8], beat[3:0],
                          $realtime + (env.scan ? env.scan_period_ns : period_ns) / 2);
    end
  endtask

  // The pins are set in the always blocks. Nonblocking assignments inside a task go
  // through a run-time queue in Verilator, which is slower.
  bit [9:0] beat;

  always @(negedge rx_clk) begin
    step(beat);
    {rx_valid, rx_start, rx_data} <= {beat[9:8], beat[3:0]};
  end

  always @(negedge scan_clk) begin
    step(beat);
    {rx_valid, rx_start, rx_data} <= {beat[9:8], beat[3:0]};
  end
endmodule

// HOST INPUT DRIVER

module lb_host_driver (
  input  logic       scan_clk,
  input  logic       host_clk,
  input  logic       host_fwd_ready,
  output logic [7:0] host_fwd_data,
  output logic       host_fwd_valid,
  output logic       host_fwd_start
);
  import lb_model_pkg::*;

  burst     current = null;
  int       index = 0;
  bit [9:0] offered = '0;
  bit       ready_seen = 0;
  bit       from_burst = 0;

  initial begin
    host_fwd_data = 0;
    host_fwd_valid = 0;
    host_fwd_start = 0;
  end

  // Outputs and ready are stable at the falling edge. The beat offered at the
  // last falling edge was taken at the rising edge between if ready was high.
  task automatic step();
    if (env != null) begin
      if (from_burst && (!offered[9] || ready_seen)) begin
        if (offered[9]) begin
          env.model.byte_in(PORT_HOST, offered[8], offered[7:0],
                            $realtime - (env.scan ? env.scan_period_ns / 2 : 10.0));
        end
        index++;
      end
      env.host_stalled = offered[9] && !ready_seen;

      if (env.host_abort) begin
        current = null;
        env.host_abort = 0;
      end
      if (current == null || index >= current.beats.size()) begin
        current = (env.host_q.size() > 0) ? env.host_q.pop_front() : null;
        index = 0;
      end
      from_burst = current != null && current.not_before <= $realtime;
      offered = from_burst ? current.beats[index] : '0;
      env.host_busy = current != null;
      if (offered[9] && env.measure)
        env.in_driven[PORT_HOST]++;
    end
  endtask

  always @(negedge host_clk) begin
    step();
    {host_fwd_valid, host_fwd_start, host_fwd_data} <= offered;
    ready_seen = host_fwd_ready;
  end

  always @(negedge scan_clk) begin
    step();
    {host_fwd_valid, host_fwd_start, host_fwd_data} <= offered;
    ready_seen = host_fwd_ready;
  end
endmodule

// TRANSMIT MONITOR

module lb_tx_monitor #(
  parameter int CHANNEL = 0
) (
  input logic       scan_clk,
  input logic       tx_clk,
  input logic [3:0] tx_data,
  input logic       tx_valid,
  input logic       tx_start,
  input logic       tx_ready
);
  import lb_model_pkg::*;

  bytes_t  frame;
  bit      in_frame = 0;
  bit      half = 0;
  bit [3:0] high = 0;
  realtime start_t = 0;
  realtime ready_low_since = 0;
  realtime ready_high_since = 0;
  bit      ready_last = 0;
  string   name = CHANNEL ? "txb" : "txa";
  int      epoch = 0;

  // FORWARDED CLOCK PHASE
  // Data changes with clk_half, and tx_clk rises 1.5 core periods after each change and
  // half a period before the next. Resets drop the outputs at once, so changes in them
  // are not judged.
  realtime change_t = -1.0e6;
  realtime rise_t = -1.0e6;

  function automatic bit phase_judged();
    return env != null && env.monitor_on && !env.chip_in_reset && !env.cut_ok[CHANNEL]
           && !env.scan;
  endfunction

  always @(tx_data or tx_valid or tx_start) begin
    if (phase_judged() && $realtime - rise_t < 0.5 * env.model.period_ns - 0.05)
      env.model.err($sformatf("%s: outputs changed %0.2f ns after the rising %s_clk", name,
                              $realtime - rise_t, name));
    change_t = $realtime;
  end

  always @(posedge tx_clk) begin
    if (phase_judged() && $realtime - change_t < 1.5 * env.model.period_ns - 0.05)
      env.model.err($sformatf("%s_clk rose %0.2f ns after the outputs changed", name,
                              $realtime - change_t));
    rise_t = $realtime;
  end

  always @(tx_ready) begin
    if (tx_ready && !ready_last)
      ready_high_since = $realtime;
    if (!tx_ready && ready_last)
      ready_low_since = $realtime;
    ready_last = tx_ready;
  end

  function automatic void cut_frame();
    if (env.cut_ok[CHANNEL])
      env.model.tx_cut(CHANNEL, frame, $realtime);
    else
      env.model.err($sformatf("%s: frame cut after %0d bytes: %s", name, frame.size(),
                              hex_bytes(frame)));
    in_frame = 0;
    frame.delete();
  endfunction

  task automatic sample();
    if (env != null && env.reset_epoch != epoch) begin
      epoch = env.reset_epoch;
      in_frame = 0;
      frame.delete();
    end
    if (env != null && env.capture) begin
      env.pins[CHANNEL].push_back({tx_valid, tx_start, tx_data});
      env.out_busy[CHANNEL] = 0;
    end else if (env == null || !env.monitor_on || env.chip_in_reset) begin
      in_frame = 0;
      frame.delete();
      if (env != null)
        env.out_busy[CHANNEL] = 0;
    end else begin
      header_t header;
      bit wanted;

      // rate figure
      if (env.measure) begin
        wanted = tx_ready && ready_last && $realtime - ready_high_since >= 1000.0
                 && env.model.tx_eligible(CHANNEL, $realtime);
        env.out_busy_cycles[CHANNEL] += tx_valid;
        env.out_wanted_cycles[CHANNEL] += (tx_valid || wanted);
      end

      // framing
      if (tx_valid && tx_start) begin
        if (in_frame)
          cut_frame();
        if (!tx_ready && $realtime - ready_low_since > 100.0)
          env.model.err($sformatf("%s: frame started with txready low since %0t", name,
                                  ready_low_since));
        in_frame = 1;
        half = 0;
        frame.delete();
        start_t = $realtime;
      end else if (tx_valid && !in_frame) begin
        if (!env.cut_ok[CHANNEL])
          env.model.err($sformatf("%s: valid without start outside a frame", name));
      end else if (!tx_valid && in_frame)
        cut_frame();

      if (tx_valid && in_frame) begin
        if (!half) begin
          high = tx_data;
          half = 1;
        end else begin
          half = 0;
          frame.push_back({high, tx_data});
          if (frame.size() == 5)
            env.model.tx_header(CHANNEL, frame, start_t);
          if (frame.size() >= 5) begin
            header = get_header(frame);
            if (frame.size() == int'(header.fl) + 5) begin
              env.model.tx_frame(CHANNEL, frame, start_t, $realtime);
              env.frames_out[CHANNEL]++;
              env.last_out[CHANNEL] = frame;
              if (env.feedback_on) begin
                out_rec rec;
                rec = new;
                rec.port = CHANNEL;
                rec.session = env.model.lookup(header.scid);
                rec.qos = header.qos;
                rec.seq = header.seq;
                rec.length = frame.size();
                rec.start_t = start_t;
                rec.end_t = $realtime;
                env.feedback[CHANNEL].push_back(rec);
              end
              in_frame = 0;
              frame.delete();
            end
          end
        end
      end
      env.out_busy[CHANNEL] = in_frame;
    end
  endtask

  // In test mode tx_clk is no strobe. The data changes on the rising clk, so it is
  // sampled on the falling edge.
  always @(posedge tx_clk)
    if (env == null || !env.scan)
      sample();

  always @(negedge scan_clk)
    sample();
endmodule

// HOST OUTPUT MONITOR

module lb_ret_monitor (
  input  logic       scan_clk,
  input  logic       host_clk,
  input  logic [7:0] host_ret_data,
  input  logic       host_ret_valid,
  input  logic       host_ret_start,
  output logic       host_ret_ready
);
  import lb_model_pkg::*;

  bytes_t  frame;
  bit      in_frame = 0;
  realtime start_t = 0;
  bit      ready = 0;
  bit      held = 0;
  bit [9:0] held_beat = '0;
  int      epoch = 0;

  initial host_ret_ready = 0;

  // The ready set at a falling edge is taken with the outputs at the next rising edge.
  task automatic step();
    if (env == null) begin
      ready = 0;
    end else begin
      ready = (env.ret_ready_pct >= 100) || ($urandom_range(0, 99) < env.ret_ready_pct);
      if (env.reset_epoch != epoch) begin
        epoch = env.reset_epoch;
        in_frame = 0;
        held = 0;
        frame.delete();
      end
      if (!env.monitor_on || env.chip_in_reset) begin
        in_frame = 0;
        frame.delete();
        held = 0;
        env.out_busy[2] = 0;
      end else begin
        bit wanted;
        if (held && !env.cut_ok[2] && {host_ret_valid, host_ret_start, host_ret_data} != held_beat)
          env.model.err($sformatf("host_ret: outputs changed while ready was low (%03x to %03x)",
                                  held_beat, {host_ret_valid, host_ret_start, host_ret_data}));
        held = host_ret_valid && !ready;
        held_beat = {host_ret_valid, host_ret_start, host_ret_data};

        // rate figure
        if (env.measure) begin
          wanted = ready && env.model.ret_eligible($realtime);
          env.out_busy_cycles[2] += (host_ret_valid && ready);
          env.out_wanted_cycles[2] += ((host_ret_valid && ready) || wanted);
        end

        // framing; in a reset of the port a frame that stops is cut
        if (!host_ret_valid && in_frame && env.cut_ok[2]) begin
          env.model.ret_cut(frame, $realtime);
          in_frame = 0;
          frame.delete();
        end
        if (host_ret_valid && ready) begin
          if (host_ret_start) begin
            if (in_frame) begin
              if (env.cut_ok[2])
                env.model.ret_cut(frame, $realtime);
              else
                env.model.err($sformatf("host_ret: start inside a frame after %0d bytes",
                                        frame.size()));
            end
            in_frame = 1;
            frame.delete();
            start_t = $realtime + (env.scan ? env.scan_period_ns / 2 : 10.0);
          end
          if (in_frame) begin
            frame.push_back(host_ret_data);
            if (frame.size() >= 5) begin
              header_t header;
              header = get_header(frame);
              if (frame.size() == int'(header.fl) + 5) begin
                env.model.ret_frame(frame, start_t,
                                    $realtime + (env.scan ? env.scan_period_ns / 2 : 10.0));
                env.frames_out[2]++;
                env.last_out[2] = frame;
                in_frame = 0;
                frame.delete();
              end
            end
          end else if (!env.cut_ok[2])
            env.model.err("host_ret: valid without start outside a frame");
        end
        env.out_busy[2] = in_frame;
      end
    end
  endtask

  always @(negedge host_clk) begin
    step();
    host_ret_ready <= ready;
  end

  always @(negedge scan_clk) begin
    step();
    host_ret_ready <= ready;
  end
endmodule

// GRANT TO FIRST WORD

// Sees the unit interface of one egress stream, so it stands inside the design and is
// built in only with lb_first_word_bind.sv. The sign-off's bench never reaches inside.
module lb_first_word_monitor #(
  parameter int STREAM = 0
) (
  input logic       clk,
  input logic       rst_n,
  input logic       soft_reset,
  input logic       grant_valid,
  input logic       rd_req,
  input logic       rd_grant,
  input logic       rd_valid,
  input logic       fifo_write,
  input logic [3:0] fifo_free
);
  import lb_model_pkg::*;

  typedef struct {
    longint at;                       // cycle of grant_valid
    longint asked;                    // cycle the first read was requested, -1 before
    bit     full;
    bit     lost;
    bit     cut;
    bit     late;                     // already reported
  } grant_rec;

  localparam string NAMES[3] = '{"txa", "txb", "host_ret"};

  int       bound = 6;
  longint   cycle = 0;
  grant_rec open[int];
  int       number = 0;
  int       awaiting = -1;            // grant whose first read is not requested yet
  int       asking = -1;              // grant whose first read is the pending request
  int       tags[$];                  // granted reads in order, each with its grant or -1
  int       returned = -1;
  bit       returned_valid = 0;
  longint   requests = 0;
  longint   outputs = 0;
  bit       req_last = 0;
  bit       grant_last = 0;
  first_word_stats stats;

  initial
    void'($value$plusargs("first_word_bound=%d", bound));

  function automatic void close(int n, bit written);
    int cycles = int'(cycle - open[n].at);
    if (open[n].cut || !written)
      stats.cut++;
    else if (open[n].full) begin
      stats.full++;
      if (cycles > stats.full_worst)
        stats.full_worst = cycles;
    end else if (open[n].lost) begin
      stats.lost++;
      if (cycles > stats.lost_worst)
        stats.lost_worst = cycles;
    end else begin
      stats.clear++;
      if (cycles > stats.clear_worst)
        stats.clear_worst = cycles;
      if (cycles > bound && !open[n].late)
        env.model.err($sformatf("%s: first word written %0d core cycles after its grant, bound %0d",
                                NAMES[STREAM], cycles, bound));
    end
    open.delete(n);
  endfunction

  function automatic void clear_all();
    foreach (open[n])
      stats.cut++;
    open.delete();
    tags.delete();
    awaiting = -1;
    asking = -1;
    returned_valid = 0;
    requests = 0;
    outputs = 0;
    req_last = 0;
    grant_last = 0;
  endfunction

  always @(posedge clk) begin
    automatic longint written_before = outputs;
    automatic int done[$];
    cycle++;
    if (stats == null && env != null) begin
      if (env.first_word[STREAM] == null)
        env.first_word[STREAM] = new;
      stats = env.first_word[STREAM];
    end

    if (stats == null)
      ;
    else if (!rst_n)
      clear_all();
    else begin
      // word at the FIFO, returned in the cycle before
      if (returned_valid) begin
        outputs++;
        if (returned >= 0 && open.exists(returned))
          close(returned, fifo_write);
      end
      returned_valid = 0;

      // read data, in the order of the bank grants
      if (rd_valid) begin
        if (tags.size() == 0)
          env.model.err($sformatf("%s: rd_valid with no read granted", NAMES[STREAM]));
        else begin
          returned = tags.pop_front();
          returned_valid = 1;
        end
      end

      // A registered bank grant comes in the cycle after the request won, so a grant
      // later than that is a lost arbitration.
      if (rd_grant) begin
        if (asking >= 0 && open.exists(asking) && cycle > open[asking].asked + 1)
          open[asking].lost = 1;
        tags.push_back(asking);
        asking = -1;
      end

      if (rd_req && (!req_last || grant_last)) begin
        requests++;
        asking = awaiting;
        awaiting = -1;
        if (asking >= 0 && open.exists(asking))
          open[asking].asked = cycle;
      end

      // Reads in flight are those requested and not yet at the FIFO. With as many as
      // fifo_free, the first read has to wait for room.
      if (grant_valid) begin
        open[number] = '{at: cycle, asked: -1, full: requests - written_before >= longint'(fifo_free),
                         lost: 0, cut: soft_reset, late: 0};
        awaiting = number;
        number++;
      end

      if (soft_reset)
        foreach (open[n])
          open[n].cut = 1;

      // overdue first words
      foreach (open[n]) begin
        if (open[n].cut || open[n].full || open[n].late || cycle - open[n].at <= bound)
          continue;
        if (n == asking && cycle > open[n].asked + 1)
          open[n].lost = 1;
        else if (!open[n].lost) begin
          open[n].late = 1;
          env.model.err($sformatf("%s: no first word %0d core cycles after its grant, bound %0d",
                                  NAMES[STREAM], cycle - open[n].at, bound));
        end
      end

      // A grant cut before its first read never sees one.
      foreach (open[n])
        if (open[n].cut && cycle - open[n].at > 1000)
          done.push_back(n);
      foreach (done[i])
        close(done[i], 0);

      req_last = rd_req;
      grant_last = rd_grant;
    end
  end
endmodule
