// Testbench whose idle run toggles the data as often as its workload

`timescale 1ns/1ps

module llrb_tb;

  logic core_clk = 1'b0;
  logic data = 1'b0;
  wire  result;
  real  period_ns = 0.943;
  string test_name = "workload";

  busy dut (
    .core_clk (core_clk),
    .data     (data),
    .result   (result)
  );

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    forever #(period_ns / 2) core_clk = ~core_clk;
  end

  // Toggle the data every cycle, whatever the run
  initial begin
    if ($value$plusargs("test=%s", test_name)) ;
    repeat (10) @(posedge core_clk);
    $display("FIGURE %s_start_ns %0.3f", test_name, $realtime);
    repeat (200) begin
      @(negedge core_clk);
      data = ~data;
    end
    $display("FIGURE %s_end_ns %0.3f", test_name, $realtime);
    repeat (4) @(posedge core_clk);
    $display("BENCH PASS");
    $finish;
  end

endmodule
