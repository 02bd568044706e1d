// Intersector of one lane. It holds a window of WINDOW entries of the current A row and of its B
// fiber, compares every A coordinate with every B coordinate in one cycle, and drops from both
// windows every entry that is not above the smaller of the two window maxima. The windows refill
// from look-ahead views, the A view from the beat FIFO and the B view from the held B word and the
// slot word behind it. The next row's start word is read while the current row still runs, so a
// new row loads in the edge at which the old one closes.
module ssu_isect #(
  parameter int WINDOW = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // beat FIFO, entries 0 to 2 and the beat in the input register
  input  logic [2:0]               a_count,
  input  logic                     a_head_valid,
  input  logic                     a_next_valid,
  input  logic [7:0][15:0]         a_head_coord,
  input  logic [7:0][15:0]         a_head_value,
  input  logic [7:0]               a_head_real,
  input  logic                     a_head_first,
  input  logic                     a_head_last,
  input  logic                     a_head_context,
  input  logic [4:0]               a_head_word,
  input  logic [7:0][15:0]         a_next_coord,
  input  logic [7:0][15:0]         a_next_value,
  input  logic [7:0]               a_next_real,
  input  logic                     a_next_first,
  input  logic                     a_next_last,
  input  logic                     a_next_context,
  input  logic [4:0]               a_next_word,
  input  logic                     a_third_first,
  input  logic                     a_third_context,
  input  logic [4:0]               a_third_word,
  input  logic                     a_arrive_valid,
  input  logic                     a_arrive_first,
  input  logic                     a_arrive_context,
  input  logic [4:0]               a_arrive_word,
  output logic [1:0]               a_pop,

  input  logic [1:0][4:0]          b_last_word,

  // B store read port
  output logic                     b_read,
  output logic [5:0]               b_read_address,
  input  logic                     b_read_granted,
  input  logic [255:0]             b_read_data,

  // match vector
  input  logic                     room,
  output logic                     compare,
  output logic                     drain_close,
  output logic                     match_valid,
  output logic                     match_close,
  output logic                     match_context,
  output logic [WINDOW-1:0]        match_hit,
  output logic [WINDOW-1:0]        match_newest,
  output logic [WINDOW-1:0][WINDOW:0] match_rank,
  output logic [WINDOW:0]          match_count,
  output logic [WINDOW-1:0][7:0]   match_index,
  output logic [WINDOW-1:0][15:0]  match_value,
  output logic [WINDOW-1:0][15:0]  match_scale
);

  localparam int W = WINDOW;
  localparam int CW = $clog2(W + 1);
  localparam logic [15:0] PAD = 16'hFFFF;

  // row state
  logic                 row_active;
  logic                 drain;
  logic                 drain_window;
  logic                 row_context;
  logic [4:0]           row_last_word;
  logic                 a_more;
  logic [2:0]           a_offset;

  // windows with a real flag for every entry
  logic [W-1:0][15:0]   wa_coord;
  logic [W-1:0][15:0]   wa_value;
  logic [W-1:0]         wa_real;
  logic [15:0]          max_a;
  logic [15:0]          max_b;
  logic [W-1:0][15:0]   wb_coord;
  logic [W-1:0][15:0]   wb_scale;
  logic [W-1:0]         wb_real;
  logic [7:0]           wb_base;

  // B look-ahead: the held word, then the slot word, which sits in its own register once read
  logic [7:0][15:0]     x_coord;
  logic [7:0][15:0]     x_scale;
  logic [7:0]           x_real;
  logic [3:0]           x_offset;
  logic [7:0][15:0]     y_coord;
  logic [7:0][15:0]     y_scale;
  logic [7:0]           y_real;
  logic                 y_valid;
  logic                 look_valid;
  logic [5:0]           b_word;
  logic                 slot_pad;

  // start word of the next row, on the read data or held
  logic                 start_valid;
  logic                 start_held;
  logic                 start_context;
  logic [4:0]           start_word;
  logic [7:0][15:0]     held_coord;
  logic [7:0][15:0]     held_scale;
  logic [7:0]           held_real;

  // what the B store returns in this cycle
  logic [7:0][15:0]     rd_coord;
  logic [7:0][15:0]     rd_scale;
  logic [7:0]           rd_real;

  assign rd_coord = b_read_data[127:0];
  assign rd_scale = b_read_data[255:128];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      rd_real[j] = (rd_coord[j] != PAD);
    end
  end

  // A view
  logic                 head_pad;
  logic                 head_absent;
  logic                 next_pad;
  logic                 next_absent;
  logic [15:0][15:0]    a_cat_coord;
  logic [15:0][15:0]    a_cat_value;
  logic [15:0]          a_cat_real;
  logic [7:0]           a_offset_select;
  logic [W-1:0][15:0]   view_a_coord;
  logic [W-1:0][15:0]   view_a_value;
  logic [W-1:0]         view_a_real;

  assign head_pad = ~a_more;
  assign head_absent = a_more & ~a_head_valid;
  assign next_pad = ~a_more | (a_head_valid & a_head_last);
  assign next_absent = ~next_pad & ~a_next_valid;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      a_cat_coord[j] = head_pad ? PAD : a_head_coord[j];
      a_cat_value[j] = a_head_value[j];
      a_cat_real[j] = ~head_pad & ~head_absent & a_head_real[j];
      a_cat_coord[8 + j] = next_pad ? PAD : a_next_coord[j];
      a_cat_value[8 + j] = a_next_value[j];
      a_cat_real[8 + j] = ~next_pad & ~next_absent & a_next_real[j];
    end
  end

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      a_offset_select[o] = (a_offset == o[2:0]);
    end
  end

  always_comb begin
    view_a_coord = '0;
    view_a_value = '0;
    view_a_real = '0;
    for (int i = 0; i < W; i++) begin
      for (int o = 0; o < 8; o++) begin
        view_a_coord[i] = view_a_coord[i] | ({16{a_offset_select[o]}} & a_cat_coord[i + o]);
        view_a_value[i] = view_a_value[i] | ({16{a_offset_select[o]}} & a_cat_value[i + o]);
        view_a_real[i] = view_a_real[i] | (a_offset_select[o] & a_cat_real[i + o]);
      end
    end
  end

  // B view, entries past the fiber's last word read as pads
  logic                 slot_ready;
  logic [7:0][15:0]     slot_coord;
  logic [7:0][15:0]     slot_scale;
  logic [7:0]           slot_real;
  logic [15:0][15:0]    b_cat_coord;
  logic [15:0][15:0]    b_cat_scale;
  logic [15:0]          b_cat_real;
  logic [8:0]           x_offset_select;
  logic [W-1:0][15:0]   view_b_coord;
  logic [W-1:0][15:0]   view_b_scale;
  logic [W-1:0]         view_b_real;

  assign slot_ready = slot_pad | y_valid | look_valid;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      slot_coord[j] = slot_pad ? PAD : (y_valid ? y_coord[j] : rd_coord[j]);
      slot_scale[j] = y_valid ? y_scale[j] : rd_scale[j];
      slot_real[j] = ~slot_pad & (y_valid ? y_real[j] : look_valid & rd_real[j]);
      b_cat_coord[j] = x_coord[j];
      b_cat_scale[j] = x_scale[j];
      b_cat_real[j] = x_real[j];
      b_cat_coord[8 + j] = slot_coord[j];
      b_cat_scale[8 + j] = slot_scale[j];
      b_cat_real[8 + j] = slot_real[j];
    end
  end

  always_comb begin
    for (int o = 0; o < 9; o++) begin
      x_offset_select[o] = (x_offset == o[3:0]);
    end
  end

  always_comb begin
    view_b_coord = '0;
    view_b_scale = '0;
    view_b_real = '0;
    for (int i = 0; i < W; i++) begin
      for (int o = 0; o < 9; o++) begin
        view_b_coord[i] = view_b_coord[i] | ({16{x_offset_select[o]}} & b_cat_coord[i + o]);
        view_b_scale[i] = view_b_scale[i] | ({16{x_offset_select[o]}} & b_cat_scale[i + o]);
        view_b_real[i] = view_b_real[i] | (x_offset_select[o] & b_cat_real[i + o]);
      end
    end
  end

  // real entries of the windows; the window maxima are kept in registers
  logic                 any_a;
  logic                 any_b;

  assign any_a = wa_real[0];
  assign any_b = wb_real[0];

  // Drop masks, thermometers because both windows are sorted. Pads never drop, because a real
  // maximum is always below 0xFFFF.
  logic [W-1:0]         drop_a;
  logic [W-1:0]         drop_b;
  logic [W:0]           drop_a_count;
  logic [W:0]           drop_b_count;
  logic [CW-1:0]        drop_a_number;
  logic [CW-1:0]        drop_b_number;
  logic                 a_le_b;
  logic                 b_le_a;

  assign a_le_b = (max_a <= max_b);
  assign b_le_a = (max_b <= max_a);

  always_comb begin
    for (int i = 0; i < W; i++) begin
      drop_a[i] = any_b & (wa_coord[i] <= max_b);
      drop_b[i] = any_a & (wb_coord[i] <= max_a);
    end
    drop_a_count[0] = ~drop_a[0];
    drop_b_count[0] = ~drop_b[0];
    for (int n = 1; n < W; n++) begin
      drop_a_count[n] = drop_a[n - 1] & ~drop_a[n];
      drop_b_count[n] = drop_b[n - 1] & ~drop_b[n];
    end
    drop_a_count[W] = drop_a[W - 1];
    drop_b_count[W] = drop_b[W - 1];
    drop_a_number = '0;
    drop_b_number = '0;
    for (int n = 1; n <= W; n++) begin
      drop_a_number = drop_a_number | ({CW{drop_a_count[n]}} & n[CW-1:0]);
      drop_b_number = drop_b_number | ({CW{drop_b_count[n]}} & n[CW-1:0]);
    end
  end

  // compare matrix, match selection and the rank of every match
  logic [W-1:0][W-1:0]  equal;
  logic [W-1:0]         hit;
  logic [W-1:0]         newest;
  logic [W-1:0][7:0]    base_plus;
  logic [W-1:0][7:0]    hit_index;
  logic [W-1:0][15:0]   hit_scale;
  logic [W-1:0][W:0]    hit_rank;
  logic [W:0]           hit_count;

  for (genvar j = 0; j < W; j++) begin : g_base
    assign base_plus[j] = wb_base + 8'(j);
  end

  for (genvar i = 0; i < W; i++) begin : g_match
    for (genvar j = 0; j < W; j++) begin : g_pair
      assign equal[i][j] = wa_real[i] & (wa_coord[i] == wb_coord[j]);
    end

    always_comb begin
      hit_index[i] = '0;
      hit_scale[i] = '0;
      for (int j = 0; j < W; j++) begin
        hit_index[i] = hit_index[i] | ({8{equal[i][j]}} & base_plus[j]);
        hit_scale[i] = hit_scale[i] | ({16{equal[i][j]}} & wb_scale[j]);
      end
    end

    assign hit[i] = |equal[i];
  end

  always_comb begin
    newest[W - 1] = hit[W - 1];
    for (int i = W - 2; i >= 0; i--) begin
      newest[i] = hit[i] & ~|(hit >> (i + 1));
    end
  end

  // Rank of every match among the compare's matches, as one-hot counts summed by a parallel
  // prefix, so the compaction needs no adder.
  localparam int LEVELS = $clog2(W);

  function automatic logic [W:0] onehot_add(input logic [W:0] x, input logic [W:0] y);
    logic [W:0] sum;
    sum = '0;
    for (int a = 0; a <= W; a++) begin
      for (int b = 0; a + b <= W; b++) begin
        sum[a + b] = sum[a + b] | (x[a] & y[b]);
      end
    end
    return sum;
  endfunction

  logic [LEVELS:0][W-1:0][W:0] prefix;

  for (genvar i = 0; i < W; i++) begin : g_prefix_start
    assign prefix[0][i] = hit[i] ? (W + 1)'(2) : (W + 1)'(1);
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_prefix_level
    for (genvar i = 0; i < W; i++) begin : g_prefix_entry
      if (((i >> l) & 1) == 1) begin : g_add
        assign prefix[l + 1][i] = onehot_add(prefix[l][i], prefix[l][((i >> l) << l) - 1]);
      end else begin : g_pass
        assign prefix[l + 1][i] = prefix[l][i];
      end
    end
  end

  always_comb begin
    hit_rank[0] = (W + 1)'(1);
    for (int i = 1; i < W; i++) begin
      hit_rank[i] = prefix[LEVELS][i - 1];
    end
    hit_count = prefix[LEVELS][W - 1];
  end

  // completeness of the views and the first entry after each window
  logic                 view_a_full;
  logic                 view_b_full;
  logic                 view_a_first_pad;
  logic                 view_b_first_pad;

  assign view_a_full = ~a_more | (a_head_valid & (a_head_last | a_next_valid | ({1'b0, a_offset} <= 4'(8 - W))));
  assign view_b_full = slot_ready | (x_offset <= 4'(8 - W));
  assign view_a_first_pad = ~a_more | (a_head_valid & ~|(a_head_real & a_offset_select));
  assign view_b_first_pad = x_offset_select[8] ? (slot_ready & ~slot_real[0]) : ~|(x_real & x_offset_select[7:0]);

  // Row end. A row closes in the compare that drops its last real A entry. Once B has no real
  // entry left, the rest of the row is dropped one beat a cycle instead (the drain).
  logic                 a_end_seen;
  logic                 b_end_seen;
  logic                 a_done;
  logic                 b_done;
  logic                 close;
  logic                 to_drain;

  assign a_end_seen = ~wa_real[W - 1] | view_a_first_pad;
  assign b_end_seen = ~wb_real[W - 1] | view_b_first_pad;
  assign a_done = ~any_a | (a_le_b & a_end_seen);
  assign b_done = ~any_b | (b_le_a & b_end_seen);
  assign close = a_done;
  assign to_drain = b_done & ~a_done;

  // Drain steps. When the oldest A entry left in the window belongs to a beat that has already left
  // the beat FIFO, the first step drops the window alone, and every further step drops one beat.
  logic                 drain_window_step;
  logic                 drain_pop;
  logic                 close_now;

  assign drain_window_step = row_active & drain & drain_window & (a_more | room);
  assign drain_pop = row_active & drain & ~drain_window & a_head_valid & (~a_head_last | room);
  assign drain_close = (drain_window_step & ~a_more) | (drain_pop & a_head_last);
  assign compare = row_active & ~drain & room & view_a_full & view_b_full;
  assign close_now = (compare & close) | drain_close;

  // refill by the drop counts
  logic [2*W-1:0][15:0] cat_a_coord;
  logic [2*W-1:0][15:0] cat_a_value;
  logic [2*W-1:0]       cat_a_real;
  logic [2*W-1:0][15:0] cat_b_coord;
  logic [2*W-1:0][15:0] cat_b_scale;
  logic [2*W-1:0]       cat_b_real;
  logic [W-1:0][15:0]   shift_a_coord;
  logic [W-1:0][15:0]   shift_a_value;
  logic [W-1:0]         shift_a_real;
  logic [W-1:0][15:0]   shift_b_coord;
  logic [W-1:0][15:0]   shift_b_scale;
  logic [W-1:0]         shift_b_real;

  always_comb begin
    for (int k = 0; k < W; k++) begin
      cat_a_coord[k] = wa_coord[k];
      cat_a_value[k] = wa_value[k];
      cat_a_real[k] = wa_real[k];
      cat_b_coord[k] = wb_coord[k];
      cat_b_scale[k] = wb_scale[k];
      cat_b_real[k] = wb_real[k];
      cat_a_coord[W + k] = view_a_coord[k];
      cat_a_value[W + k] = view_a_value[k];
      cat_a_real[W + k] = view_a_real[k];
      cat_b_coord[W + k] = view_b_coord[k];
      cat_b_scale[W + k] = view_b_scale[k];
      cat_b_real[W + k] = view_b_real[k];
    end
  end

  always_comb begin
    shift_a_coord = '0;
    shift_a_value = '0;
    shift_a_real = '0;
    shift_b_coord = '0;
    shift_b_scale = '0;
    shift_b_real = '0;
    for (int i = 0; i < W; i++) begin
      for (int n = 0; n <= W; n++) begin
        shift_a_coord[i] = shift_a_coord[i] | ({16{drop_a_count[n]}} & cat_a_coord[i + n]);
        shift_a_value[i] = shift_a_value[i] | ({16{drop_a_count[n]}} & cat_a_value[i + n]);
        shift_a_real[i] = shift_a_real[i] | (drop_a_count[n] & cat_a_real[i + n]);
        shift_b_coord[i] = shift_b_coord[i] | ({16{drop_b_count[n]}} & cat_b_coord[i + n]);
        shift_b_scale[i] = shift_b_scale[i] | ({16{drop_b_count[n]}} & cat_b_scale[i + n]);
        shift_b_real[i] = shift_b_real[i] | (drop_b_count[n] & cat_b_real[i + n]);
      end
    end
  end

  // Maxima of the next windows: the last real entry among the W entries that follow a drop of n
  logic [2*W-1:0]       end_cat_a;
  logic [2*W-1:0]       end_cat_b;
  logic [15:0]          last_cat_a;
  logic [15:0]          last_cat_b;
  logic [W:0][15:0]     max_a_after;
  logic [W:0][15:0]     max_b_after;
  logic [15:0]          max_a_next;
  logic [15:0]          max_b_next;

  always_comb begin
    for (int k = 0; k < 2 * W - 1; k++) begin
      end_cat_a[k] = cat_a_real[k] & ~cat_a_real[k + 1];
      end_cat_b[k] = cat_b_real[k] & ~cat_b_real[k + 1];
    end
    end_cat_a[2 * W - 1] = cat_a_real[2 * W - 1];
    end_cat_b[2 * W - 1] = cat_b_real[2 * W - 1];
    last_cat_a = '0;
    last_cat_b = '0;
    for (int k = 0; k < 2 * W; k++) begin
      last_cat_a = last_cat_a | ({16{end_cat_a[k]}} & cat_a_coord[k]);
      last_cat_b = last_cat_b | ({16{end_cat_b[k]}} & cat_b_coord[k]);
    end
    max_a_next = '0;
    max_b_next = '0;
    for (int n = 0; n <= W; n++) begin
      max_a_after[n] = cat_a_real[n + W - 1] ? cat_a_coord[n + W - 1] : last_cat_a;
      max_b_after[n] = cat_b_real[n + W - 1] ? cat_b_coord[n + W - 1] : last_cat_b;
      max_a_next = max_a_next | ({16{drop_a_count[n]}} & max_a_after[n]);
      max_b_next = max_b_next | ({16{drop_b_count[n]}} & max_b_after[n]);
    end
  end

  // look-ahead bookkeeping
  logic                 a_consumed;
  logic                 x_consumed;
  logic                 x_refill;
  logic [2:0]           a_offset_next;
  logic                 a_more_next;
  logic [4:0]           x_sum;
  logic [3:0]           x_offset_next;
  logic [5:0]           b_word_plus;
  logic                 x_reach;

  // The head beat is used up when the window entry that holds its last entry drops, and the held B
  // word likewise. The drop masks already hold those comparisons, so only a select follows them.
  always_comb begin
    x_reach = 1'b0;
    a_consumed = 1'b0;
    x_consumed = x_offset_select[8];
    for (int o = 0; o < 8; o++) begin
      if (8 - o <= W) begin
        x_reach = x_reach | x_offset_select[o];
        a_consumed = a_consumed | (a_offset_select[o] & drop_a[7 - o]);
        x_consumed = x_consumed | (x_offset_select[o] & drop_b[7 - o]);
      end
    end
  end

  assign a_offset_next = a_offset + 3'(drop_a_number);
  assign a_more_next = a_more & ~(a_consumed & a_head_last);
  assign x_sum = {1'b0, x_offset} + 5'(drop_b_number);
  assign x_refill = compare & x_consumed & slot_ready;
  assign b_word_plus = b_word + 6'd1;

  always_comb begin
    if (~x_consumed) begin
      x_offset_next = x_sum[3:0];
    end else if (slot_ready) begin
      x_offset_next = 4'(x_sum - 5'd8);
    end else begin
      x_offset_next = 4'd8;
    end
  end

  // First beat of the next row. It is the head unless the running row still holds the head, and
  // then the entry after the running row's last beat. A position equal to the count is the beat
  // in the input register.
  logic                 row_holds;
  logic                 head_ends;
  logic                 next_ends;
  logic                 next_at_head;
  logic                 next_at_second;
  logic                 next_at_third;
  logic                 count_zero;
  logic                 count_one;
  logic                 count_two;
  logic                 count_more;
  logic                 pick_arrive;
  logic                 pick_head;
  logic                 pick_next;
  logic                 pick_third;
  logic                 arrive_first;
  logic                 next_row_valid;
  logic                 next_row_context;
  logic [4:0]           next_row_word;

  assign row_holds = row_active & a_more;
  assign head_ends = a_head_valid & a_head_last;
  assign next_ends = a_next_valid & a_next_last;
  assign next_at_head = ~row_holds;
  assign next_at_second = row_holds & head_ends;
  assign next_at_third = row_holds & ~head_ends & next_ends;
  assign count_zero = (a_count == 3'd0);
  assign count_one = (a_count == 3'd1);
  assign count_two = (a_count == 3'd2);
  assign count_more = (a_count > 3'd2);
  assign arrive_first = a_arrive_valid & a_arrive_first;

  assign pick_arrive = (next_at_head & count_zero) | (next_at_second & count_one) | (next_at_third & count_two);
  assign pick_head = next_at_head & a_head_valid;
  assign pick_next = next_at_second & a_next_valid;
  assign pick_third = next_at_third & count_more;

  assign next_row_valid = (pick_arrive & arrive_first) | (pick_head & a_head_first) | (pick_next & a_next_first)
                          | (pick_third & a_third_first);
  assign next_row_context = (pick_arrive & a_arrive_context) | (pick_head & a_head_context)
                            | (pick_next & a_next_context) | (pick_third & a_third_context);
  assign next_row_word = ({5{pick_arrive}} & a_arrive_word) | ({5{pick_head}} & a_head_word)
                         | ({5{pick_next}} & a_next_word) | ({5{pick_third}} & a_third_word);

  // First beat of the row after the next one, known when the next row is a single beat in the
  // FIFO. Its start word is read in the cycle that loads the next row.
  logic                 after_from_second;
  logic                 after_from_third;
  logic                 after_row_valid;
  logic                 after_row_context;
  logic [4:0]           after_row_word;

  assign after_from_second = next_at_head & head_ends;
  assign after_from_third = next_at_second & next_ends;

  always_comb begin
    after_row_valid = 1'b0;
    after_row_context = a_arrive_context;
    after_row_word = a_arrive_word;
    if ((after_from_second & count_one) | (after_from_third & count_two)) begin
      after_row_valid = arrive_first;
    end else if (after_from_second) begin
      after_row_valid = a_next_valid & a_next_first;
      after_row_context = a_next_context;
      after_row_word = a_next_word;
    end else if (after_from_third) begin
      after_row_valid = count_more & a_third_first;
      after_row_context = a_third_context;
      after_row_word = a_third_word;
    end
  end

  // new row, loaded when its start word is at hand and the lane is free
  logic                 start_ready;
  logic                 load;
  logic                 load_from_next;
  logic [5:0]           start_next_word;
  logic                 start_next_ok;
  logic                 start_pad;

  assign start_ready = start_valid | start_held;
  assign load = start_ready & (~row_active | close_now);
  assign load_from_next = row_active & a_more;
  assign start_next_word = {1'b0, start_word} + 6'd1;
  assign start_next_ok = (start_next_word <= {1'b0, b_last_word[start_context]});
  assign start_pad = (start_word > b_last_word[start_context]);

  // B store requests. The current row reads only when its slot word is missing or moves into the
  // held word, so the port is mostly free to fetch the next row's start word ahead. The start
  // request is decided from registers alone and goes first, unless the row may need its slot word
  // in the next compare. At a window of four a refill can always wait a cycle. A load reads the
  // new row's second word, or at a window of four, whose first compare needs only the held word,
  // the start word of the row after.
  localparam bit LOAD_READS_AHEAD = (2 * W <= 8);

  logic                 look_ok;
  logic                 look_next_ok;
  logic                 row_reading;
  logic                 slot_missing;
  logic                 refill_possible;
  logic                 refill_can_wait;
  logic                 row_must_read;
  logic                 want_start;
  logic                 want_after;
  logic                 row_port;
  logic                 row_read;
  logic [5:0]           other_address;

  assign look_ok = (b_word <= {1'b0, row_last_word});
  assign look_next_ok = (b_word < {1'b0, row_last_word});
  assign row_reading = row_active & ~drain;
  assign slot_missing = ~slot_ready;
  assign refill_possible = (x_reach | x_offset_select[8]) & slot_ready & look_next_ok;
  assign refill_can_wait = (x_offset <= 4'(16 - 2 * W));
  assign row_must_read = row_reading & (slot_missing | (refill_possible & ~refill_can_wait));
  assign want_start = next_row_valid & ~start_ready & ~row_must_read;
  assign want_after = LOAD_READS_AHEAD & after_row_valid;

  // The row takes the port in every cycle that neither fetches a start word nor closes the row.
  // Its word is kept only when the slot needs it.
  assign row_port = row_reading & ~want_start & ~close_now;
  assign row_read = row_port & (x_refill ? look_next_ok : slot_missing & look_ok);

  // The read enable comes from early conditions only. A read that nobody asked for is harmless,
  // because the returned word is used only under look_valid or start_valid.
  assign b_read = row_active | start_ready | next_row_valid;

  always_comb begin
    if (~start_ready) begin
      other_address = {next_row_context, next_row_word};
    end else if (want_after) begin
      other_address = {after_row_context, after_row_word};
    end else begin
      other_address = {start_context, start_next_word[4:0]};
    end
  end

  // the late row decisions select last
  always_comb begin
    if (~row_port) begin
      b_read_address = other_address;
    end else if (x_refill) begin
      b_read_address = {row_context, b_word_plus[4:0]};
    end else begin
      b_read_address = {row_context, b_word[4:0]};
    end
  end

  // pops of the beat FIFO
  logic                 pop_row;
  logic                 pop_load;

  // a compare that starts a drain may already drop the head beat, which the drain would drop anyway
  assign pop_row = (compare & a_more & (close | a_consumed)) | drain_pop;
  assign pop_load = load & (W == 8);
  assign a_pop = {1'b0, pop_row} + {1'b0, pop_load};

  // word that a new row loads
  logic [7:0][15:0]     load_b_coord;
  logic [7:0][15:0]     load_b_scale;
  logic [7:0]           load_b_real;
  logic [7:0]           load_real;
  logic [7:0][15:0]     load_coord;
  logic [15:0]          load_max_a;
  logic [15:0]          load_max_b;

  assign load_b_coord = start_valid ? rd_coord : held_coord;
  assign load_b_scale = start_valid ? rd_scale : held_scale;
  assign load_b_real = start_pad ? 8'd0 : (start_valid ? rd_real : held_real);
  assign load_real = load_from_next ? a_next_real : a_head_real;
  assign load_coord = load_from_next ? a_next_coord : a_head_coord;

  always_comb begin
    load_max_a = '0;
    load_max_b = '0;
    for (int i = 0; i < W; i++) begin
      if (i == W - 1) begin
        load_max_a = load_max_a | ({16{load_real[i]}} & load_coord[i]);
        load_max_b = load_max_b | ({16{load_b_real[i]}} & load_b_coord[i]);
      end else begin
        load_max_a = load_max_a | ({16{load_real[i] & ~load_real[i + 1]}} & load_coord[i]);
        load_max_b = load_max_b | ({16{load_b_real[i] & ~load_b_real[i + 1]}} & load_b_coord[i]);
      end
    end
  end

  // control registers
  logic                 load_last;
  logic                 drain_window_next;

  assign load_last = load_from_next ? a_next_last : a_head_last;
  assign drain_window_next = ~a_more_next | ({1'b0, a_offset_next} < 4'(W));

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      row_active <= 1'b0;
      drain <= 1'b0;
      drain_window <= 1'b0;
      look_valid <= 1'b0;
      y_valid <= 1'b0;
      start_valid <= 1'b0;
      start_held <= 1'b0;
    end else begin
      row_active <= load | (row_active & ~close_now);
      drain <= ~load & ~close_now & (drain | (compare & to_drain));
      if (compare & to_drain) begin
        drain_window <= drain_window_next;
      end else if (drain_window_step) begin
        drain_window <= 1'b0;
      end
      look_valid <= b_read_granted & (load ? ~want_after & start_next_ok : row_read);
      y_valid <= ~load & ~x_refill & (y_valid | look_valid);
      start_valid <= b_read_granted & (want_start | (load & want_after));
      start_held <= ~load & start_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      start_context <= 1'b0;
      start_word <= 5'd0;
    end else if (want_start) begin
      start_context <= next_row_context;
      start_word <= next_row_word;
    end else if (load & want_after) begin
      start_context <= after_row_context;
      start_word <= after_row_word;
    end
  end

  // start word held until its row loads
  logic                 held_clk;

  ssu_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (start_valid),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_coord <= rd_coord;
    held_scale <= rd_scale;
    held_real <= rd_real;
  end

  // slot word, taken from the read data in the cycle after its read
  logic                 slot_clk;

  ssu_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (look_valid),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    y_coord <= rd_coord;
    y_scale <= rd_scale;
    y_real <= rd_real;
  end

  // Windows and row state, loaded for a new row or stepped by a compare. The reset opens the gate
  // so that the row state starts known.
  logic                 window_enable;
  logic                 window_clk;

  assign window_enable = load | compare | ~rst_n;

  ssu_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int i = 0; i < W; i++) begin
      if (load) begin
        wa_coord[i] <= load_coord[i];
        wa_value[i] <= load_from_next ? a_next_value[i] : a_head_value[i];
        wb_coord[i] <= start_pad ? PAD : load_b_coord[i];
        wb_scale[i] <= load_b_scale[i];
      end else begin
        wa_coord[i] <= shift_a_coord[i];
        wa_value[i] <= shift_a_value[i];
        wb_coord[i] <= shift_b_coord[i];
        wb_scale[i] <= shift_b_scale[i];
      end
    end
    if (load) begin
      wb_base <= {start_word, 3'd0};
      max_a <= load_max_a;
      max_b <= load_max_b;
    end else begin
      wb_base <= wb_base + 8'(drop_b_number);
      max_a <= max_a_next;
      max_b <= max_b_next;
    end
    for (int j = 0; j < 8; j++) begin
      if (load) begin
        x_coord[j] <= load_b_coord[j];
        x_scale[j] <= load_b_scale[j];
      end else if (x_consumed & slot_ready) begin
        x_coord[j] <= slot_coord[j];
        x_scale[j] <= slot_scale[j];
      end
    end
  end

  always_ff @(posedge window_clk) begin
    if (~rst_n) begin
      wa_real <= '0;
      wb_real <= '0;
      x_real <= '0;
      row_context <= 1'b0;
      row_last_word <= 5'd0;
      a_more <= 1'b0;
      a_offset <= 3'd0;
      x_offset <= 4'd0;
      b_word <= 6'd0;
      slot_pad <= 1'b0;
    end else if (load) begin
      wa_real <= load_real[W-1:0];
      wb_real <= load_b_real[W-1:0];
      x_real <= load_b_real;
      row_context <= start_context;
      row_last_word <= b_last_word[start_context];
      a_more <= (W == 8) ? ~load_last : 1'b1;
      a_offset <= 3'(W % 8);
      x_offset <= 4'(W);
      b_word <= start_next_word;
      slot_pad <= ~start_next_ok;
    end else begin
      wa_real <= shift_a_real;
      wb_real <= shift_b_real;
      if (x_consumed & slot_ready) begin
        x_real <= slot_real;
      end
      a_more <= a_more_next;
      a_offset <= a_offset_next;
      x_offset <= x_offset_next;
      b_word <= x_refill ? b_word_plus : b_word;
      slot_pad <= x_refill ? ~look_next_ok : ~look_ok;
    end
  end

  // match vector
  logic                 match_clk;

  ssu_clock_gate u_match_gate (
    .clk         (clk),
    .enable      (compare),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      match_valid <= 1'b0;
      match_close <= 1'b0;
      match_hit <= '0;
      match_count <= (W + 1)'(1);
      match_context <= 1'b0;
    end else begin
      match_valid <= compare | drain_close;
      match_close <= close_now;
      match_hit <= compare ? hit : '0;
      match_count <= compare ? hit_count : (W + 1)'(1);
      match_context <= row_context;
    end
  end

  always_ff @(posedge match_clk) begin
    match_newest <= newest;
    match_rank <= hit_rank;
    match_index <= hit_index;
    match_value <= wa_value;
    match_scale <= hit_scale;
  end

endmodule
