// Buffer column pair

module llrb_slice #(
  parameter int SLICE = 0
) (
  input  logic         clk,
  input  logic         logic_reset,
  input  logic         scan_mode,
  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic         beat_replay,
  input  logic         beat_nop,
  input  logic [7:0]   beat_seq,
  input  logic [255:0] write_data,
  input  logic [1:0]   stored_parity,
  output logic [7:0]   read_parity,
  output logic [255:0] read_data,
  output logic         parity_error
);

  // A bank word is 1024 bits across eight columns of 128, and this slice
  // holds columns 2*SLICE and 2*SLICE+1 of both banks. Column 7 (slice 3)
  // also carries the fields that are not flit data:
  //   999:976    word 1 only: beat 0 bits 1023:1000, so each beat bit
  //              stays in the column of its word bit
  //   1009:1000  sequence number
  //   1015:1010  zero
  //   1023:1016  even parity of column k in bit 1016+k, over its 128 bits
  //              (column 7 over bits 1015:896 only)

  localparam int GROUPS = 4;

  logic         access;
  logic         write;
  logic [7:0]   address_q;
  logic [1:0]   enable_q;
  logic         write_q;

  logic         read0_q;
  logic         read1_q;
  logic         new_q;

  logic         data2_q;
  logic         replay2_q;

  logic [255:0] write_word_q;
  logic [255:0] write_delay_q;
  logic [255:0] capture_q;
  logic [255:0] out_q;
  logic [255:0] out_next;
  logic [255:0] source;
  logic [127:0] bank0_data [2];
  logic [127:0] bank1_data [2];
  logic [1:0]   column_error;
  logic         parity_error_q;

  assign access = beat_valid & ~beat_nop;
  assign write  = beat_valid & ~beat_replay & ~beat_nop;

  // Copy the slot decision into the slice's own macro controls
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      enable_q <= 2'b00;
      write_q  <= 1'b0;
    end else begin
      enable_q <= {access & beat_seq[0], access & ~beat_seq[0]};
      write_q  <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      address_q <= {beat_seq[7:1], beat_last};
    end
  end

  // Track the beat through read capture and output merge
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      read0_q   <= 1'b0;
      read1_q   <= 1'b0;
      new_q     <= 1'b0;
      data2_q   <= 1'b0;
      replay2_q <= 1'b0;
    end else begin
      read0_q   <= enable_q[0] & ~write_q;
      read1_q   <= enable_q[1] & ~write_q;
      new_q     <= write_q;
      data2_q   <= read0_q | read1_q | new_q;
      replay2_q <= read0_q | read1_q;
    end
  end

  // Macros, two columns in each bank
  llrb_sram u_bank0_column0 (
    .clk        (clk),
    .ce         (enable_q[0]),
    .we         (write_q),
    .addr       (address_q),
    .write_data (write_word_q[127:0]),
    .read_data  (bank0_data[0])
  );

  llrb_sram u_bank0_column1 (
    .clk        (clk),
    .ce         (enable_q[0]),
    .we         (write_q),
    .addr       (address_q),
    .write_data (write_word_q[255:128]),
    .read_data  (bank0_data[1])
  );

  llrb_sram u_bank1_column0 (
    .clk        (clk),
    .ce         (enable_q[1]),
    .we         (write_q),
    .addr       (address_q),
    .write_data (write_word_q[127:0]),
    .read_data  (bank1_data[0])
  );

  llrb_sram u_bank1_column1 (
    .clk        (clk),
    .ce         (enable_q[1]),
    .we         (write_q),
    .addr       (address_q),
    .write_data (write_word_q[255:128]),
    .read_data  (bank1_data[1])
  );

  // Select the read bank, or the written word for a new flit. The macro
  // output is X while its bank is idle, so the selects gate every input.
  assign source = ({256{read0_q}} & {bank0_data[1], bank0_data[0]})
                | ({256{read1_q}} & {bank1_data[1], bank1_data[0]})
                | ({256{new_q}} & write_delay_q);

  // Merge beat 0 from both words and clear the FEC field of beat 1
  if (SLICE == 3) begin : g_merge
    logic last1_q;
    logic last2_q;

    always_ff @(posedge clk) begin
      last1_q <= address_q[0];
      last2_q <= last1_q;
    end

    assign out_next[255:232] = last2_q ? 24'b0 : source[231:208];
    assign out_next[231:208] = last2_q ? 24'b0 : capture_q[231:208];
    assign out_next[207:0]   = capture_q[207:0];
  end else begin : g_pass
    assign out_next = capture_q;
  end

  // Gated datapath registers, one gate for each 64 bits of each register
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic        write_clk;
    logic        delay_clk;
    logic        capture_clk;
    logic        out_clk;
    logic [63:0] write_bits_q;
    logic [63:0] delay_bits_q;
    logic [63:0] capture_bits_q;
    logic [63:0] out_bits_q;

    llrb_clock_gate u_write_gate (
      .clk       (clk),
      .enable    (write | logic_reset),
      .scan_mode (scan_mode),
      .gated_clk (write_clk)
    );

    llrb_clock_gate u_delay_gate (
      .clk       (clk),
      .enable    (write_q | logic_reset),
      .scan_mode (scan_mode),
      .gated_clk (delay_clk)
    );

    llrb_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (read0_q | read1_q | new_q | logic_reset),
      .scan_mode (scan_mode),
      .gated_clk (capture_clk)
    );

    llrb_clock_gate u_out_gate (
      .clk       (clk),
      .enable    (data2_q | logic_reset),
      .scan_mode (scan_mode),
      .gated_clk (out_clk)
    );

    always_ff @(posedge write_clk) begin
      write_bits_q <= write_data[group*64 +: 64];
    end

    always_ff @(posedge delay_clk) begin
      delay_bits_q <= write_bits_q;
    end

    always_ff @(posedge capture_clk) begin
      capture_bits_q <= source[group*64 +: 64];
    end

    always_ff @(posedge out_clk) begin
      out_bits_q <= out_next[group*64 +: 64];
    end

    assign write_word_q[group*64 +: 64]  = write_bits_q;
    assign write_delay_q[group*64 +: 64] = delay_bits_q;
    assign capture_q[group*64 +: 64]     = capture_bits_q;
    assign out_q[group*64 +: 64]         = out_bits_q;
  end

  // Check each column's parity on replay reads
  if (SLICE == 3) begin : g_parity_top
    assign column_error[0] = ^capture_q[127:0] ^ stored_parity[0];
    assign column_error[1] = ^capture_q[247:128] ^ stored_parity[1];
  end else begin : g_parity
    assign column_error[0] = ^capture_q[127:0] ^ stored_parity[0];
    assign column_error[1] = ^capture_q[255:128] ^ stored_parity[1];
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      parity_error_q <= 1'b0;
    end else begin
      parity_error_q <= replay2_q & |column_error;
    end
  end

  assign read_parity  = capture_q[255:248];
  assign read_data    = out_q;
  assign parity_error = parity_error_q;

endmodule
