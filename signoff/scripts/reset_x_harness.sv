// Four-state reset harness

`timescale 1ns/1ps

module reset_x_harness;

  localparam real CORE_PERIOD_NS = 0.943;
  localparam int  RESET_CYCLES = 8;
  localparam int  CHECK_CYCLES = 400;

  logic          core_clk = 1'b0;
  logic          axi_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          axi_rst_n = 1'b0;
  logic          arb_valid = 1'b0;
  logic          arb_last = 1'b0;
  logic [1023:0] arb_data = '0;
  logic          phy_tx_almost_full = 1'b0;
  logic          phy_rx_valid = 1'b0;
  logic [1:0]    phy_rx_type = '0;
  logic [9:0]    phy_rx_seq = '0;
  logic          s_axi_awvalid = 1'b0;
  logic [7:0]    s_axi_awaddr = '0;
  logic          s_axi_wvalid = 1'b0;
  logic [31:0]   s_axi_wdata = '0;
  logic [3:0]    s_axi_wstrb = '0;
  logic          s_axi_bready = 1'b0;
  logic          s_axi_arvalid = 1'b0;
  logic [7:0]    s_axi_araddr = '0;
  logic          s_axi_rready = 1'b0;
  logic          scan_en = 1'b0;
  logic          scan_mode = 1'b0;
  logic [31:0]   scan_in = '0;

  wire           arb_ready;
  wire           phy_tx_valid;
  wire           phy_tx_last;
  wire [1023:0]  phy_tx_data;
  wire [9:0]     phy_tx_seq;
  wire           phy_retrain;
  wire           s_axi_awready;
  wire           s_axi_wready;
  wire           s_axi_bvalid;
  wire [1:0]     s_axi_bresp;
  wire           s_axi_arready;
  wire           s_axi_rvalid;
  wire [31:0]    s_axi_rdata;
  wire [1:0]     s_axi_rresp;
  wire [31:0]    scan_out;

  // Never assigned, so a four-state simulator holds it at X
  logic          unknown_probe;

  llrb dut (.*);

  // Run both clocks from one process, axi_clk at half the rate with rising edges aligned
  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(CORE_PERIOD_NS / 2);
      core_clk = 1'b0;
    end
  end

  // Release each reset after its minimum length in cycles of its own clock
  int core_edges = 0;
  int axi_edges = 0;
  bit core_released = 1'b0;
  bit axi_released = 1'b0;
  always @(posedge core_clk) core_edges <= core_edges + 1;
  always @(posedge axi_clk) axi_edges <= axi_edges + 1;
  always @(negedge core_clk) begin
    if (!core_released && core_edges == RESET_CYCLES) begin
      core_rst_n = 1'b1;
      core_released = 1'b1;
      $display("RESET core_rst_n released at %0.3f ns after %0d core_clk cycles", $realtime, core_edges);
    end
    if (!axi_released && axi_edges == RESET_CYCLES) begin
      axi_rst_n = 1'b1;
      axi_released = 1'b1;
      $display("RESET axi_rst_n released at %0.3f ns after %0d axi_clk cycles", $realtime, axi_edges);
    end
  end

  // Sample every control output in the middle of each core cycle after its domain's release
  typedef struct {
    string name;
    bit    core_domain;
    int    first;
    int    count;
  } watch_t;
  watch_t watched [11];
  string  output_names [11] = '{"arb_ready", "phy_tx_valid", "phy_tx_last", "phy_retrain", "s_axi_awready",
                                 "s_axi_wready", "s_axi_bvalid", "s_axi_bresp", "s_axi_arready", "s_axi_rvalid",
                                 "s_axi_rresp"};
  int checked = 0;
  int after_both = 0;

  function automatic logic [1:0] value_of(int index);
    case (index)
      0: return {1'b0, arb_ready};
      1: return {1'b0, phy_tx_valid};
      2: return {1'b0, phy_tx_last};
      3: return {1'b0, phy_retrain};
      4: return {1'b0, s_axi_awready};
      5: return {1'b0, s_axi_wready};
      6: return {1'b0, s_axi_bvalid};
      7: return s_axi_bresp;
      8: return {1'b0, s_axi_arready};
      9: return {1'b0, s_axi_rvalid};
      default: return s_axi_rresp;
    endcase
  endfunction

  initial begin
    for (int index = 0; index < 11; index++) begin
      watched[index].name = output_names[index];
      watched[index].core_domain = index < 4;
      watched[index].first = -1;
      watched[index].count = 0;
    end

    // Refuse a two-state run, which would hide every X
    #0.1;
    if (unknown_probe !== 1'bx) begin
      $display("RESET_X TWO_STATE");
      $finish;
    end

    // Check each output from the first sample after its own domain's reset ends
    wait (core_released);
    while (after_both < CHECK_CYCLES) begin
      @(negedge core_clk);
      #(CORE_PERIOD_NS / 4);
      checked++;
      for (int index = 0; index < 11; index++) begin
        if ((watched[index].core_domain || axi_released) && $isunknown(value_of(index))) begin
          if (watched[index].first < 0) watched[index].first = checked;
          watched[index].count++;
        end
      end
      if (axi_released) after_both++;
      if (checked % 100 == 0) $display("RESET checked %0d cycles", checked);
    end
    for (int index = 0; index < 11; index++)
      $display("RESET_X %s unknown %0d first %0d", watched[index].name, watched[index].count, watched[index].first);
    $display("RESET_X DONE %0d cycles", checked);
    $finish;
  end

endmodule
