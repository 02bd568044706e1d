// Pin registers of the lane, the A beat FIFO with its credit return, and the B fiber bookkeeping
module ssu_lane_in (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // lane pins
  input  logic                beat_valid,
  input  logic                beat_kind,
  input  logic                beat_first,
  input  logic                beat_last,
  input  logic                beat_context,
  input  logic [4:0]          beat_word,
  input  logic [255:0]        beat_data,
  output logic                beat_credit,
  input  logic                fill_valid,
  input  logic                fill_context,
  input  logic [7:0]          fill_row,
  input  logic [127:0]        fill_data,
  input  logic [1:0]          ctx_ready,
  input  logic [1:0]          ctx_error,
  input  logic                out_credit,

  output logic                lane_rst_n,

  // beat FIFO towards the intersector
  output logic [2:0]          a_count,
  output logic                a_head_valid,
  output logic                a_next_valid,
  output logic [7:0][15:0]    a_head_coord,
  output logic [7:0][15:0]    a_head_value,
  output logic [7:0]          a_head_real,
  output logic                a_head_first,
  output logic                a_head_last,
  output logic                a_head_context,
  output logic [4:0]          a_head_word,
  output logic [7:0][15:0]    a_next_coord,
  output logic [7:0][15:0]    a_next_value,
  output logic [7:0]          a_next_real,
  output logic                a_next_first,
  output logic                a_next_last,
  output logic                a_next_context,
  output logic [4:0]          a_next_word,
  output logic                a_third_first,
  output logic                a_third_context,
  output logic [4:0]          a_third_word,
  output logic                a_arrive_valid,
  output logic                a_arrive_first,
  output logic                a_arrive_context,
  output logic [4:0]          a_arrive_word,
  input  logic [1:0]          a_pop,

  // B store writes
  output logic                b_write,
  output logic [5:0]          b_write_address,
  output logic [255:0]        b_write_data,
  output logic [1:0][4:0]     b_last_word,

  // registered fill bus and controls
  output logic                fill_valid_q,
  output logic                fill_context_q,
  output logic [7:0]          fill_row_q,
  output logic [127:0]        fill_data_q,
  output logic [1:0]          ctx_ready_q,
  output logic [1:0]          ctx_error_q,
  output logic                out_credit_q
);

  // reset, once more inside the lane
  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  // pin registers
  logic                beat_valid_q;
  logic                beat_kind_q;
  logic                beat_first_q;
  logic                beat_last_q;
  logic                beat_context_q;
  logic [4:0]          beat_word_q;
  logic [255:0]        beat_data_q;

  always_ff @(posedge clk) begin
    if (~lane_rst_n) begin
      beat_valid_q <= 1'b0;
      fill_valid_q <= 1'b0;
      ctx_ready_q <= 2'b00;
      ctx_error_q <= 2'b00;
      out_credit_q <= 1'b0;
    end else begin
      beat_valid_q <= beat_valid;
      fill_valid_q <= fill_valid;
      ctx_ready_q <= ctx_ready;
      ctx_error_q <= ctx_error;
      out_credit_q <= out_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (~lane_rst_n) begin
      beat_kind_q <= 1'b0;
      beat_first_q <= 1'b0;
      beat_last_q <= 1'b0;
      beat_context_q <= 1'b0;
      beat_word_q <= 5'd0;
    end else begin
      beat_kind_q <= beat_kind;
      beat_first_q <= beat_first;
      beat_last_q <= beat_last;
      beat_context_q <= beat_context;
      beat_word_q <= beat_word;
    end
  end

  always_ff @(posedge clk) begin
    beat_data_q <= beat_data;
    fill_context_q <= fill_context;
    fill_row_q <= fill_row;
    fill_data_q <= fill_data;
  end

  // B beats go straight to the B store
  assign b_write = beat_valid_q & beat_kind_q;
  assign b_write_address = {beat_context_q, beat_word_q};
  assign b_write_data = beat_data_q;

  always_ff @(posedge clk) begin
    if (~lane_rst_n) begin
      b_last_word <= '0;
    end else if (b_write & beat_last_q) begin
      b_last_word[beat_context_q] <= beat_word_q;
    end
  end

  // real entries of the beat in the input register
  logic [7:0][15:0]    arrive_coord;
  logic [7:0]          arrive_real;

  assign arrive_coord = beat_data_q[127:0];

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      arrive_real[e] = (arrive_coord[e] != 16'hFFFF);
    end
  end

  // A beat FIFO, four entries
  logic                push;
  logic [1:0]          tail;
  logic [1:0]          head;
  logic [2:0]          count;
  logic [3:0][255:0]   entry_data;
  logic [3:0]          entry_first;
  logic [3:0]          entry_last;
  logic [3:0]          entry_context;
  logic [3:0][4:0]     entry_word;
  logic [3:0][7:0]     entry_real;

  assign push = beat_valid_q & ~beat_kind_q;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic         entry_write;
    logic         entry_clk;
    logic [255:0] data_q;
    logic         first_q;
    logic         last_q;
    logic         context_q;
    logic [4:0]   word_q;
    logic [7:0]   real_q;

    assign entry_write = push & (tail == e);

    ssu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= beat_data_q;
      first_q <= beat_first_q;
      last_q <= beat_last_q;
      context_q <= beat_context_q;
      word_q <= beat_word_q;
      real_q <= arrive_real;
    end

    assign entry_data[e] = data_q;
    assign entry_first[e] = first_q;
    assign entry_last[e] = last_q;
    assign entry_context[e] = context_q;
    assign entry_word[e] = word_q;
    assign entry_real[e] = real_q;
  end

  // next pointer and count for each number of pops, so the late pop count only selects
  logic [2:0][1:0]     head_after;
  logic [2:0][2:0]     count_after;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      head_after[k] = head + 2'(k);
      count_after[k] = count + {2'b00, push} - 3'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (~lane_rst_n) begin
      tail <= 2'd0;
      head <= 2'd0;
      count <= 3'd0;
      a_head_valid <= 1'b0;
      a_next_valid <= 1'b0;
    end else begin
      tail <= tail + {1'b0, push};
      head <= head_after[a_pop];
      count <= count_after[a_pop];
      a_head_valid <= (count_after[a_pop] != 3'd0);
      a_next_valid <= (count_after[a_pop] > 3'd1);
    end
  end

  // beat data of the first two entries
  logic [1:0]          head_next;
  logic [255:0]        head_data;
  logic [255:0]        next_data;

  assign head_next = head + 2'd1;
  assign head_data = entry_data[head];
  assign next_data = entry_data[head_next];

  assign a_count = count;
  assign a_head_coord = head_data[127:0];
  assign a_head_value = head_data[255:128];
  assign a_next_coord = next_data[127:0];
  assign a_next_value = next_data[255:128];

  // Copies of the small fields of the first three entries, kept in registers so that the
  // intersector's start request does not go through the read pointer.
  logic [3:0][15:0]    entry_small;
  logic [15:0]         arrive_small;
  logic [2:0][2:0][15:0] slot_after;   // [slot][pops]
  logic [2:0][15:0]    slot_next;
  logic [15:0]         head_small;
  logic [15:0]         next_small;
  logic [6:0]          third_small;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      entry_small[e] = {entry_real[e], entry_first[e], entry_last[e], entry_context[e], entry_word[e]};
    end
  end

  assign arrive_small = {arrive_real, beat_first_q, beat_last_q, beat_context_q, beat_word_q};

  for (genvar p = 0; p < 3; p++) begin : g_slot
    for (genvar k = 0; k < 3; k++) begin : g_pops
      assign slot_after[p][k] = (3'(p + k) == count) ? arrive_small : entry_small[head + 2'(p + k)];
    end

    assign slot_next[p] = slot_after[p][a_pop];
  end

  always_ff @(posedge clk) begin
    if (~lane_rst_n) begin
      head_small <= '0;
      next_small <= '0;
      third_small <= '0;
    end else begin
      head_small <= slot_next[0];
      next_small <= slot_next[1];
      third_small <= {slot_next[2][7], slot_next[2][5:0]};
    end
  end

  assign {a_head_real, a_head_first, a_head_last, a_head_context, a_head_word} = head_small;
  assign {a_next_real, a_next_first, a_next_last, a_next_context, a_next_word} = next_small;
  assign {a_third_first, a_third_context, a_third_word} = third_small;

  // the beat in the input register, pushed at the end of this cycle
  assign a_arrive_valid = push;
  assign a_arrive_first = beat_first_q;
  assign a_arrive_context = beat_context_q;
  assign a_arrive_word = beat_word_q;

  // Credit return, one pulse a cycle for every entry freed. A cycle that frees two entries sends
  // the second pulse one cycle later.
  logic [2:0]          credit_owed;
  logic                credit_pulse;

  assign credit_pulse = (credit_owed != 3'd0) | (a_pop != 2'd0);

  always_ff @(posedge clk) begin
    if (~lane_rst_n) begin
      credit_owed <= 3'd0;
      beat_credit <= 1'b0;
    end else begin
      credit_owed <= credit_owed + {1'b0, a_pop} - {2'b00, credit_pulse};
      beat_credit <= credit_pulse;
    end
  end

endmodule
