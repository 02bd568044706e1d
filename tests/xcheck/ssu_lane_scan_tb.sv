// Scan shift through the four chains of a placed ssu_lane netlist

`timescale 1ns/1ps

module ssu_lane_scan_tb;

  // chain lengths and inversion, from the trace of the database
  parameter int Length0 = 1;
  parameter int Length1 = 1;
  parameter int Length2 = 1;
  parameter int Length3 = 1;
  parameter bit Invert0 = 1'b0;
  parameter bit Invert1 = 1'b0;
  parameter bit Invert2 = 1'b0;
  parameter bit Invert3 = 1'b0;

  localparam int Longest = Length0 > Length1 ? (Length0 > Length2 ? (Length0 > Length3 ? Length0 : Length3)
                                                                  : (Length2 > Length3 ? Length2 : Length3))
                                             : (Length1 > Length2 ? (Length1 > Length3 ? Length1 : Length3)
                                                                  : (Length2 > Length3 ? Length2 : Length3));
  localparam int Cycles = 2 * Longest + 64;

  logic       clk = 1'b0;
  logic       scan_en = 1'b1;
  logic [3:0] scan_in = 4'd0;
  logic [3:0] scan_out;

  int         lengths[4] = '{Length0, Length1, Length2, Length3};
  bit         inverts[4] = '{Invert0, Invert1, Invert2, Invert3};
  bit         history[4][Cycles];
  int         compared[4];
  int         mismatches[4];
  logic [31:0] pattern = 32'h1D87_2B41;

  ssu_lane dut (
    .clk      (clk),
    .rst_n    (1'b0),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // 100 MHz shift clock
  always #5 clk = ~clk;

  // shift
  // The bit set before edge c comes out of a chain of n flops after edge c + n - 1, so after
  // edge e the output is compared with the bit set before edge e - n + 1.
  initial begin
    int failed;

    for (int edge_count = 0; edge_count < Cycles; edge_count++) begin
      for (int chain = 0; chain < 4; chain++) begin
        pattern = {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
        history[chain][edge_count] = pattern[0];
        scan_in[chain] = pattern[0];
      end

      @(posedge clk);
      @(negedge clk);

      for (int chain = 0; chain < 4; chain++) begin
        if (edge_count >= lengths[chain] - 1) begin
          compared[chain]++;
          if (scan_out[chain] !== (history[chain][edge_count - lengths[chain] + 1] ^ inverts[chain])) begin
            if (mismatches[chain] == 0) begin
              $display("SCAN FAIL chain %0d: edge %0d gives %b where %b was expected", chain, edge_count,
                       scan_out[chain], history[chain][edge_count - lengths[chain] + 1] ^ inverts[chain]);
            end
            mismatches[chain]++;
          end
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < 4; chain++) begin
      $display("SCAN chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, lengths[chain],
               compared[chain], mismatches[chain]);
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
