// A-row staging memory, 128 beats of 256 bits on four two-port register files
module ssu_stage_ram (
  input  logic         clk,
  input  logic         write,
  input  logic [6:0]   write_address,
  input  logic [255:0] write_data,
  input  logic         read,
  input  logic [6:0]   read_address,
  output logic [255:0] read_data
);

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    fakeregfile_128x64 u_ram (
      .wclk      (clk),
      .wen_in    (write),
      .waddr_in  (write_address),
      .wdata_in  (write_data[64*bank +: 64]),
      .wmask_in  ({64{1'b1}}),
      .rclk      (clk),
      .ren_in    (read),
      .raddr_in  (read_address),
      .rdata_out (read_data[64*bank +: 64])
    );
  end

endmodule
