// Lockstep macro port comparison

module c0_lockstep_macro #(
  parameter string NAME = "macro"
) (
  input  logic         clk,
  input  logic         active,
  input  longint       cycle,
  input  logic         b1_ce,
  input  logic         b1_we,
  input  logic [7:0]   b1_addr,
  input  logic [127:0] b1_data,
  input  logic         c0_ce,
  input  logic         c0_we,
  input  logic [7:0]   c0_addr,
  input  logic [127:0] c0_data,
  output longint       writes,
  output longint       mismatches
);

  localparam int SHOWN = 10;

  initial begin
    writes     = 0;
    mismatches = 0;
  end

  // Compare every access at the edge that the macros take it
  always @(posedge clk) begin
    if (active && (b1_ce === 1'b1 || c0_ce === 1'b1)) begin
      if (b1_we === 1'b1 && b1_ce === 1'b1) writes++;
      if ({b1_ce, b1_we, b1_addr} !== {c0_ce, c0_we, c0_addr}
          || (b1_we === 1'b1 && b1_data !== c0_data)) begin
        mismatches++;
        if (mismatches <= SHOWN)
          $display("LOCKSTEP MACRO cycle %0d %s: ce we addr %b %b %h / %b %b %h, data %h / %h", cycle, NAME,
                   b1_ce, b1_we, b1_addr, c0_ce, c0_we, c0_addr, b1_data[127:96], c0_data[127:96]);
      end
    end
  end

endmodule
