// A netlist that instantiates the withdrawn macro, which check_no_256x128.sh must reject
module dense_bad (
  input  wire         clk,
  input  wire [7:0]   addr,
  output wire [127:0] row
);
  fakeram_256x128 u_dense (
    .clk(clk),
    .ce_in(1'b1),
    .we_in(1'b0),
    .addr_in(addr),
    .wd_in(128'b0),
    .rd_out(row)
  );
endmodule
