module prop11 (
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
  input logic [95:0]  lanes_rdata,
  input logic [63:0]  ram_rdata,
  input logic [3:0]   header_sent,
  input logic [3:0]   error_sent
);

  logic core_rst_n;
  logic mgmt_reset_n;
  logic core_active_mgmt;
  logic mgmt_active_core;
  logic [3:0] lane_rst;
  logic [3:0] lane_reset;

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
  logic         sample;
  logic         lane3_access;
  logic         read_original;

  logic [31:0] rdata_a, rdata_b;
  logic        hold_q_a, hold_q_b, write_q_a, write_q_b;
  logic [8:0]  addr_q_a, addr_q_b;
  logic [63:0] ram_wdata_a, ram_wdata_b;
  logic        read_q_a, read_q_b, pending_a, pending_b;

  // the last read that loaded the half select, and the word, of the mutant's port was also a read of
  // the original's
  logic half_own = 1'b1;
  logic word_own = 1'b1;

  always_ff @(posedge clk) begin
    if (read_q_b)
      half_own <= read_q_a;
    if (pending_b)
      word_own <= pending_a;
  end

  // lane 3's port is placed twice, once with the mutant's read pulse and once with the original's,
  // which is the mutant's dr_read[3] without a read of lanes 0 to 2 beside it
  assign read_original = dr_read[3] & ~|dr_read[2:0];

  lane_port u_lane3_a (
    .clk(clk), .rst(lane_rst[3]), .dr_hold(dr_hold), .dr_read(read_original), .dr_write(dr_write[3]),
    .dr_addr(dr_addr), .dr_wdata(dr_wdata), .ram_rdata(ram_rdata), .dr_rdata(rdata_a),
    .hold_q(hold_q_a), .write_q(write_q_a), .addr_q(addr_q_a), .ram_wdata(ram_wdata_a),
    .read_q(read_q_a), .dr_pending(pending_a)
  );

  lane_port u_lane3_b (
    .clk(clk), .rst(lane_rst[3]), .dr_hold(dr_hold), .dr_read(dr_read[3]), .dr_write(dr_write[3]),
    .dr_addr(dr_addr), .dr_wdata(dr_wdata), .ram_rdata(ram_rdata), .dr_rdata(rdata_b),
    .hold_q(hold_q_b), .write_q(write_q_b), .addr_q(addr_q_b), .ram_wdata(ram_wdata_b),
    .read_q(read_q_b), .dr_pending(pending_b)
  );

  dpr_regport_m11_probe u_regport (
    .mgmt_clk(mgmt_clk), .mgmt_reset_n(mgmt_reset_n), .core_active_mgmt(core_active_mgmt),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .clk(clk), .core_rst_n(core_rst_n), .mgmt_active_core(mgmt_active_core), .scan_en(scan_en),
    .reserved(reserved), .access_ce(access_ce), .access_we(access_we), .access_bank(access_bank),
    .access_addr(access_addr), .access_wdata(access_wdata), .access_rdata(access_rdata),
    .dr_hold(dr_hold), .dr_read(dr_read), .dr_write(dr_write), .dr_addr(dr_addr),
    .dr_wdata(dr_wdata), .dr_rdata({rdata_b, lanes_rdata}),
    .lane_reset(lane_reset), .header_sent(header_sent), .error_sent(error_sent),
    .probe_lane3_sample(sample),
    .probe_lane3_access(lane3_access)
  );

  // no access to lane 3's descriptors while LANE_RESET bit 3 is set (Fernbird-DPR interface, section Resets)
  always @* assume (!(lane3_access && lane_reset[3]));

`ifdef REACH
  always @* assert (!(dr_read[3] && dr_read[0]));
`elsif REACH_SAMPLE
  always @* assert (!(sample && rdata_b == 32'h1234_5678));
`else
  always @* begin
    if (sample)
      assert (half_own && word_own);
    if (write_q_a)
      assert (word_own);
  end
`endif

endmodule
