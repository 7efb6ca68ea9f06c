module clocks_env #(
  parameter int RATIO = 2
) (
  input logic clk,
  input logic mgmt_clk,
  input logic rst_n,
  input logic mgmt_rst_n,
  input logic test_mode,
  input logic scan_en
);

  logic       clk_q = 1'b0;
  logic       mgmt_q = 1'b0;
  logic       rst_q = 1'b0;
  logic       mgmt_rst_q = 1'b0;
  logic       test_q = 1'b0;
  logic       started = 1'b0;
  logic [3:0] core_since = 4'd0;
  logic [5:0] rst_core = 6'd0;
  logic [2:0] rst_mgmt = 3'd0;
  logic [3:0] mrst_core = 4'd0;
  logic [2:0] mrst_mgmt = 3'd0;

  wire core_rise = clk & ~clk_q;
  wire mgmt_rise = mgmt_clk & ~mgmt_q;

  // edges and reset lengths, counted on the formal global clock
  always @($global_clock) begin
    clk_q <= clk;
    mgmt_q <= mgmt_clk;
    rst_q <= rst_n;
    mgmt_rst_q <= mgmt_rst_n;
    test_q <= test_mode;
    started <= 1'b1;
    if (mgmt_rise)
      core_since <= 4'd0;
    else if (core_rise && core_since != 4'd15)
      core_since <= core_since + 4'd1;
    if (rst_n)
      rst_core <= 6'd0;
    else if (core_rise && rst_core != 6'd63)
      rst_core <= rst_core + 6'd1;
    if (rst_n)
      rst_mgmt <= 3'd0;
    else if (mgmt_rise && rst_mgmt != 3'd7)
      rst_mgmt <= rst_mgmt + 3'd1;
    if (mgmt_rst_n)
      mrst_core <= 4'd0;
    else if (core_rise && mrst_core != 4'd15)
      mrst_core <= mrst_core + 4'd1;
    if (mgmt_rst_n)
      mrst_mgmt <= 3'd0;
    else if (mgmt_rise && mrst_mgmt != 3'd7)
      mrst_mgmt <= mrst_mgmt + 3'd1;
  end

  always @* begin
    // at least RATIO core edges between management edges, never on the same step
`ifdef INPHASE
    // both clocks in phase, as the tester gives them
    assume (mgmt_clk == clk);
`else
    assume (!(core_rise && mgmt_rise));
    if (mgmt_rise)
      assume (core_since >= RATIO);
`endif
    // resets released after their minimum length, 24 core and 4 management edges for rst_n
    // and 8 and 4 for mgmt_rst_n
    if (rst_n && !rst_q)
      assume (rst_core >= 24 && rst_mgmt >= 4);
    if (mgmt_rst_n && !mgmt_rst_q)
      assume (mrst_core >= 8 && mrst_mgmt >= 4);
    // static test pins
    assume (!scan_en);
    if (started)
      assume (test_mode == test_q);
  end

endmodule
