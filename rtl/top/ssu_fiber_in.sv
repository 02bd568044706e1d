// Fiber port input. Beats are registered at the pins into a head register with one skid
// register behind it, and the head beat is decoded there. A packet fills the next-tile
// descriptor, a B fiber goes to the trunk once ssu_ctx has given its tile the context, and its
// last beat makes that tile the active one. A beats of the active tile go to the staging queue
// of their lane, the rows taking the lanes of the mask in turn from the lowest one.
module ssu_fiber_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fib_valid,
  output logic         fib_ready,
  input  logic [1:0]   fib_kind,
  input  logic         fib_last,
  input  logic [255:0] fib_data,

  output logic [255:0] head_data,
  output logic         head_last,

  output logic         stage_write,
  output logic [1:0]   stage_lane,
  output logic         stage_context,
  input  logic [3:0]   stage_full,

  output logic         b_send,
  output logic [3:0]   b_mask,
  output logic         b_context,
  output logic [4:0]   b_word,

  output logic         next_waiting,
  output logic         next_context,
  output logic [39:0]  next_base,
  output logic [8:0]   next_length,
  output logic [15:0]  next_rows,
  output logic [3:0]   next_mask,
  input  logic         next_claim,

  output logic         row_open,
  output logic         row_taken,
  output logic         row_context
);

  localparam logic [1:0] KindA = 2'd0;
  localparam logic [1:0] KindB = 2'd1;
  localparam logic [1:0] KindPacket = 2'd2;
  localparam logic [1:0] KindReserved = 2'd3;

  logic         head_valid;
  logic [1:0]   head_kind;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic [1:0]   skid_kind;
  logic         skid_last;
  logic         push;
  logic         pop;
  logic         head_load;
  logic         skid_load;
  logic [1:0]   occupancy_next;
  logic         head_clk;
  logic         skid_clk;

  logic         next_valid;
  logic         next_owned;
  logic         descriptor_load;
  logic         descriptor_clk;
  logic [4:0]   b_count;

  logic         active_valid;
  logic [3:0]   active_mask;
  logic         active_context;
  logic [1:0]   row_lane;
  logic         row_first;
  logic [1:0]   following_lane;
  logic [1:0]   lowest_lane;

  logic         is_a;
  logic         is_b;
  logic         is_packet;
  logic         a_pop;
  logic         b_pop;
  logic         b_done;

  // head decode
  assign is_a = head_valid & (head_kind == KindA);
  assign is_b = head_valid & (head_kind == KindB);
  assign is_packet = head_valid & (head_kind == KindPacket);

  // A beats of a mask-0 tile, or with no tile at all, are dropped
  assign stage_write = is_a & active_valid & (active_mask != 4'd0) & ~stage_full[row_lane];
  assign a_pop = is_a & (~active_valid | (active_mask == 4'd0) | ~stage_full[row_lane]);
  assign stage_lane = row_lane;
  assign stage_context = active_context;

  assign row_open = stage_write & row_first;
  assign row_taken = a_pop & active_valid & head_last;
  assign row_context = active_context;

  // A B beat with no open tile is dropped so that the port cannot lock up
  assign b_pop = is_b & (~next_valid | next_owned);
  assign b_send = is_b & next_valid & next_owned & (next_mask != 4'd0);
  assign b_done = b_pop & next_valid & head_last;
  assign b_mask = next_mask;
  assign b_context = next_context;
  assign b_word = b_count;

  assign descriptor_load = is_packet & ~next_valid;
  assign next_waiting = next_valid & ~next_owned;

  assign pop = a_pop | b_pop | descriptor_load | (head_valid & (head_kind == KindReserved));

  // head and skid registers
  assign push = fib_valid & fib_ready;
  assign head_load = (pop & skid_valid) | (push & (~head_valid | pop));
  assign skid_load = push & head_valid & ~pop;
  assign occupancy_next = {1'b0, head_valid} + {1'b0, skid_valid} + {1'b0, push} - {1'b0, pop};

  ssu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (skid_valid) begin
      head_data <= skid_data;
      head_kind <= skid_kind;
      head_last <= skid_last;
    end else begin
      head_data <= fib_data;
      head_kind <= fib_kind;
      head_last <= fib_last;
    end
  end

  ssu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= fib_data;
    skid_kind <= fib_kind;
    skid_last <= fib_last;
  end

  // fib_ready is low only while both registers are full
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      fib_ready <= 1'b0;
    end else begin
      head_valid <= occupancy_next != 2'd0;
      skid_valid <= occupancy_next == 2'd2;
      fib_ready <= occupancy_next != 2'd2;
    end
  end

  // next-tile descriptor
  ssu_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (descriptor_load),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    next_base <= head_data[39:0];
    next_length <= head_data[48:40];
    next_rows <= head_data[79:64];
    next_mask <= head_data[83:80];
    next_context <= head_data[88];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_owned <= 1'b0;
      b_count <= 5'd0;
    end else begin
      if (descriptor_load) begin
        next_valid <= 1'b1;
        next_owned <= 1'b0;
      end else if (b_done) begin
        next_valid <= 1'b0;
        next_owned <= 1'b0;
      end else if (next_claim) begin
        next_owned <= 1'b1;
      end

      if (b_done) begin
        b_count <= 5'd0;
      end else if (b_pop & next_valid) begin
        b_count <= b_count + 5'd1;
      end
    end
  end

  // lane steering
  always_comb begin
    lowest_lane = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (next_mask[lane]) begin
        lowest_lane = 2'(lane);
      end
    end
  end

  always_comb begin
    following_lane = row_lane;
    for (int offset = 3; offset >= 1; offset--) begin
      if (active_mask[row_lane + 2'(offset)]) begin
        following_lane = row_lane + 2'(offset);
      end
    end
  end

  // active tile, taken over from the descriptor with the last B beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
      active_mask <= 4'd0;
      active_context <= 1'b0;
      row_lane <= 2'd0;
      row_first <= 1'b1;
    end else if (b_done) begin
      active_valid <= 1'b1;
      active_mask <= next_mask;
      active_context <= next_context;
      row_lane <= lowest_lane;
      row_first <= 1'b1;
    end else if (stage_write) begin
      row_first <= head_last;
      if (head_last) begin
        row_lane <= following_lane;
      end
    end
  end

endmodule
