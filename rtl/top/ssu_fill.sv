// Core side of the dense-tile fill. Up to two requests wait here in packet order and
// are sent one at a time to ssu_axi_rd under a four-phase handshake. Each returned
// beat is split into its two rows, which go out on the lane fill bus one a cycle.
// When the NoC side raises noc_hold we clear our end of the FIFO and later send every
// fill that is not done again from its first row.
module ssu_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // fill requests in packet order
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_context,
  input  logic [39:0]  req_base,
  input  logic [8:0]   req_length,
  input  logic [3:0]   req_mask,

  // completion
  output logic         done_valid,
  output logic         done_context,
  output logic         done_error,

  // lane fill bus
  output logic [3:0]   lane_fill_valid,
  output logic         lane_fill_context,
  output logic [7:0]   lane_fill_row,
  output logic [127:0] lane_fill_data,

  // fill request to noc_clk, address and beats held while fill_req is high
  output logic         fill_req,
  input  logic         fill_ack,
  output logic [34:0]  fill_address,
  output logic [7:0]   fill_beats,

  // link handshake to and from noc_clk
  output logic         core_reset,
  output logic         core_hold,
  input  logic         noc_hold,

  // crossing FIFO read side
  input  logic         fifo_valid,
  input  logic [255:0] fifo_data,
  input  logic         fifo_error,
  input  logic         fifo_last,
  input  logic         fifo_cleared,
  output logic         fifo_pop,
  output logic         fifo_clear
);

  logic         noc_hold_synced;
  logic         fill_ack_synced;
  logic         link_up;
  logic         link_open;
  logic [1:0]   count;
  logic [1:0]   sent;
  logic         head;
  logic         tail;
  logic         send_slot;
  logic         aligned;
  logic         accept;
  logic         enqueue;
  logic         misaligned;
  logic         raise;
  logic         taken;
  logic         request_clk;
  logic         slot_context [2];
  logic [34:0]  slot_base [2];
  logic [8:0]   slot_length [2];
  logic [3:0]   slot_mask [2];
  logic         head_valid;
  logic         head_context;
  logic         head_odd;
  logic [3:0]   head_mask;
  logic         beat_valid;
  logic         beat_done;
  logic         beat_clk;
  logic [255:0] beat_data;
  logic         beat_error;
  logic         beat_last;
  logic         row_fire;
  logic         last_row;
  logic         finish;
  logic         row_clk;
  logic         half;
  logic [6:0]   beat_index;
  logic         fill_error;
  logic         bus_clk;
  logic         finished;
  logic         finished_context;
  logic         finished_error;

  ssu_sync #(.WIDTH(2)) u_sync (
    .clk (clk),
    .d   ({noc_hold, fill_ack}),
    .q   ({noc_hold_synced, fill_ack_synced})
  );

  // The reset passed to the NoC side stays up until that side starts its flush,
  // so even a short core reset is seen there.
  always_ff @(posedge clk) begin
    core_reset <= ~rst_n | (~core_hold & ~link_up);
  end

  // Link state. core_hold answers noc_hold and is kept until noc_hold falls, so
  // the NoC side zeroes its pointer only while we ignore it. After a core reset
  // we stay closed until a whole noc_hold cycle has passed, which drains the NoC side.
  always_ff @(posedge clk) begin
    if (noc_hold_synced) begin
      core_hold <= 1'b1;
      link_up <= 1'b0;
    end else if (!rst_n) begin
      core_hold <= 1'b0;
      link_up <= 1'b0;
    end else if (core_hold & ~core_reset & fifo_cleared) begin
      core_hold <= 1'b0;
      link_up <= 1'b1;
    end
  end

  assign link_open = link_up & ~core_hold & ~noc_hold_synced & rst_n;
  assign fifo_clear = noc_hold_synced;

  // request queue, slots in packet order from head
  assign tail = head ^ count[0];
  assign send_slot = head ^ sent[0];
  assign req_ready = rst_n & ~count[1] & ~finished;
  assign accept = req_valid & req_ready;
  assign aligned = req_base[4:0] == 5'd0;
  assign enqueue = accept & aligned;
  assign misaligned = accept & ~aligned;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic        slot_clk;
    logic        context_value;
    logic [34:0] base_value;
    logic [8:0]  length_value;
    logic [3:0]  mask_value;

    ssu_clock_gate u_gate (
      .clk         (clk),
      .enable      (enqueue & (tail == 1'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      context_value <= req_context;
      base_value <= req_base[39:5];
      length_value <= req_length;
      mask_value <= req_mask;
    end

    assign slot_context[slot] = context_value;
    assign slot_base[slot] = base_value;
    assign slot_length[slot] = length_value;
    assign slot_mask[slot] = mask_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      head <= 1'b0;
    end else begin
      count <= count + 2'(enqueue) - 2'(finish);
      head <= head ^ finish;
    end
  end

  // request handshake, one fill at a time, oldest unsent first
  assign raise = link_open & ~fill_req & ~fill_ack_synced & (sent < count);
  assign taken = link_open & fill_req & fill_ack_synced;

  always_ff @(posedge clk) begin
    if (!link_open) begin
      fill_req <= 1'b0;
    end else if (raise) begin
      fill_req <= 1'b1;
    end else if (fill_ack_synced) begin
      fill_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || noc_hold_synced) begin
      sent <= 2'd0;
    end else begin
      sent <= sent + 2'(taken) - 2'(finish);
    end
  end

  ssu_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (raise),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    fill_address <= slot_base[send_slot];
    fill_beats <= slot_length[send_slot][8:1] + 8'(slot_length[send_slot][0]);
  end

  // beat register, row 2k from bits 127:0 and row 2k+1 from bits 255:128
  assign head_valid = count != 2'd0;
  assign head_context = slot_context[head];
  assign head_odd = slot_length[head][0];
  assign head_mask = slot_mask[head];

  assign row_fire = link_open & beat_valid & head_valid;
  assign last_row = beat_last & (half | head_odd);
  assign finish = row_fire & last_row;
  assign beat_done = link_open & beat_valid & (half | last_row | ~head_valid);
  assign fifo_pop = link_open & fifo_valid & (~beat_valid | beat_done);

  always_ff @(posedge clk) begin
    if (!rst_n || noc_hold_synced) begin
      beat_valid <= 1'b0;
    end else if (fifo_pop) begin
      beat_valid <= 1'b1;
    end else if (beat_done) begin
      beat_valid <= 1'b0;
    end
  end

  ssu_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (fifo_pop),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= fifo_data;
    beat_error <= fifo_error;
    beat_last <= fifo_last;
  end

  // row counter of the head fill
  ssu_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_fire | noc_hold_synced | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (!rst_n || noc_hold_synced || finish) begin
      half <= 1'b0;
      beat_index <= 7'd0;
      fill_error <= 1'b0;
    end else begin
      half <= ~half;
      beat_index <= beat_index + 7'(half);
      fill_error <= fill_error | beat_error;
    end
  end

  // lane fill bus
  always_ff @(posedge clk) begin
    if (!rst_n || !row_fire) begin
      lane_fill_valid <= 4'd0;
    end else begin
      lane_fill_valid <= head_mask;
    end
  end

  ssu_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (row_fire),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    lane_fill_context <= head_context;
    lane_fill_row <= {beat_index, half};
    lane_fill_data <= half ? beat_data[255:128] : beat_data[127:0];
  end

  // Completion goes out one cycle after the last row is on the bus. A misaligned
  // request is answered at once, and req_ready is low while a completion waits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= 1'b0;
      finished_context <= 1'b0;
      finished_error <= 1'b0;
      done_valid <= 1'b0;
      done_context <= 1'b0;
      done_error <= 1'b0;
    end else begin
      finished <= finish;
      finished_context <= head_context;
      finished_error <= fill_error | beat_error;
      done_valid <= finished | misaligned;
      done_context <= finished ? finished_context : req_context;
      done_error <= finished ? finished_error : misaligned;
    end
  end

endmodule
