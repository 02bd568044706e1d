// One lane of the sparse-dense stream unit, placed four times under ssu_top
module ssu_lane #(
  parameter int WINDOW = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // beat bus
  input  logic         beat_valid,
  input  logic         beat_kind,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic         beat_context,
  input  logic [4:0]   beat_word,
  input  logic [255:0] beat_data,
  output logic         beat_credit,

  // fill bus
  input  logic         fill_valid,
  input  logic         fill_context,
  input  logic [7:0]   fill_row,
  input  logic [127:0] fill_data,
  input  logic [1:0]   ctx_ready,
  input  logic [1:0]   ctx_error,

  // gathered rows
  output logic         out_valid,
  output logic         out_last,
  output logic         out_err,
  output logic         out_context,
  output logic [159:0] out_data,
  input  logic         out_credit
);

  // scan chains are stitched after synthesis, so scan_in stays open here
  assign scan_out = 4'd0;

  // input unit
  logic                lane_rst_n;
  logic [2:0]          a_count;
  logic                a_head_valid;
  logic                a_next_valid;
  logic [7:0][15:0]    a_head_coord;
  logic [7:0][15:0]    a_head_value;
  logic [7:0]          a_head_real;
  logic                a_head_first;
  logic                a_head_last;
  logic                a_head_context;
  logic [4:0]          a_head_word;
  logic [7:0][15:0]    a_next_coord;
  logic [7:0][15:0]    a_next_value;
  logic [7:0]          a_next_real;
  logic                a_next_first;
  logic                a_next_last;
  logic                a_next_context;
  logic [4:0]          a_next_word;
  logic                a_third_first;
  logic                a_third_context;
  logic [4:0]          a_third_word;
  logic                a_arrive_valid;
  logic                a_arrive_first;
  logic                a_arrive_context;
  logic [4:0]          a_arrive_word;
  logic [1:0]          a_pop;
  logic                b_write;
  logic [5:0]          b_write_address;
  logic [255:0]        b_write_data;
  logic [1:0][4:0]     b_last_word;
  logic                fill_valid_q;
  logic                fill_context_q;
  logic [7:0]          fill_row_q;
  logic [127:0]        fill_data_q;
  logic [1:0]          ctx_ready_q;
  logic [1:0]          ctx_error_q;
  logic                out_credit_q;

  ssu_lane_in u_in (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_kind        (beat_kind),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .beat_context     (beat_context),
    .beat_word        (beat_word),
    .beat_data        (beat_data),
    .beat_credit      (beat_credit),
    .fill_valid       (fill_valid),
    .fill_context     (fill_context),
    .fill_row         (fill_row),
    .fill_data        (fill_data),
    .ctx_ready        (ctx_ready),
    .ctx_error        (ctx_error),
    .out_credit       (out_credit),
    .lane_rst_n       (lane_rst_n),
    .a_count          (a_count),
    .a_head_valid     (a_head_valid),
    .a_next_valid     (a_next_valid),
    .a_head_coord     (a_head_coord),
    .a_head_value     (a_head_value),
    .a_head_real      (a_head_real),
    .a_head_first     (a_head_first),
    .a_head_last      (a_head_last),
    .a_head_context   (a_head_context),
    .a_head_word      (a_head_word),
    .a_next_coord     (a_next_coord),
    .a_next_value     (a_next_value),
    .a_next_real      (a_next_real),
    .a_next_first     (a_next_first),
    .a_next_last      (a_next_last),
    .a_next_context   (a_next_context),
    .a_next_word      (a_next_word),
    .a_third_first    (a_third_first),
    .a_third_context  (a_third_context),
    .a_third_word     (a_third_word),
    .a_arrive_valid   (a_arrive_valid),
    .a_arrive_first   (a_arrive_first),
    .a_arrive_context (a_arrive_context),
    .a_arrive_word    (a_arrive_word),
    .a_pop            (a_pop),
    .b_write          (b_write),
    .b_write_address  (b_write_address),
    .b_write_data     (b_write_data),
    .b_last_word      (b_last_word),
    .fill_valid_q     (fill_valid_q),
    .fill_context_q   (fill_context_q),
    .fill_row_q       (fill_row_q),
    .fill_data_q      (fill_data_q),
    .ctx_ready_q      (ctx_ready_q),
    .ctx_error_q      (ctx_error_q),
    .out_credit_q     (out_credit_q)
  );

  // B store
  logic                b_read;
  logic [5:0]          b_read_address;
  logic                b_read_granted;
  logic [255:0]        b_read_data;

  ssu_bmem u_bmem (
    .clk           (clk),
    .write         (b_write),
    .write_address (b_write_address),
    .write_data    (b_write_data),
    .read          (b_read),
    .read_address  (b_read_address),
    .read_granted  (b_read_granted),
    .read_data     (b_read_data)
  );

  // intersector
  logic                        room;
  logic                        compare;
  logic                        drain_close;
  logic                        match_valid;
  logic                        match_close;
  logic                        match_context;
  logic [WINDOW-1:0]           match_hit;
  logic [WINDOW-1:0]           match_newest;
  logic [WINDOW-1:0][WINDOW:0] match_rank;
  logic [WINDOW:0]             match_count;
  logic [WINDOW-1:0][7:0]      match_index;
  logic [WINDOW-1:0][15:0]     match_value;
  logic [WINDOW-1:0][15:0]     match_scale;

  ssu_isect #(
    .WINDOW (WINDOW)
  ) u_isect (
    .clk              (clk),
    .rst_n            (lane_rst_n),
    .scan_en          (scan_en),
    .a_count          (a_count),
    .a_head_valid     (a_head_valid),
    .a_next_valid     (a_next_valid),
    .a_head_coord     (a_head_coord),
    .a_head_value     (a_head_value),
    .a_head_real      (a_head_real),
    .a_head_first     (a_head_first),
    .a_head_last      (a_head_last),
    .a_head_context   (a_head_context),
    .a_head_word      (a_head_word),
    .a_next_coord     (a_next_coord),
    .a_next_value     (a_next_value),
    .a_next_real      (a_next_real),
    .a_next_first     (a_next_first),
    .a_next_last      (a_next_last),
    .a_next_context   (a_next_context),
    .a_next_word      (a_next_word),
    .a_third_first    (a_third_first),
    .a_third_context  (a_third_context),
    .a_third_word     (a_third_word),
    .a_arrive_valid   (a_arrive_valid),
    .a_arrive_first   (a_arrive_first),
    .a_arrive_context (a_arrive_context),
    .a_arrive_word    (a_arrive_word),
    .a_pop            (a_pop),
    .b_last_word      (b_last_word),
    .b_read           (b_read),
    .b_read_address   (b_read_address),
    .b_read_granted   (b_read_granted),
    .b_read_data      (b_read_data),
    .room             (room),
    .compare          (compare),
    .drain_close      (drain_close),
    .match_valid      (match_valid),
    .match_close      (match_close),
    .match_context    (match_context),
    .match_hit        (match_hit),
    .match_newest     (match_newest),
    .match_rank       (match_rank),
    .match_count      (match_count),
    .match_index      (match_index),
    .match_value      (match_value),
    .match_scale      (match_scale)
  );

  // match FIFO
  logic                head_pop;
  logic                head_valid;
  logic                head_context;
  logic                head_last;
  logic                head_empty;
  logic [7:0]          head_index;
  logic [15:0]         head_value;
  logic [15:0]         head_scale;

  ssu_compact #(
    .WINDOW (WINDOW)
  ) u_compact (
    .clk           (clk),
    .rst_n         (lane_rst_n),
    .scan_en       (scan_en),
    .compare       (compare),
    .drain_close   (drain_close),
    .match_valid   (match_valid),
    .match_close   (match_close),
    .match_context (match_context),
    .match_hit     (match_hit),
    .match_newest  (match_newest),
    .match_rank    (match_rank),
    .match_count   (match_count),
    .match_index   (match_index),
    .match_value   (match_value),
    .match_scale   (match_scale),
    .room          (room),
    .pop           (head_pop),
    .head_valid    (head_valid),
    .head_context  (head_context),
    .head_last     (head_last),
    .head_empty    (head_empty),
    .head_index    (head_index),
    .head_value    (head_value),
    .head_scale    (head_scale)
  );

  // gather and dense buffers
  logic                dense_read;
  logic                dense_context;
  logic [7:0]          dense_row;
  logic [127:0]        dense_data;

  ssu_gather u_gather (
    .clk           (clk),
    .rst_n         (lane_rst_n),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_context  (head_context),
    .head_last     (head_last),
    .head_empty    (head_empty),
    .head_index    (head_index),
    .head_value    (head_value),
    .head_scale    (head_scale),
    .pop           (head_pop),
    .ctx_ready     (ctx_ready_q),
    .ctx_error     (ctx_error_q),
    .out_credit    (out_credit_q),
    .dense_read    (dense_read),
    .dense_context (dense_context),
    .dense_row     (dense_row),
    .dense_data    (dense_data),
    .out_valid     (out_valid),
    .out_last      (out_last),
    .out_err       (out_err),
    .out_context   (out_context),
    .out_data      (out_data)
  );

  ssu_dense u_dense (
    .clk           (clk),
    .write         (fill_valid_q),
    .write_context (fill_context_q),
    .write_row     (fill_row_q),
    .write_data    (fill_data_q),
    .read          (dense_read),
    .read_context  (dense_context),
    .read_row      (dense_row),
    .read_data     (dense_data)
  );

endmodule
