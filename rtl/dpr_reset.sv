module dpr_reset (
  input  logic       clk,
  input  logic       mgmt_clk,
  input  logic       rst_n,
  input  logic       mgmt_rst_n,
  input  logic       test_mode,
  input  logic [3:0] lane_reset,
  output logic       core_rst_n,
  output logic       mgmt_reset_n,
  output logic       core_active_mgmt,
  output logic       mgmt_active_core,
  output logic [3:0] lane_rst
);

  logic [1:0] core_stage;
  logic [1:0] mgmt_stage;
  logic [3:0] lane_stage;
  logic [1:0] core_cross;
  logic [1:0] mgmt_cross;

  // core reset synchronizer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_stage <= 2'b00;
    end else begin
      core_stage <= {core_stage[0], 1'b1};
    end
  end

  // management reset synchronizer
  always_ff @(posedge mgmt_clk or negedge mgmt_rst_n) begin
    if (!mgmt_rst_n) begin
      mgmt_stage <= 2'b00;
    end else begin
      mgmt_stage <= {mgmt_stage[0], 1'b1};
    end
  end

  // in test modes the pins drive the resets directly
  assign core_rst_n = test_mode ? rst_n : core_stage[1];
  assign mgmt_reset_n = test_mode ? mgmt_rst_n : mgmt_stage[1];

  // cross resets for the register port handshake: each half of the port is cleared at once by the
  // other half's reset, so that it takes no request while that half is in reset, and released through
  // two flops of its own clock
  always_ff @(posedge mgmt_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_cross <= 2'b00;
    end else begin
      core_cross <= {core_cross[0], 1'b1};
    end
  end

  always_ff @(posedge clk or negedge mgmt_reset_n) begin
    if (!mgmt_reset_n) begin
      mgmt_cross <= 2'b00;
    end else begin
      mgmt_cross <= {mgmt_cross[0], 1'b1};
    end
  end

  assign core_active_mgmt = core_cross[1];
  assign mgmt_active_core = mgmt_cross[1];

  // lane resets, two stages, the second near the lane
  always_ff @(posedge clk) begin
    lane_stage <= lane_reset | {4{~core_rst_n}};
    lane_rst <= lane_stage;
  end

endmodule
