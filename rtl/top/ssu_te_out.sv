// Tensor-engine output. Each lane has an eight-row queue in front of its output register at the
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

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [161:0] queue [8];
    logic [3:0]   write_pointer;
    logic [3:0]   read_pointer;
    logic         ready;
    logic         empty;
    logic         permitted;
    logic         from_queue;
    logic         from_lane;
    logic         push;
    logic         send;
    logic [7:0]   head_select;
    logic [161:0] head;
    logic [161:0] incoming;
    logic [161:0] transfer_next;
    logic         output_clk;
    logic         valid_q;
    logic         credit_q;
    logic [161:0] transfer_q;

    assign incoming = {row_err[lane], row_last[lane], row_data[160*lane +: 160]};
    assign empty = write_pointer == read_pointer;
    assign permitted = ready & rst_n;
    assign from_queue = permitted & ~empty;
    assign from_lane = permitted & empty & row_valid[lane];
    assign send = from_queue | from_lane;
    assign push = row_valid[lane] & ~from_lane;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready <= 1'b0;
        write_pointer <= 4'd0;
        read_pointer <= 4'd0;
        head_select <= 8'd1;
        valid_q <= 1'b0;
        credit_q <= 1'b0;
      end else begin
        ready <= te_ready[lane];
        if (push) begin
          write_pointer <= write_pointer + 4'd1;
        end
        if (from_queue) begin
          read_pointer <= read_pointer + 4'd1;
          head_select <= {head_select[6:0], head_select[7]};
        end
        valid_q <= send;
        credit_q <= send;
      end
    end

    // queue entries
    for (genvar entry = 0; entry < 8; entry++) begin : g_entry
      logic         entry_clk;
      logic [161:0] stored;

      ssu_clock_gate u_gate (
        .clk         (clk),
        .enable      (push & (write_pointer[2:0] == 3'(entry))),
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
      for (int entry = 0; entry < 8; entry++) begin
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
