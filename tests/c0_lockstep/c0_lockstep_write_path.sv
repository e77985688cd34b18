// Lockstep C0 write path invariants

module c0_lockstep_write_path #(
  parameter int WORDS  = 6,
  parameter int COPIES = 32
) (
  input  logic                         clk,
  input  logic                         active,
  input  longint                       cycle,
  input  logic                         reset,
  input  logic                         push_data_beat,
  input  logic [3:0]                   count,
  input  logic [2:0]                   pop_pointer,
  input  logic [WORDS-1:0]             word_load,
  input  logic [WORDS-1:0]             parity_load,
  input  logic                         write,
  input  logic                         macro_write,
  input  logic [COPIES-1:0][WORDS-1:0] take,
  input  logic [1023:0]                bus,
  input  logic [255:0]                 macro_data,
  input  logic                         still_window,
  output longint                       full_pushes,
  output longint                       overwrites,
  output longint                       empty_takes,
  output longint                       late_parity,
  output longint                       take_errors,
  output longint                       stray_loads,
  output longint                       straight_beats,
  output longint                       entry_beats,
  output longint                       still_cycles,
  output longint                       still_moves
);

  localparam int SHOWN = 10;

  logic [WORDS-1:0] pending;
  logic [WORDS-1:0] taken;
  logic [1023:0]    last_bus;
  logic [255:0]     last_macro_data;
  int               shown;

  initial begin
    pending         = '0;
    taken           = '0;
    shown           = 0;
    full_pushes     = 0;
    overwrites      = 0;
    empty_takes     = 0;
    late_parity     = 0;
    take_errors     = 0;
    stray_loads     = 0;
    straight_beats  = 0;
    entry_beats     = 0;
    still_cycles    = 0;
    still_moves     = 0;
  end

  function automatic void report(string text);
    shown++;
    if (shown <= SHOWN) $display("LOCKSTEP INVARIANT cycle %0d: %s", cycle, text);
  endfunction

  // Follow each write word from its load to its macro write. A word that
  // loads in the cycle that the macros write it gives them its old value,
  // so that load is no overwrite.
  always @(posedge clk) begin
    logic [WORDS-1:0] written;
    if (!active || reset === 1'b1) begin
      pending = '0;
      taken   = '0;
    end else begin
      written = macro_write === 1'b1 ? taken : '0;

      // Check the push
      if (push_data_beat === 1'b1 && count >= 4'(WORDS)) begin
        full_pushes++;
        report($sformatf("data beat pushed with all %0d positions held", WORDS));
      end
      if ((word_load & pending & ~written) != '0) begin
        overwrites++;
        report($sformatf("word %b loaded before the macros wrote it", word_load));
      end

      // Count beats that go straight to their write word
      if (push_data_beat === 1'b1) begin
        if ($countones(word_load) == 1) straight_beats++;
        else begin
          entry_beats++;
          report($sformatf("data beat pushed with word loads %b", word_load));
        end
      end else if (word_load != '0) begin
        stray_loads++;
        report($sformatf("word %b loaded with no data beat pushed", word_load));
      end

      // Check the take of a macro write
      if (macro_write === 1'b1) begin
        if ((taken & pending) != taken || $countones(taken) != 1) begin
          empty_takes++;
          report($sformatf("macro write of word %b, which holds no beat", taken));
        end
        if ((taken & parity_load) != '0) begin
          late_parity++;
          report($sformatf("parity bits of word %b load at its macro write", taken));
        end
        for (int copy = 0; copy < COPIES; copy++) begin
          if (take[copy] !== taken) begin
            take_errors++;
            report($sformatf("take select copy %0d is %b, not %b", copy, take[copy], taken));
          end
        end
      end

      pending = (pending & ~written) | word_load;
      if (write === 1'b1) taken = WORDS'(1) << pop_pointer;
    end
  end

  // Count write path activity in a NOP-only window
  always @(posedge clk) begin
    if (still_window) begin
      still_cycles++;
      if (bus !== last_bus || macro_data !== last_macro_data || word_load != '0 || parity_load != '0
          || write === 1'b1) begin
        still_moves++;
        report($sformatf("NOP-only window: write bus %s, macro data %s, word load %b, parity load %b, take gate %b",
                         bus !== last_bus ? "moved" : "still", macro_data !== last_macro_data ? "moved" : "still",
                         word_load, parity_load, write));
      end
    end
    last_bus        = bus;
    last_macro_data = macro_data;
  end

endmodule
