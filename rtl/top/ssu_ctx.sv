// Context tracking. The tile waiting in the next-tile descriptor takes its context once that
// context is free and no fill request is pending, which keeps the fills in packet order. A
// context is released when its fill is done, all its A rows have been taken at the port and
// every lane has finished the rows it was given, counted from the lanes' last transfers.
module ssu_ctx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         next_waiting,
  input  logic         next_context,
  input  logic [39:0]  next_base,
  input  logic [8:0]   next_length,
  input  logic [15:0]  next_rows,
  input  logic [3:0]   next_mask,
  output logic         next_claim,

  input  logic         row_open,
  input  logic [1:0]   row_lane,
  input  logic         row_taken,
  input  logic         row_context,
  input  logic [3:0]   lane_row_done,
  input  logic [3:0]   lane_row_context,

  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_context,
  output logic [39:0]  req_base,
  output logic [8:0]   req_length,
  output logic [3:0]   req_mask,

  input  logic         done_valid,
  input  logic         done_context,
  input  logic         done_error,

  output logic [1:0]   ctx_ready,
  output logic [1:0]   ctx_error
);

  logic [1:0]  in_use;
  logic [1:0]  release_now;
  logic [1:0]  claim;
  logic [15:0] rows_left [2];
  logic [7:0]  rows_open [2][4];
  logic        request_clk;

  assign next_claim = next_waiting & ~in_use[next_context] & ~req_valid;

  // fill request
  ssu_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (next_claim),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_context <= next_context;
    req_base <= next_base;
    req_length <= next_length;
    req_mask <= next_mask;
  end

  // A mask-0 tile has no fill and is done at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else if (next_claim) begin
      req_valid <= next_mask != 4'd0;
    end else if (req_ready) begin
      req_valid <= 1'b0;
    end
  end

  // per-context state
  for (genvar context_index = 0; context_index < 2; context_index++) begin : g_context
    logic        rows_done;
    logic        taken;
    logic        left_clk;
    logic [15:0] left;

    assign claim[context_index] = next_claim & (next_context == 1'(context_index));
    assign taken = row_taken & (row_context == 1'(context_index));

    always_comb begin
      rows_done = rows_left[context_index] == 16'd0;
      for (int lane = 0; lane < 4; lane++) begin
        rows_done = rows_done & (rows_open[context_index][lane] == 8'd0);
      end
    end

    assign release_now[context_index] = in_use[context_index] & ctx_ready[context_index] & rows_done;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_use[context_index] <= 1'b0;
        ctx_ready[context_index] <= 1'b0;
        ctx_error[context_index] <= 1'b0;
      end else if (claim[context_index]) begin
        in_use[context_index] <= 1'b1;
        ctx_ready[context_index] <= next_mask == 4'd0;
        ctx_error[context_index] <= 1'b0;
      end else if (release_now[context_index]) begin
        in_use[context_index] <= 1'b0;
        ctx_ready[context_index] <= 1'b0;
        ctx_error[context_index] <= 1'b0;
      end else if (done_valid & (done_context == 1'(context_index)) & in_use[context_index]) begin
        ctx_ready[context_index] <= 1'b1;
        ctx_error[context_index] <= done_error;
      end
    end

    // A rows not yet taken at the port
    ssu_clock_gate u_left_gate (
      .clk         (clk),
      .enable      (claim[context_index] | taken | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (left_clk)
    );

    always_ff @(posedge left_clk) begin
      if (!rst_n) begin
        left <= 16'd0;
      end else if (claim[context_index]) begin
        left <= next_rows;
      end else begin
        left <= left - 16'd1;
      end
    end

    assign rows_left[context_index] = left;

    // rows open in each lane
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic       opened;
      logic       finished;
      logic       open_clk;
      logic [7:0] open_count;

      assign opened = row_open & (row_lane == 2'(lane)) & (row_context == 1'(context_index));
      assign finished = lane_row_done[lane] & (lane_row_context[lane] == 1'(context_index));

      ssu_clock_gate u_open_gate (
        .clk         (clk),
        .enable      (opened | finished | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (open_clk)
      );

      always_ff @(posedge open_clk) begin
        if (!rst_n) begin
          open_count <= 8'd0;
        end else begin
          open_count <= open_count + 8'(opened) - 8'(finished);
        end
      end

      assign rows_open[context_index][lane] = open_count;
    end
  end

endmodule
