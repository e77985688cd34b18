// Lockstep bank write parity check

module c0_lockstep_parity #(
  parameter int BANK = 0
) (
  input  logic            clk,
  input  logic            active,
  input  longint          cycle,
  input  logic [7:0]      write,
  input  logic [7:0][7:0] address,
  input  logic [1023:0]   word,
  output longint          writes,
  output longint          errors
);

  localparam int SHOWN = 10;

  logic [7:0] parity;
  logic       same_address;

  initial begin
    writes = 0;
    errors = 0;
  end

  // Even parity of each column, column 7 without the parity bits
  always_comb begin
    for (int column = 0; column < 7; column++) parity[column] = ^word[column*128 +: 128];
    parity[7] = ^word[1015:896];
    same_address = 1'b1;
    for (int column = 1; column < 8; column++) same_address &= address[column] === address[0];
  end

  // Check every bank word at the edge that the macros write it
  always @(posedge clk) begin
    if (active && write !== 8'h00) begin
      writes++;
      if (write !== 8'hFF || !same_address) begin
        errors++;
        if (errors <= SHOWN)
          $display("LOCKSTEP PARITY cycle %0d bank %0d: columns %b write, not all eight at one address", cycle, BANK, write);
      end else if (word[1023:1016] !== parity || word[1015:1010] !== 6'b0) begin
        errors++;
        if (errors <= SHOWN)
          $display("LOCKSTEP PARITY cycle %0d bank %0d address %h: parity bits %b, columns give %b, bits 1015:1010 %b",
                   cycle, BANK, address[0], word[1023:1016], parity, word[1015:1010]);
      end
    end
  end

endmodule
