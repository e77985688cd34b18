// Receive header decoder

module llrb_header_decoder (
  input  logic       clk,
  input  logic       port_reset,
  input  logic       logic_reset,
  input  logic       phy_rx_valid,
  input  logic [1:0] phy_rx_type,
  input  logic [9:0] phy_rx_seq,
  input  logic       compare_stage,
  input  logic [9:0] ack_seq,
  input  logic [9:0] sent_last,
  output logic [9:0] header_seq,
  output logic       decoded_nak,
  output logic       decoded_free,
  output logic       decoded_push,
  output logic       decoded_stale,
  output logic       decoded_drop,
  output logic [9:0] decoded_seq,
  output logic       event_ack,
  output logic       event_nak,
  output logic       event_selective
);

  localparam logic [1:0] TYPE_ACK       = 2'b01;
  localparam logic [1:0] TYPE_NAK       = 2'b10;
  localparam logic [1:0] TYPE_SELECTIVE = 2'b11;

  logic       valid_q;
  logic [1:0] type_q;
  logic [9:0] seq_q;
  logic       waiting_q;
  logic [1:0] waiting_type_q;
  logic [9:0] waiting_seq_q;

  logic       port_header;
  logic       header_valid;
  logic [1:0] header_type;
  logic [9:0] after_ack;
  logic [9:0] after_sent;
  logic       held_sent;
  logic       at_ack;
  logic       is_ack;
  logic       is_nak;
  logic       is_selective;

  logic       nak_q;
  logic       free_q;
  logic       push_q;
  logic       stale_q;
  logic       drop_q;
  logic [9:0] decoded_seq_q;
  logic       ack_event_q;
  logic       nak_event_q;
  logic       selective_event_q;

  // Register the port
  always_ff @(posedge clk) begin
    valid_q <= phy_rx_valid & ~port_reset;
    type_q  <= phy_rx_type;
    seq_q   <= phy_rx_seq;
  end

  // A valid cycle with type 00 carries no header and must not displace one
  assign port_header = valid_q & type_q != 2'b00;

  // Keep a header that reaches the port register in an update cycle for
  // the next compare stage. Headers come at most every second cycle, so one
  // is enough.
  always_ff @(posedge clk) begin
    if (logic_reset | compare_stage) begin
      waiting_q <= 1'b0;
    end else if (port_header) begin
      waiting_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (~compare_stage & port_header) begin
      waiting_type_q <= type_q;
      waiting_seq_q  <= seq_q;
    end
  end

  assign header_valid = compare_stage & (port_header | waiting_q);
  assign header_type  = port_header ? type_q : waiting_type_q;
  assign header_seq   = port_header ? seq_q : waiting_seq_q;

  // Check the window in serial-number order. A flit is held and sent when
  // it comes after ack and not after the last sent flit, so both distances
  // need only their sign bit and a zero test.
  assign after_ack  = header_seq - ack_seq;
  assign after_sent = header_seq - sent_last;
  assign at_ack     = after_ack == 10'd0;
  assign held_sent  = ~at_ack & ~after_ack[9] & (after_sent == 10'd0 | after_sent[9]);

  assign is_ack       = header_valid & header_type == TYPE_ACK;
  assign is_nak       = header_valid & header_type == TYPE_NAK;
  assign is_selective = header_valid & header_type == TYPE_SELECTIVE;

  // Classify the header for the update stage, which sees it for one cycle
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      nak_q             <= 1'b0;
      free_q            <= 1'b0;
      push_q            <= 1'b0;
      stale_q           <= 1'b0;
      drop_q            <= 1'b0;
      ack_event_q       <= 1'b0;
      nak_event_q       <= 1'b0;
      selective_event_q <= 1'b0;
    end else begin
      nak_q             <= is_nak & (held_sent | at_ack);
      free_q            <= (is_ack | is_nak) & held_sent;
      push_q            <= is_selective & held_sent;
      stale_q           <= ((is_ack | is_nak) & ~held_sent & ~at_ack)
                         | (is_selective & ~held_sent);
      drop_q            <= is_selective & ~held_sent;
      ack_event_q       <= is_ack;
      nak_event_q       <= is_nak;
      selective_event_q <= is_selective;
    end
  end

  always_ff @(posedge clk) begin
    decoded_seq_q <= header_seq;
  end

  assign decoded_nak     = nak_q;
  assign decoded_free    = free_q;
  assign decoded_push    = push_q;
  assign decoded_stale   = stale_q;
  assign decoded_drop    = drop_q;
  assign decoded_seq     = decoded_seq_q;
  assign event_ack       = ack_event_q;
  assign event_nak       = nak_event_q;
  assign event_selective = selective_event_q;

endmodule
