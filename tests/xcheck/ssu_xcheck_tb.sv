// Four-state reset check of ssu_top: no control output is X or Z once reset has acted

`timescale 1ns/1ps

module ssu_xcheck_tb;

  localparam int ResetCycles = 16;
  localparam int FirstCheckedEdge = 4;
  localparam int RunCycles = 200;

  logic         clk = 1'b0;
  logic         noc_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         noc_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  logic         fib_valid = 1'b0;
  logic         fib_ready;
  logic [1:0]   fib_kind = 2'd0;
  logic         fib_last = 1'b0;
  logic [255:0] fib_data = '0;

  logic [3:0]   te_valid;
  logic [3:0]   te_ready = 4'hF;
  logic [3:0]   te_last;
  logic [3:0]   te_err;
  logic [639:0] te_data;

  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b1;
  logic [255:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = 2'd0;
  logic         m_axi_rlast = 1'b0;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;

  int           core_edges = 0;
  int           noc_edges = 0;
  int           core_checked = 0;
  int           noc_checked = 0;
  int           failures = 0;
  int           early_unknown = 0;

  ssu_top dut (.*);

  // clocks, 1.0 GHz and 800 MHz
  always #0.5 clk = ~clk;
  always #0.625 noc_clk = ~noc_clk;

  // resets, asserted from time zero
  // Both resets start at the first edge of their clocks, so edge 1 is the first one that samples
  // them low, and the check starts at edge 4.
  always @(posedge clk) begin
    core_edges <= core_edges + 1;
  end

  always @(negedge clk) begin
    if (core_edges == ResetCycles) begin
      rst_n <= 1'b1;
    end
  end

  always @(posedge noc_clk) begin
    noc_edges <= noc_edges + 1;
  end

  always @(negedge noc_clk) begin
    if (noc_edges == ResetCycles) begin
      noc_rst_n <= 1'b1;
    end
  end

  // control outputs
  // Icarus gives $isunknown of a concatenation as 1 even when every bit is known, so the
  // check reduces the outputs with XOR instead.
  always @(posedge clk) begin
    if (core_edges + 1 < FirstCheckedEdge && (^{fib_ready, te_valid}) === 1'bx) begin
      early_unknown <= early_unknown + 1;
    end
    if (core_edges + 1 >= FirstCheckedEdge) begin
      core_checked <= core_checked + 1;
      if ((^{fib_ready, te_valid, te_last, te_err}) === 1'bx) begin
        failures <= failures + 1;
        if (failures < 10) begin
          $display("XCHECK FAIL clk edge %0d: fib_ready %b te_valid %b te_last %b te_err %b",
                   core_edges + 1, fib_ready, te_valid, te_last, te_err);
        end
      end
    end
  end

  always @(posedge noc_clk) begin
    if (noc_edges + 1 >= FirstCheckedEdge) begin
      noc_checked <= noc_checked + 1;
      if ((^{m_axi_arvalid, m_axi_rready}) === 1'bx) begin
        failures <= failures + 1;
        if (failures < 10) begin
          $display("XCHECK FAIL noc_clk edge %0d: m_axi_arvalid %b m_axi_rready %b",
                   noc_edges + 1, m_axi_arvalid, m_axi_rready);
        end
      end
    end
  end

  // one beat on the fiber port, held until taken
  task automatic send(input logic [1:0] kind, input logic last, input logic [255:0] data);
    @(negedge clk);
    fib_valid = 1'b1;
    fib_kind = kind;
    fib_last = last;
    fib_data = data;
    do @(posedge clk); while (!fib_ready);
    @(negedge clk);
    fib_valid = 1'b0;
    fib_kind = 2'd0;
    fib_last = 1'b0;
    fib_data = '0;
  endtask

  // stimulus
  // A tile with lane mask 0 needs no fill, so its beats pass the port without a read responder.
  initial begin
    logic [255:0] packet;
    logic [255:0] entries;

    wait (rst_n);
    repeat (8) @(posedge clk);

    packet = '0;
    packet[48:40] = 9'd8;
    packet[79:64] = 16'd1;
    for (int i = 0; i < 8; i++) begin
      entries[16*i +: 16] = 16'(2 * i);
      entries[128 + 16*i +: 16] = 16'h3F80;
    end
    send(2'd2, 1'b0, packet);
    send(2'd1, 1'b1, entries);
    send(2'd0, 1'b1, entries);

    repeat (RunCycles) @(posedge clk);
    @(negedge clk);
    if (failures == 0) begin
      $display("XCHECK PASS %0d clk edges and %0d noc_clk edges checked, outputs unknown at %0d clk edges before",
               core_checked, noc_checked, early_unknown);
    end else begin
      $display("XCHECK FAIL %0d unknown samples", failures);
    end
    $finish;
  end

  // watchdog
  initial begin
    #10000;
    $display("XCHECK FAIL watchdog");
    $finish;
  end

endmodule
