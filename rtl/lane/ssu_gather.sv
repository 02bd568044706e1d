// Gather: pops the match FIFO, reads the dense row and registers the lane's output
module ssu_gather (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // match FIFO head
  input  logic         head_valid,
  input  logic         head_context,
  input  logic         head_last,
  input  logic         head_empty,
  input  logic [7:0]   head_index,
  input  logic [15:0]  head_value,
  input  logic [15:0]  head_scale,
  output logic         pop,

  input  logic [1:0]   ctx_ready,
  input  logic [1:0]   ctx_error,
  input  logic         out_credit,

  // dense buffer read
  output logic         dense_read,
  output logic         dense_context,
  output logic [7:0]   dense_row,
  input  logic [127:0] dense_data,

  // lane output register
  output logic         out_valid,
  output logic         out_last,
  output logic         out_err,
  output logic         out_context,
  output logic [159:0] out_data
);

  // output credits, one for each row the top's queue can still take
  logic [3:0]          credit;

  assign pop = head_valid & (credit != 4'd0) & ctx_ready[head_context];

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      credit <= 4'd6;
    end else begin
      credit <= credit - {3'd0, pop} + {3'd0, out_credit};
    end
  end

  // dense read, address taken at the end of the pop cycle
  assign dense_read = pop & ~head_empty;
  assign dense_context = head_context;
  assign dense_row = head_index;

  // read stage
  logic                read_valid;
  logic                read_last;
  logic                read_empty;
  logic                read_err;
  logic                read_context;
  logic [15:0]         read_value;
  logic [15:0]         read_scale;
  logic                read_clk;

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pop;
    end
  end

  logic                read_enable;

  assign read_enable = pop | ~rst_n;

  ssu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (~rst_n) begin
      read_last <= 1'b0;
      read_empty <= 1'b0;
      read_err <= 1'b0;
      read_context <= 1'b0;
    end else begin
      read_last <= head_last;
      read_empty <= head_empty;
      read_err <= ctx_error[head_context];
      read_context <= head_context;
    end
  end

  always_ff @(posedge read_clk) begin
    read_value <= head_value;
    read_scale <= head_scale;
  end

  // lane output register, all zero without a transfer
  always_ff @(posedge clk) begin
    if (~rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_err <= 1'b0;
      out_context <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= read_valid;
      out_last <= read_valid & read_last;
      out_err <= read_valid & read_err;
      out_context <= read_valid & read_context;
      out_data <= (read_valid & ~read_empty) ? {read_scale, read_value, dense_data} : '0;
    end
  end

endmodule
