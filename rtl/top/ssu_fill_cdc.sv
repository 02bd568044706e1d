// Crossing FIFO for read beats, written on noc_clk and read on clk. It holds eight
// beats with their error and last flags, and the two pointers cross as Gray code.
// Neither domain reset touches the pointers. Each side zeroes its own pointer only
// when its controller asks, which it does once the other side has stopped looking.
module ssu_fill_cdc (
  input  logic         scan_en,

  // write side, noc_clk
  input  logic         noc_clk,
  input  logic         write_enable,
  input  logic [255:0] write_data,
  input  logic         write_error,
  input  logic         write_last,
  input  logic         write_clear,
  output logic         write_room,
  output logic         write_room_two,
  output logic         write_cleared,

  // read side, clk
  input  logic         clk,
  input  logic         read_pop,
  input  logic         read_clear,
  output logic         read_valid,
  output logic [255:0] read_data,
  output logic         read_error,
  output logic         read_last,
  output logic         read_cleared
);

  localparam int DEPTH = 8;
  localparam int ENTRY_WIDTH = 258;

  logic                   write_clk;
  logic [3:0]             write_pointer;
  logic [3:0]             write_step;
  logic [3:0]             write_step_gray;
  logic [3:0]             write_gray;
  logic [3:0]             write_gray_synced;
  logic                   read_clk;
  logic [3:0]             read_pointer;
  logic [3:0]             read_step;
  logic [3:0]             read_step_gray;
  logic [3:0]             read_gray;
  logic [DEPTH-1:0]       read_select;
  logic [3:0]             read_gray_synced;
  logic [3:0]             read_binary_synced;
  logic [3:0]             used;
  logic [ENTRY_WIDTH-1:0] entry [DEPTH];
  logic [ENTRY_WIDTH-1:0] head;

  // storage
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] value;

    ssu_clock_gate u_gate (
      .clk         (noc_clk),
      .enable      (write_enable & (write_pointer[2:0] == 3'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {write_last, write_error, write_data};
    end

    assign entry[index] = value;
  end

  // Write pointer. The next values come from the registers alone, so the late
  // write_enable (from m_axi_rvalid) only has to reach the clock gate.
  assign write_step = write_pointer + 4'd1;
  assign write_step_gray = write_step ^ (write_step >> 1);

  ssu_clock_gate u_write_gate (
    .clk         (noc_clk),
    .enable      (write_enable | write_clear),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
    end else begin
      write_pointer <= write_step;
      write_gray <= write_step_gray;
    end
  end

  ssu_sync #(.WIDTH(4)) u_read_sync (
    .clk (noc_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  assign read_binary_synced[3] = read_gray_synced[3];
  assign read_binary_synced[2] = ^read_gray_synced[3:2];
  assign read_binary_synced[1] = ^read_gray_synced[3:1];
  assign read_binary_synced[0] = ^read_gray_synced[3:0];

  assign used = write_pointer - read_binary_synced;
  assign write_room = ~used[3];
  assign write_room_two = ~used[3] & (used[2:0] != 3'd7);
  assign write_cleared = (write_pointer == 4'd0) & (read_gray_synced == 4'd0);

  // Read pointer, with a one-hot copy of its low bits that drives the 258-bit
  // head select without a decoder.
  assign read_step = read_pointer + 4'd1;
  assign read_step_gray = read_step ^ (read_step >> 1);

  ssu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pop | read_clear),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
      read_select <= 8'd1;
    end else begin
      read_pointer <= read_step;
      read_gray <= read_step_gray;
      read_select <= {read_select[6:0], read_select[7]};
    end
  end

  ssu_sync #(.WIDTH(4)) u_write_sync (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  assign read_valid = read_gray != write_gray_synced;
  assign read_cleared = (read_pointer == 4'd0) & (write_gray_synced == 4'd0);

  // The head entry is read straight from the noc_clk flops. It was written at
  // least two clk edges before its pointer step arrives here, and the reader
  // registers it before use.
  always_comb begin
    head = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head = head | ({ENTRY_WIDTH{read_select[index]}} & entry[index]);
    end
  end

  assign read_data = head[255:0];
  assign read_error = head[256];
  assign read_last = head[257];

endmodule
