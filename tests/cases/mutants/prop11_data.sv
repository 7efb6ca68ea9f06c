module prop11_data (
  input logic        clk,
  input logic        rst,
  input logic        dr_hold,
  input logic        read_mutant,
  input logic        read_own,
  input logic        dr_write,
  input logic [8:0]  dr_addr,
  input logic [31:0] dr_wdata,
  input logic [63:0] ram_rdata
);

  logic [31:0] rdata_a, rdata_b;
  logic        hold_q_a, hold_q_b, write_q_a, write_q_b;
  logic [8:0]  addr_q_a, addr_q_b;
  logic [63:0] ram_wdata_a, ram_wdata_b;
  logic        read_q_a, read_q_b, pending_a, pending_b;

  lane_port u_lane3_a (
    .clk(clk), .rst(rst), .dr_hold(dr_hold), .dr_read(read_mutant & read_own), .dr_write(dr_write),
    .dr_addr(dr_addr), .dr_wdata(dr_wdata), .ram_rdata(ram_rdata), .dr_rdata(rdata_a),
    .hold_q(hold_q_a), .write_q(write_q_a), .addr_q(addr_q_a), .ram_wdata(ram_wdata_a),
    .read_q(read_q_a), .dr_pending(pending_a)
  );

  lane_port u_lane3_b (
    .clk(clk), .rst(rst), .dr_hold(dr_hold), .dr_read(read_mutant), .dr_write(dr_write),
    .dr_addr(dr_addr), .dr_wdata(dr_wdata), .ram_rdata(ram_rdata), .dr_rdata(rdata_b),
    .hold_q(hold_q_b), .write_q(write_q_b), .addr_q(addr_q_b), .ram_wdata(ram_wdata_b),
    .read_q(read_q_b), .dr_pending(pending_b)
  );

  logic half_own = 1'b1;
  logic word_own = 1'b1;

  always_ff @(posedge clk) begin
    if (read_q_b)
      half_own <= read_q_a;
    if (pending_b)
      word_own <= pending_a;
  end

  always @* begin
    assert (hold_q_a == hold_q_b && write_q_a == write_q_b && addr_q_a == addr_q_b);
    if (half_own && word_own)
      assert (rdata_a == rdata_b);
    if (word_own)
      assert (ram_wdata_a == ram_wdata_b);
  end

endmodule
