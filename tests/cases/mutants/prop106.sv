module prop106 (
  input logic         clk,
  input logic         mgmt_clk,
  input logic         rst_n,
  input logic         mgmt_rst_n,
  input logic         test_mode,
  input logic         scan_en,
  input logic         reg_req,
  input logic         reg_we,
  input logic [13:0]  reg_addr,
  input logic [31:0]  reg_wdata,
  input logic [127:0] access_rdata,
  input logic [127:0] dr_rdata,
  input logic [3:0]   header_sent,
  input logic [3:0]   error_sent
);

  logic core_rst_n;
  logic mgmt_reset_n;
  logic core_active_mgmt;
  logic mgmt_active_core;
  logic [3:0] lane_rst;
  logic [3:0] lane_reset;

  clocks_env #(.RATIO(`RATIO)) u_env (.clk(clk), .mgmt_clk(mgmt_clk), .rst_n(rst_n), .mgmt_rst_n(mgmt_rst_n), .test_mode(test_mode), .scan_en(scan_en));

  dpr_reset u_reset (
    .clk(clk), .mgmt_clk(mgmt_clk), .rst_n(rst_n), .mgmt_rst_n(mgmt_rst_n), .test_mode(test_mode),
    .lane_reset(lane_reset), .core_rst_n(core_rst_n), .mgmt_reset_n(mgmt_reset_n),
    .core_active_mgmt(core_active_mgmt), .mgmt_active_core(mgmt_active_core), .lane_rst(lane_rst)
  );

  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reserved;
  logic         access_ce;
  logic         access_we;
  logic [1:0]   access_bank;
  logic [7:0]   access_addr;
  logic [127:0] access_wdata;
  logic         dr_hold;
  logic [3:0]   dr_read;
  logic [3:0]   dr_write;
  logic [8:0]   dr_addr;
  logic [31:0]  dr_wdata;
  logic [2:0]   c_state;
  logic         c_we;
  logic         m_we;

  dpr_regport_probe u_regport (
    .mgmt_clk(mgmt_clk), .mgmt_reset_n(mgmt_reset_n), .core_active_mgmt(core_active_mgmt),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .clk(clk), .core_rst_n(core_rst_n), .mgmt_active_core(mgmt_active_core), .scan_en(scan_en),
    .reserved(reserved), .access_ce(access_ce), .access_we(access_we), .access_bank(access_bank),
    .access_addr(access_addr), .access_wdata(access_wdata), .access_rdata(access_rdata),
    .dr_hold(dr_hold), .dr_read(dr_read), .dr_write(dr_write), .dr_addr(dr_addr),
    .dr_wdata(dr_wdata), .dr_rdata(dr_rdata),
    .lane_reset(lane_reset), .header_sent(header_sent), .error_sent(error_sent),
    .probe_c_state(c_state), .probe_c_we(c_we), .probe_m_we(m_we)
  );

  // the mutant loads c_we from m_we at every core edge, as this register does beside the original
  logic shadow;

  always_ff @(posedge clk) begin
    shadow <= m_we;
  end

  // c_we is read only in C_DECODE (1) and C_COLLECT (3) while scan_en is low
`ifdef REACH
  always @* assert (!(c_state == 3'd3 && c_we));
`else
  always @* begin
    if (c_state == 3'd1 || c_state == 3'd3)
      assert (c_we == shadow);
  end
`endif

endmodule
