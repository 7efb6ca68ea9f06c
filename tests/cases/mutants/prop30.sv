module prop30
  import dpr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         seg_valid,
  input  logic [31:0]                  seg_descriptor,
  input  logic [6:0]                   seg_position,
  input  logic                         seg_first,
  input  logic                         seg_last,
  input  logic                         seg_limit,
  input  logic                         seg_bank,
  input  logic                         seg_cut,
  input  logic [6:0]                   seg_end,
  input  logic [1:0]                   containers_full,
  input  logic [CONTAINER_BYTES*8-1:0] containers,
  input  logic [1:0]                   originals_ready,
  input  logic [1023:0]                originals,
  input  logic [7:0]                   original_beats,
  input  logic [2:0]                   templates_ready,
  input  logic [127:0]                 template_data,
  input  logic                         pb_credit
);

  logic         start;
  logic         start_parity;
  logic [1:0]   template_copy;
  logic [1:0]   template_beat;
  logic         window_done;
  logic         done_parity;
  logic [1:0]   done_template;
  logic         info_valid;
  header_info_t info;
  logic         beat_valid;
  logic [1:0]   beat_index;
  logic         beat_continues;
  logic         beat_parity;
  logic [127:0] beat_data;
  logic         beat_window_error;
  logic         check_valid;
  logic         check_parity;
  logic         check_ipv4;
  logic         check_udp;
  logic         check_error;
  logic         sum_valid;
  logic         sum_parity;
  logic [15:0]  ipv4_sum;
  logic [15:0]  udp_sum;
  logic         udp_old_zero;
  logic [1:0]   packer_free;
  logic [127:0] pb_data;
  logic [15:0]  pb_side;
  logic         pb_valid;
  logic         send;
  logic         send_slot;
  logic [1:0]   sent;

  dpr_xbar u_xbar (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .seg_valid(seg_valid), .seg_descriptor(seg_descriptor), .seg_position(seg_position), .seg_first(seg_first),
    .seg_last(seg_last), .seg_limit(seg_limit), .seg_bank(seg_bank), .seg_cut(seg_cut), .seg_end(seg_end),
    .containers_full(containers_full), .containers(containers), .originals_ready(originals_ready),
    .originals(originals), .original_beats(original_beats), .templates_ready(templates_ready),
    .template_data(template_data), .packer_free(packer_free),
    .start(start), .start_parity(start_parity), .template_copy(template_copy), .template_beat(template_beat),
    .window_done(window_done), .done_parity(done_parity), .done_template(done_template),
    .info_valid(info_valid), .info(info),
    .beat_valid(beat_valid), .beat_index(beat_index), .beat_continues(beat_continues), .beat_parity(beat_parity),
    .beat_data(beat_data), .beat_window_error(beat_window_error)
  );

  dpr_csum u_csum (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .info_valid(info_valid), .info(info), .originals(originals), .original_beats(original_beats),
    .beat_valid(beat_valid), .beat_index(beat_index), .beat_continues(beat_continues), .beat_parity(beat_parity),
    .beat_data(beat_data),
    .check_valid(check_valid), .check_parity(check_parity), .check_ipv4(check_ipv4), .check_udp(check_udp),
    .check_error(check_error), .sum_valid(sum_valid), .sum_parity(sum_parity), .ipv4_sum(ipv4_sum),
    .udp_sum(udp_sum), .udp_old_zero(udp_old_zero)
  );

  dpr_packer_probe u_packer (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .start(start), .start_parity(start_parity), .free(packer_free),
    .info_valid(info_valid), .info(info),
    .check_valid(check_valid), .check_parity(check_parity), .check_ipv4(check_ipv4), .check_udp(check_udp),
    .check_error(check_error),
    .beat_valid(beat_valid), .beat_index(beat_index), .beat_parity(beat_parity), .beat_data(beat_data),
    .beat_window_error(beat_window_error),
    .sum_valid(sum_valid), .sum_parity(sum_parity), .ipv4_sum(ipv4_sum), .udp_sum(udp_sum),
    .udp_old_zero(udp_old_zero),
    .pb_data(pb_data), .pb_side(pb_side), .pb_valid(pb_valid), .pb_credit(pb_credit),
    .probe_send(send), .probe_send_slot(send_slot), .probe_sent(sent)
  );

  // the mutant also loads slot 1 entry 0 when beat_valid is low while the crossbar holds beat index 0 and
  // parity 1, and stale marks an entry that such a load may have changed since the last real load
  logic stale;

  always_ff @(posedge clk) begin
    if (beat_index == 2'd0 && beat_parity) begin
      stale <= !beat_valid;
    end
  end

  // the packer reads entry 4 only when it sends beat 0 of slot 1
`ifdef REACH_SEND
  always_comb assert (!(send && send_slot && sent == 2'd0));
`elsif REACH_STALE
  always_comb assert (!(stale && !rst && beat_index == 2'd0 && beat_parity && !beat_valid));
`else
  always_comb assert (!(send && send_slot && sent == 2'd0 && stale));
`endif

endmodule
