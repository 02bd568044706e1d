// Match compaction and the match FIFO. Each cycle the held entry, the matches of the match-vector
// register and, for a row that closes without a match, one empty entry are packed in order and
// written to consecutive FIFO entries. The FIFO is WINDOW banks of four entries, so every write
// of a cycle lands in its own bank, and the rank that the intersector registered with every match
// selects its bank directly. The newest match of an open row is held back so that it can still
// take the row's last flag, unless the FIFO would otherwise run dry.
module ssu_compact #(
  parameter int WINDOW = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // match vector
  input  logic                     compare,
  input  logic                     drain_close,
  input  logic                     match_valid,
  input  logic                     match_close,
  input  logic                     match_context,
  input  logic [WINDOW-1:0]        match_hit,
  input  logic [WINDOW-1:0]        match_newest,
  input  logic [WINDOW-1:0][WINDOW:0] match_rank,
  input  logic [WINDOW:0]          match_count,
  input  logic [WINDOW-1:0][7:0]   match_index,
  input  logic [WINDOW-1:0][15:0]  match_value,
  input  logic [WINDOW-1:0][15:0]  match_scale,
  output logic                     room,

  // FIFO head towards the gather
  input  logic                     pop,
  output logic                     head_valid,
  output logic                     head_context,
  output logic                     head_last,
  output logic                     head_empty,
  output logic [7:0]               head_index,
  output logic [15:0]              head_value,
  output logic [15:0]              head_scale
);

  localparam int W = WINDOW;
  localparam int DEPTH = 4 * W;
  localparam int NW = $clog2(W + 2);
  localparam int BW = $clog2(W);
  localparam int DW = $clog2(DEPTH + 1);
  localparam int EW = 43;

  // entry layout {context, last, empty, index, value, scale}
  function automatic logic [EW-1:0] pack(input logic entry_context, input logic last, input logic empty,
                                         input logic [7:0] index, input logic [15:0] value,
                                         input logic [15:0] scale);
    return {entry_context, last, empty, index, value, scale};
  endfunction

  // held entry
  logic                held_valid;
  logic                held_open;
  logic                held_last;
  logic                held_context;
  logic [7:0]          held_index;
  logic [15:0]         held_value;
  logic [15:0]         held_scale;

  // FIFO pointers
  logic [BW-1:0]       write_bank;
  logic [1:0]          write_row;
  logic [BW-1:0]       read_bank;
  logic [1:0]          read_row;
  logic [DW-1:0]       count;

  // what is written and what is held
  logic                any_hit;
  logic                new_empty;
  logic                newest_open;
  logic [NW-1:0]       pending;
  logic                release_early;
  logic                keep;
  logic                keep_hit;
  logic [NW-1:0]       write_count;
  logic                write_held;
  logic [W-1:0]        write_hit;
  logic                held_last_out;

  logic [NW-1:0]       hit_number;
  logic                one_pending;

  always_comb begin
    hit_number = '0;
    for (int n = 1; n <= W; n++) begin
      hit_number = hit_number | ({NW{match_count[n]}} & NW'(n));
    end
  end

  assign any_hit = match_valid & ~match_count[0];
  assign new_empty = match_valid & match_close & ~any_hit & ~(held_valid & held_open);
  assign newest_open = match_valid ? (~match_close & (any_hit | (held_valid & held_open))) : (held_valid & held_open);
  assign pending = NW'(held_valid) + (match_valid ? hit_number + NW'(new_empty) : '0);
  assign one_pending = held_valid ? ~any_hit & ~new_empty : (any_hit & match_count[1]) | new_empty;
  assign release_early = newest_open & one_pending & (count == '0);
  assign keep = (newest_open & ~release_early) | (held_valid & any_hit & match_count[W]);
  assign keep_hit = keep & any_hit;
  assign write_count = pending - NW'(keep);
  assign write_held = held_valid & ~(keep & ~keep_hit);
  assign write_hit = match_valid ? (match_hit & ~({W{keep_hit}} & match_newest)) : '0;
  assign held_last_out = held_last | (held_open & match_valid & match_close & ~any_hit);

  // Stop rule for the intersector, registered. A compare in this cycle counts as a full window
  // because its matches are not known yet.
  logic [DW+1:0]       committed;

  assign committed = (DW + 2)'(count) + (DW + 2)'(pending) - (DW + 2)'(pop)
                     + ((compare | drain_close) ? (DW + 2)'(W) : '0);

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      room <= 1'b1;
    end else begin
      room <= (committed <= (DW + 2)'(DEPTH - W));
    end
  end

  // Bank steering: bank b takes the write at position (b - write_bank) mod W. Positions are
  // one-hot, a match sits one place further on when the held entry goes first.
  logic [W-1:0][W-1:0]      bank_position;
  logic [W-1:0]             bank_write;
  logic [W-1:0][1:0]        bank_row;
  logic [W-1:0][EW-1:0]     bank_entry;
  logic [W-1:0][W+1:0]      select;
  logic [W-1:0][W:0]        hit_position;

  always_comb begin
    for (int i = 0; i < W; i++) begin
      hit_position[i] = held_valid ? (match_rank[i] << 1) : match_rank[i];
    end
  end

  for (genvar b = 0; b < W; b++) begin : g_steer
    for (genvar p = 0; p < W; p++) begin : g_position
      assign bank_position[b][p] = (int'(write_bank) == (b - p + W) % W);
    end

    assign bank_row[b] = (b < int'(write_bank)) ? write_row + 2'd1 : write_row;
    assign select[b][0] = write_held & bank_position[b][0];
    assign select[b][W + 1] = new_empty & (held_valid ? bank_position[b][1] : bank_position[b][0]);

    for (genvar i = 0; i < W; i++) begin : g_hit
      assign select[b][i + 1] = write_hit[i] & |(hit_position[i][W-1:0] & bank_position[b]);
    end

    assign bank_write[b] = |select[b];

    always_comb begin
      bank_entry[b] = {EW{select[b][0]}} & pack(held_context, held_last_out, 1'b0, held_index, held_value, held_scale);
      for (int i = 0; i < W; i++) begin
        bank_entry[b] = bank_entry[b] | ({EW{select[b][i + 1]}} & pack(match_context, match_close & match_newest[i], 1'b0,
                                                                     match_index[i], match_value[i], match_scale[i]));
      end
      bank_entry[b] = bank_entry[b] | ({EW{select[b][W + 1]}} & pack(match_context, 1'b1, 1'b1, 8'd0, 16'd0, 16'd0));
    end
  end

  // FIFO storage
  logic [W-1:0][3:0][EW-1:0] storage;

  for (genvar b = 0; b < W; b++) begin : g_bank
    for (genvar r = 0; r < 4; r++) begin : g_row
      logic          entry_write;
      logic          entry_clk;
      logic [EW-1:0] entry_q;

      assign entry_write = bank_write[b] & (bank_row[b] == r);

      ssu_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= bank_entry[b];
      end

      assign storage[b][r] = entry_q;
    end
  end

  // pointers and count
  logic [BW:0]         bank_sum;

  assign bank_sum = (BW + 1)'(write_bank) + (BW + 1)'(write_count);

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      write_bank <= '0;
      write_row <= 2'd0;
      read_bank <= '0;
      read_row <= 2'd0;
      count <= '0;
    end else begin
      if (bank_sum >= (BW + 1)'(W)) begin
        write_bank <= BW'(bank_sum - (BW + 1)'(W));
        write_row <= write_row + 2'd1;
      end else begin
        write_bank <= BW'(bank_sum);
      end
      if (pop) begin
        if (read_bank == BW'(W - 1)) begin
          read_bank <= '0;
          read_row <= read_row + 2'd1;
        end else begin
          read_bank <= read_bank + BW'(1);
        end
      end
      count <= count + DW'(write_count) - DW'(pop);
    end
  end

  // held entry
  logic [7:0]          newest_index;
  logic [15:0]         newest_value;
  logic [15:0]         newest_scale;
  logic                held_clk;

  always_comb begin
    newest_index = '0;
    newest_value = '0;
    newest_scale = '0;
    for (int i = 0; i < W; i++) begin
      newest_index = newest_index | ({8{match_newest[i]}} & match_index[i]);
      newest_value = newest_value | ({16{match_newest[i]}} & match_value[i]);
      newest_scale = newest_scale | ({16{match_newest[i]}} & match_scale[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= keep;
    end
  end

  logic                held_enable;

  assign held_enable = keep_hit | ~rst_n;

  ssu_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_enable),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_index <= newest_index;
    held_value <= newest_value;
    held_scale <= newest_scale;
  end

  always_ff @(posedge held_clk) begin
    if (~rst_n) begin
      held_open <= 1'b0;
      held_last <= 1'b0;
      held_context <= 1'b0;
    end else begin
      held_open <= ~match_close;
      held_last <= match_close;
      held_context <= match_context;
    end
  end

  // FIFO head
  logic [3:0][EW-1:0]  head_bank;
  logic [EW-1:0]       head_entry;

  assign head_bank = storage[read_bank];
  assign head_entry = head_bank[read_row];
  assign head_valid = (count != '0);
  assign head_context = head_entry[42];
  assign head_last = head_entry[41];
  assign head_empty = head_entry[40];
  assign head_index = head_entry[39:32];
  assign head_value = head_entry[31:16];
  assign head_scale = head_entry[15:0];

endmodule
