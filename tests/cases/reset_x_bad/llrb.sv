// Top with the llrb ports whose retrain request misses the reset

module llrb (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          axi_clk,
  input  logic          axi_rst_n,
  input  logic          arb_valid,
  input  logic          arb_last,
  input  logic [1023:0] arb_data,
  output logic          arb_ready,
  output logic          phy_tx_valid,
  output logic          phy_tx_last,
  output logic [1023:0] phy_tx_data,
  output logic [9:0]    phy_tx_seq,
  input  logic          phy_tx_almost_full,
  input  logic          phy_rx_valid,
  input  logic [1:0]    phy_rx_type,
  input  logic [9:0]    phy_rx_seq,
  output logic          phy_retrain,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [7:0]    s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [7:0]    s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [31:0]   scan_in,
  output logic [31:0]   scan_out
);

  logic core_ready_q;
  logic retrain_q;
  logic axi_ready_q;

  // Core outputs, the retrain request without its reset
  always_ff @(posedge core_clk) begin
    core_ready_q <= core_rst_n;
    retrain_q <= retrain_q | phy_rx_valid;
  end

  // AXI outputs
  always_ff @(posedge axi_clk) begin
    axi_ready_q <= axi_rst_n;
  end

  assign arb_ready = core_ready_q;
  assign phy_tx_valid = 1'b0;
  assign phy_tx_last = 1'b0;
  assign phy_tx_data = '0;
  assign phy_tx_seq = '0;
  assign phy_retrain = retrain_q;
  assign s_axi_awready = axi_ready_q;
  assign s_axi_wready = axi_ready_q;
  assign s_axi_bvalid = 1'b0;
  assign s_axi_bresp = 2'b00;
  assign s_axi_arready = axi_ready_q;
  assign s_axi_rvalid = 1'b0;
  assign s_axi_rdata = '0;
  assign s_axi_rresp = 2'b00;
  assign scan_out = '0;

endmodule
