// Stepping lockstep harness

`timescale 1ns/1ps

// The runner defines the LOCKSTEP_ macros at the head of its copy of this
// file, so this file does not compile on its own.

module c1_lockstep;

  parameter int HOLD_FLITS = 3;

  localparam real   CORE_PERIOD_NS = 0.943;
  localparam int    WORDS          = 2 * HOLD_FLITS;
  localparam int    COPIES         = 32;
  localparam int    MODE_CYCLES    = 20000;
  localparam int    SETTLE_CYCLES  = 40;
  localparam int    SHOWN          = 10;
  localparam int    RESET_CYCLES   = 8;
  localparam int    SMALL_LIMIT    = 300;
  localparam int    LARGE_LIMIT    = 16'h8000;
  localparam int    TOP_LIMIT      = 16'hFFFE;
  localparam int    FULL_LIMIT     = 16'hFFFF;
  localparam string REFERENCE_NAME = `LOCKSTEP_REFERENCE_NAME;
  localparam string DESIGN_NAME    = `LOCKSTEP_DESIGN_NAME;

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

  // Outputs of the reference and of the design under test
  logic          reference_arb_ready, dut_arb_ready;
  logic          reference_tx_valid, dut_tx_valid;
  logic          reference_tx_last, dut_tx_last;
  logic [1023:0] reference_tx_data, dut_tx_data;
  logic [9:0]    reference_tx_seq, dut_tx_seq;
  logic          reference_retrain, dut_retrain;
  logic          reference_awready, dut_awready;
  logic          reference_wready, dut_wready;
  logic          reference_bvalid, dut_bvalid;
  logic [1:0]    reference_bresp, dut_bresp;
  logic          reference_arready, dut_arready;
  logic          reference_rvalid, dut_rvalid;
  logic [31:0]   reference_rdata, dut_rdata;
  logic [1:0]    reference_rresp, dut_rresp;
  logic [31:0]   reference_scan_out, dut_scan_out;

  `LOCKSTEP_REFERENCE #(
    .HOLD_FLITS (HOLD_FLITS)
  ) reference (
    .core_clk, .core_rst_n, .axi_clk, .axi_rst_n,
    .arb_valid, .arb_last, .arb_data, .arb_ready (reference_arb_ready),
    .phy_tx_valid (reference_tx_valid), .phy_tx_last (reference_tx_last), .phy_tx_data (reference_tx_data),
    .phy_tx_seq (reference_tx_seq), .phy_tx_almost_full, .phy_rx_valid, .phy_rx_type, .phy_rx_seq,
    .phy_retrain (reference_retrain),
    .s_axi_awvalid, .s_axi_awready (reference_awready), .s_axi_awaddr,
    .s_axi_wvalid, .s_axi_wready (reference_wready), .s_axi_wdata, .s_axi_wstrb,
    .s_axi_bvalid (reference_bvalid), .s_axi_bready, .s_axi_bresp (reference_bresp),
    .s_axi_arvalid, .s_axi_arready (reference_arready), .s_axi_araddr,
    .s_axi_rvalid (reference_rvalid), .s_axi_rready, .s_axi_rdata (reference_rdata), .s_axi_rresp (reference_rresp),
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in (32'b0), .scan_out (reference_scan_out)
  );

  llrb #(
    .HOLD_FLITS (HOLD_FLITS)
  ) dut (
    .core_clk, .core_rst_n, .axi_clk, .axi_rst_n,
    .arb_valid, .arb_last, .arb_data, .arb_ready (dut_arb_ready),
    .phy_tx_valid (dut_tx_valid), .phy_tx_last (dut_tx_last), .phy_tx_data (dut_tx_data), .phy_tx_seq (dut_tx_seq),
    .phy_tx_almost_full, .phy_rx_valid, .phy_rx_type, .phy_rx_seq, .phy_retrain (dut_retrain),
    .s_axi_awvalid, .s_axi_awready (dut_awready), .s_axi_awaddr,
    .s_axi_wvalid, .s_axi_wready (dut_wready), .s_axi_wdata, .s_axi_wstrb,
    .s_axi_bvalid (dut_bvalid), .s_axi_bready, .s_axi_bresp (dut_bresp),
    .s_axi_arvalid, .s_axi_arready (dut_arready), .s_axi_araddr,
    .s_axi_rvalid (dut_rvalid), .s_axi_rready, .s_axi_rdata (dut_rdata), .s_axi_rresp (dut_rresp),
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in (32'b0), .scan_out (dut_scan_out)
  );

  wire [1172:0] reference_outputs = {reference_arb_ready, reference_tx_valid, reference_tx_last, reference_tx_data,
                                     reference_tx_seq, reference_retrain, reference_awready, reference_wready,
                                     reference_bvalid, reference_bresp, reference_arready, reference_rvalid,
                                     reference_rdata, reference_rresp, reference_scan_out};
  wire [1172:0] dut_outputs = {dut_arb_ready, dut_tx_valid, dut_tx_last, dut_tx_data, dut_tx_seq, dut_retrain,
                               dut_awready, dut_wready, dut_bvalid, dut_bresp, dut_arready, dut_rvalid, dut_rdata,
                               dut_rresp, dut_scan_out};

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
  longint expiries = 0, expiries_small = 0, expiries_large = 0, expiries_top = 0, expiries_full = 0;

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

  // Link partner state, followed from the reference ports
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
    if (offer && reference_arb_ready !== 1'b1 && (!core_rst_n || reference.core_port_reset === 1'b1)
        && $urandom_range(0, 1) == 0)
      arb_data = random_beat();
    ready_seen = reference_arb_ready === 1'b1;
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
    ready_seen = reference_arb_ready === 1'b1;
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
        else if (reference.compare_stage === (mode == "pulse_update")) begin
          phy_tx_almost_full = 1'b1;
          pulse_wait = $urandom_range(200, 500);
        end
      end
    endcase
  endfunction

  // Compare every output in every cycle
  function automatic void compare_ports();
    if (reference_outputs !== dut_outputs) begin
      port_mismatches++;
      if (port_mismatches <= SHOWN)
        $display("LOCKSTEP MISMATCH cycle %0d: ready %b/%b valid %b/%b last %b/%b seq %h/%h data %h/%h retrain %b/%b axi %b/%b rdata %h/%h",
                 cycle, reference_arb_ready, dut_arb_ready, reference_tx_valid, dut_tx_valid, reference_tx_last,
                 dut_tx_last, reference_tx_seq, dut_tx_seq, reference_tx_data[63:0], dut_tx_data[63:0],
                 reference_retrain, dut_retrain,
                 {reference_awready, reference_wready, reference_bvalid, reference_bresp, reference_arready,
                  reference_rvalid, reference_rresp},
                 {dut_awready, dut_wready, dut_bvalid, dut_bresp, dut_arready, dut_rvalid, dut_rresp},
                 reference_rdata, dut_rdata);
    end
    if (cycle > SETTLE_CYCLES && $isunknown(dut_outputs)) begin
      unknown_outputs++;
      if (unknown_outputs <= SHOWN) $display("LOCKSTEP UNKNOWN cycle %0d: a %s output is X or Z", cycle,
                                             DESIGN_NAME.toupper());
    end
  endfunction

  // Count the data beats taken and not yet written by the reference. The
  // first beat after a core reset is discarded if it is a beat 1, so it is
  // not counted.
  function automatic void count_in_flight();
    if (reference.core_reset === 1'b1) begin
      in_flight  = 0;
      reset_seen = 1'b1;
    end else if (reference.u_slice0.write_q === 1'b1) begin
      in_flight--;
    end
    if (in_flight < 0)
      $display("LOCKSTEP ERROR cycle %0d: %s wrote more data beats than were taken", cycle, REFERENCE_NAME.toupper());
`ifdef LOCKSTEP_DESIGN_INTERNALS
    settled = in_flight == 0 && reference.core_reset !== 1'b1 && dut.core_reset !== 1'b1 ? settled + 1 : 0;
`else
    settled = in_flight == 0 && reference.core_reset !== 1'b1 ? settled + 1 : 0;
`endif
  endfunction

  // Follow the sent flits for the link partner, and count events
  function automatic void count_events();
    if (reference_tx_valid === 1'b1 && reference_tx_last === 1'b1 && reference_tx_data[1:0] != 2'b00
        && serial_distance(partner_ack, reference_tx_seq) <= 300
        && serial_distance(partner_ack, reference_tx_seq) > serial_distance(partner_ack, partner_sent))
      partner_sent = reference_tx_seq;
    if (reference_tx_valid === 1'b1) sent_beats++;
    if (phy_tx_almost_full) flag_cycles++;
    if (core_rst_n && phy_tx_almost_full && !flag_last) begin
      if (reference.compare_stage === 1'b1) flag_rise_compare++;
      else flag_rise_update++;
    end
    flag_last = phy_tx_almost_full;
    if (reference.u_ingress.held_q >= 256) full_cycles++;
`ifdef LOCKSTEP_DESIGN_INTERNALS
    if (dut.u_ingress.stall === 1'b1) stall_cycles++;
`else
    if (reference.u_ingress.stall === 1'b1) stall_cycles++;
`endif
    if (reference.u_scheduler.beat_valid === 1'b1 && reference.u_scheduler.beat_replay === 1'b1) replay_beats++;
  endfunction

  // Count expiries by the limit that they met, and limits that change
  // while the timer counts
  logic [15:0] limit_last = 16'h1000;

  function automatic void count_timer();
`ifndef LOCKSTEP_LIMIT_FFFF
    if (reference.replay_timeout === 16'hFFFF && limit_last !== 16'hFFFF)
      $display("LOCKSTEP ERROR cycle %0d: REPLAY_TIMEOUT holds 0xFFFF, where C1 differs from C0", cycle);
`endif
    if (reference.core_reset !== 1'b1 && reference.replay_timeout !== limit_last) begin
      if (reference.u_scheduler.timer_q != 16'd0) limit_mid_count++;
      if (reference.u_scheduler.timer_q != 16'd0 && reference.replay_timeout <= reference.u_scheduler.timer_q)
        limit_below_count++;
    end
    limit_last = reference.replay_timeout;
    if (reference.event_timeout === 1'b1) begin
      expiries++;
      if (reference.replay_timeout <= SMALL_LIMIT) expiries_small++;
      if (reference.replay_timeout >= LARGE_LIMIT) expiries_large++;
      if (reference.replay_timeout == TOP_LIMIT) expiries_top++;
      if (reference.replay_timeout == FULL_LIMIT) expiries_full++;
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
      .reference_ce   (reference.SLICE.MACRO.ce), \
      .reference_we   (reference.SLICE.MACRO.we), \
      .reference_addr (reference.SLICE.MACRO.addr), \
      .reference_data (reference.SLICE.MACRO.write_data), \
      .design_ce      (dut.SLICE.MACRO.ce), \
      .design_we      (dut.SLICE.MACRO.we), \
      .design_addr    (dut.SLICE.MACRO.addr), \
      .design_data    (dut.SLICE.MACRO.write_data), \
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

  // Parity of every bank word that the design writes, column k of a bank in macro k
  longint parity_writes [2];
  longint parity_errors [2];

  `define LOCKSTEP_BANK(NUMBER) \
    c0_lockstep_parity #( \
      .BANK (NUMBER) \
    ) u_parity``NUMBER ( \
      .clk     (core_clk), \
      .active  (started), \
      .cycle   (cycle), \
      .write   ({dut.u_slice3.u_bank``NUMBER``_column1.ce & dut.u_slice3.u_bank``NUMBER``_column1.we, \
                 dut.u_slice3.u_bank``NUMBER``_column0.ce & dut.u_slice3.u_bank``NUMBER``_column0.we, \
                 dut.u_slice2.u_bank``NUMBER``_column1.ce & dut.u_slice2.u_bank``NUMBER``_column1.we, \
                 dut.u_slice2.u_bank``NUMBER``_column0.ce & dut.u_slice2.u_bank``NUMBER``_column0.we, \
                 dut.u_slice1.u_bank``NUMBER``_column1.ce & dut.u_slice1.u_bank``NUMBER``_column1.we, \
                 dut.u_slice1.u_bank``NUMBER``_column0.ce & dut.u_slice1.u_bank``NUMBER``_column0.we, \
                 dut.u_slice0.u_bank``NUMBER``_column1.ce & dut.u_slice0.u_bank``NUMBER``_column1.we, \
                 dut.u_slice0.u_bank``NUMBER``_column0.ce & dut.u_slice0.u_bank``NUMBER``_column0.we}), \
      .address ({dut.u_slice3.u_bank``NUMBER``_column1.addr, dut.u_slice3.u_bank``NUMBER``_column0.addr, \
                 dut.u_slice2.u_bank``NUMBER``_column1.addr, dut.u_slice2.u_bank``NUMBER``_column0.addr, \
                 dut.u_slice1.u_bank``NUMBER``_column1.addr, dut.u_slice1.u_bank``NUMBER``_column0.addr, \
                 dut.u_slice0.u_bank``NUMBER``_column1.addr, dut.u_slice0.u_bank``NUMBER``_column0.addr}), \
      .word    ({dut.u_slice3.u_bank``NUMBER``_column1.write_data, dut.u_slice3.u_bank``NUMBER``_column0.write_data, \
                 dut.u_slice2.u_bank``NUMBER``_column1.write_data, dut.u_slice2.u_bank``NUMBER``_column0.write_data, \
                 dut.u_slice1.u_bank``NUMBER``_column1.write_data, dut.u_slice1.u_bank``NUMBER``_column0.write_data, \
                 dut.u_slice0.u_bank``NUMBER``_column1.write_data, dut.u_slice0.u_bank``NUMBER``_column0.write_data}), \
      .writes  (parity_writes[NUMBER]), \
      .errors  (parity_errors[NUMBER]) \
    );

  `LOCKSTEP_BANK(0)
  `LOCKSTEP_BANK(1)

  `undef LOCKSTEP_BANK

  // Take select copies of every slice, in slice, group and part order
  `define LOCKSTEP_TAKE(COPIES_NAME, DESIGN) \
    for (genvar group = 0; group < 4; group++) begin : g_``COPIES_NAME``_group \
      for (genvar part = 0; part < 2; part++) begin : g_part \
        assign COPIES_NAME[0*8 + group*2 + part] = DESIGN.u_slice0.g_group[group].g_select[part].take_q; \
        assign COPIES_NAME[1*8 + group*2 + part] = DESIGN.u_slice1.g_group[group].g_select[part].take_q; \
        assign COPIES_NAME[2*8 + group*2 + part] = DESIGN.u_slice2.g_group[group].g_select[part].take_q; \
        assign COPIES_NAME[3*8 + group*2 + part] = DESIGN.u_slice3.g_group[group].g_select[part].take_q; \
      end \
    end

  logic [COPIES-1:0][WORDS-1:0] reference_take_copies;

  `LOCKSTEP_TAKE(reference_take_copies, reference)

  // Write path invariants and NOP-only window of the reference
  longint reference_full_pushes, reference_overwrites, reference_empty_takes, reference_late_parity;
  longint reference_take_errors, reference_stray_loads, reference_straight_beats, reference_entry_beats;
  longint reference_still_cycles, reference_still_moves;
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

  `LOCKSTEP_WRITE_PATH(u_reference_write_path, reference, reference_take_copies, reference_)

  // Write bus stillness of the reference in every cycle
  longint reference_bus_moves, reference_bus_wait_moves, reference_bus_after_push, reference_bus_cut_moves;
  longint reference_bus_reset_moves, reference_window_cycles, reference_window_moves, reference_window_episodes;
  longint reference_moved_episodes;

  `define LOCKSTEP_BUS(INSTANCE, DESIGN, LABEL, PREFIX) \
    c1_lockstep_bus #( \
      .NAME (LABEL) \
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

  `LOCKSTEP_BUS(u_reference_bus, reference, REFERENCE_NAME, reference_)

  // Check the internals of the design under test only where they have the
  // names of the reference. A later stepping that retimes or renames the
  // write path leaves these out and is judged at its ports and macros.
`ifdef LOCKSTEP_DESIGN_INTERNALS
  logic [COPIES-1:0][WORDS-1:0] dut_take_copies;
  longint full_pushes, overwrites, empty_takes, late_parity, take_errors, stray_loads;
  longint straight_beats, entry_beats, still_cycles, still_moves;
  longint bus_moves, bus_wait_moves, bus_after_push, bus_cut_moves, bus_reset_moves;
  longint window_cycles, window_moves, window_episodes, moved_episodes;

  `LOCKSTEP_TAKE(dut_take_copies, dut)
  `LOCKSTEP_WRITE_PATH(u_write_path, dut, dut_take_copies, )
  `LOCKSTEP_BUS(u_bus, dut, DESIGN_NAME, )
`endif

  `undef LOCKSTEP_TAKE
  `undef LOCKSTEP_WRITE_PATH
  `undef LOCKSTEP_BUS

  // AXI: write REPLAY_TIMEOUT at random times, the timer counting or not,
  // and read random registers in between
  logic aw_done, w_done, ar_done;

  always @(posedge axi_clk) begin
    aw_done <= s_axi_awvalid & reference_awready;
    w_done  <= s_axi_wvalid & reference_wready;
    ar_done <= s_axi_arvalid & reference_arready;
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

  // Write 0xFFFF only against a C1 or later reference, since C1 differs
  // from C0 there
  function automatic int pick_limit();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 40) return $urandom_range(1, SMALL_LIMIT);
    if (pick < 43) return 0;
    if (pick < 68) return $urandom_range(SMALL_LIMIT + 1, 4000);
    if (pick < 85) return $urandom_range(4001, TOP_LIMIT - 1);
`ifdef LOCKSTEP_LIMIT_FFFF
    if (pick >= 93) return FULL_LIMIT;
`endif
    return TOP_LIMIT;
  endfunction

  task automatic write_limit(int limit);
    axi_write(8'h10, {16'($urandom), 16'(limit)});
    limit_writes++;
  endtask

`ifdef LOCKSTEP_LIMIT_FFFF
  localparam int PLANS = 4;
`else
  localparam int PLANS = 3;
`endif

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
      // limit 0xFFFE as it stands, another limit written mid-count, below
      // the count or above it, and where it is written, 0xFFFF as it stands,
      // in turn
      if (mode == "timer") begin
        plan  = (plan + 1) % PLANS;
        limit = plan == 0 ? TOP_LIMIT : plan == 3 ? FULL_LIMIT : $urandom_range(4001, TOP_LIMIT - 1);
        write_limit(limit);
        deaf_until = cycle + limit + $urandom_range(200, 3000);
        if (plan == 1 || plan == 2) begin
          repeat ($urandom_range(limit / 8, limit / 2)) @(posedge axi_clk);
          count = int'(reference.u_scheduler.timer_q);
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

  function automatic string figure(string key, longint value);
    return $sformatf(" %s %0d", key, value);
  endfunction

  // Print the result line that the runner reads, the figures of the
  // reference's write path under the reference's name
  task automatic finish_run();
    longint writes, mismatches, parity_checks, parity_misses, errors;
    string  line;
    string  prefix;
    writes = 0;
    mismatches = 0;
    for (int macro = 0; macro < 16; macro++) begin
      writes += macro_writes[macro];
      mismatches += macro_mismatches[macro];
    end
    parity_checks = parity_writes[0] + parity_writes[1];
    parity_misses = parity_errors[0] + parity_errors[1];
    errors = port_mismatches + unknown_outputs + mismatches + parity_misses;
    line = $sformatf("LOCKSTEP RESULT depth %0d seed %0d mode %s cycles %0d reference %s design %s", HOLD_FLITS, seed,
                     mode, cycle, REFERENCE_NAME, DESIGN_NAME);
    line = {line, figure("port_mismatches", port_mismatches), figure("unknown_outputs", unknown_outputs),
            figure("macro_mismatches", mismatches), figure("parity_errors", parity_misses)};
`ifdef LOCKSTEP_DESIGN_INTERNALS
    errors += full_pushes + overwrites + empty_takes + late_parity + take_errors + stray_loads + entry_beats + bus_moves
              + window_moves + (mode == "idle" ? still_moves : 0);
    line = {line, figure("full_pushes", full_pushes), figure("overwrites", overwrites),
            figure("empty_takes", empty_takes), figure("late_parity", late_parity), figure("take_errors", take_errors),
            figure("stray_loads", stray_loads), figure("entry_beats", entry_beats),
            figure("straight_beats", straight_beats), figure("still_moves", still_moves),
            figure("still_cycles", still_cycles)};
    line = {line, figure("bus_moves", bus_moves), figure("bus_wait_moves", bus_wait_moves),
            figure("bus_after_push", bus_after_push), figure("bus_cut_moves", bus_cut_moves),
            figure("bus_reset_moves", bus_reset_moves), figure("window_moves", window_moves),
            figure("window_cycles", window_cycles), figure("window_episodes", window_episodes),
            figure("moved_episodes", moved_episodes)};
`endif
    prefix = {REFERENCE_NAME, "_"};
    line = {line, figure({prefix, "bus_moves"}, reference_bus_moves),
            figure({prefix, "bus_wait_moves"}, reference_bus_wait_moves),
            figure({prefix, "bus_after_push"}, reference_bus_after_push),
            figure({prefix, "bus_cut_moves"}, reference_bus_cut_moves),
            figure({prefix, "bus_reset_moves"}, reference_bus_reset_moves),
            figure({prefix, "still_moves"}, reference_still_moves),
            figure({prefix, "still_cycles"}, reference_still_cycles),
            figure({prefix, "window_moves"}, reference_window_moves),
            figure({prefix, "window_cycles"}, reference_window_cycles),
            figure({prefix, "window_episodes"}, reference_window_episodes),
            figure({prefix, "moved_episodes"}, reference_moved_episodes)};
    line = {line, figure("toggle_cycles", toggle_cycles), figure("beats_taken", taken_beats),
            figure("beats_sent", sent_beats), figure("replay_beats", replay_beats), figure("resets", resets),
            figure("full_cycles", full_cycles), figure("stall_cycles", stall_cycles)};
    line = {line, figure("flag_cycles", flag_cycles), figure("flag_rise_compare", flag_rise_compare),
            figure("flag_rise_update", flag_rise_update)};
    line = {line, figure("headers_none", header_count[0]), figure("acks", header_count[1]),
            figure("naks", header_count[2]), figure("selective_naks", header_count[3]),
            figure("macro_writes", writes), figure("bank_writes", parity_checks)};
    line = {line, figure("limit_writes", limit_writes), figure("limit_mid_count", limit_mid_count),
            figure("limit_below_count", limit_below_count), figure("deaf_cycles", deaf_cycles)};
    line = {line, figure("expiries", expiries), figure("expiries_small", expiries_small),
            figure("expiries_large", expiries_large), figure("expiries_top", expiries_top),
            figure("expiries_full", expiries_full)};
    $display("%s", line);
    $display("LOCKSTEP %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  endtask

endmodule
