// C1 against C0 lockstep harness

`timescale 1ns/1ps

module c1_lockstep;

  parameter int HOLD_FLITS = 3;

  localparam real CORE_PERIOD_NS = 0.943;
  localparam int  WORDS          = 2 * HOLD_FLITS;
  localparam int  COPIES         = 32;
  localparam int  MODE_CYCLES    = 20000;
  localparam int  SETTLE_CYCLES  = 40;
  localparam int  SHOWN          = 10;
  localparam int  RESET_CYCLES   = 8;
  localparam int  SMALL_LIMIT    = 300;
  localparam int  LARGE_LIMIT    = 16'h8000;
  localparam int  TOP_LIMIT      = 16'hFFFE;

  // Inputs of both designs
  logic          core_clk = 1'b0;
  logic          axi_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          axi_rst_n = 1'b0;
  logic          arb_valid = 1'b0;
  logic          arb_last = 1'b0;
  logic [1023:0] arb_data = '0;
  logic          phy_tx_almost_full = 1'b0;
  logic          phy_rx_valid = 1'b0;
  logic [1:0]    phy_rx_type = '0;
  logic [9:0]    phy_rx_seq = '0;
  logic          s_axi_awvalid = 1'b0;
  logic [7:0]    s_axi_awaddr = '0;
  logic          s_axi_wvalid = 1'b0;
  logic [31:0]   s_axi_wdata = '0;
  logic [3:0]    s_axi_wstrb = 4'hF;
  logic          s_axi_bready = 1'b1;
  logic          s_axi_arvalid = 1'b0;
  logic [7:0]    s_axi_araddr = '0;
  logic          s_axi_rready = 1'b1;

  // Outputs of each design
  logic          c0_arb_ready, c1_arb_ready;
  logic          c0_tx_valid, c1_tx_valid;
  logic          c0_tx_last, c1_tx_last;
  logic [1023:0] c0_tx_data, c1_tx_data;
  logic [9:0]    c0_tx_seq, c1_tx_seq;
  logic          c0_retrain, c1_retrain;
  logic          c0_awready, c1_awready;
  logic          c0_wready, c1_wready;
  logic          c0_bvalid, c1_bvalid;
  logic [1:0]    c0_bresp, c1_bresp;
  logic          c0_arready, c1_arready;
  logic          c0_rvalid, c1_rvalid;
  logic [31:0]   c0_rdata, c1_rdata;
  logic [1:0]    c0_rresp, c1_rresp;
  logic [31:0]   c0_scan_out, c1_scan_out;

  llrb_c0 #(
    .HOLD_FLITS (HOLD_FLITS)
  ) c0 (
    .core_clk, .core_rst_n, .axi_clk, .axi_rst_n,
    .arb_valid, .arb_last, .arb_data, .arb_ready (c0_arb_ready),
    .phy_tx_valid (c0_tx_valid), .phy_tx_last (c0_tx_last), .phy_tx_data (c0_tx_data), .phy_tx_seq (c0_tx_seq),
    .phy_tx_almost_full, .phy_rx_valid, .phy_rx_type, .phy_rx_seq, .phy_retrain (c0_retrain),
    .s_axi_awvalid, .s_axi_awready (c0_awready), .s_axi_awaddr,
    .s_axi_wvalid, .s_axi_wready (c0_wready), .s_axi_wdata, .s_axi_wstrb,
    .s_axi_bvalid (c0_bvalid), .s_axi_bready, .s_axi_bresp (c0_bresp),
    .s_axi_arvalid, .s_axi_arready (c0_arready), .s_axi_araddr,
    .s_axi_rvalid (c0_rvalid), .s_axi_rready, .s_axi_rdata (c0_rdata), .s_axi_rresp (c0_rresp),
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in (32'b0), .scan_out (c0_scan_out)
  );

  llrb #(
    .HOLD_FLITS (HOLD_FLITS)
  ) c1 (
    .core_clk, .core_rst_n, .axi_clk, .axi_rst_n,
    .arb_valid, .arb_last, .arb_data, .arb_ready (c1_arb_ready),
    .phy_tx_valid (c1_tx_valid), .phy_tx_last (c1_tx_last), .phy_tx_data (c1_tx_data), .phy_tx_seq (c1_tx_seq),
    .phy_tx_almost_full, .phy_rx_valid, .phy_rx_type, .phy_rx_seq, .phy_retrain (c1_retrain),
    .s_axi_awvalid, .s_axi_awready (c1_awready), .s_axi_awaddr,
    .s_axi_wvalid, .s_axi_wready (c1_wready), .s_axi_wdata, .s_axi_wstrb,
    .s_axi_bvalid (c1_bvalid), .s_axi_bready, .s_axi_bresp (c1_bresp),
    .s_axi_arvalid, .s_axi_arready (c1_arready), .s_axi_araddr,
    .s_axi_rvalid (c1_rvalid), .s_axi_rready, .s_axi_rdata (c1_rdata), .s_axi_rresp (c1_rresp),
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in (32'b0), .scan_out (c1_scan_out)
  );

  wire [1172:0] c0_outputs = {c0_arb_ready, c0_tx_valid, c0_tx_last, c0_tx_data, c0_tx_seq, c0_retrain,
                              c0_awready, c0_wready, c0_bvalid, c0_bresp, c0_arready, c0_rvalid, c0_rdata,
                              c0_rresp, c0_scan_out};
  wire [1172:0] c1_outputs = {c1_arb_ready, c1_tx_valid, c1_tx_last, c1_tx_data, c1_tx_seq, c1_retrain,
                              c1_awready, c1_wready, c1_bvalid, c1_bresp, c1_arready, c1_rvalid, c1_rdata,
                              c1_rresp, c1_scan_out};

  // Run settings
  longint cycle = 0;
  longint cycles = 100000;
  int     seed = 1;
  string  mode = "random";
  int     stream_period = 17;
  longint nop_after = 0;
  bit     started = 1'b0;
  bit     directed = 1'b0;

  // Traffic knobs, drawn again every MODE_CYCLES but in the stream and pulse modes
  int nop_pct, gap_pct, beat1_gap_pct, withdraw_pct;
  int flag_mode, flag_pct, flag_period, flag_phase;
  int header_pct, ack_pct, nak_pct, selective_pct;
  int reset_per_mil, quiet_length;
  bit idle_noise;

  // Results
  longint port_mismatches = 0, unknown_outputs = 0;
  longint taken_beats = 0, sent_beats = 0, replay_beats = 0, resets = 0;
  longint flag_cycles = 0, flag_rise_compare = 0, flag_rise_update = 0, full_cycles = 0, stall_cycles = 0;
  longint header_count [4];
  longint limit_writes = 0, limit_mid_count = 0, limit_below_count = 0, deaf_cycles = 0;
  longint expiries = 0, expiries_small = 0, expiries_large = 0, expiries_top = 0;

  // ARB/MUX driver state
  bit            offer = 1'b0;
  bit            second = 1'b0;
  bit            ready_seen = 1'b0;
  bit            flit_nop;
  logic [1023:0] beat0, beat1;
  int            reset_left = 0;
  int            quiet_left = 0;
  int            header_gap = 0;
  int            pulse_wait = 0;
  int            in_flight = 0;
  int            settled = 0;
  bit            reset_seen = 1'b0;
  bit            flag_last = 1'b0;

  // Header silence, set by the AXI driver in the timer mode
  longint deaf_until = 0;

  // Link partner state, followed from the C0 ports
  logic [9:0] partner_ack = 10'd1023;
  logic [9:0] partner_sent = 10'd1023;

  function automatic logic [1023:0] random_beat();
    logic [1023:0] beat;
    for (int word = 0; word < 32; word++) beat[word*32 +: 32] = $urandom;
    return beat;
  endfunction

  function automatic int serial_distance(logic [9:0] from, logic [9:0] to);
    return int'(10'(to - from));
  endfunction

  // Draw the traffic knobs of the mode
  function automatic void pick_knobs();
    nop_pct       = $urandom_range(0, 3) == 0 ? $urandom_range(0, 60) : $urandom_range(0, 10);
    gap_pct       = $urandom_range(0, 2) == 0 ? 0 : $urandom_range(0, 40);
    beat1_gap_pct = $urandom_range(0, 2) == 0 ? 0 : $urandom_range(0, 50);
    withdraw_pct  = $urandom_range(0, 3) == 0 ? $urandom_range(1, 20) : 0;
    flag_mode     = $urandom_range(0, 4);
    flag_pct      = $urandom_range(1, 60);
    flag_period   = $urandom_range(2, 9);
    flag_phase    = $urandom_range(0, 8);
    header_pct    = $urandom_range(5, 50);
    ack_pct       = $urandom_range(10, 80);
    nak_pct       = $urandom_range(0, 15);
    selective_pct = $urandom_range(0, 50);
    reset_per_mil = $urandom_range(0, 2) == 0 ? $urandom_range(1, 3) : 0;
    idle_noise    = 1'($urandom_range(0, 1));
    quiet_length  = $urandom_range(0, 2) == 0 ? $urandom_range(300, 3000) : 0;
    if (mode == "reset") reset_per_mil = $urandom_range(20, 80);
    if (mode == "timer") begin
      reset_per_mil = 0;
      nak_pct       = $urandom_range(0, 3);
    end

    // Send a full-rate stream of acknowledged data flits
    if (mode == "stream" || mode == "pulse_compare" || mode == "pulse_update") begin
      nop_pct = 0; gap_pct = 0; beat1_gap_pct = 0; withdraw_pct = 0;
      header_pct = 20; ack_pct = 100; nak_pct = 0; selective_pct = 0;
      reset_per_mil = 0; idle_noise = 1'b0; quiet_length = 0;
      flag_mode = mode == "stream" ? 5 : 6;
    end

    // Acknowledge every sent flit and keep the flag low around the directed windows
    if (directed) begin
      header_pct = 50; ack_pct = 100; nak_pct = 0; selective_pct = 0;
      flag_mode = 0;
    end
  endfunction

  function automatic void make_flit(bit nop);
    flit_nop = nop;
    beat0 = random_beat();
    beat1 = random_beat();
    beat0[1:0] = flit_nop ? 2'b00 : 2'($urandom_range(1, 3));
  endfunction

  function automatic void new_flit();
    make_flit($urandom_range(0, 99) < nop_pct || (nop_after > 0 && cycle > nop_after));
  endfunction

  function automatic void start_reset(int length);
    core_rst_n   = 1'b0;
    reset_left   = length;
    partner_ack  = 10'd1023;
    partner_sent = 10'd1023;
    resets++;
  endfunction

  // Core reset of 8 to 14 cycles at random
  function automatic void drive_reset();
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) core_rst_n = 1'b1;
    end else if (cycle > 100 && $urandom_range(0, 999) < reset_per_mil && $urandom_range(0, 9) == 0) begin
      start_reset($urandom_range(RESET_CYCLES, 14));
    end
  endfunction

  // Count the beat taken in the last cycle
  function automatic void count_taken();
    if (offer && ready_seen) begin
      taken_beats++;
      if (!flit_nop && !(reset_seen && second)) in_flight++;
      reset_seen = 1'b0;
      offer  = 1'b0;
      second = !second;
    end
  endfunction

  // Offer beats, with gaps, withdrawn beats 0 and noise while idle
  function automatic void drive_arb();
    count_taken();
    if (offer && withdraw_pct > 0 && !second && $urandom_range(0, 99) < withdraw_pct) offer = 1'b0;
    if (!offer) begin
      if (second) begin
        if ($urandom_range(0, 99) >= beat1_gap_pct) offer = 1'b1;
      end else if (quiet_left > 0) begin
        quiet_left--;
      end else if ($urandom_range(0, 99) >= gap_pct) begin
        new_flit();
        offer = 1'b1;
      end
    end
    arb_valid = offer;
    arb_last  = offer && second;
    arb_data  = !offer ? '0 : second ? beat1 : beat0;
    if (!offer && idle_noise) begin
      arb_last = 1'($urandom);
      arb_data = random_beat();
    end

    // Drive other data while the reset holds the beat off, so that a cut
    // beat 1 taken after it loads a payload that differs. The data changes
    // only while arb_ready is low, so the noise is never taken.
    if (offer && c0_arb_ready !== 1'b1 && (!core_rst_n || c0.core_port_reset === 1'b1) && $urandom_range(0, 1) == 0)
      arb_data = random_beat();
    ready_seen = c0_arb_ready === 1'b1;
    if (quiet_length > 0 && quiet_left == 0 && $urandom_range(0, 9999) < 3) quiet_left = quiet_length;
  endfunction

  // Directed write bus case. Each episode sends data flits, then in the
  // bus_reset mode holds the core reset for its minimum length, then holds
  // arb_valid low while arb_last changes in every cycle, then sends NOP
  // flits with arb_last changing in their gaps. The window of the episode
  // is open from the end of its data flits to the end of its NOP flits.
  typedef enum {BUS_DATA, BUS_RESET, BUS_IDLE, BUS_NOP, BUS_TAIL} bus_step_t;

  bus_step_t bus_step = BUS_DATA;
  int        bus_flits = 0;
  int        bus_wait = 0;
  bit        bus_window = 1'b0;
  bit        toggle = 1'b0;
  longint    toggle_cycles = 0;

  function automatic void drive_directed();
    bit flit_done;
    flit_done = offer && ready_seen && second;
    count_taken();
    if (flit_done) bus_flits--;
    toggle = !toggle;

    case (bus_step)
      BUS_DATA: begin
        if (!offer && second) offer = 1'b1;
        else if (!offer && bus_flits > 0) begin
          make_flit(1'b0);
          offer = 1'b1;
        end else if (!offer) begin
          bus_window = 1'b1;
          toggle     = 1'($urandom);
          if (mode == "bus_reset") begin
            start_reset(RESET_CYCLES);
            bus_step = BUS_RESET;
          end else begin
            bus_wait = $urandom_range(10, 40);
            bus_step = BUS_IDLE;
          end
        end
      end
      BUS_RESET: begin
        reset_left--;
        if (reset_left == 0) begin
          core_rst_n = 1'b1;
          bus_wait   = $urandom_range(14, 44);
          bus_step   = BUS_IDLE;
        end
      end
      BUS_IDLE: begin
        bus_wait--;
        if (bus_wait == 0) begin
          bus_flits = $urandom_range(2, 6);
          bus_step  = BUS_NOP;
        end
      end
      BUS_NOP: begin
        if (!offer && bus_flits == 0) begin
          bus_wait = $urandom_range(3, 10);
          bus_step = BUS_TAIL;
        end else if (!offer && $urandom_range(0, 2) != 0) begin
          if (!second) make_flit(1'b1);
          offer = 1'b1;
        end
      end
      BUS_TAIL: begin
        bus_wait--;
        if (bus_wait == 0) begin
          bus_window = 1'b0;
          bus_flits  = mode == "bus_reset" ? $urandom_range(2, 3) : $urandom_range(1, 3);
          bus_step   = BUS_DATA;
        end
      end
    endcase

    arb_valid = offer;
    arb_last  = offer ? second : toggle;
    arb_data  = !offer ? random_beat() : second ? beat1 : beat0;
    if (bus_window && !offer && core_rst_n) toggle_cycles++;
    ready_seen = c0_arb_ready === 1'b1;
  endfunction

  // Receive headers: acknowledges, NAKs and selective NAKs of sent flits,
  // some of them old, wrong or of type 00, at most one in two cycles
  function automatic void drive_headers();
    int         span;
    int         pick;
    logic [9:0] number;
    phy_rx_valid = 1'b0;
    phy_rx_type  = 2'b00;
    phy_rx_seq   = '0;
    if (!core_rst_n) return;
    if (header_gap > 0) begin
      header_gap--;
      return;
    end

    // Send only headers that free nothing while the partner is deaf
    if (cycle < deaf_until) begin
      deaf_cycles++;
      if ($urandom_range(0, 99) >= header_pct / 4) return;
      if ($urandom_range(0, 1) == 0) begin
        number      = partner_ack;
        phy_rx_type = 2'b01;
      end else begin
        number      = 10'($urandom);
        phy_rx_type = 2'b00;
      end
    end else begin
      if ($urandom_range(0, 99) >= header_pct) return;
      span = serial_distance(partner_ack, partner_sent);
      if (span > 511) span = 0;
      pick = $urandom_range(0, 99);
      if (pick < ack_pct) begin
        if ($urandom_range(0, 9) == 0) number = 10'(partner_ack - $urandom_range(0, 3));
        else if (span == 0) return;
        else begin
          number      = 10'(partner_ack + $urandom_range(1, span));
          partner_ack = number;
        end
        phy_rx_type = 2'b01;
      end else if (pick < ack_pct + nak_pct) begin
        number = span == 0 ? partner_ack : 10'(partner_ack + $urandom_range(0, span));
        if ($urandom_range(0, 9) == 0) number = 10'($urandom);
        else partner_ack = number;
        phy_rx_type = 2'b10;
      end else if (pick < ack_pct + nak_pct + selective_pct) begin
        number = span == 0 ? 10'(partner_ack + 1) : 10'(partner_ack + $urandom_range(1, span));
        if ($urandom_range(0, 19) == 0) number = 10'($urandom);
        phy_rx_type = 2'b11;
      end else begin
        number      = 10'($urandom);
        phy_rx_type = 2'b00;
      end
    end
    phy_rx_valid = 1'b1;
    phy_rx_seq   = number;
    header_count[phy_rx_type]++;
    header_gap = 1;
  endfunction

  // The flag at the pins in this cycle is registered at the next edge and
  // seen by the stage that follows this one. A pulse is therefore raised
  // in the stage before the one that it aims at.
  function automatic void drive_flag();
    // Off, random, periodic, in bursts, one in 17, stream period, pulse
    case (flag_mode)
      0: phy_tx_almost_full = 1'b0;
      1: phy_tx_almost_full = $urandom_range(0, 99) < flag_pct;
      2: phy_tx_almost_full = ((cycle + flag_phase) % flag_period) == 0;
      3: phy_tx_almost_full = ((cycle + flag_phase) % (2 * flag_period)) < flag_period;
      4: phy_tx_almost_full = ((cycle + flag_phase) % 17) == 0;
      5: phy_tx_almost_full = (cycle % stream_period) == 0;
      default: begin
        phy_tx_almost_full = 1'b0;
        if (pulse_wait > 0) pulse_wait--;
        else if (c0.compare_stage === (mode == "pulse_update")) begin
          phy_tx_almost_full = 1'b1;
          pulse_wait = $urandom_range(200, 500);
        end
      end
    endcase
  endfunction

  // Compare every output in every cycle
  function automatic void compare_ports();
    if (c0_outputs !== c1_outputs) begin
      port_mismatches++;
      if (port_mismatches <= SHOWN)
        $display("LOCKSTEP MISMATCH cycle %0d: ready %b/%b valid %b/%b last %b/%b seq %h/%h data %h/%h retrain %b/%b axi %b/%b rdata %h/%h",
                 cycle, c0_arb_ready, c1_arb_ready, c0_tx_valid, c1_tx_valid, c0_tx_last, c1_tx_last,
                 c0_tx_seq, c1_tx_seq, c0_tx_data[63:0], c1_tx_data[63:0], c0_retrain, c1_retrain,
                 {c0_awready, c0_wready, c0_bvalid, c0_bresp, c0_arready, c0_rvalid, c0_rresp},
                 {c1_awready, c1_wready, c1_bvalid, c1_bresp, c1_arready, c1_rvalid, c1_rresp}, c0_rdata, c1_rdata);
    end
    if (cycle > SETTLE_CYCLES && $isunknown(c1_outputs)) begin
      unknown_outputs++;
      if (unknown_outputs <= SHOWN) $display("LOCKSTEP UNKNOWN cycle %0d: a C1 output is X or Z", cycle);
    end
  endfunction

  // Count the data beats taken and not yet written by C0. The first beat
  // after a core reset is discarded if it is a beat 1, so it is not counted.
  function automatic void count_in_flight();
    if (c0.core_reset === 1'b1) begin
      in_flight  = 0;
      reset_seen = 1'b1;
    end else if (c0.u_slice0.write_q === 1'b1) begin
      in_flight--;
    end
    if (in_flight < 0) $display("LOCKSTEP ERROR cycle %0d: C0 wrote more data beats than were taken", cycle);
    settled = in_flight == 0 && c0.core_reset !== 1'b1 && c1.core_reset !== 1'b1 ? settled + 1 : 0;
  endfunction

  // Follow the sent flits for the link partner, and count events
  function automatic void count_events();
    if (c0_tx_valid === 1'b1 && c0_tx_last === 1'b1 && c0_tx_data[1:0] != 2'b00
        && serial_distance(partner_ack, c0_tx_seq) <= 300
        && serial_distance(partner_ack, c0_tx_seq) > serial_distance(partner_ack, partner_sent))
      partner_sent = c0_tx_seq;
    if (c0_tx_valid === 1'b1) sent_beats++;
    if (phy_tx_almost_full) flag_cycles++;
    if (core_rst_n && phy_tx_almost_full && !flag_last) begin
      if (c0.compare_stage === 1'b1) flag_rise_compare++;
      else flag_rise_update++;
    end
    flag_last = phy_tx_almost_full;
    if (c0.u_ingress.held_q >= 256) full_cycles++;
    if (c1.u_ingress.stall === 1'b1) stall_cycles++;
    if (c0.u_scheduler.beat_valid === 1'b1 && c0.u_scheduler.beat_replay === 1'b1) replay_beats++;
  endfunction

  // Count expiries by the limit that they met, and limits that change
  // while the timer counts
  logic [15:0] limit_last = 16'h1000;

  function automatic void count_timer();
    if (c0.replay_timeout === 16'hFFFF && limit_last !== 16'hFFFF)
      $display("LOCKSTEP ERROR cycle %0d: REPLAY_TIMEOUT holds 0xFFFF, where C1 differs from C0", cycle);
    if (c0.core_reset !== 1'b1 && c0.replay_timeout !== limit_last) begin
      if (c0.u_scheduler.timer_q != 16'd0) limit_mid_count++;
      if (c0.u_scheduler.timer_q != 16'd0 && c0.replay_timeout <= c0.u_scheduler.timer_q) limit_below_count++;
    end
    limit_last = c0.replay_timeout;
    if (c0.event_timeout === 1'b1) begin
      expiries++;
      if (c0.replay_timeout <= SMALL_LIMIT) expiries_small++;
      if (c0.replay_timeout >= LARGE_LIMIT) expiries_large++;
      if (c0.replay_timeout == TOP_LIMIT) expiries_top++;
    end
  endfunction

  // Check, then drive, at every falling edge
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("stream_period=%d", stream_period));
    if (!(mode inside {"random", "reset", "timer", "stream", "pulse_compare", "pulse_update", "idle", "bus_flit",
                       "bus_reset"})) begin
      $display("LOCKSTEP ERROR unknown mode %s", mode);
      $finish;
    end
    void'($urandom(seed));
    header_count = '{default: 0};
    directed = mode inside {"bus_flit", "bus_reset"};
    if (mode == "idle") nop_after = cycles / 2;
    if (directed) bus_flits = $urandom_range(2, 3);
    pick_knobs();
    pulse_wait = $urandom_range(1000, 2000);
    repeat (12) @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    started    = 1'b1;
    forever begin
      @(negedge core_clk);
      cycle++;
      compare_ports();
      count_in_flight();
      count_events();
      count_timer();
      if (cycle % MODE_CYCLES == 0 && mode inside {"random", "reset", "timer", "idle"}) begin
        pick_knobs();
        $display("LOCKSTEP cycle %0d: nop %0d gap %0d beat1_gap %0d withdraw %0d flag %0d/%0d/%0d/%0d header %0d ack %0d nak %0d selective %0d reset %0d quiet %0d",
                 cycle, nop_pct, gap_pct, beat1_gap_pct, withdraw_pct, flag_mode, flag_pct, flag_period, flag_phase,
                 header_pct, ack_pct, nak_pct, selective_pct, reset_per_mil, quiet_length);
      end
      if (directed) begin
        drive_directed();
      end else begin
        drive_reset();
        drive_arb();
      end
      drive_headers();
      drive_flag();
      if (!core_rst_n) begin
        phy_rx_valid       = 1'($urandom);
        phy_rx_type        = 2'($urandom);
        phy_rx_seq         = 10'($urandom);
        phy_tx_almost_full = 1'($urandom);
      end
      if (cycle >= cycles) finish_run();
    end
  end

  // Run both clocks from one process, axi_clk at half the rate with rising edges aligned
  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2);
      core_clk = 1'b1;
      axi_clk  = ~axi_clk;
      #(CORE_PERIOD_NS / 2);
      core_clk = 1'b0;
    end
  end

  // Macro accesses of both designs
  longint macro_writes [16];
  longint macro_mismatches [16];

  `define LOCKSTEP_MACRO(INDEX, SLICE, MACRO) \
    c1_lockstep_macro #( \
      .NAME (`"SLICE.MACRO`") \
    ) u_macro``INDEX ( \
      .clk            (core_clk), \
      .active         (started), \
      .cycle          (cycle), \
      .reference_ce   (c0.SLICE.MACRO.ce), \
      .reference_we   (c0.SLICE.MACRO.we), \
      .reference_addr (c0.SLICE.MACRO.addr), \
      .reference_data (c0.SLICE.MACRO.write_data), \
      .design_ce      (c1.SLICE.MACRO.ce), \
      .design_we      (c1.SLICE.MACRO.we), \
      .design_addr    (c1.SLICE.MACRO.addr), \
      .design_data    (c1.SLICE.MACRO.write_data), \
      .writes         (macro_writes[INDEX]), \
      .mismatches     (macro_mismatches[INDEX]) \
    );

  `LOCKSTEP_MACRO(0, u_slice0, u_bank0_column0)
  `LOCKSTEP_MACRO(1, u_slice0, u_bank0_column1)
  `LOCKSTEP_MACRO(2, u_slice1, u_bank0_column0)
  `LOCKSTEP_MACRO(3, u_slice1, u_bank0_column1)
  `LOCKSTEP_MACRO(4, u_slice2, u_bank0_column0)
  `LOCKSTEP_MACRO(5, u_slice2, u_bank0_column1)
  `LOCKSTEP_MACRO(6, u_slice3, u_bank0_column0)
  `LOCKSTEP_MACRO(7, u_slice3, u_bank0_column1)
  `LOCKSTEP_MACRO(8, u_slice0, u_bank1_column0)
  `LOCKSTEP_MACRO(9, u_slice0, u_bank1_column1)
  `LOCKSTEP_MACRO(10, u_slice1, u_bank1_column0)
  `LOCKSTEP_MACRO(11, u_slice1, u_bank1_column1)
  `LOCKSTEP_MACRO(12, u_slice2, u_bank1_column0)
  `LOCKSTEP_MACRO(13, u_slice2, u_bank1_column1)
  `LOCKSTEP_MACRO(14, u_slice3, u_bank1_column0)
  `LOCKSTEP_MACRO(15, u_slice3, u_bank1_column1)

  `undef LOCKSTEP_MACRO

  // Parity of every C1 bank word written, column k of a bank in macro k
  longint parity_writes [2];
  longint parity_errors [2];

  `define LOCKSTEP_BANK(NUMBER) \
    c0_lockstep_parity #( \
      .BANK (NUMBER) \
    ) u_parity``NUMBER ( \
      .clk     (core_clk), \
      .active  (started), \
      .cycle   (cycle), \
      .write   ({c1.u_slice3.u_bank``NUMBER``_column1.ce & c1.u_slice3.u_bank``NUMBER``_column1.we, \
                 c1.u_slice3.u_bank``NUMBER``_column0.ce & c1.u_slice3.u_bank``NUMBER``_column0.we, \
                 c1.u_slice2.u_bank``NUMBER``_column1.ce & c1.u_slice2.u_bank``NUMBER``_column1.we, \
                 c1.u_slice2.u_bank``NUMBER``_column0.ce & c1.u_slice2.u_bank``NUMBER``_column0.we, \
                 c1.u_slice1.u_bank``NUMBER``_column1.ce & c1.u_slice1.u_bank``NUMBER``_column1.we, \
                 c1.u_slice1.u_bank``NUMBER``_column0.ce & c1.u_slice1.u_bank``NUMBER``_column0.we, \
                 c1.u_slice0.u_bank``NUMBER``_column1.ce & c1.u_slice0.u_bank``NUMBER``_column1.we, \
                 c1.u_slice0.u_bank``NUMBER``_column0.ce & c1.u_slice0.u_bank``NUMBER``_column0.we}), \
      .address ({c1.u_slice3.u_bank``NUMBER``_column1.addr, c1.u_slice3.u_bank``NUMBER``_column0.addr, \
                 c1.u_slice2.u_bank``NUMBER``_column1.addr, c1.u_slice2.u_bank``NUMBER``_column0.addr, \
                 c1.u_slice1.u_bank``NUMBER``_column1.addr, c1.u_slice1.u_bank``NUMBER``_column0.addr, \
                 c1.u_slice0.u_bank``NUMBER``_column1.addr, c1.u_slice0.u_bank``NUMBER``_column0.addr}), \
      .word    ({c1.u_slice3.u_bank``NUMBER``_column1.write_data, c1.u_slice3.u_bank``NUMBER``_column0.write_data, \
                 c1.u_slice2.u_bank``NUMBER``_column1.write_data, c1.u_slice2.u_bank``NUMBER``_column0.write_data, \
                 c1.u_slice1.u_bank``NUMBER``_column1.write_data, c1.u_slice1.u_bank``NUMBER``_column0.write_data, \
                 c1.u_slice0.u_bank``NUMBER``_column1.write_data, c1.u_slice0.u_bank``NUMBER``_column0.write_data}), \
      .writes  (parity_writes[NUMBER]), \
      .errors  (parity_errors[NUMBER]) \
    );

  `LOCKSTEP_BANK(0)
  `LOCKSTEP_BANK(1)

  `undef LOCKSTEP_BANK

  // Take select copies of every slice of both designs, in slice, group and part order
  logic [COPIES-1:0][WORDS-1:0] c0_take_copies, c1_take_copies;

  for (genvar group = 0; group < 4; group++) begin : g_take_group
    for (genvar part = 0; part < 2; part++) begin : g_take_part
      assign c0_take_copies[0*8 + group*2 + part] = c0.u_slice0.g_group[group].g_select[part].take_q;
      assign c0_take_copies[1*8 + group*2 + part] = c0.u_slice1.g_group[group].g_select[part].take_q;
      assign c0_take_copies[2*8 + group*2 + part] = c0.u_slice2.g_group[group].g_select[part].take_q;
      assign c0_take_copies[3*8 + group*2 + part] = c0.u_slice3.g_group[group].g_select[part].take_q;
      assign c1_take_copies[0*8 + group*2 + part] = c1.u_slice0.g_group[group].g_select[part].take_q;
      assign c1_take_copies[1*8 + group*2 + part] = c1.u_slice1.g_group[group].g_select[part].take_q;
      assign c1_take_copies[2*8 + group*2 + part] = c1.u_slice2.g_group[group].g_select[part].take_q;
      assign c1_take_copies[3*8 + group*2 + part] = c1.u_slice3.g_group[group].g_select[part].take_q;
    end
  end

  // Write path invariants of C1, and the NOP-only window of both
  longint full_pushes, overwrites, empty_takes, late_parity, take_errors, stray_loads;
  longint straight_beats, entry_beats, still_cycles, still_moves;
  longint c0_full_pushes, c0_overwrites, c0_empty_takes, c0_late_parity, c0_take_errors, c0_stray_loads;
  longint c0_straight_beats, c0_entry_beats, c0_still_cycles, c0_still_moves;
  logic   still_window;

  assign still_window = nop_after > 0 && cycle > nop_after && settled > 4;

  `define LOCKSTEP_WRITE_PATH(INSTANCE, DESIGN, TAKE, PREFIX) \
    c0_lockstep_write_path #( \
      .WORDS  (WORDS), \
      .COPIES (COPIES) \
    ) INSTANCE ( \
      .clk            (core_clk), \
      .active         (started), \
      .cycle          (cycle), \
      .reset          (DESIGN.core_reset), \
      .push_data_beat (DESIGN.u_hold_queue.push_data_beat), \
      .count          (DESIGN.u_hold_queue.count_q), \
      .pop_pointer    (DESIGN.u_hold_queue.pop_ptr_q), \
      .word_load      (DESIGN.word_load), \
      .parity_load    (DESIGN.parity_load), \
      .write          (DESIGN.u_slice0.write), \
      .macro_write    (DESIGN.u_slice0.write_q), \
      .take           (TAKE), \
      .bus            (DESIGN.write_word), \
      .macro_data     (DESIGN.u_slice3.write_word), \
      .still_window   (still_window), \
      .full_pushes    (PREFIX``full_pushes), \
      .overwrites     (PREFIX``overwrites), \
      .empty_takes    (PREFIX``empty_takes), \
      .late_parity    (PREFIX``late_parity), \
      .take_errors    (PREFIX``take_errors), \
      .stray_loads    (PREFIX``stray_loads), \
      .straight_beats (PREFIX``straight_beats), \
      .entry_beats    (PREFIX``entry_beats), \
      .still_cycles   (PREFIX``still_cycles), \
      .still_moves    (PREFIX``still_moves) \
    );

  `LOCKSTEP_WRITE_PATH(u_write_path, c1, c1_take_copies, )
  `LOCKSTEP_WRITE_PATH(u_c0_write_path, c0, c0_take_copies, c0_)

  `undef LOCKSTEP_WRITE_PATH

  // Write bus stillness in every cycle, of both designs
  longint bus_moves, bus_wait_moves, bus_after_push, bus_cut_moves, bus_reset_moves;
  longint window_cycles, window_moves, window_episodes, moved_episodes;
  longint c0_bus_moves, c0_bus_wait_moves, c0_bus_after_push, c0_bus_cut_moves, c0_bus_reset_moves, c0_window_cycles, c0_window_moves;
  longint c0_window_episodes, c0_moved_episodes;

  `define LOCKSTEP_BUS(INSTANCE, DESIGN, PREFIX) \
    c1_lockstep_bus #( \
      .NAME (`"DESIGN`") \
    ) INSTANCE ( \
      .clk             (core_clk), \
      .active          (started), \
      .cycle           (cycle), \
      .reset           (DESIGN.core_reset), \
      .push_data_beat  (DESIGN.u_hold_queue.push_data_beat), \
      .cut_beat        (DESIGN.u_ingress.taken & DESIGN.u_ingress.last_q & ~DESIGN.u_ingress.open_q), \
      .wait_beat       (DESIGN.u_ingress.taken & DESIGN.u_ingress.stall), \
      .bus             (DESIGN.u_hold_queue.write_word), \
      .window          (bus_window), \
      .moves           (PREFIX``bus_moves), \
      .wait_moves      (PREFIX``bus_wait_moves), \
      .after_push      (PREFIX``bus_after_push), \
      .cut_moves       (PREFIX``bus_cut_moves), \
      .reset_moves     (PREFIX``bus_reset_moves), \
      .window_cycles   (PREFIX``window_cycles), \
      .window_moves    (PREFIX``window_moves), \
      .window_episodes (PREFIX``window_episodes), \
      .moved_episodes  (PREFIX``moved_episodes) \
    );

  `LOCKSTEP_BUS(u_bus, c1, )
  `LOCKSTEP_BUS(u_c0_bus, c0, c0_)

  `undef LOCKSTEP_BUS

  // AXI: write REPLAY_TIMEOUT at random times, the timer counting or not,
  // and read random registers in between
  logic aw_done, w_done, ar_done;

  always @(posedge axi_clk) begin
    aw_done <= s_axi_awvalid & c0_awready;
    w_done  <= s_axi_wvalid & c0_wready;
    ar_done <= s_axi_arvalid & c0_arready;
  end

  task automatic axi_write(logic [7:0] address, logic [31:0] data);
    @(posedge axi_clk);
    #0.2;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = {2'($urandom), 2'b11};
    fork
      begin
        @(posedge axi_clk);
        #0.1;
        while (!aw_done) begin
          @(posedge axi_clk);
          #0.1;
        end
        s_axi_awvalid = 1'b0;
      end
      begin
        @(posedge axi_clk);
        #0.1;
        while (!w_done) begin
          @(posedge axi_clk);
          #0.1;
        end
        s_axi_wvalid = 1'b0;
      end
    join
  endtask

  task automatic axi_read(logic [7:0] address);
    @(posedge axi_clk);
    #0.2;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    @(posedge axi_clk);
    #0.1;
    while (!ar_done) begin
      @(posedge axi_clk);
      #0.1;
    end
    s_axi_arvalid = 1'b0;
  endtask

  // Limits of 0xFFFE and less only, since C1 differs from C0 at 0xFFFF
  function automatic int pick_limit();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 40) return $urandom_range(1, SMALL_LIMIT);
    if (pick < 43) return 0;
    if (pick < 68) return $urandom_range(SMALL_LIMIT + 1, 4000);
    if (pick < 85) return $urandom_range(4001, TOP_LIMIT - 1);
    return TOP_LIMIT;
  endfunction

  task automatic write_limit(int limit);
    axi_write(8'h10, {16'($urandom), 16'(limit)});
    limit_writes++;
  endtask

  initial begin
    int limit;
    int gap;
    int plan;
    int count;
    @(posedge core_rst_n);
    void'($urandom(seed + 7919));
    plan = $urandom_range(0, 2);
    forever begin
      gap = $urandom_range(0, 3) == 0 ? $urandom_range(1, 100) : $urandom_range(100, 2500);
      repeat (gap) begin
        @(posedge axi_clk);
        if ($urandom_range(0, 49) == 0) axi_read(8'($urandom_range(0, 13) * 4));
      end
      write_limit(pick_limit());

      // Hold a large limit with the partner deaf until past its expiry: the
      // largest limit as it stands, or another limit written mid-count,
      // below the count or above it, in turn
      if (mode == "timer") begin
        plan  = (plan + 1) % 3;
        limit = plan == 0 ? TOP_LIMIT : $urandom_range(4001, TOP_LIMIT - 1);
        write_limit(limit);
        deaf_until = cycle + limit + $urandom_range(200, 3000);
        if (plan != 0) begin
          repeat ($urandom_range(limit / 8, limit / 2)) @(posedge axi_clk);
          count = int'(c0.u_scheduler.timer_q);
          if (plan == 1 || count >= TOP_LIMIT) begin
            write_limit($urandom_range(1, count > 1 ? count : 1));
          end else begin
            limit = $urandom_range(count + 1, TOP_LIMIT);
            write_limit(limit);
            deaf_until = cycle + limit - count + $urandom_range(200, 3000);
          end
        end
        wait (cycle >= deaf_until);
      end
    end
  end

  // Print the result line that the runner reads
  task automatic finish_run();
    longint writes, mismatches, parity_checks, parity_misses, errors;
    string  line;
    writes = 0;
    mismatches = 0;
    for (int macro = 0; macro < 16; macro++) begin
      writes += macro_writes[macro];
      mismatches += macro_mismatches[macro];
    end
    parity_checks = parity_writes[0] + parity_writes[1];
    parity_misses = parity_errors[0] + parity_errors[1];
    errors = port_mismatches + unknown_outputs + mismatches + parity_misses + full_pushes + overwrites + empty_takes
             + late_parity + take_errors + stray_loads + entry_beats + bus_moves + window_moves
             + (mode == "idle" ? still_moves : 0);
    line = $sformatf("LOCKSTEP RESULT depth %0d seed %0d mode %s cycles %0d", HOLD_FLITS, seed, mode, cycle);
    line = {line, $sformatf(" port_mismatches %0d unknown_outputs %0d macro_mismatches %0d parity_errors %0d",
                            port_mismatches, unknown_outputs, mismatches, parity_misses)};
    line = {line, $sformatf(" full_pushes %0d overwrites %0d empty_takes %0d late_parity %0d take_errors %0d",
                            full_pushes, overwrites, empty_takes, late_parity, take_errors)};
    line = {line, $sformatf(" stray_loads %0d entry_beats %0d straight_beats %0d still_moves %0d still_cycles %0d",
                            stray_loads, entry_beats, straight_beats, still_moves, still_cycles)};
    line = {line, $sformatf(" bus_moves %0d bus_wait_moves %0d bus_after_push %0d bus_cut_moves %0d bus_reset_moves %0d",
                            bus_moves, bus_wait_moves, bus_after_push, bus_cut_moves, bus_reset_moves)};
    line = {line, $sformatf(" window_moves %0d window_cycles %0d window_episodes %0d moved_episodes %0d toggle_cycles %0d",
                            window_moves, window_cycles, window_episodes, moved_episodes, toggle_cycles)};
    line = {line, $sformatf(" c0_bus_moves %0d c0_bus_wait_moves %0d c0_bus_after_push %0d c0_bus_cut_moves %0d",
                            c0_bus_moves, c0_bus_wait_moves, c0_bus_after_push, c0_bus_cut_moves)};
    line = {line, $sformatf(" c0_still_moves %0d", c0_still_moves)};
    line = {line, $sformatf(" c0_window_moves %0d c0_moved_episodes %0d", c0_window_moves, c0_moved_episodes)};
    line = {line, $sformatf(" beats_taken %0d beats_sent %0d replay_beats %0d resets %0d full_cycles %0d stall_cycles %0d",
                            taken_beats, sent_beats, replay_beats, resets, full_cycles, stall_cycles)};
    line = {line, $sformatf(" flag_cycles %0d flag_rise_compare %0d flag_rise_update %0d",
                            flag_cycles, flag_rise_compare, flag_rise_update)};
    line = {line, $sformatf(" headers_none %0d acks %0d naks %0d selective_naks %0d macro_writes %0d bank_writes %0d",
                            header_count[0], header_count[1], header_count[2], header_count[3], writes, parity_checks)};
    line = {line, $sformatf(" limit_writes %0d limit_mid_count %0d limit_below_count %0d deaf_cycles %0d",
                            limit_writes, limit_mid_count, limit_below_count, deaf_cycles)};
    line = {line, $sformatf(" expiries %0d expiries_small %0d expiries_large %0d expiries_top %0d",
                            expiries, expiries_small, expiries_large, expiries_top)};
    $display("%s", line);
    $display("LOCKSTEP %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  endtask

endmodule
