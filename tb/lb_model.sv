`timescale 1ns/1ps

package lb_model_pkg;

  // SIZES AND CODES

  localparam int NUM_SESSIONS = 4;
  localparam int PAGE_BYTES   = 64;
  localparam int TOTAL_PAGES  = 256;
  localparam int MAX_OUTSTANDING = 127;

  localparam int PORT_RXA  = 0;
  localparam int PORT_RXB  = 1;
  localparam int PORT_HOST = 2;

  localparam int STATUS_OK     = 0;
  localparam int STATUS_CRC    = 1;
  localparam int STATUS_LENGTH = 2;

  localparam bit [7:0] REG_ID           = 8'h00;
  localparam bit [7:0] REG_CONTROL      = 8'h01;
  localparam bit [7:0] REG_IRQ_STATUS   = 8'h02;
  localparam bit [7:0] REG_IRQ_ENABLE   = 8'h03;
  localparam bit [7:0] REG_HOST_RESERVE = 8'h04;
  localparam bit [7:0] REG_FWD_QUOTA    = 8'h05;
  localparam bit [7:0] REG_REUSE_LIMIT  = 8'h06;
  localparam bit [7:0] REG_TIME         = 8'h08;
  localparam bit [7:0] REG_FREE_PAGES   = 8'h09;
  localparam bit [7:0] REG_FLUSH        = 8'h0A;
  localparam bit [7:0] REG_SEQ_SET      = 8'h0B;
  localparam bit [7:0] REG_COUNTERS     = 8'h10;

  localparam int CNT_FRAMES   = 0;   // plus the ingress port
  localparam int CNT_CRC      = 3;
  localparam int CNT_LENGTH   = 6;
  localparam int CNT_UNKNOWN  = 9;
  localparam int CNT_NO_BUFFER = 10;
  localparam int CNT_SEQ_DROP = 11;
  localparam int CNT_QUOTA_DROP = 12;
  localparam int CNT_PLCW_ACCEPTED = 13;
  localparam int CNT_PLCW_DROPPED = 14;
  localparam int CNT_GOBACKS  = 15;

  localparam bit [7:0] SESS_CFG      = 8'h0;
  localparam bit [7:0] SESS_WIN_START = 8'h1;
  localparam bit [7:0] SESS_WIN_END  = 8'h2;
  localparam bit [7:0] SESS_TIMERS   = 8'h3;
  localparam bit [7:0] SESS_SEQ_STATUS = 8'h4;
  localparam bit [7:0] SESS_QUEUE_STATUS = 8'h5;
  localparam bit [7:0] SESS_FWD_PAGES = 8'h6;

  localparam bit [31:0] IRQ_BITS     = 32'h0003_0000 | ((32'h1 << NUM_SESSIONS) - 1);
  localparam bit [31:0] ID_VALUE     = 32'h4C42_0100;
  localparam bit [31:0] TIMERS_RESET = 32'h1F40_4E20;

  function automatic bit [7:0] sess_reg(int session, bit [7:0] offset);
    return 8'h40 + 8'(session * 8) + offset;
  endfunction

  typedef byte unsigned bytes_t[$];

  typedef struct packed {
    bit [1:0] version;
    bit       qos;        // 0 sequence-controlled, 1 expedited
    bit       pdu;
    bit [1:0] dfc;
    bit [9:0] scid;
    bit       pc;
    bit [2:0] port;
    bit       sd;
    bit [10:0] fl;
    bit [7:0] seq;
  } header_t;

  // CRC AND FRAME BUILDING

  // The register starts at zero, as the Proximity-1 standard asks, and is not inverted at
  // the end. Most other CRC-32s start at all ones.
  function automatic bit [31:0] crc32(bytes_t data, int count);
    bit [31:0] crc = '0;
    for (int i = 0; i < count; i++) begin
      crc ^= {data[i], 24'h0};
      for (int b = 0; b < 8; b++)
        crc = crc[31] ? ({crc[30:0], 1'b0} ^ 32'h00A0_0805) : {crc[30:0], 1'b0};
    end
    return crc;
  endfunction

  function automatic header_t get_header(bytes_t frame);
    bit [39:0] bits = '0;
    for (int i = 0; i < 5; i++)
      bits = {bits[31:0], (i < frame.size()) ? frame[i] : 8'h00};
    return header_t'(bits);
  endfunction

  function automatic bytes_t random_bytes(int count);
    bytes_t data;
    for (int i = 0; i < count; i++)
      data.push_back(8'($urandom));
    return data;
  endfunction

  // Header plus data plus CRC. FL follows the data unless fl_override is 0 or more.
  function automatic bytes_t build_frame(header_t header, bytes_t data,
                                         int fl_override = -1, bit bad_crc = 0);
    bytes_t frame;
    bit [39:0] bits;
    bit [31:0] crc;
    header.fl = (fl_override >= 0) ? 11'(fl_override) : 11'(data.size() + 4);
    bits = header;
    for (int i = 4; i >= 0; i--)
      frame.push_back(bits[i*8 +: 8]);
    foreach (data[i])
      frame.push_back(data[i]);
    crc = crc32(frame, frame.size());
    if (bad_crc)
      crc ^= 32'h0000_0100 << $urandom_range(0, 23);
    for (int i = 3; i >= 0; i--)
      frame.push_back(crc[i*8 +: 8]);
    return frame;
  endfunction

  function automatic header_t make_header(bit [9:0] scid, bit qos, bit pdu, bit [7:0] seq);
    header_t header;
    header.version = 2'($urandom);
    header.qos = qos;
    header.pdu = pdu;
    header.dfc = 2'($urandom);
    header.scid = scid;
    header.pc = 1'($urandom);
    header.port = 3'($urandom);
    header.sd = 1'($urandom);
    header.fl = '0;
    header.seq = seq;
    return header;
  endfunction

  function automatic bytes_t data_frame(bit [9:0] scid, bit qos, bit [7:0] seq, int length);
    return build_frame(make_header(scid, qos, 1'b0, seq), random_bytes(length - 5));
  endfunction

  // A PLCW frame carries the report in data bytes 5 and 6, unused fields random.
  function automatic bytes_t plcw_frame(bit [9:0] scid, bit [7:0] report, bit retransmit,
                                        int length = 7);
    bytes_t data;
    bit [15:0] word;
    word = {1'b1, 2'($urandom), 1'($urandom), retransmit, 3'($urandom), report};
    data.push_back(word[15:8]);
    data.push_back(word[7:0]);
    for (int i = 7; i < length; i++)
      data.push_back(8'($urandom));
    return build_frame(make_header(scid, 1'($urandom), 1'b1, 8'($urandom)), data);
  endfunction

  function automatic bit same_prefix(bytes_t a, bytes_t b, int count);
    if (a.size() < count || b.size() < count)
      return 0;
    for (int i = 0; i < count; i++)
      if (a[i] != b[i])
        return 0;
    return 1;
  endfunction

  function automatic int frame_pages(int transfer_bytes);
    return (transfer_bytes + PAGE_BYTES - 1) / PAGE_BYTES;
  endfunction

  function automatic string hex_bytes(bytes_t data, int count = 12);
    string text = "";
    for (int i = 0; i < data.size() && i < count; i++)
      text = {text, $sformatf("%02x", data[i])};
    if (data.size() > count)
      text = {text, "..."};
    return text;
  endfunction

  // Every queue that sits in an array is wrapped in this class, because Verilator 5.046
  // mishandles push_back on an element of an array of queues (its issue 6921).
  class fifo #(type T = int);
    T items[$];
    function void push_back(T item);
      items.push_back(item);
    endfunction
    function T pop_front();
      return items.pop_front();
    endfunction
    function int size();
      return items.size();
    endfunction
    function T at(int index);
      return items[index];
    endfunction
    function T back();
      return items[items.size() - 1];
    endfunction
    function void remove(int index);
      items.delete(index);
    endfunction
    function void clear();
      items.delete();
    endfunction
  endclass

  // FRAME RECORDS

  class frame_rec;
    bytes_t bytes;
    int session = -1;
    bit qos = 0;
    bit [7:0] seq = 0;
    int source = 0;
    int pages = 0;
    realtime done_t = 0;        // last byte seen at the ingress pins
    realtime ready_t = 0;       // eligible for the rate figure from here
    bit maybe = 0;              // may have been ignored whole by a port reset
    bit released = 0;
    realtime release_t = 0;
    int release_starts = 0;     // frames started on its channel before the release
  endclass

  class goback_rec;
    bit [7:0] target = 0;
    realtime t = 0;
    int starts = 0;             // frames started on the channel before it
    bit counted = 1;
  endclass

  class out_rec;
    int port = 0;
    int session = 0;
    bit qos = 0;
    bit [7:0] seq = 0;
    int length = 0;
    realtime start_t = 0;
    realtime end_t = 0;
  endclass

  // MODEL

  class lb_model;

    int errors = 0;
    int max_errors = 30;
    bit verbose = 0;

    realtime period_ns = 8.333;
    realtime tick_ns = 1000.0;
    realtime time_zero = 0;
    realtime eligible_delay = 1000.0;     // ingress pins to eligible, for the rate figure
    realtime release_slack = 1500.0;      // an acknowledged frame may still start this late

    // registers
    bit [9:0]  cfg_scid[NUM_SESSIONS];
    bit        cfg_chan[NUM_SESSIONS];
    bit        cfg_valid[NUM_SESSIONS];
    bit [31:0] win_start[NUM_SESSIONS];
    bit [31:0] win_end[NUM_SESSIONS];
    bit [31:0] timers[NUM_SESSIONS];
    bit [31:0] irq_status = 0;
    bit [31:0] irq_enable = 0;
    bit [8:0]  host_reserve = 48;
    bit [8:0]  fwd_quota = 104;
    bit [3:0]  reuse_limit = 3;
    int        cnt_lo[16];
    int        cnt_hi[16];

    // ingress framers
    bit        in_frame[3];
    fifo #(byte unsigned) cur[3];
    bit        half[3];
    bit [3:0]  high_nibble[3];
    bit        cur_maybe[3];
    int        ingress_mode[3];          // 0 normal, 1 pins ignored, 2 starts may be ignored

    // forward queues
    frame_rec  seq_store[NUM_SESSIONS][256];
    fifo #(frame_rec) fwd_exp[NUM_SESSIONS];
    bit [7:0]  va[NUM_SESSIONS];
    bit [7:0]  vs[NUM_SESSIONS];           // one past the highest number sent
    bit [7:0]  ne[NUM_SESSIONS];           // expected forward number
    bit [7:0]  send_next[NUM_SESSIONS];
    int        reuse_count[NUM_SESSIONS];
    fifo #(goback_rec) gb_pending[NUM_SESSIONS];
    bit        gb_valid[NUM_SESSIONS];
    bit [7:0]  gb_report[NUM_SESSIONS];
    bit [7:0]  gb_last[NUM_SESSIONS];
    bit        gb_passed[NUM_SESSIONS];
    realtime   gb_pass_t[NUM_SESSIONS];
    int        gobacks_seen = 0;
    int        tx_starts[2];
    int        tx_cuts[2];
    int        tx_session[2];
    frame_rec  tx_rec[2];

    // return queues, index session * 2 + qos
    fifo #(frame_rec) ret_q[NUM_SESSIONS*2];

    // egress bookkeeping
    fifo #(out_rec) out_log[3];
    bit        log_enable = 0;
    int        delivered_nibbles[2];     // receive nibbles whose frames reached the host
    int        accepted_host_bytes = 0;

    function new();
      for (int i = 0; i < 3; i++) begin
        cur[i] = new;
        out_log[i] = new;
      end
      for (int s = 0; s < NUM_SESSIONS; s++) begin
        fwd_exp[s] = new;
        gb_pending[s] = new;
        ret_q[2*s] = new;
        ret_q[2*s+1] = new;
      end
      reset_all();
    endfunction

    function void err(string text);
      errors++;
      $display("BENCH FAIL %0.1f ns: %s", $realtime, text);
      if (errors >= max_errors) begin
        $display("BENCH FAIL too many errors");
        $finish;
      end
    endfunction

    function void note(string text);
      if (verbose)
        $display("%0.1f ns: %s", $realtime, text);
    endfunction

    // RESET

    function void reset_all();
      for (int s = 0; s < NUM_SESSIONS; s++) begin
        cfg_scid[s] = 0;
        cfg_chan[s] = 0;
        cfg_valid[s] = 0;
        win_start[s] = 0;
        win_end[s] = 0;
        timers[s] = TIMERS_RESET;
        for (int n = 0; n < 256; n++)
          seq_store[s][n] = null;
        fwd_exp[s].clear();
        va[s] = 0;
        vs[s] = 0;
        ne[s] = 0;
        send_next[s] = 0;
        reuse_count[s] = 0;
        gb_pending[s].clear();
        gb_valid[s] = 0;
        gb_report[s] = 0;
        gb_last[s] = 0;
        gb_passed[s] = 0;
        gb_pass_t[s] = 0;
        ret_q[2*s].clear();
        ret_q[2*s+1].clear();
      end
      irq_status = 0;
      irq_enable = 0;
      host_reserve = 48;
      fwd_quota = 104;
      reuse_limit = 3;
      for (int i = 0; i < 16; i++) begin
        cnt_lo[i] = 0;
        cnt_hi[i] = 0;
      end
      for (int p = 0; p < 3; p++) begin
        port_reset(p);
        ingress_mode[p] = 0;
      end
      gobacks_seen = 0;
      tx_starts[0] = 0;
      tx_starts[1] = 0;
      tx_cuts[0] = 0;
      tx_cuts[1] = 0;
    endfunction

    function void port_reset(int port);
      in_frame[port] = 0;
      cur[port].clear();
      half[port] = 0;
      high_nibble[port] = 0;
      cur_maybe[port] = 0;
    endfunction

    // TIME AND WINDOWS

    function longint time_us(realtime t);
      if (t < time_zero)
        return 0;
      return longint'($floor((t - time_zero) / tick_ns));
    endfunction

    function bit window_at(int s, longint time_value);
      bit [31:0] into = 32'(time_value) - win_start[s];
      bit [31:0] width = win_end[s] - win_start[s];
      return into < width;
    endfunction

    // 1 open, 0 closed, 2 near an edge
    function int window_state(int s, realtime t, realtime early = 1500.0, realtime late = 500.0);
      bit open_early = window_at(s, time_us(t - early));
      bit open_now = window_at(s, time_us(t));
      bit open_late = window_at(s, time_us(t + late));
      if (open_early && open_now && open_late)
        return 1;
      if (!open_early && !open_now && !open_late)
        return 0;
      return 2;
    endfunction

    // COUNTERS

    function void count(int index, bit maybe = 0);
      if (!maybe)
        cnt_lo[index]++;
      cnt_hi[index]++;
    endfunction

    function void count_maybe(int index);
      cnt_hi[index]++;
    endfunction

    function int sat(int value);
      return (value > 16'hFFFF) ? 16'hFFFF : value;
    endfunction

    function void check_counter(int index, bit [31:0] value, string where);
      if (cnt_lo[index] != cnt_hi[index])
        note($sformatf("%s: counter 0x%02x reads %0d, allowed %0d..%0d", where,
                       REG_COUNTERS + 8'(index), value, sat(cnt_lo[index]), sat(cnt_hi[index])));
      if (value > 32'(sat(cnt_hi[index])) || value < 32'(sat(cnt_lo[index])))
        err($sformatf("%s: counter 0x%02x reads %0d, expected %0d..%0d",
                      where, REG_COUNTERS + 8'(index), value, sat(cnt_lo[index]), sat(cnt_hi[index])));
    endfunction

    // SESSIONS AND PAGES

    function int lookup(bit [9:0] scid);
      for (int s = 0; s < NUM_SESSIONS; s++)
        if (cfg_valid[s] && cfg_scid[s] == scid)
          return s;
      return -1;
    endfunction

    function int fwd_pages(int s);
      int pages = 0;
      for (int i = 0; i < fwd_exp[s].size(); i++)
        pages += fwd_exp[s].at(i).pages;
      for (int n = 0; n < 256; n++)
        if (seq_store[s][n] != null && !seq_store[s][n].released)
          pages += seq_store[s][n].pages;
      return pages;
    endfunction

    function int held_pages();
      int pages = 0;
      for (int s = 0; s < NUM_SESSIONS; s++) begin
        pages += fwd_pages(s);
        for (int i = 0; i < ret_q[2*s].size(); i++)
          if (!ret_q[2*s].at(i).maybe)
            pages += ret_q[2*s].at(i).pages;
        for (int i = 0; i < ret_q[2*s+1].size(); i++)
          if (!ret_q[2*s+1].at(i).maybe)
            pages += ret_q[2*s+1].at(i).pages;
      end
      return pages;
    endfunction

    // Pages that frames still arriving may hold, at most.
    function int partial_pages();
      int pages = 0;
      for (int port = 0; port < 3; port++)
        if (in_frame[port] && cur[port].size() > 0) begin
          int stored = cur[port].size();
          if (stored >= 5) begin
            header_t header = get_header(cur[port].items);
            if (stored > int'(header.fl) + 1)
              stored = int'(header.fl) + 1;
          end
          pages += frame_pages(stored > 1024 ? 1024 : stored);
        end
      return pages;
    endfunction

    function int seq_queued(int s);
      int frames = 0;
      for (int n = 0; n < 256; n++)
        if (seq_store[s][n] != null && !seq_store[s][n].released)
          frames++;
      return frames;
    endfunction

    function bit [31:0] queue_status(int s);
      return {8'(ret_q[2*s+1].size()), 8'(ret_q[2*s].size()),
              8'(fwd_exp[s].size()), 8'(seq_queued(s))};
    endfunction

    function bit [31:0] seq_status(int s);
      return {8'h00, ne[s], va[s], vs[s]};
    endfunction

    // INGRESS FRAMING

    function void nibble_in(int port, bit start, bit [3:0] data, realtime t);
      if (ingress_mode[port] == 1)
        return;
      if (start) begin
        if (in_frame[port])
          frame_end(port, STATUS_LENGTH, t);
        in_frame[port] = 1;
        cur[port].clear();
        half[port] = 0;
        cur_maybe[port] = (ingress_mode[port] == 2);
      end
      if (!in_frame[port])
        return;
      if (!half[port]) begin
        high_nibble[port] = data;
        half[port] = 1;
      end else begin
        half[port] = 0;
        byte_in_frame(port, {high_nibble[port], data}, t);
      end
    endfunction

    function void byte_in(int port, bit start, bit [7:0] data, realtime t);
      if (ingress_mode[port] == 1)
        return;
      if (start) begin
        if (in_frame[port])
          frame_end(port, STATUS_LENGTH, t);
        in_frame[port] = 1;
        cur[port].clear();
        cur_maybe[port] = (ingress_mode[port] == 2);
      end
      if (in_frame[port])
        byte_in_frame(port, data, t);
    endfunction

    function void byte_in_frame(int port, bit [7:0] data, realtime t);
      header_t header;
      int total;
      cur[port].push_back(data);
      if (cur[port].size() < 5)
        return;
      header = get_header(cur[port].items);
      total = int'(header.fl) + 5;
      if (cur[port].size() < total)
        return;
      if (header.fl < 5 || header.fl > 1023)
        frame_end(port, STATUS_LENGTH, t);
      else if (port != PORT_HOST && header.pdu && header.fl < 6)
        frame_end(port, STATUS_LENGTH, t);
      else begin
        bit [31:0] crc = crc32(cur[port].items, total - 4);
        bit [31:0] sent = {cur[port].at(total-4), cur[port].at(total-3), cur[port].at(total-2),
                            cur[port].at(total-1)};
        frame_end(port, (crc == sent) ? STATUS_OK : STATUS_CRC, t);
      end
    endfunction

    function void frame_end(int port, int status, realtime t);
      bytes_t frame = cur[port].items;
      bit maybe = cur_maybe[port];
      header_t header;
      int s;
      in_frame[port] = 0;
      cur[port].clear();
      if (status == STATUS_LENGTH) begin
        count(CNT_LENGTH + port, maybe);
        note($sformatf("port %0d length error", port));
        return;
      end
      if (status == STATUS_CRC) begin
        count(CNT_CRC + port, maybe);
        note($sformatf("port %0d CRC error", port));
        return;
      end
      header = get_header(frame);
      s = lookup(header.scid);
      if (s < 0) begin
        count(CNT_UNKNOWN, maybe);
        note($sformatf("port %0d unknown SCID %0d", port, header.scid));
        return;
      end
      // FRAMES may count every frame past CRC, length and lookup, or only queued ones
      count_maybe(CNT_FRAMES + port);
      if (port == PORT_HOST)
        forward_in(s, header, frame, t, maybe);
      else if (header.pdu)
        plcw_in(s, {frame[5], frame[6]}, t, maybe);
      else
        return_in(port, s, header, frame, t, maybe);
    endfunction

    function frame_rec make_rec(int source, int s, header_t header, bytes_t frame,
                                realtime t, bit maybe);
      frame_rec rec = new;
      rec.bytes = frame;
      rec.session = s;
      rec.qos = header.qos;
      rec.seq = header.seq;
      rec.source = source;
      rec.pages = frame_pages(frame.size() - 4);
      rec.done_t = t;
      rec.ready_t = t + eligible_delay;
      rec.maybe = maybe;
      return rec;
    endfunction

    function void forward_in(int s, header_t header, bytes_t frame, realtime t, bit maybe);
      frame_rec rec = make_rec(PORT_HOST, s, header, frame, t, maybe);
      if (!header.qos && maybe)
        err("bench: a sequence-controlled host frame was sent where a reset may ignore it");
      if (!header.qos && header.seq != ne[s]) begin
        count(CNT_SEQ_DROP, maybe);
        note($sformatf("session %0d number %0d dropped, expected %0d", s, header.seq, ne[s]));
        return;
      end
      if (fwd_pages(s) + rec.pages > int'(fwd_quota)) begin
        count(CNT_QUOTA_DROP, maybe);
        note($sformatf("session %0d over quota", s));
        return;
      end
      if (!maybe)
        cnt_lo[CNT_FRAMES + PORT_HOST]++;
      accepted_host_bytes += frame.size();
      if (header.qos)
        fwd_exp[s].push_back(rec);
      else begin
        if (seq_store[s][header.seq] != null && !seq_store[s][header.seq].released)
          err($sformatf("bench: session %0d number %0d queued twice", s, header.seq));
        seq_store[s][header.seq] = rec;
        ne[s]++;
      end
      note($sformatf("forward frame session %0d qos %0d number %0d, %0d bytes",
                     s, header.qos, header.seq, frame.size()));
    endfunction

    function void return_in(int port, int s, header_t header, bytes_t frame, realtime t, bit maybe);
      frame_rec rec = make_rec(port, s, header, frame, t, maybe);
      if (held_pages() + rec.pages > TOTAL_PAGES) begin
        count(CNT_NO_BUFFER, maybe);
        irq_status[16] = 1;
        note($sformatf("return frame session %0d dropped for lack of pages", s));
        return;
      end
      if (!maybe)
        cnt_lo[CNT_FRAMES + port]++;
      ret_q[2*s + header.qos].push_back(rec);
      note($sformatf("return frame session %0d qos %0d, %0d bytes", s, header.qos, frame.size()));
    endfunction

    // GO-BACK-N

    function void release_seq(int s, bit [7:0] n, realtime t);
      if (seq_store[s][n] != null && !seq_store[s][n].released) begin
        seq_store[s][n].released = 1;
        seq_store[s][n].release_t = t;
        seq_store[s][n].release_starts = tx_starts[cfg_chan[s]];
      end
    endfunction

    function void plcw_in(int s, bit [15:0] word, realtime t, bit maybe);
      bit [7:0] report = word[7:0];
      bit retransmit = word[11];
      int reach = 8'(report - va[s]);
      int window = 8'(vs[s] - va[s]);
      if (maybe)
        err("bench: a PLCW was sent where a reset may ignore it");
      if (reach > window) begin
        count(CNT_PLCW_DROPPED);
        irq_status[17] = 1;
        note($sformatf("PLCW session %0d R %0d dropped (V(A) %0d V(S) %0d)", s, report, va[s], vs[s]));
        return;
      end
      count(CNT_PLCW_ACCEPTED);
      note($sformatf("PLCW session %0d R %0d retransmit %0d", s, report, retransmit));
      if (reach > 0) begin
        for (bit [7:0] n = va[s]; n != report; n++)
          release_seq(s, n, t);
        if (8'(send_next[s] - va[s]) < reach)
          send_next[s] = report;
        for (int i = 0; i < gb_pending[s].size(); i++) begin
          goback_rec rec = gb_pending[s].at(i);
          if (8'(rec.target - va[s]) < reach)
            rec.target = report;
        end
        // An acknowledgement beyond the last frame sent before the go-back moves the
        // send position past it, although that frame is never sent again.
        if (gb_valid[s] && !gb_passed[s] && 8'(gb_last[s] - va[s]) < reach) begin
          gb_passed[s] = 1;
          gb_pass_t[s] = t;
        end
        va[s] = report;
        reuse_count[s] = 0;
      end
      if (retransmit && va[s] != vs[s])
        goback(s, t, 0);
    endfunction

    // A go-back from a retransmit flag or the acknowledgement timer.
    function void goback(int s, realtime t, bit from_timer);
      goback_rec rec;
      if (!from_timer && gb_valid[s]) begin
        if (!gb_passed[s]) begin
          note($sformatf("session %0d retransmit held off, resend not past %0d", s, gb_last[s]));
          return;
        end
        if (gb_report[s] == va[s] && t < gb_pass_t[s] + holdoff_ns(s)) begin
          note($sformatf("session %0d retransmit held off by the round-trip hold-off", s));
          return;
        end
      end
      if (reuse_count[s] >= int'(reuse_limit)) begin
        note($sformatf("session %0d reuse limit, flushed", s));
        flush_seq(s, t);
        irq_status[s] = 1;
        return;
      end
      reuse_count[s]++;
      count(CNT_GOBACKS);
      rec = new;
      rec.target = va[s];
      rec.t = t;
      rec.starts = tx_starts[cfg_chan[s]];
      gb_pending[s].push_back(rec);
      gb_valid[s] = 1;
      gb_report[s] = va[s];
      gb_last[s] = send_next[s] - 8'd1;
      gb_passed[s] = (send_next[s] == va[s]);
      gb_pass_t[s] = t;
      note($sformatf("session %0d goes back to %0d", s, va[s]));
    endfunction

    // A cut sequence-controlled frame sends the session back without using the reuse limit.
    function void reset_goback(int s, realtime t);
      goback_rec rec = new;
      rec.target = va[s];
      rec.t = t;
      rec.starts = tx_starts[cfg_chan[s]];
      rec.counted = 0;
      count(CNT_GOBACKS);
      gb_pending[s].push_back(rec);
    endfunction

    function realtime holdoff_ns(int s);
      return realtime'(timers[s][31:16]) * tick_ns;
    endfunction

    function realtime ack_timeout_ns(int s);
      return realtime'(timers[s][15:0]) * tick_ns;
    endfunction

    function void flush_seq(int s, realtime t);
      for (int n = 0; n < 256; n++)
        release_seq(s, 8'(n), t);
      vs[s] = va[s];
      ne[s] = va[s];
      send_next[s] = va[s];
      reuse_count[s] = 0;
      gb_pending[s].clear();
      gb_valid[s] = 0;
    endfunction

    function void flush(int s, realtime t);
      flush_seq(s, t);
      fwd_exp[s].clear();
    endfunction

    // REGISTER WRITES

    function void reg_write(bit [7:0] addr, bit [31:0] data, realtime t);
      if (addr >= 8'h40 && addr < 8'h40 + 8'(NUM_SESSIONS * 8)) begin
        int s = (addr - 8'h40) / 8;
        case (addr[2:0])
          SESS_CFG[2:0]: begin
            cfg_scid[s] = data[9:0];
            cfg_chan[s] = data[12];
            cfg_valid[s] = data[15];
          end
          SESS_WIN_START[2:0]: win_start[s] = data;
          SESS_WIN_END[2:0]: win_end[s] = data;
          SESS_TIMERS[2:0]: timers[s] = data;
          default: ;
        endcase
        return;
      end
      if (addr >= REG_COUNTERS && addr < REG_COUNTERS + 16) begin
        cnt_lo[addr - REG_COUNTERS] = 0;
        cnt_hi[addr - REG_COUNTERS] = 0;
        if (addr - REG_COUNTERS == CNT_GOBACKS)
          gobacks_seen = 0;
        return;
      end
      case (addr)
        REG_IRQ_STATUS: irq_status &= ~(data & IRQ_BITS);
        REG_IRQ_ENABLE: irq_enable = data & IRQ_BITS;
        REG_HOST_RESERVE: host_reserve = data[8:0];
        REG_FWD_QUOTA: fwd_quota = data[8:0];
        REG_REUSE_LIMIT: reuse_limit = data[3:0];
        REG_FLUSH: if (data[3:0] < NUM_SESSIONS) flush(int'(data[3:0]), t);
        REG_SEQ_SET: begin
          int s = int'(data[11:8]);
          if (s < NUM_SESSIONS && seq_queued(s) == 0) begin
            va[s] = data[7:0];
            vs[s] = data[7:0];
            ne[s] = data[7:0];
            send_next[s] = data[7:0];
            gb_valid[s] = 0;
            reuse_count[s] = 0;
          end
        end
        default: ;
      endcase
    endfunction

    // EGRESS CHECKS

    function int session_of(bytes_t frame, string where);
      header_t header = get_header(frame);
      int s = lookup(header.scid);
      if (s < 0)
        err($sformatf("%s: frame with SCID %0d of no valid session: %s",
                      where, header.scid, hex_bytes(frame)));
      return s;
    endfunction

    function bit crc_ok(bytes_t frame, string where);
      header_t header = get_header(frame);
      int total = int'(header.fl) + 5;
      bit [31:0] crc;
      if (frame.size() != total || total < 10) begin
        err($sformatf("%s: frame of %0d bytes with FL %0d", where, frame.size(), header.fl));
        return 0;
      end
      crc = crc32(frame, total - 4);
      if (crc != {frame[total-4], frame[total-3], frame[total-2], frame[total-1]}) begin
        err($sformatf("%s: CRC %08x wrong on %s", where, crc, hex_bytes(frame)));
        return 0;
      end
      return 1;
    endfunction

    function void log_out(int port, int s, header_t header, int length, realtime ts, realtime te);
      out_rec rec;
      if (!log_enable)
        return;
      rec = new;
      rec.port = port;
      rec.session = s;
      rec.qos = header.qos;
      rec.seq = header.seq;
      rec.length = length;
      rec.start_t = ts;
      rec.end_t = te;
      out_log[port].push_back(rec);
    endfunction

    // The header of a frame on transmit channel ch, which fixes its place in order.
    function void tx_header(int ch, bytes_t head, realtime ts);
      string where = $sformatf("tx%s", ch ? "b" : "a");
      header_t header = get_header(head);
      int s = session_of(head, where);
      tx_starts[ch]++;
      tx_session[ch] = s;
      tx_rec[ch] = null;
      if (s < 0)
        return;
      if (cfg_chan[s] != ch)
        err($sformatf("%s: session %0d frame left on the wrong channel", where, s));
      if (window_state(s, ts) == 0)
        err($sformatf("%s: session %0d frame started at TIME %0d outside its window %0d..%0d",
                      where, s, time_us(ts), win_start[s], win_end[s]));
      if (header.qos) begin
        while (fwd_exp[s].size() > 0 && fwd_exp[s].at(0).maybe
               && !same_prefix(fwd_exp[s].at(0).bytes, head, 5))
          void'(fwd_exp[s].pop_front());
        if (fwd_exp[s].size() == 0)
          err($sformatf("%s: session %0d expedited frame %s that was never queued",
                        where, s, hex_bytes(head)));
        else
          tx_rec[ch] = fwd_exp[s].pop_front();
      end else
        tx_sequenced(ch, where, s, header.seq, ts);
    endfunction

    // A frame that starts at ts may have been granted before an event at t if it starts
    // soon after t or is the first frame on its channel since, because a grant overlaps
    // the end of the frame before it.
    function bit granted_before(int ch, realtime t, int starts, realtime ts);
      return ts < t + release_slack || tx_starts[ch] <= starts + 1;
    endfunction

    function void tx_sequenced(int ch, string where, int s, bit [7:0] n, realtime ts);
      frame_rec rec = seq_store[s][n];
      if (rec == null || (rec.released && !granted_before(ch, rec.release_t, rec.release_starts, ts))) begin
        err($sformatf("%s: session %0d number %0d is not held (V(A) %0d, expected %0d)",
                      where, s, n, va[s], ne[s]));
        return;
      end
      tx_rec[ch] = rec;

      // continuation, or a go-back that the model predicted
      if (gb_pending[s].size() > 0 && n == gb_pending[s].at(0).target) begin
        void'(gb_pending[s].pop_front());
        gobacks_seen++;
        note($sformatf("%s: session %0d resends from %0d", where, s, n));
      end else if (n != send_next[s] && rec.released) begin
        note($sformatf("%s: session %0d number %0d granted before its acknowledgement", where, s, n));
      end else if (n != send_next[s]) begin
        err($sformatf("%s: session %0d number %0d out of order, expected %0d%s", where, s, n,
                      send_next[s], gb_pending[s].size() ? $sformatf(" or go-back to %0d",
                      gb_pending[s].at(0).target) : ""));
      end else if (gb_pending[s].size() > 0
                   && !granted_before(ch, gb_pending[s].at(0).t, gb_pending[s].at(0).starts, ts)) begin
        err($sformatf("%s: session %0d number %0d sent, go-back to %0d not applied",
                      where, s, n, gb_pending[s].at(0).target));
        void'(gb_pending[s].pop_front());
      end
      if (8'(n - va[s]) >= MAX_OUTSTANDING && !rec.released)
        err($sformatf("%s: session %0d number %0d beyond the send window", where, s, n));

      send_next[s] = n + 8'd1;
      if (8'(n + 8'd1 - va[s]) > 8'(vs[s] - va[s]))
        vs[s] = n + 8'd1;
    endfunction

    // The whole frame, checked against the record that its header picked.
    function void tx_frame(int ch, bytes_t frame, realtime ts, realtime te);
      string where = $sformatf("tx%s", ch ? "b" : "a");
      header_t header = get_header(frame);
      int s = tx_session[ch];
      frame_rec rec = tx_rec[ch];
      tx_rec[ch] = null;
      if (!crc_ok(frame, where) || s < 0 || rec == null)
        return;
      log_out(ch, s, header, frame.size(), ts, te);
      if (rec.bytes != frame) begin
        err($sformatf("%s: session %0d class %0d number %0d carries %s, expected %s", where, s,
                      header.qos, header.seq, hex_bytes(frame), hex_bytes(rec.bytes)));
        return;
      end
      if (!header.qos && gb_valid[s] && !gb_passed[s] && header.seq == gb_last[s]) begin
        gb_passed[s] = 1;
        gb_pass_t[s] = te;
      end
    endfunction

    // A whole frame from the host output.
    function void ret_frame(bytes_t frame, realtime ts, realtime te);
      string where = "host_ret";
      header_t header;
      int s;
      int q;
      if (!crc_ok(frame, where))
        return;
      header = get_header(frame);
      s = session_of(frame, where);
      if (s < 0)
        return;
      log_out(2, s, header, frame.size(), ts, te);
      q = 2*s + header.qos;
      while (ret_q[q].size() > 0) begin
        frame_rec rec = ret_q[q].pop_front();
        if (rec.bytes == frame) begin
          if (rec.source < 2)
            delivered_nibbles[rec.source] += 2 * frame.size();
          return;
        end
        if (!rec.maybe) begin
          err($sformatf("%s: session %0d class %0d frame %s, expected %s", where, s, header.qos,
                        hex_bytes(frame), hex_bytes(rec.bytes)));
          return;
        end
      end
      err($sformatf("%s: session %0d class %0d frame %s that was never queued",
                    where, s, header.qos, hex_bytes(frame)));
    endfunction

    // A frame cut by a reset of its egress port.
    function void tx_cut(int ch, bytes_t part, realtime t);
      header_t header;
      int s = tx_session[ch];
      frame_rec rec = tx_rec[ch];
      tx_rec[ch] = null;
      tx_cuts[ch]++;
      if (part.size() < 5) begin
        err($sformatf("tx%s: frame cut within its header", ch ? "b" : "a"));
        return;
      end
      if (s < 0 || rec == null)
        return;
      header = get_header(part);
      if (!header.qos)
        reset_goback(s, t);
      note($sformatf("tx%s: session %0d frame cut", ch ? "b" : "a", s));
    endfunction

    function void ret_cut(bytes_t part, realtime t);
      header_t header;
      int s;
      if (part.size() < 5) begin
        err("host_ret: frame cut within its header");
        return;
      end
      header = get_header(part);
      s = lookup(header.scid);
      if (s >= 0 && ret_q[2*s + header.qos].size() > 0)
        void'(ret_q[2*s + header.qos].pop_front());
    endfunction

    // ELIGIBILITY FOR THE RATE FIGURE

    function bit tx_eligible(int ch, realtime t);
      for (int s = 0; s < NUM_SESSIONS; s++) begin
        if (!cfg_valid[s] || cfg_chan[s] != ch || window_state(s, t, 0, 0) != 1)
          continue;
        if (fwd_exp[s].size() > 0 && fwd_exp[s].at(0).ready_t <= t && !fwd_exp[s].at(0).maybe)
          return 1;
        if (gb_pending[s].size() > 0 && gb_pending[s].at(0).t + eligible_delay <= t)
          return 1;
        if (send_next[s] != ne[s] && seq_store[s][send_next[s]] != null
            && seq_store[s][send_next[s]].ready_t <= t
            && 8'(send_next[s] - va[s]) < MAX_OUTSTANDING)
          return 1;
      end
      return 0;
    endfunction

    function bit ret_eligible(realtime t);
      for (int q = 0; q < 2*NUM_SESSIONS; q++)
        if (ret_q[q].size() > 0 && ret_q[q].at(0).ready_t <= t && !ret_q[q].at(0).maybe)
          return 1;
      return 0;
    endfunction

    // QUIET-STATE CHECKS

    function int ret_waiting();
      int frames = 0;
      for (int q = 0; q < 2*NUM_SESSIONS; q++)
        for (int i = 0; i < ret_q[q].size(); i++)
          if (!ret_q[q].at(i).maybe)
            frames++;
      return frames;
    endfunction

    function int fwd_unsent();
      int frames = 0;
      for (int s = 0; s < NUM_SESSIONS; s++) begin
        for (int i = 0; i < fwd_exp[s].size(); i++)
          if (!fwd_exp[s].at(i).maybe)
            frames++;
        frames += 8'(ne[s] - send_next[s]);
        frames += gb_pending[s].size();
      end
      return frames;
    endfunction

    // Drop frames that a reset may have ignored and that did not come out.
    function void forget_maybe();
      for (int q = 0; q < 2*NUM_SESSIONS; q++)
        for (int i = ret_q[q].size() - 1; i >= 0; i--)
          if (ret_q[q].at(i).maybe)
            ret_q[q].remove(i);
      for (int s = 0; s < NUM_SESSIONS; s++)
        for (int i = fwd_exp[s].size() - 1; i >= 0; i--)
          if (fwd_exp[s].at(i).maybe)
            fwd_exp[s].remove(i);
    endfunction

  endclass

  // SHARED BENCH STATE

  // One entry per pin cycle: valid, start and data.
  class burst;
    bit [9:0] beats[$];
    realtime  not_before = 0;
  endclass

  class plcw_req;
    int session = 0;
    bit [7:0] report = 0;
    bit retransmit = 0;
    int length = 7;
  endclass

  // Grant to first word of one egress stream, kept by its lb_first_word_monitor.
  class first_word_stats;
    int clear = 0;                    // first read at once, won its bank, FIFO with room
    int clear_worst = 0;
    int lost = 0;                     // first read lost a bank arbitration
    int lost_worst = 0;
    int full = 0;                     // no FIFO room at the grant
    int full_worst = 0;
    int cut = 0;                      // a reset came before the first word
  endclass

  class lb_env;
    lb_model model;

    // inputs
    fifo #(burst) rx_q[2];
    fifo #(plcw_req) plcw_q[2];
    bit [9:0] plcw_scid[NUM_SESSIONS];
    int       plcws_sent = 0;
    longint   plcw_nibbles[2];
    bit       rx_busy[2];
    bit       rx_abort[2];
    burst     host_q[$];
    bit       host_busy = 0;
    bit       host_abort = 0;
    bit       host_stalled = 0;       // a byte was offered and refused last cycle

    // test mode
    bit       scan = 0;               // every driver and monitor runs on clk
    realtime  scan_period_ns = 50.0;
    bit       capture = 0;            // transmit monitors record pins instead of framing
    fifo #(bit [5:0]) pins[2];        // valid, start and data in each clk cycle

    // outputs
    bit       monitor_on = 0;
    bit       chip_in_reset = 1;
    int       reset_epoch = 0;        // counts chip resets, so monitors drop what they held
    bit       cut_ok[3];
    bit       out_busy[3];
    bit       tx_ready[2];
    int       ret_ready_pct = 100;
    fifo #(out_rec) feedback[2];
    bit       feedback_on = 0;
    int       frames_out[3];
    bytes_t   last_out[3];            // the last whole frame of each output

    // rate figure
    bit       measure = 0;
    longint   in_driven[3];           // nibbles or bytes offered
    longint   out_busy_cycles[3];
    longint   out_wanted_cycles[3];

    // grant to first word, only where the monitors are bound in
    first_word_stats first_word[3];

    function new();
      model = new;
      for (int i = 0; i < 2; i++) begin
        rx_q[i] = new;
        plcw_q[i] = new;
        feedback[i] = new;
        pins[i] = new;
      end
      clear_rate();
      for (int i = 0; i < 3; i++) begin
        cut_ok[i] = 0;
        out_busy[i] = 0;
        frames_out[i] = 0;
      end
      for (int i = 0; i < 2; i++) begin
        rx_busy[i] = 0;
        rx_abort[i] = 0;
        plcw_nibbles[i] = 0;
        tx_ready[i] = 1;
      end
      for (int s = 0; s < NUM_SESSIONS; s++)
        plcw_scid[s] = 0;
    endfunction

    function void clear_rate();
      for (int i = 0; i < 3; i++) begin
        in_driven[i] = 0;
        out_busy_cycles[i] = 0;
        out_wanted_cycles[i] = 0;
      end
    endfunction

    function void flush_inputs();
      for (int i = 0; i < 2; i++) begin
        rx_q[i].clear();
        plcw_q[i].clear();
      end
      host_q.delete();
    endfunction

    function bit inputs_idle();
      return rx_q[0].size() == 0 && rx_q[1].size() == 0 && plcw_q[0].size() == 0
             && plcw_q[1].size() == 0 && host_q.size() == 0 && !rx_busy[0] && !rx_busy[1]
             && !host_busy;
    endfunction

    function bit outputs_idle();
      return !out_busy[0] && !out_busy[1] && !out_busy[2];
    endfunction
  endclass

  lb_env env;

  function automatic burst nibble_burst(bytes_t frame, int gap = 0, bit start = 1);
    burst b = new;
    for (int i = 0; i < gap; i++)
      b.beats.push_back(10'h000);
    foreach (frame[i]) begin
      b.beats.push_back({1'b1, start && i == 0, 4'h0, frame[i][7:4]});
      b.beats.push_back({1'b1, 1'b0, 4'h0, frame[i][3:0]});
    end
    return b;
  endfunction

  function automatic burst byte_burst(bytes_t frame, int gap = 0, bit start = 1);
    burst b = new;
    for (int i = 0; i < gap; i++)
      b.beats.push_back(10'h000);
    foreach (frame[i])
      b.beats.push_back({1'b1, start && i == 0, frame[i]});
    return b;
  endfunction

endpackage
