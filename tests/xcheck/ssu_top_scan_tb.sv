// Scan shift through the top's own chains (16 to 19) of a placed ssu_top netlist, lanes as black boxes

`timescale 1ns/1ps

module ssu_top_scan_tb;

  // chain lengths and inversion, from the trace of the database
  parameter int Length16 = 1;
  parameter int Length17 = 1;
  parameter int Length18 = 1;
  parameter int Length19 = 1;
  parameter bit Invert16 = 1'b0;
  parameter bit Invert17 = 1'b0;
  parameter bit Invert18 = 1'b0;
  parameter bit Invert19 = 1'b0;

  localparam int Chains = 4;
  localparam int First = 16;
  localparam int Extra = 256;
  localparam int CoreLongest = Length16 > Length17 ? (Length16 > Length18 ? Length16 : Length18)
                                                   : (Length17 > Length18 ? Length17 : Length18);
  localparam int Cycles = (CoreLongest > Length19 ? CoreLongest : Length19) + Extra;

  logic        clk = 1'b0;
  logic        noc_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic [19:0] scan_in = 20'd0;
  logic [19:0] scan_out;

  int          lengths[Chains] = '{Length16, Length17, Length18, Length19};
  bit          inverts[Chains] = '{Invert16, Invert17, Invert18, Invert19};
  bit          on_noc[Chains] = '{1'b0, 1'b0, 1'b0, 1'b1};
  bit          history[Chains][Cycles];
  int          compared[Chains];
  int          mismatches[Chains];
  logic [31:0] pattern = 32'h1D87_2B41;

  ssu_top dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .noc_clk   (noc_clk),
    .noc_rst_n (1'b0),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // shift one clock at a time
  // Chains 16 to 18 shift on clk with noc_clk held, then chain 19 on noc_clk with clk held, so a
  // flop on the wrong clock breaks its chain. The bit set before edge c comes out of a chain of
  // n flops after edge c + n - 1.
  task automatic shift(input bit noc);
    for (int edge_count = 0; edge_count < Cycles; edge_count++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        if (on_noc[chain] == noc) begin
          pattern = {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
          history[chain][edge_count] = pattern[0];
          scan_in[First + chain] = pattern[0];
        end
      end

      #5;
      if (noc) begin
        noc_clk = 1'b1;
      end else begin
        clk = 1'b1;
      end
      #5;
      clk = 1'b0;
      noc_clk = 1'b0;

      for (int chain = 0; chain < Chains; chain++) begin
        if (on_noc[chain] == noc && edge_count >= lengths[chain] - 1) begin
          compared[chain]++;
          if (scan_out[First + chain] !== (history[chain][edge_count - lengths[chain] + 1] ^ inverts[chain])) begin
            if (mismatches[chain] == 0) begin
              $display("SCAN FAIL chain %0d: edge %0d gives %b where %b was expected", First + chain, edge_count,
                       scan_out[First + chain], history[chain][edge_count - lengths[chain] + 1] ^ inverts[chain]);
            end
            mismatches[chain]++;
          end
        end
      end
    end
  endtask

  initial begin
    int failed;

    shift(1'b0);
    shift(1'b1);

    failed = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      $display("SCAN chain %0d: %0d flops on %0s, %0d bits compared, %0d wrong", First + chain, lengths[chain],
               on_noc[chain] ? "noc_clk" : "clk", compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] == 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d chains", failed);
    end
    $finish;
  end

endmodule
