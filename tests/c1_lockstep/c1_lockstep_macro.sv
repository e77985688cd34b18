// Lockstep macro port comparison

module c1_lockstep_macro #(
  parameter string NAME = "macro"
) (
  input  logic         clk,
  input  logic         active,
  input  longint       cycle,
  input  logic         reference_ce,
  input  logic         reference_we,
  input  logic [7:0]   reference_addr,
  input  logic [127:0] reference_data,
  input  logic         design_ce,
  input  logic         design_we,
  input  logic [7:0]   design_addr,
  input  logic [127:0] design_data,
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
    if (active && (reference_ce === 1'b1 || design_ce === 1'b1)) begin
      if (reference_we === 1'b1 && reference_ce === 1'b1) writes++;
      if ({reference_ce, reference_we, reference_addr} !== {design_ce, design_we, design_addr}
          || (reference_we === 1'b1 && reference_data !== design_data)) begin
        mismatches++;
        if (mismatches <= SHOWN)
          $display("LOCKSTEP MACRO cycle %0d %s: ce we addr %b %b %h / %b %b %h, data %h / %h", cycle, NAME,
                   reference_ce, reference_we, reference_addr, design_ce, design_we, design_addr,
                   reference_data[127:96], design_data[127:96]);
      end
    end
  end

endmodule
