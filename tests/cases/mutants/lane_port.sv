// hand model of a lane's descriptor port, from the pin registers of dpr_lane and the holding word of dpr_walker
module lane_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        dr_hold,
  input  logic        dr_read,
  input  logic        dr_write,
  input  logic [8:0]  dr_addr,
  input  logic [31:0] dr_wdata,
  input  logic [63:0] ram_rdata,
  output logic [31:0] dr_rdata,
  output logic        hold_q,
  output logic        write_q,
  output logic [8:0]  addr_q,
  output logic [63:0] ram_wdata,
  output logic        read_q,
  output logic        dr_pending
);

  logic        reset_q;
  logic [31:0] wdata_q;
  logic        dr_half;
  logic [63:0] dr_word;

  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      hold_q <= 1'b0;
      read_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      hold_q <= dr_hold;
      read_q <= dr_read;
      write_q <= dr_write;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= dr_addr;
    wdata_q <= dr_wdata;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      dr_pending <= 1'b0;
    end else begin
      dr_pending <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      dr_half <= addr_q[0];
    end
    if (dr_pending) begin
      dr_word <= ram_rdata;
    end
  end

  assign dr_rdata = dr_half ? dr_word[63:32] : dr_word[31:0];
  assign ram_wdata = addr_q[0] ? {wdata_q, dr_word[31:0]} : {dr_word[63:32], wdata_q};

endmodule
