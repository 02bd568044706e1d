// AXI4 read manager on noc_clk. It takes one fill request at a time from the core
// side, cuts it into INCR bursts at 4 KB boundaries with at most two outstanding,
// and writes the returned beats into the crossing FIFO. When either side is reset we
// raise noc_hold, drain what was issued and zero our FIFO pointer once the core side
// holds too.
module ssu_axi_rd (
  input  logic         noc_clk,
  input  logic         noc_rst_n,
  input  logic         scan_en,

  // AXI4 read address channel
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,

  // AXI4 read data channel
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // fill request from clk, address and beats held while fill_req is high
  input  logic         fill_req,
  output logic         fill_ack,
  input  logic [34:0]  fill_address,
  input  logic [7:0]   fill_beats,

  // link handshake from and to clk
  input  logic         core_reset,
  input  logic         core_hold,
  output logic         noc_hold,

  // crossing FIFO write side
  output logic         fifo_write,
  output logic [255:0] fifo_data,
  output logic         fifo_error,
  output logic         fifo_last,
  output logic         fifo_clear,
  input  logic         fifo_room,
  input  logic         fifo_room_two,
  input  logic         fifo_cleared
);

  logic        core_reset_synced;
  logic        core_hold_synced;
  logic        fill_req_synced;
  logic        link_up;
  logic        hold_next;
  logic        up_next;
  logic        redo;
  logic        redo_next;
  logic        drained;
  logic        take;
  logic        active;
  logic [34:0] address;
  logic [7:0]  beats_left;
  logic [7:0]  span;
  logic        crosses;
  logic [7:0]  burst_length;
  logic        issue;
  logic        request_clk;
  logic        address_clk;
  logic [34:0] burst_address;
  logic        burst_final;
  logic        ar_accept;
  logic [1:0]  outstanding;
  logic [1:0]  final_burst;
  logic        beat;
  logic        burst_end;

  ssu_sync #(.WIDTH(3)) u_sync (
    .clk (noc_clk),
    .d   ({core_reset, core_hold, fill_req}),
    .q   ({core_reset_synced, core_hold_synced, fill_req_synced})
  );

  // Link state: up, flushing with noc_hold high, or waiting for core_hold to fall.
  // A reset that comes while core_hold is still high from the last flush must not
  // raise noc_hold at once, or a stale core_hold would end the new flush early.
  // We note it in redo and start the flush when core_hold has fallen.
  assign drained = ~m_axi_arvalid & (outstanding == 2'd0);

  always_comb begin
    hold_next = noc_hold;
    up_next = link_up;
    redo_next = redo;
    if (!noc_rst_n) begin
      if (noc_hold | link_up | ~core_hold_synced) begin
        hold_next = 1'b1;
        up_next = 1'b0;
        redo_next = 1'b0;
      end else begin
        redo_next = 1'b1;
      end
    end else if (noc_hold) begin
      hold_next = ~(core_hold_synced & drained & fifo_cleared & ~core_reset_synced);
    end else if (link_up || !core_hold_synced) begin
      hold_next = core_reset_synced | redo;
      up_next = ~(core_reset_synced | redo);
      redo_next = 1'b0;
    end
  end

  always_ff @(posedge noc_clk) begin
    noc_hold <= hold_next;
    link_up <= up_next;
    redo <= redo_next;
  end

  assign fifo_clear = noc_hold & core_hold_synced;

  // fill request handshake
  assign take = link_up & ~core_reset_synced & fill_req_synced & ~fill_ack & ~active;

  always_ff @(posedge noc_clk) begin
    if (!noc_rst_n || !link_up) begin
      fill_ack <= 1'b0;
    end else if (take) begin
      fill_ack <= 1'b1;
    end else if (!fill_req_synced) begin
      fill_ack <= 1'b0;
    end
  end

  // burst split: a fill is at most 128 beats, so it crosses at most one boundary
  assign span = beats_left + {1'b0, address[6:0]};
  assign crosses = span[7] & (span[6:0] != 7'd0);
  assign burst_length = crosses ? {1'b0, ~address[6:0]} : beats_left - 8'd1;
  assign issue = link_up & ~core_reset_synced & active & ~m_axi_arvalid & ~outstanding[1];

  always_ff @(posedge noc_clk) begin
    if (!noc_rst_n || !link_up || core_reset_synced) begin
      active <= 1'b0;
    end else if (take) begin
      active <= 1'b1;
    end else if (issue & ~crosses) begin
      active <= 1'b0;
    end
  end

  ssu_clock_gate u_request_gate (
    .clk         (noc_clk),
    .enable      (take | (issue & crosses)),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (take) begin
      address <= fill_address;
      beats_left <= fill_beats;
    end else begin
      address <= {address[34:7] + 28'd1, 7'd0};
      beats_left <= {1'b0, span[6:0]};
    end
  end

  // read address channel
  assign ar_accept = m_axi_arvalid & m_axi_arready;

  always_ff @(posedge noc_clk) begin
    if (!noc_rst_n) begin
      m_axi_arvalid <= 1'b0;
    end else if (issue) begin
      m_axi_arvalid <= 1'b1;
    end else if (m_axi_arready) begin
      m_axi_arvalid <= 1'b0;
    end
  end

  // burst registers, zero while arvalid is low
  ssu_clock_gate u_address_gate (
    .clk         (noc_clk),
    .enable      (issue | ar_accept | ~noc_rst_n),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (!noc_rst_n || !issue) begin
      burst_address <= 35'd0;
      m_axi_arlen <= 8'd0;
      burst_final <= 1'b0;
    end else begin
      burst_address <= address;
      m_axi_arlen <= burst_length;
      burst_final <= ~crosses;
    end
  end

  assign m_axi_araddr = {burst_address, 5'd0};
  assign m_axi_arsize = {m_axi_arvalid, 1'b0, m_axi_arvalid};
  assign m_axi_arburst = {1'b0, m_axi_arvalid};

  // bursts outstanding, oldest first
  assign beat = m_axi_rvalid & m_axi_rready;
  assign burst_end = beat & m_axi_rlast & (outstanding != 2'd0);

  always_ff @(posedge noc_clk) begin
    if (!noc_rst_n) begin
      outstanding <= 2'd0;
      final_burst <= 2'd0;
    end else begin
      outstanding <= outstanding + 2'(ar_accept) - 2'(burst_end);
      if (burst_end) begin
        final_burst[0] <= final_burst[1];
      end
      if (ar_accept) begin
        final_burst[outstanding[0] ^ burst_end] <= burst_final;
      end
    end
  end

  // read data into the FIFO, dropped while flushing or with no burst outstanding
  assign fifo_write = beat & link_up & (outstanding != 2'd0);
  assign fifo_data = m_axi_rdata;
  assign fifo_error = m_axi_rresp != 2'b00;
  assign fifo_last = m_axi_rlast & final_burst[0];

  // The FIFO room seen here can only grow before the next edge, so a registered
  // rready taken from it is safe.
  always_ff @(posedge noc_clk) begin
    if (!noc_rst_n) begin
      m_axi_rready <= 1'b0;
    end else if (hold_next) begin
      m_axi_rready <= 1'b1;
    end else if (fifo_write) begin
      m_axi_rready <= fifo_room_two;
    end else begin
      m_axi_rready <= fifo_room;
    end
  end

endmodule
