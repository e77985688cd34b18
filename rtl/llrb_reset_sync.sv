// Reset synchronizer

module llrb_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic port_reset,
  output logic logic_reset
);

  logic sync_stage1_q;
  logic sync_stage2_q;
  logic logic_reset_q;

  // Synchronize assertion and release
  always_ff @(posedge clk) begin
    sync_stage1_q <= ~reset_n;
    sync_stage2_q <= sync_stage1_q;
  end

  // Delay the logic reset behind the port reset
  always_ff @(posedge clk) begin
    logic_reset_q <= sync_stage2_q;
  end

  // Cover the logic reset and the cycle before it with the port reset. The
  // port flops take it at the next edge, so the ports close a cycle before
  // the logic resets and open a cycle after it is released. The pin reaches
  // the first stage only, in test mode too, so it never bypasses the
  // synchronizer into running logic.
  assign port_reset  = sync_stage2_q | logic_reset_q;
  assign logic_reset = logic_reset_q;

endmodule
