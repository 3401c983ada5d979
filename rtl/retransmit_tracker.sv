// Go-back-N state of every forward session: send and acknowledge numbers, timers and reuse limit.
module retransmit_tracker
  import lb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic tick_us,                       // one cycle in every microsecond

  // PLCW REPORTS FROM THE RECEIVE STREAMS
  input  logic [1:0] plcw_valid,
  input  logic [1:0][SESSION_W-1:0] plcw_session,
  input  logic [1:0] plcw_retransmit,
  input  logic [1:0][7:0] plcw_report,
  output logic [1:0] plcw_ready,

  // SENDS AND CUTS
  input  logic fwd_fire,
  input  logic [QUEUE_W-1:0] fwd_fire_queue,
  input  logic [1:0] cut_valid,               // a sequence-controlled frame was cut off at transmit A, B
  input  logic [1:0][SESSION_W-1:0] cut_session,

  // HOST STREAM SEQUENCE CHECK
  input  logic seq_accept,
  input  logic [SESSION_W-1:0] seq_session,
  output logic [NUM_SESSIONS-1:0][7:0] expect_seq,
  output logic [NUM_SESSIONS-1:0] seq_allowed,
  output logic [NUM_SESSIONS-1:0] flush_hold,

  // QUEUE MANAGER
  output logic ack_pop_req,
  output logic [SESSION_W-1:0] ack_pop_session,
  input  logic ack_pop_ack,
  output logic goback_req,
  output logic [SESSION_W-1:0] goback_session,
  output logic flush_req,
  output logic [SESSION_W-1:0] flush_session,
  output logic flush_expedited,
  input  logic [NUM_SESSIONS-1:0] flush_busy,

  // REGISTERS
  input  logic [NUM_SESSIONS-1:0] win_open,
  input  logic [3:0] reuse_limit,
  input  logic [NUM_SESSIONS-1:0][15:0] ack_timeout_us,   // 0 turns the timer off
  input  logic [NUM_SESSIONS-1:0][15:0] rtt_holdoff_us,
  input  logic flush_cmd,                     // host command: flush one session's forward queues
  input  logic [SESSION_W-1:0] flush_cmd_session,
  input  logic seq_set,                       // host command: set V(S), V(A) and the expected number
  input  logic [SESSION_W-1:0] seq_set_session,
  input  logic [7:0] seq_set_value,
  output logic [NUM_SESSIONS-1:0][7:0] send_seq,     // V(S)
  output logic [NUM_SESSIONS-1:0][7:0] ack_seq,      // V(A)

  // EVENTS
  output logic ev_plcw_accepted,
  output logic ev_plcw_dropped,
  output logic ev_goback,
  output logic [NUM_SESSIONS-1:0] ev_reuse_flush
);

  localparam int N = NUM_SESSIONS;

  typedef enum logic [1:0] {
    IDLE,
    EVAL,
    APPLY,
    ISSUE
  } engine_state_t;

  // SESSION STATE
  logic [N-1:0][7:0] send_position;           // number of the next frame to send, V(S) or a resend
  logic [N-1:0][7:0] debt;                    // acknowledged frames not yet released
  logic [N-1:0][3:0] reuse;                   // go-backs since V(A) last advanced
  logic [N-1:0][15:0] ack_timer;
  logic [N-1:0][15:0] holdoff_timer;
  logic [N-1:0] expired;                      // acknowledgement timer ran out last cycle
  logic [N-1:0] goback_pending;
  logic [N-1:0] goback_counted;               // the pending go-back counts against the reuse limit
  logic [N-1:0] flush_pending;                // host flush waiting

  // ENGINE
  engine_state_t state;
  logic [SESSION_W-1:0] engine_session;
  logic [7:0] engine_report;
  logic engine_retransmit;
  logic [7:0] report_ahead;                   // R - V(A)
  logic [7:0] send_ahead;                     // V(S) - V(A)
  logic [7:0] position_ahead;                 // send position - V(A)
  logic engine_resending;
  logic engine_timer_hold;
  logic issue_counted;

  // PER-CYCLE TERMS
  logic [N-1:0] issue_ready;
  logic issue_any;
  logic [SESSION_W-1:0] issue_pick;
  logic [N-1:0] issue_select;
  logic issue_host_flush;
  logic issue_outstanding;
  logic issue_over_limit;
  logic [N-1:0] fire_counted;
  logic [N-1:0] holdoff;
  logic [N-1:0] set_hit;
  logic [N-1:0] issue_hit;
  logic [N-1:0] apply_hit;
  logic [N-1:0] accept_hit;
  logic [N-1:0] advance_hit;
  logic [N-1:0] pop_hit;
  logic [N-1:0] catch_up;                     // acknowledgement passes the send position
  logic [N-1:0] plcw_hit;                     // a PLCW of the session is taken or checked
  logic accept;
  logic flag_goback;
  logic [N-1:0] counted_set;                  // go-back decided on a flag or a timer
  logic [N-1:0] cut_set;
  logic [N-1:0] issued;                       // pending work taken by the engine or cleared
  logic [N-1:0] counting;
  logic [N-1:0] restart;
  logic [N-1:0] allowed_n;
  logic [N-1:0] flushing;

  assign goback_session = engine_session;
  assign flush_session = engine_session;
  assign ev_goback = goback_req;

  // ISSUE CHOICE
  // A go-back or flush waits until every acknowledged frame of its session is released,
  // so that the queue's head is the frame at V(A).
  always_comb begin
    for (int s = 0; s < N; s++) begin
      issue_ready[s] = (goback_pending[s] | flush_pending[s]) & (debt[s] == '0);
    end
    issue_any = issue_ready != '0;
    issue_pick = '0;
    issue_select = '0;
    for (int s = N - 1; s >= 0; s--) begin
      if (issue_ready[s]) begin
        issue_pick = SESSION_W'(s);
        issue_select = '0;
        issue_select[s] = 1'b1;
      end
    end
    issue_host_flush = (flush_pending & issue_select) != '0;
    issue_outstanding = '0;
    issue_over_limit = '0;
    for (int s = 0; s < N; s++) begin
      issue_outstanding = issue_outstanding | (issue_select[s] & (send_seq[s] != ack_seq[s]));
      issue_over_limit = issue_over_limit | (issue_select[s] & goback_counted[s] & (reuse[s] >= reuse_limit));
    end
  end

  assign plcw_ready[0] = (state == IDLE) & ~issue_any & plcw_valid[0];
  assign plcw_ready[1] = (state == IDLE) & ~issue_any & ~plcw_valid[0] & plcw_valid[1];

  // PLCW CHECK
  assign accept = report_ahead <= send_ahead;
  assign flag_goback = engine_retransmit & (report_ahead != send_ahead)
                       & ~(engine_resending | ((report_ahead == '0) & engine_timer_hold));

  // SESSION TERMS
  always_comb begin
    for (int s = 0; s < N; s++) begin
      logic chosen;
      chosen = engine_session == SESSION_W'(s);
      set_hit[s] = seq_set & (seq_set_session == SESSION_W'(s));
      issue_hit[s] = (state == ISSUE) & chosen;
      apply_hit[s] = (state == APPLY) & chosen;
      accept_hit[s] = apply_hit[s] & accept;
      advance_hit[s] = accept_hit[s] & (report_ahead != '0);
      catch_up[s] = advance_hit[s] & (position_ahead < report_ahead);
      plcw_hit[s] = ((state == EVAL) | (state == APPLY)) & chosen
                    | (plcw_ready[0] & (plcw_session[0] == SESSION_W'(s)))
                    | (plcw_ready[1] & (plcw_session[1] == SESSION_W'(s)));
      pop_hit[s] = ack_pop_ack & (ack_pop_session == SESSION_W'(s));
      fire_counted[s] = fwd_fire & (fwd_fire_queue == {CLASS_SEQ, SESSION_W'(s)});
      holdoff[s] = (send_position[s] != send_seq[s]) | ((reuse[s] != '0) & (holdoff_timer[s] != '0));
    end
  end

  // ENGINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      engine_session <= '0;
      engine_report <= '0;
      engine_retransmit <= 1'b0;
      report_ahead <= '0;
      send_ahead <= '0;
      position_ahead <= '0;
      engine_resending <= 1'b0;
      engine_timer_hold <= 1'b0;
      issue_counted <= 1'b0;
      goback_req <= 1'b0;
      flush_req <= 1'b0;
      flush_expedited <= 1'b0;
      ev_plcw_accepted <= 1'b0;
      ev_plcw_dropped <= 1'b0;
      ev_reuse_flush <= '0;
    end else begin
      ev_plcw_accepted <= 1'b0;
      ev_plcw_dropped <= 1'b0;
      ev_reuse_flush <= '0;
      case (state)
        IDLE: begin
          // A go-back with nothing outstanding is dropped, and one past the reuse limit
          // becomes a flush.
          if (issue_any) begin
            engine_session <= issue_pick;
            issue_counted <= (goback_counted & issue_select) != '0;
            state <= ISSUE;
            if (issue_host_flush) begin
              flush_req <= 1'b1;
              flush_expedited <= 1'b1;
            end else if (issue_outstanding) begin
              if (issue_over_limit) begin
                flush_req <= 1'b1;
                flush_expedited <= 1'b0;
                ev_reuse_flush <= issue_select;
              end else begin
                goback_req <= 1'b1;
              end
            end
          end else if (plcw_ready != '0) begin
            engine_session <= plcw_ready[0] ? plcw_session[0] : plcw_session[1];
            engine_report <= plcw_ready[0] ? plcw_report[0] : plcw_report[1];
            engine_retransmit <= plcw_ready[0] ? plcw_retransmit[0] : plcw_retransmit[1];
            state <= EVAL;
          end
        end
        EVAL: begin
          // A grant in this cycle still moves the position.
          report_ahead <= engine_report - ack_seq[engine_session];
          send_ahead <= send_seq[engine_session] - ack_seq[engine_session];
          position_ahead <= send_position[engine_session] - ack_seq[engine_session]
                            + 8'(fwd_fire & (fwd_fire_queue == {CLASS_SEQ, engine_session}));
          engine_resending <= send_position[engine_session] != send_seq[engine_session];
          engine_timer_hold <= (reuse[engine_session] != '0) & (holdoff_timer[engine_session] != '0);
          state <= APPLY;
        end
        APPLY: begin
          ev_plcw_accepted <= accept;
          ev_plcw_dropped <= ~accept;
          state <= IDLE;
        end
        ISSUE: begin
          goback_req <= 1'b0;
          flush_req <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

  // SEQUENCE NUMBERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_position <= '0;
      ack_seq <= '0;
      expect_seq <= '0;
      send_seq <= '0;
      debt <= '0;
      reuse <= '0;
    end else begin
      for (int s = 0; s < N; s++) begin
        if (set_hit[s]) begin
          send_position[s] <= seq_set_value;
          ack_seq[s] <= seq_set_value;
          expect_seq[s] <= seq_set_value;
          send_seq[s] <= seq_set_value;
          debt[s] <= '0;
          reuse[s] <= '0;
        end else begin
          if (issue_hit[s] & (goback_req | flush_req)) begin
            send_position[s] <= ack_seq[s];
          end else if (catch_up[s]) begin
            send_position[s] <= engine_report;
          end else if (fire_counted[s]) begin
            send_position[s] <= send_position[s] + 8'd1;
          end
          if (issue_hit[s] & flush_req) begin
            send_seq[s] <= ack_seq[s];
            expect_seq[s] <= ack_seq[s];
          end else begin
            if (fire_counted[s] & (send_position[s] == send_seq[s])) begin
              send_seq[s] <= send_seq[s] + 8'd1;
            end
            if (seq_accept & (seq_session == SESSION_W'(s))) begin
              expect_seq[s] <= expect_seq[s] + 8'd1;
            end
          end
          if (advance_hit[s]) begin
            ack_seq[s] <= engine_report;
          end
          debt[s] <= debt[s] + (advance_hit[s] ? report_ahead : 8'd0) - 8'(pop_hit[s]);
          if (advance_hit[s] | (issue_hit[s] & flush_req)) begin
            reuse[s] <= '0;
          end else if (issue_hit[s] & goback_req & issue_counted) begin
            reuse[s] <= reuse[s] + 4'd1;
          end
        end
      end
    end
  end

  // PENDING GO-BACKS AND FLUSHES
  always_comb begin
    for (int s = 0; s < N; s++) begin
      counted_set[s] = (accept_hit[s] & flag_goback) | (expired[s] & ~holdoff[s]);
      // One transmit reset can cut several frames of a session. A cut needs no
      // go-back of its own once the send position is back at V(A), or while a
      // go-back or flush of the session is being issued.
      cut_set[s] = ((cut_valid[0] & (cut_session[0] == SESSION_W'(s)))
                    | (cut_valid[1] & (cut_session[1] == SESSION_W'(s))))
                   & (send_position[s] != ack_seq[s])
                   & ~((state == IDLE) & issue_select[s]) & ~issue_hit[s];
      issued[s] = set_hit[s] | ((state == IDLE) & issue_select[s]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      goback_pending <= '0;
      goback_counted <= '0;
      flush_pending <= '0;
    end else begin
      for (int s = 0; s < N; s++) begin
        goback_pending[s] <= counted_set[s] | cut_set[s] | (goback_pending[s] & ~issued[s]);
        goback_counted[s] <= counted_set[s] | (goback_counted[s] & ~issued[s]);
        flush_pending[s] <= (flush_cmd & (flush_cmd_session == SESSION_W'(s))) | (flush_pending[s] & ~issued[s]);
      end
    end
  end

  // TIMERS
  // An expiry that is held off restarts the timer, so the session tries again later.
  always_comb begin
    for (int s = 0; s < N; s++) begin
      counting[s] = tick_us & win_open[s] & (send_seq[s] != ack_seq[s]) & (ack_timer[s] != '0);
      restart[s] = fire_counted[s] | advance_hit[s] | (expired[s] & holdoff[s]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_timer <= '0;
      holdoff_timer <= '0;
      expired <= '0;
    end else begin
      for (int s = 0; s < N; s++) begin
        expired[s] <= counting[s] & (ack_timer[s] == 16'd1) & ~restart[s] & ~set_hit[s];
        if (set_hit[s]) begin
          ack_timer[s] <= '0;
        end else if (restart[s]) begin
          ack_timer[s] <= ack_timeout_us[s];
        end else if (counting[s]) begin
          ack_timer[s] <= ack_timer[s] - 16'd1;
        end
        if (set_hit[s]) begin
          holdoff_timer[s] <= '0;
        end else if (fire_counted[s] & (send_position[s] != send_seq[s])) begin
          holdoff_timer[s] <= rtt_holdoff_us[s];
        end else if (tick_us & (holdoff_timer[s] != '0)) begin
          holdoff_timer[s] <= holdoff_timer[s] - 16'd1;
        end
      end
    end
  end

  // ACKNOWLEDGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_pop_req <= 1'b0;
      ack_pop_session <= '0;
    end else if (ack_pop_req) begin
      ack_pop_req <= ~ack_pop_ack;
    end else begin
      for (int s = N - 1; s >= 0; s--) begin
        if (debt[s] != '0) begin
          ack_pop_req <= 1'b1;
          ack_pop_session <= SESSION_W'(s);
        end
      end
    end
  end

  // SEND WINDOW AND HOLDS
  // The flops are set from this cycle's events, because the scheduler decides a cycle
  // before the grant. The window counts from the send position, so that it limits new
  // frames only and never blocks a resend. A sequence-controlled grant is held from the
  // cycle a PLCW is taken until its releases have left the queue, and from a go-back or
  // flush until the queue manager has applied it. A flush holds the expedited queue too.
  always_comb begin
    for (int s = 0; s < N; s++) begin
      logic [7:0] outstanding;
      logic window;
      outstanding = send_position[s] - ack_seq[s];
      window = (outstanding < 8'd126) | ((outstanding == 8'd126) & ~fire_counted[s]);
      flushing[s] = (flush_cmd & (flush_cmd_session == SESSION_W'(s))) | flush_pending[s]
                    | (flush_req & issue_hit[s]) | flush_busy[s];
      allowed_n[s] = window & ~flushing[s] & ~set_hit[s] & ~plcw_hit[s] & (debt[s] == '0)
                     & ~counted_set[s] & ~cut_set[s] & ~goback_pending[s] & ~(goback_req & issue_hit[s]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_allowed <= '1;
      flush_hold <= '0;
    end else begin
      seq_allowed <= allowed_n;
      flush_hold <= flushing;
    end
  end

endmodule
