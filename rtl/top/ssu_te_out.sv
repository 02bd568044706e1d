// Tensor-engine output. Each lane has a six-row queue in front of its output register at the
// pins, and te_ready is registered at its pin. The output register takes a row only while the
// registered te_ready is high and is cleared otherwise, so a transfer always has the permission
// sampled two edges before. A row that finds the queue empty goes straight to the output
// register, and every row that leaves returns one credit to its lane.
module ssu_te_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   te_ready,
  output logic [3:0]   te_valid,
  output logic [3:0]   te_last,
  output logic [3:0]   te_err,
  output logic [639:0] te_data,

  input  logic [3:0]   row_valid,
  input  logic [3:0]   row_last,
  input  logic [3:0]   row_err,
  input  logic [639:0] row_data,
  output logic [3:0]   row_credit
);

  // The credit loop from a row leaving the queue to the row that its credit releases is five
  // edges, so six rows keep one row a cycle moving with one to spare.
  localparam int Depth = 6;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [161:0] queue [Depth];
    logic [2:0]   write_index;
    logic [2:0]   count;
    logic         ready;
    logic         empty;
    logic         permitted;
    logic         from_queue;
    logic         from_lane;
    logic         push;
    logic         send;
    logic [Depth-1:0] head_select;
    logic [161:0] head;
    logic [161:0] incoming;
    logic [161:0] transfer_next;
    logic         output_clk;
    logic         valid_q;
    logic         credit_q;
    logic [161:0] transfer_q;

    assign incoming = {row_err[lane], row_last[lane], row_data[160*lane +: 160]};
    assign empty = count == 3'd0;
    assign permitted = ready & rst_n;
    assign from_queue = permitted & ~empty;
    assign from_lane = permitted & empty & row_valid[lane];
    assign send = from_queue | from_lane;
    assign push = row_valid[lane] & ~from_lane;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready <= 1'b0;
        write_index <= 3'd0;
        count <= 3'd0;
        head_select <= Depth'(1);
        valid_q <= 1'b0;
        credit_q <= 1'b0;
      end else begin
        ready <= te_ready[lane];
        if (push) begin
          write_index <= write_index == 3'(Depth - 1) ? 3'd0 : write_index + 3'd1;
        end
        if (from_queue) begin
          head_select <= {head_select[Depth-2:0], head_select[Depth-1]};
        end
        count <= count + 3'(push) - 3'(from_queue);
        valid_q <= send;
        credit_q <= send;
      end
    end

    // queue entries
    for (genvar entry = 0; entry < Depth; entry++) begin : g_entry
      logic         entry_clk;
      logic [161:0] stored;

      ssu_clock_gate u_gate (
        .clk         (clk),
        .enable      (push & (write_index == 3'(entry))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= incoming;
      end

      assign queue[entry] = stored;
    end

    // row select, all zero without a transfer
    // The head is picked with a one-hot copy of the read pointer, so that only the two final
    // selects wait for the registered te_ready.
    always_comb begin
      head = '0;
      for (int entry = 0; entry < Depth; entry++) begin
        head = head | (queue[entry] & {162{head_select[entry]}});
      end
    end

    assign transfer_next = (head & {162{from_queue}}) | (incoming & {162{from_lane}});

    // output register
    // It needs no reset branch, because permitted is low in reset and the enable then loads zeros.
    ssu_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (send | valid_q | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      transfer_q <= transfer_next;
    end

    assign row_credit[lane] = credit_q;
    assign te_valid[lane] = valid_q;
    assign te_last[lane] = transfer_q[160];
    assign te_err[lane] = transfer_q[161];
    assign te_data[160*lane +: 160] = transfer_q[159:0];
  end

endmodule
