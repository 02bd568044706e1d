// Top level of Owerri-SSU, with four ssu_lane partitions under the shared front end and fill path
module ssu_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         noc_clk,
  input  logic         noc_rst_n,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  input  logic         fib_valid,
  output logic         fib_ready,
  input  logic [1:0]   fib_kind,
  input  logic         fib_last,
  input  logic [255:0] fib_data,

  output logic [3:0]   te_valid,
  input  logic [3:0]   te_ready,
  output logic [3:0]   te_last,
  output logic [3:0]   te_err,
  output logic [639:0] te_data,

  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready
);

  logic         core_rst_n;

  logic [255:0] head_data;
  logic         head_last;
  logic         stage_write;
  logic [1:0]   stage_lane;
  logic         stage_context;
  logic [3:0]   stage_full;
  logic         b_send;
  logic [3:0]   b_mask;
  logic         b_context;
  logic [4:0]   b_word;
  logic         next_waiting;
  logic         next_context;
  logic [39:0]  next_base;
  logic [8:0]   next_length;
  logic [15:0]  next_rows;
  logic [3:0]   next_mask;
  logic         next_claim;
  logic         row_open;
  logic         row_taken;
  logic         row_context;

  logic [3:0]   credit_ok;
  logic         read_issue;
  logic [1:0]   read_issue_lane;
  logic         staged_valid;
  logic [1:0]   staged_lane;
  logic         staged_first;
  logic         staged_last;
  logic         staged_context;
  logic [255:0] staged_data;

  logic [3:0]   beat_valid;
  logic         beat_kind;
  logic         beat_first;
  logic         beat_last;
  logic         beat_context;
  logic [4:0]   beat_word;
  logic [255:0] beat_data;
  logic [3:0]   beat_credit;

  logic         req_valid;
  logic         req_ready;
  logic         req_context;
  logic [39:0]  req_base;
  logic [8:0]   req_length;
  logic [3:0]   req_mask;
  logic         done_valid;
  logic         done_context;
  logic         done_error;
  logic [1:0]   ctx_ready;
  logic [1:0]   ctx_error;

  logic [3:0]   lane_fill_valid;
  logic         lane_fill_context;
  logic [7:0]   lane_fill_row;
  logic [127:0] lane_fill_data;

  logic [3:0]   out_valid;
  logic [3:0]   out_last;
  logic [3:0]   out_err;
  logic [3:0]   out_context;
  logic [639:0] out_data;
  logic [3:0]   out_credit;

  // core reset, registered at its pin
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // fiber port to trunk
  ssu_fiber_in u_fiber_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .fib_valid     (fib_valid),
    .fib_ready     (fib_ready),
    .fib_kind      (fib_kind),
    .fib_last      (fib_last),
    .fib_data      (fib_data),
    .head_data     (head_data),
    .head_last     (head_last),
    .stage_write   (stage_write),
    .stage_lane    (stage_lane),
    .stage_context (stage_context),
    .stage_full    (stage_full),
    .b_send        (b_send),
    .b_mask        (b_mask),
    .b_context     (b_context),
    .b_word        (b_word),
    .next_waiting  (next_waiting),
    .next_context  (next_context),
    .next_base     (next_base),
    .next_length   (next_length),
    .next_rows     (next_rows),
    .next_mask     (next_mask),
    .next_claim    (next_claim),
    .row_open      (row_open),
    .row_taken     (row_taken),
    .row_context   (row_context)
  );

  ssu_stage u_stage (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .write           (stage_write),
    .write_lane      (stage_lane),
    .write_last      (head_last),
    .write_context   (stage_context),
    .write_data      (head_data),
    .full            (stage_full),
    .credit_ok       (credit_ok),
    .preempt         (b_send),
    .read_issue      (read_issue),
    .read_issue_lane (read_issue_lane),
    .staged_valid    (staged_valid),
    .staged_lane     (staged_lane),
    .staged_first    (staged_first),
    .staged_last     (staged_last),
    .staged_context  (staged_context),
    .staged_data     (staged_data)
  );

  ssu_trunk u_trunk (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .b_send          (b_send),
    .b_mask          (b_mask),
    .b_context       (b_context),
    .b_word          (b_word),
    .b_last          (head_last),
    .b_data          (head_data),
    .staged_valid    (staged_valid),
    .staged_lane     (staged_lane),
    .staged_first    (staged_first),
    .staged_last     (staged_last),
    .staged_context  (staged_context),
    .staged_data     (staged_data),
    .read_issue      (read_issue),
    .read_issue_lane (read_issue_lane),
    .beat_credit     (beat_credit),
    .credit_ok       (credit_ok),
    .beat_valid      (beat_valid),
    .beat_kind       (beat_kind),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_context    (beat_context),
    .beat_word       (beat_word),
    .beat_data       (beat_data)
  );

  // contexts and fills
  ssu_ctx u_ctx (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .next_waiting     (next_waiting),
    .next_context     (next_context),
    .next_base        (next_base),
    .next_length      (next_length),
    .next_rows        (next_rows),
    .next_mask        (next_mask),
    .next_claim       (next_claim),
    .row_open         (row_open),
    .row_lane         (stage_lane),
    .row_taken        (row_taken),
    .row_context      (row_context),
    .lane_row_done    (out_valid & out_last),
    .lane_row_context (out_context),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_context      (req_context),
    .req_base         (req_base),
    .req_length       (req_length),
    .req_mask         (req_mask),
    .done_valid       (done_valid),
    .done_context     (done_context),
    .done_error       (done_error),
    .ctx_ready        (ctx_ready),
    .ctx_error        (ctx_error)
  );

  // fill path links
  logic         fill_req;
  logic         fill_ack;
  logic [34:0]  fill_address;
  logic [7:0]   fill_beats;
  logic         fill_core_reset;
  logic         fill_core_hold;
  logic         fill_noc_hold;
  logic         fill_write;
  logic [255:0] fill_write_data;
  logic         fill_write_error;
  logic         fill_write_last;
  logic         fill_write_clear;
  logic         fill_write_room;
  logic         fill_write_room_two;
  logic         fill_write_cleared;
  logic         fill_read_valid;
  logic [255:0] fill_read_data;
  logic         fill_read_error;
  logic         fill_read_last;
  logic         fill_read_cleared;
  logic         fill_read_pop;
  logic         fill_read_clear;

  // fill path
  ssu_fill u_fill (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_context       (req_context),
    .req_base          (req_base),
    .req_length        (req_length),
    .req_mask          (req_mask),
    .done_valid        (done_valid),
    .done_context      (done_context),
    .done_error        (done_error),
    .lane_fill_valid   (lane_fill_valid),
    .lane_fill_context (lane_fill_context),
    .lane_fill_row     (lane_fill_row),
    .lane_fill_data    (lane_fill_data),
    .fill_req          (fill_req),
    .fill_ack          (fill_ack),
    .fill_address      (fill_address),
    .fill_beats        (fill_beats),
    .core_reset        (fill_core_reset),
    .core_hold         (fill_core_hold),
    .noc_hold          (fill_noc_hold),
    .fifo_valid        (fill_read_valid),
    .fifo_data         (fill_read_data),
    .fifo_error        (fill_read_error),
    .fifo_last         (fill_read_last),
    .fifo_cleared      (fill_read_cleared),
    .fifo_pop          (fill_read_pop),
    .fifo_clear        (fill_read_clear)
  );

  ssu_fill_cdc u_fill_cdc (
    .scan_en        (scan_en),
    .noc_clk        (noc_clk),
    .write_enable   (fill_write),
    .write_data     (fill_write_data),
    .write_error    (fill_write_error),
    .write_last     (fill_write_last),
    .write_clear    (fill_write_clear),
    .write_room     (fill_write_room),
    .write_room_two (fill_write_room_two),
    .write_cleared  (fill_write_cleared),
    .clk            (clk),
    .read_pop       (fill_read_pop),
    .read_clear     (fill_read_clear),
    .read_valid     (fill_read_valid),
    .read_data      (fill_read_data),
    .read_error     (fill_read_error),
    .read_last      (fill_read_last),
    .read_cleared   (fill_read_cleared)
  );

  ssu_axi_rd u_axi_rd (
    .noc_clk       (noc_clk),
    .noc_rst_n     (noc_rst_n),
    .scan_en       (scan_en),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .fill_req      (fill_req),
    .fill_ack      (fill_ack),
    .fill_address  (fill_address),
    .fill_beats    (fill_beats),
    .core_reset    (fill_core_reset),
    .core_hold     (fill_core_hold),
    .noc_hold      (fill_noc_hold),
    .fifo_write    (fill_write),
    .fifo_data     (fill_write_data),
    .fifo_error    (fill_write_error),
    .fifo_last     (fill_write_last),
    .fifo_clear    (fill_write_clear),
    .fifo_room     (fill_write_room),
    .fifo_room_two (fill_write_room_two),
    .fifo_cleared  (fill_write_cleared)
  );

  // lanes
  ssu_lane u_lane0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .beat_valid   (beat_valid[0]),
    .beat_kind    (beat_kind),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .beat_context (beat_context),
    .beat_word    (beat_word),
    .beat_data    (beat_data),
    .beat_credit  (beat_credit[0]),
    .fill_valid   (lane_fill_valid[0]),
    .fill_context (lane_fill_context),
    .fill_row     (lane_fill_row),
    .fill_data    (lane_fill_data),
    .ctx_ready    (ctx_ready),
    .ctx_error    (ctx_error),
    .out_valid    (out_valid[0]),
    .out_last     (out_last[0]),
    .out_err      (out_err[0]),
    .out_context  (out_context[0]),
    .out_data     (out_data[159:0]),
    .out_credit   (out_credit[0])
  );

  ssu_lane u_lane1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .beat_valid   (beat_valid[1]),
    .beat_kind    (beat_kind),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .beat_context (beat_context),
    .beat_word    (beat_word),
    .beat_data    (beat_data),
    .beat_credit  (beat_credit[1]),
    .fill_valid   (lane_fill_valid[1]),
    .fill_context (lane_fill_context),
    .fill_row     (lane_fill_row),
    .fill_data    (lane_fill_data),
    .ctx_ready    (ctx_ready),
    .ctx_error    (ctx_error),
    .out_valid    (out_valid[1]),
    .out_last     (out_last[1]),
    .out_err      (out_err[1]),
    .out_context  (out_context[1]),
    .out_data     (out_data[319:160]),
    .out_credit   (out_credit[1])
  );

  ssu_lane u_lane2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .beat_valid   (beat_valid[2]),
    .beat_kind    (beat_kind),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .beat_context (beat_context),
    .beat_word    (beat_word),
    .beat_data    (beat_data),
    .beat_credit  (beat_credit[2]),
    .fill_valid   (lane_fill_valid[2]),
    .fill_context (lane_fill_context),
    .fill_row     (lane_fill_row),
    .fill_data    (lane_fill_data),
    .ctx_ready    (ctx_ready),
    .ctx_error    (ctx_error),
    .out_valid    (out_valid[2]),
    .out_last     (out_last[2]),
    .out_err      (out_err[2]),
    .out_context  (out_context[2]),
    .out_data     (out_data[479:320]),
    .out_credit   (out_credit[2])
  );

  ssu_lane u_lane3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .beat_valid   (beat_valid[3]),
    .beat_kind    (beat_kind),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .beat_context (beat_context),
    .beat_word    (beat_word),
    .beat_data    (beat_data),
    .beat_credit  (beat_credit[3]),
    .fill_valid   (lane_fill_valid[3]),
    .fill_context (lane_fill_context),
    .fill_row     (lane_fill_row),
    .fill_data    (lane_fill_data),
    .ctx_ready    (ctx_ready),
    .ctx_error    (ctx_error),
    .out_valid    (out_valid[3]),
    .out_last     (out_last[3]),
    .out_err      (out_err[3]),
    .out_context  (out_context[3]),
    .out_data     (out_data[639:480]),
    .out_credit   (out_credit[3])
  );

  // scan chains of the top are stitched after placement
  assign scan_out[19:16] = 4'd0;

  // tensor-engine port
  ssu_te_out u_te_out (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .te_ready   (te_ready),
    .te_valid   (te_valid),
    .te_last    (te_last),
    .te_err     (te_err),
    .te_data    (te_data),
    .row_valid  (out_valid),
    .row_last   (out_last),
    .row_err    (out_err),
    .row_data   (out_data),
    .row_credit (out_credit)
  );

endmodule
