// Activity trace around the testbench

`timescale 1ns/1ps

module power_trace;

  llrb_tb bench ();

  // Toggled at both ends of the window, so the trace spans all of it
  logic window_mark = 1'b0;

  initial begin
    string path;
    real from_ns;
    real to_ns;
    if (!$value$plusargs("trace_file=%s", path) || !$value$plusargs("trace_from_ns=%f", from_ns)
        || !$value$plusargs("trace_to_ns=%f", to_ns) || to_ns <= from_ns) begin
      $display("TRACE FAIL: the harness needs +trace_file, +trace_from_ns and a later +trace_to_ns");
      $finish;
    end
    $dumpfile(path);
    #(from_ns);
    $dumpvars(1, window_mark);
    $dumpvars(0, bench.dut);
    window_mark = 1'b1;
    $display("TRACE window opens at %0.3f ns", $realtime);
    #(to_ns - from_ns);
    window_mark = 1'b0;
    #0;
    $dumpflush;
    $display("TRACE window closes at %0.3f ns", $realtime);
    $finish;
  end

endmodule
