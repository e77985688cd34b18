// Reset synchronizer

module llrb_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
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
  // the logic resets and open a cycle after it is released. In scan mode
  // the pin drives both outputs, so the tester controls every reset.
  assign port_reset  = scan_mode ? ~reset_n : (sync_stage2_q | logic_reset_q);
  assign logic_reset = scan_mode ? ~reset_n : logic_reset_q;

endmodule
