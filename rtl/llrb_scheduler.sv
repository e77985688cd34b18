// Retry scheduler

module llrb_scheduler (
  input  logic        clk,
  input  logic        port_reset,
  input  logic        logic_reset,
  input  logic        scan_mode,
  input  logic [9:0]  header_seq,
  input  logic        decoded_nak,
  input  logic        decoded_free,
  input  logic        decoded_push,
  input  logic        decoded_stale,
  input  logic        decoded_drop,
  input  logic [9:0]  decoded_seq,
  input  logic        header_ack,
  input  logic        header_nak,
  input  logic        almost_full,
  input  logic        flit_sent,
  input  logic        head_ready,
  input  logic        head_nop,
  input  logic [15:0] replay_timeout,
  input  logic [3:0]  retrain_threshold,
  output logic        compare_stage,
  output logic        beat_valid,
  output logic        beat_last,
  output logic        beat_replay,
  output logic        beat_nop,
  output logic [9:0]  beat_seq,
  output logic [9:0]  ack_seq,
  output logic [9:0]  sent_last,
  output logic        phy_retrain,
  output logic [4:0]  queue_depth,
  output logic        replay_active,
  output logic [9:0]  last_selective_seq,
  output logic        last_selective_valid,
  output logic        event_timeout,
  output logic        event_retrain_rise,
  output logic        event_queue_overflow,
  output logic        event_stale,
  output logic        event_dropped
);

  localparam int QUEUE = 16;

  // Slot phase: compare stage, then update stage
  logic        update_q;

  // Pointers
  logic [9:0]  ack_q;
  logic [9:0]  sent_last_q;
  logic [9:0]  sent_next_q;
  logic [9:0]  launch_q;

  // Go-back-N pass, from the pointer up to the limit, the first flit unsent
  // when the pass started
  logic        pass_q;
  logic [9:0]  pointer_q;
  logic [9:0]  limit_q;

  // Selective queue, sorted in serial-number order, head at entry 0
  // The numbers are written on one gated clock for each group of entries
  // verilator lint_off MULTIDRIVEN
  logic [9:0]  entry_seq_q [QUEUE];
  // verilator lint_on MULTIDRIVEN
  logic [QUEUE-1:0] entry_valid_q;
  logic [4:0]  depth_q;

  // Compare-stage results for the update stage
  logic [QUEUE-1:0] position_q;
  logic [9:0]  header_next_q;
  logic        frees_pointer_q;
  logic        ends_pass_q;
  logic        frees_head_q;
  logic        head_stale_q;
  logic        frees_record_q;
  logic [9:0]  ack_next_q;

  // Timer and retrain count
  logic [15:0] timer_q;
  logic        timer_full_q;
  logic [3:0]  retrain_count_q;
  logic        retrain_q;
  logic        retrain_seen_q;

  // Record of the last queued request
  logic [9:0]  record_seq_q;
  logic        record_valid_q;

  // Beat 1 of the flit chosen in the last update stage
  logic        held_valid_q;
  logic        held_replay_q;
  logic        held_nop_q;
  logic [9:0]  held_seq_q;

  // Events
  logic        timeout_q;
  logic        overflow_q;
  logic        stale_q;
  logic        dropped_q;
  logic        drop_waiting_q;

  // Serial-number order: a precedes b when b - a is 1 to 511
  function automatic logic precedes(input logic [9:0] a, input logic [9:0] b);
    logic [9:0] distance;
    begin
      distance = b - a;
      precedes = (distance != 10'd0) & ~distance[9];
    end
  endfunction

  logic        update;
  logic [QUEUE-1:0] after;
  logic [9:0]  header_next;

  logic        push;
  logic        overflow;
  logic        expire;
  logic        pass_start;
  logic [9:0]  start_pointer;
  logic        start_live;
  logic        pass_end;
  logic        skip;
  logic        live;
  logic [9:0]  pointer;
  logic        blocked;
  logic        insert_head;
  logic        head_valid;
  logic [9:0]  head_seq;
  logic        head_stale;
  logic        replay_go;
  logic        queue_go;
  logic        queue_replay;
  logic        head_drop;
  logic        new_go;
  logic        choice_valid;
  logic        choice_replay;
  logic        choice_nop;
  logic [9:0]  choice_seq;
  logic [9:0]  inserted_seq [QUEUE];
  logic [QUEUE-1:0] inserted_valid;
  logic        dropped;
  logic        progress;

  assign update = update_q;

  // Alternate compare and update stages
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      update_q <= 1'b0;
    end else begin
      update_q <= ~update_q;
    end
  end

  // Compare the header with the queue and the pointers. Nothing that these
  // results depend on changes before the update stage, because the loop
  // changes its state only at the end of an update stage.
  assign header_next = header_seq + 10'd1;

  for (genvar i = 0; i < QUEUE; i++) begin : g_after
    assign after[i] = ~entry_valid_q[i] | precedes(header_seq, entry_seq_q[i]);
  end

  always_ff @(posedge clk) begin
    if (~update) begin
      position_q      <= after;
      header_next_q   <= header_next;
      frees_pointer_q <= ~precedes(header_seq, pointer_q);
      ends_pass_q     <= ~precedes(header_next, limit_q);
      frees_head_q    <= ~precedes(header_seq, entry_seq_q[0]);
      head_stale_q    <= ~precedes(ack_q, entry_seq_q[0]);
      frees_record_q  <= ~precedes(header_seq, record_seq_q);
      ack_next_q      <= ack_q + 10'd1;
    end
  end

  // Start a pass on a NAK, or on an expiry in a slot with no acknowledge
  // or NAK, since either restarts the timer
  assign push          = decoded_push & depth_q != 5'd16;
  assign overflow      = decoded_push & depth_q == 5'd16;
  assign expire        = timer_full_q & ~pass_q & sent_last_q != ack_q & ~header_ack & ~header_nak;
  assign pass_start    = decoded_nak | expire;
  assign start_pointer = decoded_nak ? header_next_q : ack_next_q;
  assign start_live    = start_pointer != sent_next_q;

  // End the pass once ack reaches its last flit, else move the pointer
  // past flits that the acknowledge frees
  assign pass_end = decoded_free & ends_pass_q;
  assign skip     = decoded_free & frees_pointer_q;
  assign live     = pass_start ? start_live : pass_q & ~pass_end;
  assign pointer  = pass_start ? start_pointer : (skip ? header_next_q : pointer_q);
  assign blocked  = pass_start | pass_q;

  // Take the new request as the head when it sorts first
  assign insert_head = push & position_q[0];
  assign head_valid  = insert_head | entry_valid_q[0];
  assign head_seq    = insert_head ? decoded_seq : entry_seq_q[0];
  assign head_stale  = decoded_free ? frees_head_q : ~insert_head & head_stale_q;

  // Choose the flit of the slot: the pass, else the queue head, else the
  // oldest new flit. Only update stages use the choice, and they enable
  // every register that it loads, so the phase stays out of its logic.
  assign replay_go    = ~almost_full & live;
  assign queue_go     = ~almost_full & ~blocked & head_valid;
  assign queue_replay = queue_go & ~head_stale;
  assign head_drop    = queue_go & head_stale;
  assign new_go       = ~almost_full & ~blocked & ~head_valid & head_ready;

  assign choice_valid  = replay_go | queue_replay | new_go;
  assign choice_replay = replay_go | queue_go;
  assign choice_nop    = new_go & head_nop;
  assign choice_seq    = replay_go ? pointer : (queue_go ? head_seq : launch_q);

  // Drive beat 0 from the update stage and beat 1 from its register
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      held_valid_q <= 1'b0;
    end else begin
      held_valid_q <= update & choice_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      held_nop_q <= choice_nop;
    end
  end

  // Clock the held number only when a pass or the queue can be chosen, or
  // when the next new flit is not the one held. Otherwise it holds already
  // what the update stage would load.
  logic held_clk;

  llrb_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (update_q & (pass_q | decoded_nak | timer_full_q | decoded_push | entry_valid_q[0] | held_replay_q
                            | launch_q != held_seq_q) | logic_reset),
    .scan_mode (scan_mode),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_replay_q <= choice_replay;
    held_seq_q    <= choice_seq;
  end

  assign beat_valid  = update ? choice_valid : held_valid_q;
  assign beat_last   = ~update;
  assign beat_replay = update ? choice_replay : held_replay_q;
  assign beat_nop    = update ? choice_nop : held_nop_q;
  assign beat_seq    = update ? choice_seq : held_seq_q;

  // Pointers and pass state
  logic ack_clk;
  logic sent_clk;
  logic launch_clk;
  logic pass_clk;

  llrb_clock_gate u_ack_gate (
    .clk       (clk),
    .enable    (update_q & decoded_free | logic_reset),
    .scan_mode (scan_mode),
    .gated_clk (ack_clk)
  );

  llrb_clock_gate u_sent_gate (
    .clk       (clk),
    .enable    (flit_sent | logic_reset),
    .scan_mode (scan_mode),
    .gated_clk (sent_clk)
  );

  llrb_clock_gate u_launch_gate (
    .clk       (clk),
    .enable    (update_q & ~head_nop | logic_reset),
    .scan_mode (scan_mode),
    .gated_clk (launch_clk)
  );

  // A pass can start only on a NAK or a full timer
  llrb_clock_gate u_pass_gate (
    .clk       (clk),
    .enable    (update_q & (pass_q | decoded_nak | timer_full_q) | logic_reset),
    .scan_mode (scan_mode),
    .gated_clk (pass_clk)
  );

  always_ff @(posedge ack_clk) begin
    if (logic_reset) begin
      ack_q <= 10'd1023;
    end else begin
      ack_q <= decoded_seq;
    end
  end

  always_ff @(posedge sent_clk) begin
    if (logic_reset) begin
      sent_last_q <= 10'd1023;
      sent_next_q <= 10'd0;
    end else begin
      sent_last_q <= sent_next_q;
      sent_next_q <= sent_next_q + 10'd1;
    end
  end

  always_ff @(posedge launch_clk) begin
    if (logic_reset) begin
      launch_q <= 10'd0;
    end else if (new_go) begin
      launch_q <= launch_q + 10'd1;
    end
  end

  always_ff @(posedge pass_clk) begin
    if (logic_reset) begin
      pointer_q <= 10'd0;
      limit_q   <= 10'd0;
    end else begin
      if (pass_start) begin
        limit_q <= sent_next_q;
      end
      if (blocked) begin
        pointer_q <= replay_go ? pointer + 10'd1 : pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      pass_q <= 1'b0;
    end else if (update) begin
      pass_q <= live;
    end else if (pointer_q == limit_q) begin
      pass_q <= 1'b0;
    end
  end

  // Insert a request in its place, then remove the head if the slot took it
  for (genvar i = 0; i < QUEUE; i++) begin : g_insert
    if (i == 0) begin : g_first
      assign inserted_seq[i]   = push & position_q[i] ? decoded_seq : entry_seq_q[i];
      assign inserted_valid[i] = push & position_q[i] | entry_valid_q[i];
    end else begin : g_rest
      assign inserted_seq[i]   = ~(push & position_q[i]) ? entry_seq_q[i]
                               : position_q[i-1] ? entry_seq_q[i-1] : decoded_seq;
      assign inserted_valid[i] = ~(push & position_q[i]) ? entry_valid_q[i]
                               : position_q[i-1] ? entry_valid_q[i-1] : 1'b1;
    end
  end

  // Clock the queue only in update stages that can push, take the head or
  // start a pass. Its numbers are gated in groups of at most six entries.
  localparam int GROUP_ENTRIES = 6;
  localparam int GROUPS        = (QUEUE + GROUP_ENTRIES - 1) / GROUP_ENTRIES;

  logic queue_enable;
  logic queue_clk;

  assign queue_enable = update_q & (decoded_push | entry_valid_q[0] | decoded_nak | timer_full_q) | logic_reset;

  llrb_clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (queue_enable),
    .scan_mode (scan_mode),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (logic_reset) begin
      entry_valid_q <= '0;
      depth_q       <= 5'd0;
    end else if (pass_start) begin
      entry_valid_q <= '0;
      depth_q       <= 5'd0;
    end else begin
      entry_valid_q <= queue_go ? {1'b0, inserted_valid[QUEUE-1:1]} : inserted_valid;
      depth_q       <= depth_q + {4'd0, push} - {4'd0, queue_go};
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_entry_group
    localparam int FIRST = group * GROUP_ENTRIES;
    localparam int LAST  = FIRST + GROUP_ENTRIES < QUEUE ? FIRST + GROUP_ENTRIES : QUEUE;

    logic entry_clk;

    llrb_clock_gate u_gate (
      .clk       (clk),
      .enable    (queue_enable),
      .scan_mode (scan_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      for (int i = FIRST; i < LAST; i++) begin
        if (queue_go & i < QUEUE - 1) begin
          entry_seq_q[i] <= inserted_seq[i+1];
        end else begin
          entry_seq_q[i] <= inserted_seq[i];
        end
      end
    end
  end

  // Record the last queued request until its flit is freed
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      record_valid_q <= 1'b0;
    end else if (update) begin
      if (push) begin
        record_valid_q <= 1'b1;
      end else if (decoded_free & frees_record_q) begin
        record_valid_q <= 1'b0;
      end
    end
  end

  logic record_clk;

  llrb_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (update_q & decoded_push | logic_reset),
    .scan_mode (scan_mode),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (logic_reset) begin
      record_seq_q <= 10'd0;
    end else if (push) begin
      record_seq_q <= decoded_seq;
    end
  end

  // Run the replay timer while a sent flit is unacknowledged and no pass
  // is in progress. It stops at the limit until the update stage acts.
  // The timer counts every cycle while a sent flit waits, and is gated
  // only while everything sent is acknowledged.
  logic timer_clk;

  llrb_clock_gate u_timer_gate (
    .clk       (clk),
    .enable    (update_q & (decoded_free | decoded_nak | timer_full_q)
                | ~pass_q & sent_last_q != ack_q & ~timer_full_q | logic_reset),
    .scan_mode (scan_mode),
    .gated_clk (timer_clk)
  );

  always_ff @(posedge timer_clk) begin
    if (logic_reset) begin
      timer_q <= 16'd0;
    end else if (update & (decoded_free | pass_start)) begin
      timer_q <= 16'd0;
    end else if (~pass_q & sent_last_q != ack_q & ~timer_full_q) begin
      timer_q <= timer_q + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      timer_full_q <= 1'b0;
    end else begin
      timer_full_q <= timer_q >= replay_timeout & ~(update & (decoded_free | pass_start));
    end
  end

  // Count passes without progress. A NAK that frees flits and starts a
  // pass leaves the count at 1, and a NAK with nothing to replay starts no
  // pass and adds nothing.
  assign progress = update & decoded_free;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      retrain_count_q <= 4'd0;
    end else if (update & pass_start & start_live) begin
      if (progress) begin
        retrain_count_q <= 4'd1;
      end else if (retrain_count_q != 4'd15) begin
        retrain_count_q <= retrain_count_q + 4'd1;
      end
    end else if (progress) begin
      retrain_count_q <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    retrain_q      <= ~port_reset & retrain_count_q > retrain_threshold;
    retrain_seen_q <= retrain_q;
  end

  // Events. A drop at the head that meets a dropped header waits a cycle,
  // so the counter sees both.
  assign dropped = decoded_drop | overflow;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      timeout_q      <= 1'b0;
      overflow_q     <= 1'b0;
      stale_q        <= 1'b0;
      dropped_q      <= 1'b0;
      drop_waiting_q <= 1'b0;
    end else begin
      timeout_q      <= update & expire;
      overflow_q     <= overflow;
      stale_q        <= decoded_stale | (update & head_drop);
      dropped_q      <= dropped | (update & head_drop) | drop_waiting_q;
      drop_waiting_q <= dropped & update & head_drop;
    end
  end

  assign compare_stage        = ~update;
  assign ack_seq              = ack_q;
  assign sent_last            = sent_last_q;
  assign phy_retrain          = retrain_q;
  assign queue_depth          = depth_q;
  assign replay_active        = pass_q | entry_valid_q[0];
  assign last_selective_seq   = record_seq_q;
  assign last_selective_valid = record_valid_q;
  assign event_timeout        = timeout_q;
  assign event_retrain_rise   = retrain_q & ~retrain_seen_q;
  assign event_queue_overflow = overflow_q;
  assign event_stale          = stale_q;
  assign event_dropped        = dropped_q;

endmodule
