// Lockstep write bus stillness

module c1_lockstep_bus #(
  parameter string NAME = "design"
) (
  input  logic          clk,
  input  logic          active,
  input  longint        cycle,
  input  logic          reset,
  input  logic          push_data_beat,
  input  logic          cut_beat,
  input  logic          wait_beat,
  input  logic [1023:0] bus,
  input  logic          window,
  output longint        moves,
  output longint        wait_moves,
  output longint        after_push,
  output longint        cut_moves,
  output longint        reset_moves,
  output longint        window_cycles,
  output longint        window_moves,
  output longint        window_episodes,
  output longint        moved_episodes
);

  localparam int SHOWN = 10;

  // The parity bits and the sequence number field load at the edge that
  // ends a data beat's push, so they may move in the cycle after it.
  localparam logic [1023:0] AFTER_PUSH = {8'hFF, 6'b0, 10'h3FF, 1000'b0};

  logic [1023:0] last_bus;
  logic          last_reset;
  logic          last_push;
  bit            primed;
  bit            in_window;
  longint        episode_cycles;
  longint        episode_moves;

  initial begin
    primed          = 1'b0;
    in_window       = 1'b0;
    moves           = 0;
    wait_moves      = 0;
    after_push      = 0;
    cut_moves       = 0;
    reset_moves     = 0;
    window_cycles   = 0;
    window_moves    = 0;
    window_episodes = 0;
    moved_episodes  = 0;
    episode_cycles  = 0;
    episode_moves   = 0;
  end

  function automatic string fields(logic [1023:0] present, logic [1023:0] previous);
    string text;
    text = "";
    if (present[1023:1016] !== previous[1023:1016]) text = {text, " parity"};
    if (present[1015:1010] !== previous[1015:1010]) text = {text, " zero bits"};
    if (present[1009:1000] !== previous[1009:1000])
      text = {text, $sformatf(" sequence %h to %h", previous[1009:1000], present[1009:1000])};
    if (present[999:976] !== previous[999:976]) text = {text, " bits 999:976"};
    if (present[975:0] !== previous[975:0]) text = {text, " bits 975:0"};
    return text;
  endfunction

  // Judge each cycle against the one before it. A cycle with a data beat
  // pushed and a cycle after a reset cycle may move the bus freely. So may
  // the first reset cycle, in which the payload register holds the beat of
  // the last handshake, which the port reset discards.
  always @(posedge clk) begin
    bit moved;
    moved = 1'b0;
    if (!active) begin
      primed = 1'b0;
    end else begin
      if (primed && last_reset === 1'b0 && push_data_beat !== 1'b1 && bus !== last_bus) begin
        if (last_push === 1'b1 && (bus & ~AFTER_PUSH) === (last_bus & ~AFTER_PUSH)) begin
          after_push++;
        end else if (cut_beat === 1'b1) begin
          cut_moves++;
        end else if (reset === 1'b1) begin
          reset_moves++;
        end else if (wait_beat === 1'b1) begin
          moved = 1'b1;
          wait_moves++;
          if (wait_moves <= SHOWN)
            $display("LOCKSTEP BUS cycle %0d %s: write bus moved as a data beat that must wait was taken:%s", cycle,
                     NAME, fields(bus, last_bus));
        end else begin
          moved = 1'b1;
          moves++;
          if (moves <= SHOWN)
            $display("LOCKSTEP BUS cycle %0d %s: write bus moved with no data beat pushed:%s", cycle, NAME,
                     fields(bus, last_bus));
        end
      end

      // Count a directed window from the cycle after its last data push
      if (window) begin
        if (push_data_beat === 1'b1) begin
          episode_cycles = 0;
          episode_moves  = 0;
        end else if (last_reset === 1'b0) begin
          episode_cycles++;
          if (moved) episode_moves++;
        end
        in_window = 1'b1;
      end else if (in_window) begin
        window_episodes++;
        window_cycles += episode_cycles;
        window_moves  += episode_moves;
        if (episode_moves > 0) moved_episodes++;
        in_window      = 1'b0;
        episode_cycles = 0;
        episode_moves  = 0;
      end
      primed = 1'b1;
    end
    last_bus   = bus;
    last_reset = reset;
    last_push  = push_data_beat;
  end

endmodule
