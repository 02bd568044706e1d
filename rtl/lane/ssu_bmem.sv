// B fiber store: one 64x256 macro, words 32c to 32c+31 belong to context c
module ssu_bmem (
  input  logic         clk,
  input  logic         write,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data,
  input  logic         read,
  input  logic [5:0]   read_address,
  output logic         read_granted,
  output logic [255:0] read_data
);

  // a write takes the single port
  assign read_granted = ~write;

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (write | read),
    .we_in   (write),
    .addr_in (write ? write_address : read_address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
