// Dense tile buffers: two contexts, each two 256x64 macros side by side
module ssu_dense (
  input  logic         clk,
  input  logic         write,
  input  logic         write_context,
  input  logic [7:0]   write_row,
  input  logic [127:0] write_data,
  input  logic         read,
  input  logic         read_context,
  input  logic [7:0]   read_row,
  output logic [127:0] read_data
);

  logic [1:0]          write_select;
  logic [1:0]          read_select;
  logic [1:0][127:0]   buffer_data;
  logic                read_context_q;

  assign write_select = {write & write_context, write & ~write_context};
  assign read_select = {read & read_context, read & ~read_context};

  for (genvar c = 0; c < 2; c++) begin : g_context
    logic [7:0] address;

    assign address = write_select[c] ? write_row : read_row;

    fakeram_256x64 u_low (
      .clk     (clk),
      .ce_in   (write_select[c] | read_select[c]),
      .we_in   (write_select[c]),
      .addr_in (address),
      .wd_in   (write_data[63:0]),
      .rd_out  (buffer_data[c][63:0])
    );

    fakeram_256x64 u_high (
      .clk     (clk),
      .ce_in   (write_select[c] | read_select[c]),
      .we_in   (write_select[c]),
      .addr_in (address),
      .wd_in   (write_data[127:64]),
      .rd_out  (buffer_data[c][127:64])
    );
  end

  // output of the buffer read in the last cycle
  always_ff @(posedge clk) begin
    if (read) begin
      read_context_q <= read_context;
    end
  end

  assign read_data = buffer_data[read_context_q];

endmodule
