// Trunk register and B word index. The beat bus to the four lanes is loaded either with a B
// beat straight from the input register, sent to every lane of its tile's mask, or with the
// staged A beat read in the cycle before, for one lane. B beats win, and ssu_stage repeats the
// read it lost. A row's first beat carries the B word where the row starts, found from the
// first coordinate of every B word that the trunk keeps for both contexts.
module ssu_trunk (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         b_send,
  input  logic [3:0]   b_mask,
  input  logic         b_context,
  input  logic [4:0]   b_word,
  input  logic         b_last,
  input  logic [255:0] b_data,

  input  logic         staged_valid,
  input  logic [1:0]   staged_lane,
  input  logic         staged_first,
  input  logic         staged_last,
  input  logic         staged_context,
  input  logic [255:0] staged_data,

  input  logic         read_issue,
  input  logic [1:0]   read_issue_lane,
  input  logic [3:0]   beat_credit,
  output logic [3:0]   credit_ok,

  output logic [3:0]   beat_valid,
  output logic         beat_kind,
  output logic         beat_first,
  output logic         beat_last,
  output logic         beat_context,
  output logic [4:0]   beat_word,
  output logic [255:0] beat_data
);

  logic [15:0] word_first [2][32];
  logic [4:0]  last_word [2];

  logic [15:0] candidate_first [32];
  logic [4:0]  candidate_last;
  logic [32:0] at_or_below;
  logic [4:0]  start_word;

  logic        commit;
  logic        beat_load;
  logic        beat_clk;
  logic [2:0]  credit [4];

  // B word index
  for (genvar context_index = 0; context_index < 2; context_index++) begin : g_context
    for (genvar word = 0; word < 32; word++) begin : g_word
      logic        word_clk;
      logic [15:0] coordinate;

      ssu_clock_gate u_gate (
        .clk         (clk),
        .enable      (b_send & (b_context == 1'(context_index)) & (b_word == 5'(word))),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        coordinate <= b_data[15:0];
      end

      assign word_first[context_index][word] = coordinate;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_word[context_index] <= 5'd0;
      end else if (b_send & (b_context == 1'(context_index))) begin
        last_word[context_index] <= b_word;
      end
    end
  end

  // start word search
  // The context select runs in parallel with the staging read and leaves only the compares and
  // the encoder behind the read data. Because the B words rise strictly, at_or_below is a
  // thermometer, and its top set bit is the one place where it steps down.
  always_comb begin
    for (int word = 0; word < 32; word++) begin
      candidate_first[word] = staged_context ? word_first[1][word] : word_first[0][word];
    end
    candidate_last = staged_context ? last_word[1] : last_word[0];
  end

  always_comb begin
    at_or_below[32] = 1'b0;
    for (int word = 0; word < 32; word++) begin
      at_or_below[word] = (candidate_first[word] <= staged_data[15:0]) & (5'(word) <= candidate_last);
    end
  end

  always_comb begin
    start_word = 5'd0;
    for (int word = 0; word < 32; word++) begin
      if (at_or_below[word] & ~at_or_below[word + 1]) begin
        start_word = start_word | 5'(word);
      end
    end
  end

  // beat bus register
  assign commit = staged_valid & ~b_send;
  assign beat_load = b_send | commit;

  ssu_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (b_send) begin
      beat_kind <= 1'b1;
      beat_first <= 1'b0;
      beat_last <= b_last;
      beat_context <= b_context;
      beat_word <= b_word;
      beat_data <= b_data;
    end else begin
      beat_kind <= 1'b0;
      beat_first <= staged_first;
      beat_last <= staged_last;
      beat_context <= staged_context;
      beat_word <= staged_first ? start_word : 5'd0;
      beat_data <= staged_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 4'd0;
    end else if (b_send) begin
      beat_valid <= b_mask;
    end else if (commit) begin
      beat_valid <= 4'b0001 << staged_lane;
    end else begin
      beat_valid <= 4'd0;
    end
  end

  // A-beat credits, taken when the read is issued
  for (genvar lane = 0; lane < 4; lane++) begin : g_credit
    assign credit_ok[lane] = credit[lane] != 3'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[lane] <= 3'd4;
      end else begin
        credit[lane] <= credit[lane] - 3'(read_issue & (read_issue_lane == 2'(lane))) + 3'(beat_credit[lane]);
      end
    end
  end

endmodule
