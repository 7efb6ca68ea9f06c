module dpr_mbist (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        run,
  output logic        done,
  output logic [15:0] fail,

  output logic        bist_run,
  output logic        bist_enable,
  output logic        bist_write,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_clear,
  input  logic [15:0] bist_fail
);

  typedef enum logic [1:0] {
    S_IDLE,
    S_RUN,
    S_DRAIN,
    S_DONE
  } state_t;

  state_t     state;
  logic       run_sync;
  logic [2:0] element;
  logic       op;
  logic [7:0] addr;
  logic [2:0] drain_count;
  logic       op_write;
  logic       op_data;
  logic       op_last;
  logic       descending;
  logic       element_end;
  logic [2:0] wake;

  dpr_sync #(
    .WIDTH(1)
  ) u_run_sync (
    .clk(clk),
    .d(run),
    .q(run_sync)
  );

  // march c- elements: w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0
  always_comb begin
    case (element)
      3'd0: begin
        op_write = 1'b1;
        op_data = 1'b0;
        op_last = 1'b1;
      end
      3'd1, 3'd3: begin
        op_write = op;
        op_data = op;
        op_last = op;
      end
      3'd2, 3'd4: begin
        op_write = op;
        op_data = ~op;
        op_last = op;
      end
      default: begin
        op_write = 1'b0;
        op_data = 1'b0;
        op_last = 1'b1;
      end
    endcase
  end

  assign descending = (element == 3'd3) || (element == 3'd4);
  assign element_end = descending ? (addr == 8'd0) : (addr == 8'd255);

  // the lanes' collars leave reset three cycles after the core reset, so a test that starts as the core
  // reset ends waits four cycles before its first write
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wake <= 3'd0;
    end else if (wake != 3'd4) begin
      wake <= wake + 3'd1;
    end
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (!core_rst_n || !run_sync) begin
      state <= S_IDLE;
      element <= 3'd0;
      op <= 1'b0;
      addr <= 8'd0;
      drain_count <= 3'd0;
    end else begin
      case (state)
        S_IDLE: begin
          if (wake == 3'd4) begin
            state <= S_RUN;
          end
        end
        S_RUN: begin
          if (!op_last) begin
            op <= 1'b1;
          end else begin
            op <= 1'b0;
            if (!element_end) begin
              addr <= descending ? addr - 8'd1 : addr + 8'd1;
            end else if (element == 3'd5) begin
              state <= S_DRAIN;
            end else begin
              element <= element + 3'd1;
              addr <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
            end
          end
        end
        S_DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'd7) begin
            state <= S_DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // collar bus, registered at the source
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_run <= 1'b0;
      bist_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_clear <= 1'b1;
    end else begin
      bist_run <= (state == S_RUN) || (state == S_DRAIN);
      bist_enable <= state == S_RUN;
      bist_write <= (state == S_RUN) && op_write;
      bist_clear <= state == S_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= addr;
    bist_data <= op_data;
  end

  // results, held once done
  always_ff @(posedge clk) begin
    if (!core_rst_n || state == S_IDLE) begin
      fail <= 16'd0;
      done <= 1'b0;
    end else begin
      if (state != S_DONE) begin
        fail <= bist_fail;
      end
      done <= state == S_DONE;
    end
  end

endmodule
