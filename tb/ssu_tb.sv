// Self-checking top-level testbench of the sparse-dense stream unit

`timescale 1ns/1ps

package ssu_tb_pkg;
  import ssu_model_pkg::*;

  typedef class fiber_item;
  typedef int int_queue_t[$];
  typedef string string_queue_t[$];

  class random_source;
    logic [63:0] state;

    function new(longint unsigned seed);
      state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'hD1B5_4A32_D192_ED03;
      if (state == 64'd0) state = 64'd1;
      repeat (4) void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [255:0] junk();
      logic [255:0] data;
      for (int i = 0; i < 8; i++) data[32*i +: 32] = next();
      return data;
    endfunction
  endclass

  class tile_plan;
    logic [39:0]  tile_base;
    int           b_length;
    logic [3:0]   lane_mask;
    bit           context_id;
    bit           late_packet;
    logic [15:0]  b_coord[$];
    logic [15:0]  b_scale[$];
    bit           in_b[int];
    entry_queue_t rows[$];
    int           event_compares[$];
    bit           ends_on_match[int];
    fiber_item    row_items[$];
    ssu_tile      tile;

    function new(logic [39:0] tile_base, logic [3:0] lane_mask, bit context_id);
      this.tile_base = tile_base;
      this.lane_mask = lane_mask;
      this.context_id = context_id;
      b_length = 0;
      late_packet = 1'b0;
      tile = null;
    endfunction

    function void add_b(logic [15:0] coord, logic [15:0] scale);
      b_coord.push_back(coord);
      b_scale.push_back(scale);
      in_b[int'(coord)] = 1'b1;
      b_length = b_coord.size();
    endfunction

    function beat_t packet();
      return make_packet(tile_base, b_length, rows.size(), lane_mask, context_id);
    endfunction

    function beat_queue_t b_beats();
      entry_t entries[$];
      foreach (b_coord[i]) entries.push_back('{coord: b_coord[i], value: b_scale[i]});
      return make_beats(entries);
    endfunction
  endclass

  class fiber_item;
    logic [1:0] kind;
    beat_t      beats[$];
    tile_plan   plan;
    ssu_row     row;
    int         beat_cycles[$];

    function new(logic [1:0] kind, beat_t beats[$], tile_plan plan);
      this.kind = kind;
      this.beats = beats;
      this.plan = plan;
      row = null;
    endfunction
  endclass

  class burst_record;
    logic [39:0] address;
    int          beats;
    int          sent;
    int          ready_cycle;
    bit          old;
    bit          fill;
    int          noc_epoch;
    ssu_tile     tile;

    function new(logic [39:0] address, int beats, int ready_cycle, int noc_epoch);
      this.address = address;
      this.beats = beats;
      this.ready_cycle = ready_cycle;
      this.noc_epoch = noc_epoch;
      sent = 0;
      old = 1'b0;
      fill = 1'b0;
      tile = null;
    endfunction
  endclass
endpackage

module ssu_tb;
  import ssu_model_pkg::*;
  import ssu_tb_pkg::*;

  localparam real NOC_PERIOD_NS = 1.25;
  localparam real NOC_START_NS = 0.37;
  localparam int RESET_CYCLES = 16;
  localparam int STALL_LIMIT = 4000;

  // Intersector window of the design. At full rate an A beat may take four compares, which a span
  // of eight B entries always allows.
  localparam int WINDOW = 4;
  localparam int BEAT_COMPARES = 4;
  localparam int FULL_RATE_SPAN = 8;
  localparam int WORKLOAD_TILE_BEATS = 2000;
  localparam int WORKLOAD_SETTLE = 150;
  localparam int WORKLOAD_WINDOW = 1000;
  localparam int TILE_BEATS_HIDING_FILL = 512;

  // The core reset reaches the NoC side through its synchronizer, so a burst raised within this
  // time after the reset edge still counts as raised before it.
  localparam real NOC_REACTION_NS = 10.0;

  string test_name = "";
  int    seed = 1;
  real   clk_period_ns = 1.0;
  int    max_cycles = 100000;

  // Clocks and resets
  logic clk = 1'b0;
  logic noc_clk = 1'b0;
  logic rst_n = 1'b0;
  logic noc_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 1.0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // The NoC clock starts off the core clock's grid, so the two never share an edge.
  initial begin
    #(NOC_START_NS);
    forever #(NOC_PERIOD_NS / 2.0) noc_clk = ~noc_clk;
  end

  // Fiber port
  logic         fib_valid = 1'b0;
  logic         fib_ready;
  logic [1:0]   fib_kind = 2'd0;
  logic         fib_last = 1'b0;
  logic [255:0] fib_data = '0;

  // Tensor-engine port
  logic [3:0]   te_valid;
  logic [3:0]   te_ready = 4'd0;
  logic [3:0]   te_last;
  logic [3:0]   te_err;
  logic [639:0] te_data;

  // AXI4 read manager
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b0;
  logic [255:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = 2'd0;
  logic         m_axi_rlast = 1'b0;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;

  // Scan, held off
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  ssu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .noc_clk       (noc_clk),
    .noc_rst_n     (noc_rst_n),
    .fib_valid     (fib_valid),
    .fib_ready     (fib_ready),
    .fib_kind      (fib_kind),
    .fib_last      (fib_last),
    .fib_data      (fib_data),
    .te_valid      (te_valid),
    .te_ready      (te_ready),
    .te_last       (te_last),
    .te_err        (te_err),
    .te_data       (te_data),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int cycle = 0;

  ssu_model #(WINDOW) model;
  random_source  stim;
  random_source  port_random;
  random_source  ready_random;
  random_source  axi_random;
  random_source  shuffle_random;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (clk cycle %0d, %0.3f ns)", reason, cycle, $realtime);
    $fatal(1, "%s", reason);
  endfunction

  // Core clock side

  bit checking = 1'b0;
  int last_progress = 0;

  // The sender keeps a flag beside its item handle because Verilator 5.046 drops a null test on a
  // class handle from a compound condition. For the same reason queue elements are read only
  // inside an if that has checked the size.
  fiber_item send_queue[$];
  fiber_item current_item = null;
  bit        item_active = 1'b0;
  int        beat_index = 0;
  bit        sender_hold = 1'b1;
  int        gap_percent = 0;
  int        beat_log[$];

  // te_ready patterns
  int         ready_low_percent = 0;
  int         ready_hold_max = 1;
  bit         ready_alternate = 1'b0;
  logic [3:0] ready_force_low = 4'd0;
  int         ready_hold[4] = '{0, 0, 0, 0};
  logic [3:0] ready_sampled_1 = 4'd0;
  logic [3:0] ready_sampled_2 = 4'd0;

  // scoreboard
  int match_index[4] = '{0, 0, 0, 0};
  int transfer_log[$];
  int lane_transfer_log[4][$];
  int rows_done = 0;
  int transfers = 0;
  int empty_transfers = 0;
  int error_transfers = 0;

  // core reset
  bit  core_reset_request = 1'b0;
  bit  core_reset_active = 1'b0;
  bit  core_flushed = 1'b0;
  int  core_reset_length = RESET_CYCLES;
  int  core_r = -100;
  int  core_e = -100;
  int  ready_return = -1;
  int  latest_ready_return = 0;
  int  core_resets = 0;
  int  core_epoch = 0;
  real core_reset_time = -1.0e9;

  function automatic bit sender_busy();
    return item_active || send_queue.size() > 0;
  endfunction

  function automatic void check_transfer(int lane, bit last, bit err, logic [159:0] data);
    ssu_row row;
    int     n;
    match_t expected;

    if (model.lane_rows[lane].size() == 0) begin
      fail($sformatf("lane %0d: transfer with no row outstanding (te_last %0d, data %h)", lane, last, data));
    end
    row = model.lane_rows[lane][0];
    if (row.first_transfer_cycle < 0) row.first_transfer_cycle = cycle;
    if (err != row.tile.te_err()) begin
      fail($sformatf("lane %0d row %0d of tile %0d: te_err %0d, expected %0d", lane, row.number,
                     row.tile.number, err, row.tile.te_err()));
    end
    transfers++;
    if (err) error_transfers++;

    n = match_index[lane];
    if (n < row.match_list.size()) begin
      expected = row.match_list[n];
      if (data[143:128] != expected.a_value || data[159:144] != expected.b_scale
          || (!err && data[127:0] != expected.dense)) begin
        fail($sformatf("lane %0d row %0d of tile %0d, match %0d of %0d (B entry %0d): data %h, expected %h%h%h",
                       lane, row.number, row.tile.number, n, row.match_list.size(), expected.b_index, data,
                       expected.b_scale, expected.a_value, expected.dense));
      end
      if (last && n != row.match_list.size() - 1) begin
        fail($sformatf("lane %0d row %0d: te_last on match %0d of %0d", lane, row.number, n,
                       row.match_list.size()));
      end
      transfer_log.push_back(cycle);
      lane_transfer_log[lane].push_back(cycle);
      match_index[lane] = n + 1;
    end else begin
      if (!last) begin
        fail($sformatf("lane %0d row %0d: transfer after its %0d matches without te_last", lane, row.number,
                       row.match_list.size()));
      end
      if (data[159:128] != 32'd0 || (!err && data[127:0] != 128'd0)) begin
        fail($sformatf("lane %0d row %0d: closing transfer is not empty (data %h)", lane, row.number, data));
      end
      empty_transfers++;
    end

    if (last) begin
      row.done_cycle = cycle;
      void'(model.lane_rows[lane].pop_front());
      match_index[lane] = 0;
      rows_done++;
    end
    last_progress = cycle;
  endfunction

  function automatic void monitor_outputs();
    bit in_reset;
    in_reset = core_reset_active && cycle >= core_r + 2 && cycle <= core_e;
    if (checking) begin
      if (in_reset && fib_ready) fail("fib_ready high during the core reset");
      for (int l = 0; l < LANES; l++) begin
        logic [159:0] data;
        data = te_data[160*l +: 160];
        if (!te_valid[l] && (te_last[l] || te_err[l] || data != 160'd0)) begin
          fail($sformatf("lane %0d: te_last %0d, te_err %0d or te_data %h without te_valid", l, te_last[l],
                         te_err[l], data));
        end
        if (te_valid[l] && !ready_sampled_2[l]) fail($sformatf("lane %0d: te_valid without permission", l));
        if (te_valid[l] && in_reset) fail($sformatf("lane %0d: te_valid during the core reset", l));
        if (te_valid[l]) check_transfer(l, te_last[l], te_err[l], data);
      end
      if (core_reset_active && cycle > core_e && ready_return < 0 && fib_ready) begin
        ready_return = cycle - core_e;
        if (ready_return > latest_ready_return) latest_ready_return = ready_return;
      end
      if (core_reset_active && cycle == core_e + 2 && ready_return < 0) begin
        fail("fib_ready still low at edge E+2 after the core reset");
      end
    end
    ready_sampled_2 = ready_sampled_1;
    ready_sampled_1 = te_ready;
  endfunction

  function automatic void beat_taken(fiber_item item, int index);
    beat_log.push_back(cycle);
    item.beat_cycles.push_back(cycle);
    last_progress = cycle;
    if (index == 0) begin
      case (item.kind)
        KIND_PACKET: item.plan.tile = model.packet(item.beats[0]);
        KIND_B: void'(model.b_fiber(item.beats));
        KIND_A: begin
          item.row = model.a_row(item.beats);
          if (item.row != null) item.row.port_cycle = cycle;
        end
        default: ;
      endcase
      if (model.problem != "") fail($sformatf("bench stream breaks a rule: %s", model.problem));
    end
  endfunction

  function automatic void drive_idle_port();
    logic [255:0] junk;
    junk = port_random.junk();
    fib_valid <= 1'b0;
    fib_kind <= junk[1:0];
    fib_last <= junk[2];
    fib_data <= port_random.junk();
  endfunction

  function automatic void sender_step();
    bit taken;
    taken = fib_valid && fib_ready;
    if (taken) begin
      beat_taken(current_item, beat_index);
      beat_index++;
      if (beat_index == current_item.beats.size()) item_active = 1'b0;
    end
    if (fib_valid && !taken) return;

    if (!item_active && !sender_hold && send_queue.size() > 0) begin
      current_item = send_queue.pop_front();
      item_active = 1'b1;
      beat_index = 0;
    end
    if (item_active && !sender_hold && (cycle == core_e || !port_random.chance(gap_percent))) begin
      fib_valid <= 1'b1;
      fib_kind <= current_item.kind;
      fib_data <= current_item.beats[beat_index];
      if (current_item.kind == KIND_A || current_item.kind == KIND_B) begin
        fib_last <= beat_index == current_item.beats.size() - 1;
      end else begin
        fib_last <= port_random.chance(50);
      end
    end else begin
      drive_idle_port();
    end
  endfunction

  function automatic void core_reset_step();
    if (core_reset_request && !core_reset_active) begin
      core_reset_request = 1'b0;
      core_reset_active = 1'b1;
      core_flushed = 1'b0;
      core_r = cycle + 1;
      core_e = core_r + core_reset_length;
      ready_return = -1;
      rst_n <= 1'b0;
      sender_hold = 1'b1;
      item_active = 1'b0;
      send_queue.delete();
      drive_idle_port();
    end else if (core_reset_active) begin
      if (cycle == core_r) begin
        core_reset_time = $realtime;
        core_epoch++;
      end
      // Transfers seen at R+1 still belong to the old rows, so the model restarts after them.
      if (cycle == core_r + 1) begin
        model.restart();
        for (int l = 0; l < LANES; l++) match_index[l] = 0;
        core_resets++;
        core_flushed = 1'b1;
      end
      if (cycle == core_e - 1) begin
        rst_n <= 1'b1;
        sender_hold = 1'b0;
      end
      if (cycle == core_e + 3) core_reset_active = 1'b0;
    end
  endfunction

  function automatic void drive_te_ready();
    logic [3:0] next;
    for (int l = 0; l < LANES; l++) begin
      if (ready_force_low[l]) begin
        next[l] = 1'b0;
      end else if (ready_alternate) begin
        next[l] = ((cycle + l) % 2) == 0;
      end else if (ready_hold[l] > 0) begin
        ready_hold[l]--;
        next[l] = 1'b0;
      end else if (ready_random.chance(ready_low_percent)) begin
        next[l] = 1'b0;
        ready_hold[l] = ready_random.range(0, ready_hold_max - 1);
      end else begin
        next[l] = 1'b1;
      end
    end
    te_ready <= next;
  endfunction

  function automatic void watchdog();
    if (cycle >= max_cycles) fail($sformatf("watchdog: the run passed %0d cycles", max_cycles));
    if (!sender_busy() && model.rows_pending() == 0) last_progress = cycle;
    if (checking && !core_reset_active && cycle - last_progress > STALL_LIMIT) begin
      $display("watchdog: %0d rows outstanding, %0d of %0d fills read, %0d bursts open", model.rows_pending(),
               next_fill, model.fills.size(), bursts.size());
      fail($sformatf("watchdog: no beat taken and no transfer for %0d cycles", STALL_LIMIT));
    end
  endfunction

  always @(posedge clk) begin
    monitor_outputs();
    sender_step();
    core_reset_step();
    drive_te_ready();
    watchdog();
    cycle++;
  end

  // NoC clock side: AXI memory and read checks

  int noc_cycle = 0;
  bit noc_checking = 1'b0;

  // memory
  burst_record bursts[$];
  int          arready_stall_percent = 0;
  int          rvalid_stall_percent = 0;
  int          latency_min = 8;
  int          latency_max = 12;
  logic [1:0]  error_response[logic [39:0]];
  bit          error_once[logic [39:0]];

  // fill tracking
  int          next_fill = 0;
  int          next_burst = 0;
  bit          noc_rewind = 1'b0;
  int          seen_epoch = 0;
  bit          ar_seen = 1'b0;
  real         ar_rise_time = 0.0;
  bit          ar_waiting = 1'b0;
  logic [39:0] held_araddr = '0;
  logic [7:0]  held_arlen = '0;
  logic [2:0]  held_arsize = '0;
  logic [1:0]  held_arburst = '0;

  // NoC reset
  bit noc_reset_request = 1'b0;
  bit noc_reset_active = 1'b0;
  int noc_reset_length = RESET_CYCLES;
  int noc_r = -100;
  int noc_e = -100;
  int noc_resets = 0;
  real noc_reset_time = 0.0;

  // statistics
  int  fills_started = 0;
  int  fills_reissued = 0;
  int  errors_cleared = 0;
  int  split_fills = 0;
  int  single_full_fills = 0;
  int  bursts_taken = 0;
  int  beats_returned = 0;
  int  error_beats = 0;
  int  old_bursts = 0;
  int  fills_at_noc_reset = 0;
  int  most_fills_at_noc_reset = 0;
  real latest_old_rise_ns = 0.0;

  function automatic int fills_outstanding();
    ssu_tile seen[$];
    foreach (bursts[i]) begin
      if (bursts[i].fill && !bursts[i].old) begin
        if (!(bursts[i].tile inside {seen})) seen.push_back(bursts[i].tile);
      end
    end
    return seen.size();
  endfunction

  function automatic bit old_outstanding();
    foreach (bursts[i]) if (bursts[i].old) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void fill_bursts(ssu_tile tile, output logic [39:0] address[2], output int beats[2],
                                      output int count);
    int total;
    int to_boundary;
    total = tile.read_beats();
    to_boundary = (4096 - int'(tile.tile_base[11:0])) / 32;
    address[0] = tile.tile_base;
    address[1] = tile.tile_base + 40'(32 * to_boundary);
    if (total <= to_boundary) begin
      beats[0] = total;
      beats[1] = 0;
      count = 1;
    end else begin
      beats[0] = to_boundary;
      beats[1] = total - to_boundary;
      count = 2;
    end
  endfunction

  function automatic void check_ar_outputs(bit reset_sampled);
    bit in_reset;
    in_reset = noc_reset_active && noc_cycle >= noc_r + 1 && noc_cycle <= noc_e;
    if (in_reset && (m_axi_arvalid || m_axi_rready)) begin
      fail($sformatf("arvalid %0d, rready %0d during the NoC reset", m_axi_arvalid, m_axi_rready));
    end
    if (!m_axi_arvalid) begin
      if (m_axi_araddr != '0 || m_axi_arlen != '0 || m_axi_arsize != '0 || m_axi_arburst != '0) begin
        fail($sformatf("AR fields %h/%h/%h/%h while arvalid is low", m_axi_araddr, m_axi_arlen,
                       m_axi_arsize, m_axi_arburst));
      end
    end else begin
      if (m_axi_arsize != 3'd5 || m_axi_arburst != 2'd1) begin
        fail($sformatf("burst at %h has arsize %0d, arburst %0d", m_axi_araddr, m_axi_arsize, m_axi_arburst));
      end
      if (int'(m_axi_araddr[11:0]) + 32 * (int'(m_axi_arlen) + 1) > 4096) begin
        fail($sformatf("burst at %h of %0d beats crosses 4 KB", m_axi_araddr, int'(m_axi_arlen) + 1));
      end
    end
    if (ar_waiting && (!m_axi_arvalid || m_axi_araddr != held_araddr || m_axi_arlen != held_arlen
                       || m_axi_arsize != held_arsize || m_axi_arburst != held_arburst)) begin
      fail($sformatf("AR at %h changed before arready", held_araddr));
    end
    ar_waiting = !reset_sampled && m_axi_arvalid && !m_axi_arready;
    held_araddr = m_axi_araddr;
    held_arlen = m_axi_arlen;
    held_arsize = m_axi_arsize;
    held_arburst = m_axi_arburst;

    if (!reset_sampled && old_outstanding() && $realtime > core_reset_time + NOC_REACTION_NS && !m_axi_rready) begin
      fail("rready low while bursts from before the core reset drain");
    end
  endfunction

  function automatic void match_fill(burst_record burst);
    ssu_tile     tile;
    logic [39:0] address[2];
    int          beats[2];
    int          count;

    if (noc_rewind) begin
      int found;
      found = -1;
      for (int f = next_fill > 3 ? next_fill - 3 : 0; f <= next_fill && f < model.fills.size(); f++) begin
        if (found < 0 && model.fills[f].tile_base == burst.address) found = f;
      end
      if (found < 0) fail($sformatf("after the NoC reset, the read at %h restarts no pending fill", burst.address));
      if (found < next_fill || next_burst != 0) fills_reissued++;
      next_fill = found;
      next_burst = 0;
      noc_rewind = 1'b0;
    end

    if (next_fill >= model.fills.size()) fail($sformatf("read at %h with no fill pending", burst.address));
    tile = model.fills[next_fill];
    fill_bursts(tile, address, beats, count);
    if (burst.address != address[next_burst] || burst.beats != beats[next_burst]) begin
      fail($sformatf("fill of tile %0d, burst %0d: %0d beats from %h, expected %0d from %h", tile.number,
                     next_burst, burst.beats, burst.address, beats[next_burst], address[next_burst]));
    end
    if (next_burst == 0) begin
      if (tile.fill_error) errors_cleared++;
      tile.fill_error = 1'b0;
      fills_started++;
      if (count == 2) split_fills++;
      if (count == 1 && beats[0] == 128) single_full_fills++;
    end
    burst.tile = tile;
    burst.fill = 1'b1;
    next_burst++;
    if (next_burst == count) begin
      next_burst = 0;
      next_fill++;
    end
  endfunction

  function automatic void take_ar();
    burst_record burst;
    if (m_axi_arvalid && !ar_seen) begin
      ar_seen = 1'b1;
      ar_rise_time = $realtime;
      if (ar_rise_time >= core_reset_time + NOC_REACTION_NS && old_outstanding()) begin
        fail($sformatf("read at %h raised before the bursts from before the core reset were drained", m_axi_araddr));
      end
    end
    if (!(m_axi_arvalid && m_axi_arready)) return;

    ar_seen = 1'b0;
    if (bursts.size() >= 2) fail($sformatf("third burst outstanding, at %h", m_axi_araddr));
    burst = new(m_axi_araddr, int'(m_axi_arlen) + 1, noc_cycle + axi_random.range(latency_min, latency_max), noc_resets);
    if (ar_rise_time < core_reset_time + NOC_REACTION_NS) begin
      burst.old = 1'b1;
      old_bursts++;
      if (ar_rise_time - core_reset_time > latest_old_rise_ns) latest_old_rise_ns = ar_rise_time - core_reset_time;
    end else begin
      match_fill(burst);
    end
    bursts.push_back(burst);
    bursts_taken++;
  endfunction

  function automatic void take_r_beat();
    burst_record burst;
    logic [39:0] address;
    if (!(m_axi_rvalid && m_axi_rready)) return;
    burst = bursts[0];
    address = burst.address + 40'(32 * burst.sent);
    if (burst.noc_epoch != noc_resets) fail($sformatf("R beat for the burst at %h from before the NoC reset", burst.address));
    if (m_axi_rresp != 2'd0) begin
      error_beats++;
      if (burst.fill && !burst.old) burst.tile.fill_error = 1'b1;
      if (error_once.exists(address)) begin
        error_once.delete(address);
        error_response.delete(address);
      end
    end
    burst.sent++;
    beats_returned++;
    if (burst.sent == burst.beats) void'(bursts.pop_front());
  endfunction

  function automatic void drive_r();
    logic [255:0] junk;
    bit           ready;
    ready = 1'b0;
    if (m_axi_rvalid && !m_axi_rready) return;
    if (bursts.size() > 0) ready = bursts[0].ready_cycle <= noc_cycle;
    if (ready && !axi_random.chance(rvalid_stall_percent)) begin
      burst_record burst;
      logic [39:0] address;
      burst = bursts[0];
      address = burst.address + 40'(32 * burst.sent);
      m_axi_rvalid <= 1'b1;
      m_axi_rdata <= memory_beat(address);
      m_axi_rresp <= error_response.exists(address) ? error_response[address] : 2'd0;
      m_axi_rlast <= burst.sent == burst.beats - 1;
    end else begin
      junk = axi_random.junk();
      m_axi_rvalid <= 1'b0;
      m_axi_rdata <= axi_random.junk();
      m_axi_rresp <= junk[1:0];
      m_axi_rlast <= junk[2];
    end
  endfunction

  function automatic void noc_reset_step();
    if (noc_reset_request && !noc_reset_active) begin
      noc_reset_request = 1'b0;
      noc_reset_active = 1'b1;
      noc_r = noc_cycle + 1;
      noc_e = noc_r + noc_reset_length;
      noc_rst_n <= 1'b0;
    end else if (noc_reset_active) begin
      if (noc_cycle == noc_e - 1) noc_rst_n <= 1'b1;
      if (noc_cycle == noc_e) noc_reset_active = 1'b0;
    end
  endfunction

  always @(posedge noc_clk) begin
    bit reset_sampled;
    reset_sampled = !noc_rst_n;
    if (noc_checking) check_ar_outputs(reset_sampled);

    if (core_epoch != seen_epoch) begin
      seen_epoch = core_epoch;
      foreach (bursts[i]) bursts[i].old = 1'b1;
      next_fill = 0;
      next_burst = 0;
      noc_rewind = 1'b0;
      ar_seen = ar_seen && m_axi_arvalid;
    end

    // The interconnect is reset with noc_rst_n and forgets every burst it holds.
    if (reset_sampled) begin
      if (noc_reset_active && noc_cycle == noc_r) begin
        fills_at_noc_reset = fills_outstanding();
        noc_reset_time = $realtime;
        if (fills_at_noc_reset > most_fills_at_noc_reset) most_fills_at_noc_reset = fills_at_noc_reset;
        noc_resets++;
      end
      bursts.delete();
      ar_seen = 1'b0;
      ar_waiting = 1'b0;
      noc_rewind = 1'b1;
      m_axi_arready <= 1'b0;
      m_axi_rvalid <= 1'b0;
      m_axi_rlast <= 1'b0;
      m_axi_rresp <= 2'd0;
    end else begin
      take_r_beat();
      take_ar();
      drive_r();
      m_axi_arready <= !axi_random.chance(arready_stall_percent);
    end

    noc_reset_step();
    noc_cycle++;
  end

  // Stimulus

  function automatic logic [15:0] nonzero_value();
    logic [15:0] value;
    value = 16'(stim.next());
    return value == 16'd0 ? 16'h3F80 : value;
  endfunction

  function automatic tile_plan new_plan(logic [39:0] tile_base, logic [3:0] lane_mask, bit context_id);
    tile_plan plan;
    plan = new(tile_base, lane_mask, context_id);
    return plan;
  endfunction

  // B coordinates from first upwards, steps drawn from a range and kept below the pad
  function automatic void spread_b(tile_plan plan, int count, int first, int step_low, int step_high);
    int coord;
    coord = first;
    for (int i = 0; i < count; i++) begin
      if (coord > 65534 - (count - 1 - i)) coord = 65534 - (count - 1 - i);
      plan.add_b(16'(coord), nonzero_value());
      coord += stim.range(step_low, step_high);
    end
  endfunction

  function automatic void listed_b(tile_plan plan, int coords[$]);
    foreach (coords[i]) plan.add_b(16'(coords[i]), nonzero_value());
  endfunction

  function automatic entry_queue_t listed_row(int coords[$]);
    entry_queue_t row;
    foreach (coords[i]) row.push_back('{coord: 16'(coords[i]), value: nonzero_value()});
    return row;
  endfunction

  function automatic entry_queue_t empty_row();
    entry_queue_t row;
    return row;
  endfunction

  function automatic coord_queue_t row_coords(entry_queue_t row);
    coord_queue_t coords;
    foreach (row[i]) coords.push_back(row[i].coord);
    return coords;
  endfunction

  // Coordinates strictly between low and high that are not in B, in random order. The order comes
  // from our own generator, because shuffle() draws on the simulator seed and would give every
  // random start of the simulator another stream.
  function automatic int_queue_t free_coords(tile_plan plan, int low, int high);
    int_queue_t found;
    for (int c = low + 1; c < high && c < 65535; c++) begin
      if (!plan.in_b.exists(c)) found.push_back(c);
    end
    for (int i = found.size() - 1; i > 0; i--) begin
      int j;
      int swap;
      j = shuffle_random.range(0, i);
      swap = found[i];
      found[i] = found[j];
      found[j] = swap;
    end
    return found;
  endfunction

  // A row built to the throughput condition: every beat has eight real entries of which four
  // match, and spans at most max_span B entries beyond the row's previous position (the first
  // entry of its start word for the first beat). A row is kept only when the model charges no
  // beat more than four compares, because a short span alone does not promise that.
  function automatic bit build_throughput_row(tile_plan plan, int beats, int max_span, output entry_queue_t row,
                                              input int compare_limit = BEAT_COMPARES);
    int span_limit;
    span_limit = max_span;
    if (beats * span_limit > plan.b_length) span_limit = plan.b_length / beats;
    if (span_limit < 4) return 1'b0;

    for (int attempt = 0; attempt < 200; attempt++) begin
      int  word;
      int  last_index;
      int  low_coord;
      bit  usable;
      int  match_compare;
      int  close_compare;
      int  beat_compares[$];
      int  full_compares;
      int  most;
      row.delete();
      usable = 1'b1;
      word = stim.range(0, (plan.b_length - span_limit * beats) / WORD_ENTRIES);
      last_index = WORD_ENTRIES * word - 1;
      low_coord = int'(plan.b_coord[WORD_ENTRIES * word]);
      for (int b = 0; b < beats && usable; b++) begin
        int span;
        int first_index;
        int top;
        int picked[$];
        int free[$];
        int coords[$];
        span = stim.range(b == 0 ? (span_limit < 6 ? span_limit : 6) : 4, span_limit);
        first_index = last_index + 1;
        top = last_index + span;
        picked.push_back(top);
        while (picked.size() < 4) begin
          int index;
          index = stim.range(first_index, top - 1);
          if (!(index inside {picked})) picked.push_back(index);
        end
        free = free_coords(plan, b == 0 ? low_coord : int'(plan.b_coord[last_index]), int'(plan.b_coord[top]));
        if (free.size() < 4) begin
          usable = 1'b0;
        end else begin
          foreach (picked[i]) coords.push_back(int'(plan.b_coord[picked[i]]));
          for (int i = 0; i < 4; i++) coords.push_back(free[i]);
          coords.sort();
          foreach (coords[i]) row.push_back('{coord: 16'(coords[i]), value: nonzero_value()});
          last_index = top;
        end
      end
      if (usable) begin
        window_walk(WINDOW, plan.b_coord, row_coords(row), match_compare, close_compare, beat_compares,
                    full_compares);
        most = 0;
        foreach (beat_compares[b]) if (beat_compares[b] > most) most = beat_compares[b];
        if (most <= compare_limit) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic entry_queue_t throughput_row(tile_plan plan, int beats, int max_span,
                                                 int compare_limit = BEAT_COMPARES);
    entry_queue_t row;
    if (!build_throughput_row(plan, beats, max_span, row, compare_limit)) begin
      fail($sformatf("no %0d-beat throughput row fits a B fiber of %0d entries", beats, plan.b_length));
    end
    return row;
  endfunction

  // A row built word by word: beat k of a row that starts at B word w holds four coordinates of
  // word w + k and four coordinates that are in no B entry, between the word's first entry and one
  // past its last. A row is kept when the model charges every beat between least and most compares.
  function automatic bit build_word_row(tile_plan plan, int beats, int least, int most, output entry_queue_t row);
    int words;
    words = plan.b_length / WORD_ENTRIES;
    if (beats > words) return 1'b0;
    for (int attempt = 0; attempt < 400; attempt++) begin
      int word;
      int match_compare;
      int close_compare;
      int beat_compares[$];
      int full_compares;
      bit usable;
      row.delete();
      word = stim.range(0, words - beats);
      for (int b = 0; b < beats; b++) begin
        int first;
        int picked[$];
        int free[$];
        int coords[$];
        first = WORD_ENTRIES * (word + b);
        while (picked.size() < 4) begin
          int index;
          index = stim.range(first, first + WORD_ENTRIES - 1);
          if (!(index inside {picked})) picked.push_back(index);
        end
        free = free_coords(plan, int'(plan.b_coord[first]), int'(plan.b_coord[first + WORD_ENTRIES - 1]) + 2);
        foreach (picked[i]) coords.push_back(int'(plan.b_coord[picked[i]]));
        for (int i = 0; i < 4; i++) coords.push_back(free[i]);
        coords.sort();
        foreach (coords[i]) row.push_back('{coord: 16'(coords[i]), value: nonzero_value()});
      end
      window_walk(WINDOW, plan.b_coord, row_coords(row), match_compare, close_compare, beat_compares, full_compares);
      usable = 1'b1;
      foreach (beat_compares[b]) if (beat_compares[b] < least || beat_compares[b] > most) usable = 1'b0;
      if (usable) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic entry_queue_t word_row(tile_plan plan, int beats, int least, int most);
    entry_queue_t row;
    if (!build_word_row(plan, beats, least, most, row)) begin
      fail($sformatf("no %0d-beat word row with %0d to %0d compares a beat", beats, least, most));
    end
    return row;
  endfunction

  // Random row: entries drawn around a random start in B, each a match with the given chance
  function automatic entry_queue_t random_row(tile_plan plan, int entries, int match_percent, int spread);
    bit          used[int];
    int          coords[$];
    entry_queue_t row;
    int          start;
    int          low;
    int          high;
    start = int'(plan.b_coord[stim.range(0, plan.b_length - 1)]);
    low = start - stim.range(0, 24);
    if (low < 0) low = 0;
    high = low + entries * stim.range(2, spread);
    if (high > 65534) high = 65534;
    for (int tries = 0; tries < 8 * entries && coords.size() < entries; tries++) begin
      int coord;
      if (stim.chance(match_percent)) begin
        int index;
        index = stim.range(0, plan.b_length - 1);
        coord = int'(plan.b_coord[index]);
        if (coord < low || coord > high) coord = stim.range(low, high);
      end else begin
        coord = stim.range(low, high);
      end
      if (!used.exists(coord)) begin
        used[coord] = 1'b1;
        coords.push_back(coord);
      end
    end
    coords.sort();
    foreach (coords[i]) row.push_back('{coord: 16'(coords[i]), value: nonzero_value()});
    return row;
  endfunction

  // Directed row with the compare of its first event worked out by hand
  function automatic void timed_row(tile_plan plan, entry_queue_t row, int event_compare);
    plan.rows.push_back(row);
    plan.event_compares.push_back(event_compare);
  endfunction

  function automatic entry_queue_t full_match_row(tile_plan plan, int first_index, int count);
    entry_queue_t row;
    for (int i = first_index; i < first_index + count && i < plan.b_length; i++) begin
      row.push_back('{coord: plan.b_coord[i], value: nonzero_value()});
    end
    return row;
  endfunction

  // Pads carry junk values, which the unit must ignore.
  function automatic fiber_item queue_item(logic [1:0] kind, beat_t beats[$], tile_plan plan);
    fiber_item item;
    if (kind == KIND_A || kind == KIND_B) begin
      foreach (beats[b]) begin
        for (int i = 0; i < WORD_ENTRIES; i++) begin
          if (beats[b][16*i +: 16] == PAD) beats[b][128 + 16*i +: 16] = 16'(stim.next());
        end
      end
    end
    item = new(kind, beats, plan);
    send_queue.push_back(item);
    return item;
  endfunction

  function automatic void queue_reserved();
    beat_t beats[$];
    beats.push_back(stim.junk());
    void'(queue_item(KIND_RESERVED, beats, null));
  endfunction

  function automatic void queue_packet(tile_plan plan);
    beat_t beats[$];
    beats.push_back(plan.packet());
    void'(queue_item(KIND_PACKET, beats, plan));
  endfunction

  function automatic void queue_b(tile_plan plan);
    void'(queue_item(KIND_B, plan.b_beats(), plan));
  endfunction

  function automatic fiber_item queue_row(tile_plan plan, int index);
    fiber_item item;
    item = queue_item(KIND_A, make_beats(plan.rows[index]), plan);
    plan.row_items.push_back(item);
    return item;
  endfunction

  // Tiles in the order that hides the fills, P(n+1) right after B(n), unless a plan asks for its
  // packet after the previous tile's rows.
  function automatic void queue_tiles(tile_plan plans[$], int reserved_percent = 0);
    foreach (plans[n]) begin
      if (n == 0 || plans[n].late_packet) queue_packet(plans[n]);
      queue_b(plans[n]);
      if (n + 1 < plans.size()) begin
        if (!plans[n + 1].late_packet) queue_packet(plans[n + 1]);
      end
      foreach (plans[n].rows[r]) begin
        if (stim.chance(reserved_percent)) queue_reserved();
        void'(queue_row(plans[n], r));
      end
    end
  endfunction

  function automatic void add_error(logic [39:0] address, logic [1:0] response, bit once);
    error_response[address] = response;
    if (once) error_once[address] = 1'b1;
  endfunction

  // A random tile from everything legal
  int next_region = 1;
  bit last_context = 1'b0;

  function automatic logic [39:0] fresh_base();
    logic [39:0] base;
    base = {4'(stim.range(0, 15)), 24'(next_region), 12'd0};
    next_region++;
    return base;
  endfunction

  function automatic tile_plan random_tile(int max_rows, bit allow_special);
    tile_plan    plan;
    logic [39:0] base;
    logic [3:0]  mask;
    bit          context_id;
    int          length;
    int          step;
    int          rows;

    base = fresh_base();
    case (stim.range(0, 19))
      0, 1: base[11:0] = 12'(4096 - 32 * stim.range(1, 8));
      2: base[11:0] = allow_special ? 12'(stim.range(1, 31) + 32 * stim.range(0, 100)) : 12'd0;
      default: base[11:0] = 12'(32 * stim.range(0, 127));
    endcase
    mask = 4'(stim.range(1, 15));
    if (allow_special && stim.chance(8)) mask = 4'd0;
    context_id = stim.chance(75) ? !last_context : last_context;
    last_context = context_id;
    plan = new_plan(base, mask, context_id);
    plan.late_packet = stim.chance(15);

    case (stim.range(0, 9))
      0, 1, 2: length = stim.range(1, 16);
      3, 4: length = 256;
      default: length = stim.range(17, 255);
    endcase
    step = stim.range(1, 40);
    spread_b(plan, length, stim.range(0, 3000), 1, step);

    rows = (allow_special && stim.chance(10)) ? 0 : stim.range(1, max_rows);
    for (int r = 0; r < rows; r++) begin
      case (stim.range(0, 24))
        0, 1: plan.rows.push_back(empty_row());
        2: plan.rows.push_back(random_row(plan, stim.range(65, 160), stim.range(20, 90), 4));
        3, 4, 5: begin
          entry_queue_t row;
          if (!build_throughput_row(plan, stim.range(1, 3), FULL_RATE_SPAN, row)) begin
            row = random_row(plan, stim.range(1, 8), 50, 3);
          end
          plan.rows.push_back(row);
        end
        default: plan.rows.push_back(random_row(plan, stim.range(1, 28), stim.range(0, 100), 2 + step));
      endcase
    end

    if (allow_special && mask != 0 && stim.chance(10)) begin
      logic [39:0] address;
      address = base + 40'(32 * stim.range(0, (length + 1) / 2 - 1));
      add_error(address, 2'(stim.range(1, 3)), stim.chance(50));
    end
    return plan;
  endfunction

  // Run control

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sent();
    while (sender_busy()) @(posedge clk);
  endtask

  task automatic wait_idle(int quiet = 40);
    while (sender_busy() || model.rows_pending() > 0 || core_reset_active) @(posedge clk);
    wait_cycles(quiet);
  endtask

  task automatic wait_row(fiber_item item);
    while (item.row == null) @(posedge clk);
    while (item.row.done_cycle < 0) @(posedge clk);
  endtask

  // Returns once the model has restarted, so the caller can queue the traffic that the sender
  // offers in the first cycle after the reset.
  task automatic core_reset_start();
    while (core_reset_active) @(posedge clk);
    core_reset_request = 1'b1;
    while (!core_flushed || !core_reset_active) @(posedge clk);
  endtask

  task automatic core_reset_finish();
    while (core_reset_active) @(posedge clk);
  endtask

  task automatic noc_reset();
    while (noc_reset_active) @(posedge noc_clk);
    noc_reset_request = 1'b1;
    while (noc_reset_request || noc_reset_active) @(posedge noc_clk);
  endtask

  task automatic start_up();
    model = new();
    stim = new(longint'(seed));
    port_random = new(longint'(seed) + 101);
    ready_random = new(longint'(seed) + 202);
    axi_random = new(longint'(seed) + 303);
    shuffle_random = new(longint'(seed) + 404);

    // Both resets from power-up, each longer than its minimum
    repeat (24) @(posedge noc_clk);
    noc_rst_n <= 1'b1;
    @(posedge noc_clk);
    noc_checking = 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    checking = 1'b1;
    sender_hold = 1'b0;
    last_progress = cycle;
  endtask

  task automatic finish_run();
    wait_idle(200);
    while (noc_reset_active || bursts.size() > 0) @(posedge noc_clk);
    wait_cycles(20);
    if (next_fill != model.fills.size() || next_burst != 0) begin
      fail($sformatf("%0d of %0d fills were read", next_fill, model.fills.size()));
    end
    $display("summary: %0d rows, %0d transfers (%0d empty, %0d with te_err), %0d beats taken", rows_done,
             transfers, empty_transfers, error_transfers, beat_log.size());
    $display("summary: %0d fills, %0d reissued, %0d split at 4 KB, %0d bursts, %0d R beats (%0d errors)",
             fills_started, fills_reissued, split_fills, bursts_taken, beats_returned, error_beats);
    $display("summary: %0d core resets, %0d NoC resets, %0d clk cycles", core_resets, noc_resets, cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // Runs

  // Cycles of every A beat of a tile, in the order taken
  function automatic int_queue_t a_beat_cycles(tile_plan plan);
    int_queue_t found;
    foreach (plan.row_items[r]) begin
      foreach (plan.row_items[r].beat_cycles[b]) found.push_back(plan.row_items[r].beat_cycles[b]);
    end
    return found;
  endfunction

  // A beats of a tile's rows by the compares that the model charges them
  function automatic void count_beat_compares(tile_plan plan, ref int beats_by_compares[int], ref int most);
    foreach (plan.row_items[r]) begin
      ssu_row row;
      row = plan.row_items[r].row;
      foreach (row.beat_compares[b]) begin
        int compares;
        compares = row.beat_compares[b];
        if (beats_by_compares.exists(compares)) beats_by_compares[compares]++;
        else beats_by_compares[compares] = 1;
        if (compares > most) most = compares;
      end
    end
  endfunction

  function automatic void report_beat_compares(string run, tile_plan plans[$], int limit = BEAT_COMPARES);
    int beats_by_compares[int];
    int most;
    most = 0;
    foreach (plans[n]) count_beat_compares(plans[n], beats_by_compares, most);
    foreach (beats_by_compares[c]) $display("%s: %0d A beats take %0d compares", run, beats_by_compares[c], c);
    $display("%s: at most %0d compares per A beat", run, most);
    if (most > limit) fail($sformatf("%s: an A beat takes %0d compares", run, most));
  endfunction

  function automatic int count_between(int log[$], int first, int last);
    int count;
    count = 0;
    foreach (log[i]) if (log[i] >= first && log[i] < last) count++;
    return count;
  endfunction

  function automatic real edge_time(int at_cycle);
    return (at_cycle + 0.5) * clk_period_ns;
  endfunction

  // Log entries in each window of the given length that starts between first and last
  function automatic int_queue_t window_counts(int log[$], int first, int last, int length);
    int         counts[];
    int         held;
    int_queue_t found;
    counts = new[last - first + length];
    foreach (log[i]) if (log[i] >= first && log[i] < last + length) counts[log[i] - first]++;
    held = 0;
    for (int c = 0; c < length; c++) held += counts[c];
    found.push_back(held);
    for (int start = first + 1; start <= last; start++) begin
      held += counts[start - first + length - 1] - counts[start - first - 1];
      found.push_back(held);
    end
    return found;
  endfunction

  function automatic int fewest_at(int_queue_t counts, output int index);
    index = 0;
    foreach (counts[i]) if (counts[i] < counts[index]) index = i;
    return counts[index];
  endfunction

  // Rows of a workload tile, in groups of four of one length so that every lane gets the same
  // beats in each turn of the round robin. With mixed set, every row draws its own length instead.
  function automatic void workload_rows(tile_plan plan, int beats, int low, int high, int span, int compare_limit,
                                        bit mixed);
    int queued;
    queued = 0;
    while (queued < beats) begin
      int length;
      length = stim.range(low, high);
      for (int l = 0; l < LANES; l++) begin
        if (mixed && l > 0) length = stim.range(low, high);
        plan.rows.push_back(throughput_row(plan, length, span, compare_limit));
        queued += length;
      end
    end
  endfunction

  // Short rows, 1 to 4 beats, mostly one
  function automatic void workload_short_rows(tile_plan plan, int beats, int span, int compare_limit, bit mixed);
    int queued;
    queued = 0;
    while (queued < beats) begin
      int length;
      for (int l = 0; l < LANES; l++) begin
        if (l == 0 || mixed) begin
          case (stim.range(0, 19))
            0: length = 4;
            1, 2: length = 3;
            3, 4, 5, 6, 7, 8: length = 2;
            default: length = 1;
          endcase
        end
        plan.rows.push_back(throughput_row(plan, length, span, compare_limit));
        queued += length;
      end
    end
  endfunction

  // A throughput row whose every beat takes at least the given compares, for hand runs
  function automatic entry_queue_t span_row(tile_plan plan, int beats, int least);
    for (int attempt = 0; attempt < 2000; attempt++) begin
      entry_queue_t row;
      int           match_compare;
      int           close_compare;
      int           beat_compares[$];
      int           full_compares;
      bit           usable;
      if (build_throughput_row(plan, beats, FULL_RATE_SPAN + 4, row)) begin
        window_walk(WINDOW, plan.b_coord, row_coords(row), match_compare, close_compare, beat_compares,
                    full_compares);
        usable = 1'b1;
        foreach (beat_compares[b]) if (beat_compares[b] < least) usable = 1'b0;
        if (usable) return row;
      end
    end
    fail($sformatf("no %0d-beat throughput row with at least %0d compares a beat", beats, least));
    return empty_row();
  endfunction

  // Tiles written as runs of rows: "256x1,12x32/128x16" is a tile of 256 one-beat rows and then 12
  // rows of 32 beats, followed by a tile of 128 rows of 16 beats. Every run is a multiple of four
  // rows, so that each group of four has one length. Rows are word rows on a B fiber of 256 entries
  // that rise by 3 to 6.
  function automatic void spec_tiles(string spec, int least, int most, ref tile_plan plans[$]);
    tile_plan plan;
    int       number;
    int       rows;
    plan = null;
    number = 0;
    rows = 0;
    for (int i = 0; i <= spec.len(); i++) begin
      byte c;
      c = i < spec.len() ? spec.getc(i) : "/";
      if (plan == null) begin
        plan = new_plan(40'h00_0100_0000 + 40'(plans.size() * 'h2_0000), 4'hF, 1'(plans.size() % 2));
        spread_b(plan, 256, stim.range(0, 64), 3, 6);
      end
      if (c >= "0" && c <= "9") begin
        number = 10 * number + int'(c - "0");
      end else if (c == "x") begin
        rows = number;
        number = 0;
      end else if (c == "," || c == "/") begin
        if (rows == 0 || rows % LANES != 0 || number < 1 || number > 32) begin
          fail($sformatf("tile list %s: a run needs a multiple of four rows of 1 to 32 beats", spec));
        end
        for (int r = 0; r < rows; r++) begin
          if ($test$plusargs("span_rows")) plan.rows.push_back(span_row(plan, number, least));
          else plan.rows.push_back(word_row(plan, number, least, most));
        end
        rows = 0;
        number = 0;
        if (c == "/") begin
          plans.push_back(plan);
          plan = null;
        end
        if (c == "/" && i < spec.len()) begin
          int beats;
          beats = 0;
          foreach (plans[plans.size() - 1].rows[r]) beats += (plans[plans.size() - 1].rows[r].size() + 7) / 8;
          if (beats < TILE_BEATS_HIDING_FILL) begin
            fail($sformatf("tile list %s: tile %0d has %0d A beats, too few to hide the next fill", spec,
                           plans.size() - 1, beats));
          end
        end
      end else begin
        fail($sformatf("tile list %s: unexpected character %c", spec, c));
      end
    end
  endfunction

  function automatic string_queue_t spec_kinds(string spec);
    string_queue_t kinds;
    int            from;
    from = 0;
    for (int i = 0; i <= spec.len(); i++) begin
      if (i == spec.len() || spec.getc(i) == "/") begin
        kinds.push_back(spec.substr(from, i - 1));
        from = i + 1;
      end
    end
    return kinds;
  endfunction

  // Windows of every tile of one stream. Every window of 1000 cycles that starts at or after a
  // tile's first A beat and ends by its last A beat counts. Nothing hides the first tile's fill, so
  // its windows start at its first gathered row instead. The fewest beats and rows from 150 cycles
  // later are printed beside them, to show how much of the shortfall comes at the start of a tile.
  function automatic void stream_windows(string stream, tile_plan plans[$], string kinds[$], ref int fewest_beats,
                                         ref int fewest_rows, ref int short_windows, ref int windows);
    int measured;
    measured = 0;
    for (int n = 0; n + 1 < plans.size(); n++) begin
      int_queue_t this_tile;
      int_queue_t next_tile;
      int         from;
      int         to;
      this_tile = a_beat_cycles(plans[n]);
      next_tile = a_beat_cycles(plans[n + 1]);
      from = this_tile[this_tile.size() - 1];
      to = next_tile[0];
      $display("%s, tile change %0d to %0d: %0d cycles from last to first A beat, port idle in %0d of them", stream, n,
               n + 1, to - from - 1, to - from - 1 - count_between(beat_log, from + 1, to));

      // Rows short of four a cycle between the tiles and in the 300 cycles after
      $display("%s, tile change %0d to %0d: %0d gathered rows short between the A beats, %0d in the next 300 cycles",
               stream, n, n + 1, LANES * (to - from - 1) - count_between(transfer_log, from + 1, to),
               LANES * 300 - count_between(transfer_log, to, to + 300));
    end

    foreach (plans[n]) begin
      int_queue_t tile_beats;
      int         first;
      int         last;
      int         beats;
      int         rows;
      int         beats_start;
      int         rows_start;
      int         unused;
      int_queue_t beat_counts;
      int_queue_t row_counts;
      int_queue_t settled_beats;
      int_queue_t settled_rows;
      tile_beats = a_beat_cycles(plans[n]);
      first = tile_beats[0];
      if (n == 0) begin
        foreach (transfer_log[i]) begin
          if (transfer_log[i] >= tile_beats[0]) begin
            first = transfer_log[i];
            break;
          end
        end
        $display("%s, tile 0: first gathered row %0d cycles after the first A beat, %0d beats taken before it", stream,
                 first - tile_beats[0], count_between(beat_log, tile_beats[0], first));
      end
      last = tile_beats[tile_beats.size() - 1] + 1 - WORKLOAD_WINDOW;
      if (last < first) begin
        $display("%s, tile %0d, %s rows: no window, its A beats span %0d cycles", stream, n, kinds[n],
                 tile_beats[tile_beats.size() - 1] - tile_beats[0]);
        continue;
      end
      measured++;
      beat_counts = window_counts(beat_log, first, last, WORKLOAD_WINDOW);
      row_counts = window_counts(transfer_log, first, last, WORKLOAD_WINDOW);
      beats = fewest_at(beat_counts, beats_start);
      rows = fewest_at(row_counts, rows_start);
      beats_start += first;
      rows_start += first;
      if (last >= first + WORKLOAD_SETTLE) begin
        settled_beats = window_counts(beat_log, first + WORKLOAD_SETTLE, last, WORKLOAD_WINDOW);
        settled_rows = window_counts(transfer_log, first + WORKLOAD_SETTLE, last, WORKLOAD_WINDOW);
      end else begin
        settled_beats = beat_counts;
        settled_rows = row_counts;
      end
      windows += row_counts.size();
      foreach (row_counts[w]) if (row_counts[w] < LANES * WORKLOAD_WINDOW) short_windows++;
      $display("%s, tile %0d, %s rows: %0d windows, from clk cycle %0d to %0d", stream, n, kinds[n], last - first + 1,
               first, last);
      $display("%s, tile %0d: fewest beats taken %0d (window at clk cycle %0d, %0d after the tile's first A beat), fewest gathered rows sent %0d (window at clk cycle %0d, %0d after)",
               stream, n, beats, beats_start, beats_start - tile_beats[0], rows, rows_start, rows_start - tile_beats[0]);
      $display("%s, tile %0d: from %0d cycles later, fewest beats taken %0d, fewest gathered rows sent %0d", stream, n,
               WORKLOAD_SETTLE, fewest_at(settled_beats, unused), fewest_at(settled_rows, unused));
      for (int l = 0; l < LANES; l++) begin
        int sent;
        sent = count_between(lane_transfer_log[l], rows_start, rows_start + WORKLOAD_WINDOW);
        $display("%s, tile %0d: in that window lane %0d sent a gathered row in %0d cycles and none in %0d", stream, n, l,
                 sent, WORKLOAD_WINDOW - sent);
      end
      if (beats < fewest_beats) fewest_beats = beats;
      if (rows < fewest_rows) fewest_rows = rows;
    end
    if (measured == 0) fail($sformatf("%s: no tile is long enough for a window", stream));
  endfunction

  task automatic run_workload();
    tile_plan plans[$];
    string    kinds[$];
    string    streams[$];
    string    names[$];
    string    hand_tiles;
    int       fewest_beats;
    int       fewest_rows;
    int       short_windows;
    int       windows;
    bit       wide;
    bit       mixed;
    int       span;
    int       compare_limit;
    int       least;

    max_cycles = 200000;
    latency_min = 10;
    latency_max = 14;
    fewest_beats = WORKLOAD_WINDOW;
    fewest_rows = LANES * WORKLOAD_WINDOW;
    short_windows = 0;
    windows = 0;

    // Eight tiles of about 2,000 A beats cover the row lengths of the throughput condition (1 to
    // 32 beats) and changes of length between tiles: one-beat rows first, then 32-beat rows after
    // them and after 32-, 16-, mixed and short rows. Spans of up to 12 B entries give some short
    // beats that take exactly four compares, and the model keeps every beat within four. Rows of
    // 16 and 32 beats take spans of at most eight, which always fit four compares.
    // Two options leave the condition and are run by hand, not by the sign-off: +wide_beats spreads
    // the beats of short rows over up to 40 B entries that lie 1 to 3 apart, and +mixed_rows draws
    // every row's length on its own, so the lanes get unequal work. Either runs this stream alone.
    // +tiles= replaces every stream with one given as runs of rows, +least=N keeps only rows whose
    // beats all take N compares or more, and +span_rows builds them as this stream's rows are.
    wide = $test$plusargs("wide_beats");
    mixed = $test$plusargs("mixed_rows");
    span = wide ? 40 : FULL_RATE_SPAN + 4;
    compare_limit = wide ? 64 : BEAT_COMPARES;
    kinds = '{"1-beat", "32-beat", "32-beat", "16-beat", "32-beat", "1- to 4-beat", "1- to 32-beat", "32-beat"};

    // Wide beats leave too few free coordinates for long rows in a fiber of 256 entries
    if (wide) foreach (kinds[n]) kinds[n] = "1- to 4-beat";
    if (!$test$plusargs("tiles=")) begin
      foreach (kinds[n]) begin
        tile_plan plan;
        plan = new_plan(40'h00_0100_0000 + 40'(n * 'h2_0000), 4'hF, 1'(n % 2));
        if (wide) spread_b(plan, 256, stim.range(0, 64), 1, 3);
        else spread_b(plan, 256, stim.range(0, 64), 2, 6);
        case (kinds[n])
          "1-beat": workload_rows(plan, WORKLOAD_TILE_BEATS, 1, 1, span, compare_limit, mixed);
          "16-beat": workload_rows(plan, WORKLOAD_TILE_BEATS, 16, 16, wide ? span : FULL_RATE_SPAN, compare_limit, mixed);
          "32-beat": workload_rows(plan, WORKLOAD_TILE_BEATS, 32, 32, wide ? span : FULL_RATE_SPAN, compare_limit, mixed);
          "1- to 4-beat": workload_short_rows(plan, WORKLOAD_TILE_BEATS, span, compare_limit, mixed);
          default: workload_rows(plan, WORKLOAD_TILE_BEATS, 1, 32, wide ? span : FULL_RATE_SPAN, compare_limit, mixed);
        endcase
        plans.push_back(plan);
      end
      queue_tiles(plans);
      wait_idle();
      report_beat_compares("workload", plans, compare_limit);
      stream_windows("mixed lengths", plans, kinds, fewest_beats, fewest_rows, short_windows, windows);
    end

    // Streams of word rows, each from a core reset
    if ($value$plusargs("tiles=%s", hand_tiles)) begin
      streams.push_back(hand_tiles);
      names.push_back("hand");
    end else if (!wide && !mixed) begin
      // Streams that meet staging queues at the levels that cost the most. A 32-beat row that
      // meets a full queue holds the port for up to 96 cycles, and the lanes behind it run dry.
      streams.push_back("128x16/2000x1/64x32");
      names.push_back("32-beat rows after one-beat rows after 16-beat rows");
      streams.push_back("256x1,12x32,832x1,8x32,512x1,4x32,400x1");
      names.push_back("long rows in the first tile");
      streams.push_back("396x1,4x4,4x16,8x32,32x2,1184x1");
      names.push_back("short and long rows early in the first tile");
      streams.push_back({"300x1,12x16,512x1,12x16,280x1,4x32,268x1,8x32,272x1,12x16/",
                         "300x1,12x16,512x1,12x16,280x1,4x32,268x1,8x32,272x1,12x16"});
      names.push_back("long rows in a later tile");
      streams.push_back("20x8,40x8,40x8/512x1/40x2,64x32");
      names.push_back("32-beat rows two tiles after 8-beat rows");
    end
    if (!$value$plusargs("least=%d", least)) least = 1;
    foreach (streams[s]) begin
      plans.delete();
      if (s > 0 || !$test$plusargs("tiles=")) begin
        core_reset_start();
        core_reset_finish();
      end
      spec_tiles(streams[s], least, BEAT_COMPARES, plans);
      queue_tiles(plans);
      wait_idle();
      report_beat_compares(names[s], plans);
      stream_windows(names[s], plans, spec_kinds(streams[s]), fewest_beats, fewest_rows, short_windows, windows);
    end
    $display("workload: %0d of %0d windows below four gathered rows a cycle", short_windows, windows);

    // The sign-off goals judge these figures against one beat and four rows a cycle
    $display("FIGURE beats_per_kcycle %0.1f", 1000.0 * fewest_beats / WORKLOAD_WINDOW);
    $display("FIGURE rows_per_kcycle %0.1f", 1000.0 * fewest_rows / WORKLOAD_WINDOW);
    finish_run();
  endtask

  task automatic run_latency();
    tile_plan  plans[$];
    tile_plan  plan;
    int        measured;
    int        worst_bound = 0;
    int        worst_any = 0;
    int        mismatches = 0;
    int        even[$];

    max_cycles = 30000;
    latency_min = 10;
    latency_max = 10;

    // B holds the even coordinates 0 to 510, so word w starts at 16w and a window of four B
    // entries covers eight coordinates.
    plan = new_plan(40'h00_0200_0000, 4'hF, 1'b0);
    for (int i = 0; i < 256; i++) even.push_back(2 * i);
    listed_b(plan, even);
    timed_row(plan, listed_row('{2, 3}), 1);
    timed_row(plan, listed_row('{4, 401}), 1);
    timed_row(plan, listed_row('{2, 5, 7}), 1);
    timed_row(plan, listed_row('{0, 2, 4, 6, 8, 10, 12, 14}), 1);
    timed_row(plan, listed_row('{300, 302}), 2);
    timed_row(plan, listed_row('{500}), 1);
    timed_row(plan, listed_row('{100, 102, 104, 106, 108, 110, 112, 114}), 1);
    timed_row(plan, listed_row('{301, 303, 305, 307, 309, 311, 313, 340}), 7);
    timed_row(plan, listed_row('{301, 303, 305, 307, 309, 311, 313, 315, 320, 321}), 5);
    timed_row(plan, listed_row('{17, 19, 33}), 3);
    timed_row(plan, listed_row('{1, 3, 5}), 1);
    timed_row(plan, listed_row('{1, 101}), 13);
    timed_row(plan, listed_row('{600}), 3);
    timed_row(plan, empty_row(), 1);
    timed_row(plan, listed_row('{201, 203, 205, 207, 209, 211, 213, 215, 217, 219, 221, 223, 225, 227, 229, 231, 240}), 7);
    timed_row(plan, listed_row('{6}), 1);

    // In these rows the lane still has matches of the row to send when the row closes, so no
    // match goes out early and te_last must sit on the last match. The last pattern closes in
    // the drain at the end of B. Every lane gets each pattern once.
    for (int copy = 0; copy < LANES; copy++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        case ((lane + copy) % LANES)
          0: timed_row(plan, listed_row('{0, 2, 4, 6, 7}), 1);
          1: timed_row(plan, listed_row('{0, 2, 4, 7}), 1);
          2: timed_row(plan, listed_row('{200, 202, 204, 206, 207}), 2);
          default: timed_row(plan, listed_row('{504, 506, 508, 511}), 2);
        endcase
        plan.ends_on_match[plan.rows.size() - 1] = 1'b1;
      end
    end
    plans.push_back(plan);

    plan = new_plan(40'h00_0200_4000, 4'b0100, 1'b1);
    listed_b(plan, '{10, 20, 30, 40, 50});
    timed_row(plan, listed_row('{10}), 1);
    timed_row(plan, listed_row('{20}), 1);
    timed_row(plan, listed_row('{5}), 1);
    timed_row(plan, listed_row('{50, 60}), 2);
    timed_row(plan, listed_row('{60}), 3);
    timed_row(plan, empty_row(), 1);
    timed_row(plan, listed_row('{15, 25, 35}), 1);
    plans.push_back(plan);

    plan = new_plan(40'hF0_0000_0FE0, 4'b1001, 1'b0);
    listed_b(plan, '{0});
    timed_row(plan, listed_row('{0}), 1);
    timed_row(plan, listed_row('{0}), 1);
    timed_row(plan, listed_row('{65534}), 2);
    timed_row(plan, listed_row('{0, 65534}), 1);
    timed_row(plan, empty_row(), 1);
    plans.push_back(plan);

    // B steps of 200 to 250, so a coordinate one above a B entry never matches
    plan = new_plan(40'h00_0300_0000, 4'b1110, 1'b1);
    spread_b(plan, 256, 0, 200, 250);
    timed_row(plan, listed_row('{int'(plan.b_coord[0])}), 1);
    timed_row(plan, listed_row('{int'(plan.b_coord[255])}), 2);
    timed_row(plan, listed_row('{int'(plan.b_coord[200]), int'(plan.b_coord[201])}), 1);
    timed_row(plan, listed_row('{int'(plan.b_coord[130]) + 1, int'(plan.b_coord[131]) + 1}), 2);
    timed_row(plan, listed_row('{65534}), 3);
    timed_row(plan, listed_row('{int'(plan.b_coord[64]), int'(plan.b_coord[100])}), 1);
    plans.push_back(plan);

    // Worked beat of the throughput condition, two compares and four matches
    plan = new_plan(40'h00_0300_4000, 4'b0001, 1'b0);
    listed_b(plan, '{11, 12, 15, 16, 29, 32, 33, 36});
    timed_row(plan, listed_row('{12}), 1);
    timed_row(plan, listed_row('{10, 12, 14, 16, 30, 32, 34, 36}), 1);
    plans.push_back(plan);

    // B of three entries, so the B window starts with a pad in its last place. The first compare
    // drops two B entries and the second drops the last, which ends B with 31 and 35 still in the
    // window. The rest of the row then goes in the drain, and it closes in compare 3.
    plan = new_plan(40'h00_0300_8000, 4'hF, 1'b1);
    listed_b(plan, '{10, 20, 30});
    timed_row(plan, listed_row('{20}), 1);
    for (int lane = 0; lane < LANES; lane++) timed_row(plan, listed_row('{5, 12, 25, 28, 31, 35}), 3);
    plans.push_back(plan);

    // Rows without a match that run past the end of a B fiber of 100 entries, whose last word is
    // half full. Each closes in the drain, in the compare that the model gives.
    plan = new_plan(40'h00_0301_0000, 4'hF, 1'b1);
    spread_b(plan, 100, 50, 1, 9);
    timed_row(plan, listed_row('{int'(plan.b_coord[0])}), 1);
    for (int r = 0; r < 16; r++) begin
      int_queue_t free;
      int         coords[$];
      int         count;
      free = free_coords(plan, int'(plan.b_coord[stim.range(40, 90)]), int'(plan.b_coord[99]) + 100);
      count = stim.range(8, 40);
      for (int i = 0; i < count && i < free.size(); i++) coords.push_back(free[i]);
      coords.sort();
      timed_row(plan, listed_row(coords), 0);
    end
    plans.push_back(plan);

    // B of six entries, so the B view holds two pads after the first compare. B ends in compare 2,
    // and the drain then takes the row's two beats in compares 3 and 4.
    plan = new_plan(40'h00_0300_C000, 4'hF, 1'b0);
    listed_b(plan, '{10, 20, 30, 40, 50, 60});
    timed_row(plan, listed_row('{20}), 1);
    for (int lane = 0; lane < LANES; lane++) begin
      timed_row(plan, listed_row('{5, 15, 25, 45, 55, 65, 66, 67, 68, 69, 70, 71, 72, 73, 74, 75}), 4);
    end
    plans.push_back(plan);

    // One row at a time into an idle unit. The first row of each tile waits for its fill and is
    // not timed.
    foreach (plans[n]) begin
      queue_packet(plans[n]);
      queue_b(plans[n]);
      foreach (plans[n].rows[r]) begin
        fiber_item item;
        ssu_row    row;
        int        empty_before;
        empty_before = empty_transfers;
        item = queue_row(plans[n], r);
        wait_row(item);
        wait_cycles(40);
        row = item.row;
        if (plans[n].ends_on_match.exists(r) && empty_transfers != empty_before) begin
          fail($sformatf("tile %0d row %0d on lane %0d: empty transfer after %0d matches, expected te_last on the last match",
                         n, r, row.lane, row.match_list.size()));
        end
        if (plans[n].event_compares[r] > 0 && row.event_compare() != plans[n].event_compares[r]) begin
          fail($sformatf("tile %0d row %0d: the model puts the first event in compare %0d, worked out as %0d", n, r,
                         row.event_compare(), plans[n].event_compares[r]));
        end
        if (r == 0) continue;
        measured = row.first_transfer_cycle - row.port_cycle;
        $display("latency: tile %0d row %0d on lane %0d, %0d entries, first event in compare %0d: %0d cycles, model %0d",
                 n, r, row.lane, row.entries.size(), row.event_compare(), measured, row.idle_latency());
        if (measured != row.idle_latency()) begin
          $display("latency mismatch: tile %0d row %0d took %0d cycles, the model gives %0d", n, r, measured,
                   row.idle_latency());
          mismatches++;
        end
        if (row.event_compare() == 1 && measured > worst_bound) worst_bound = measured;
        if (measured > worst_any) worst_any = measured;
      end
    end
    if (mismatches > 0) fail($sformatf("%0d rows differ from the model's latency", mismatches));
    if (plans[4].row_items[1].row.closing_compare != 2 || plans[4].row_items[1].row.match_list.size() != 4) begin
      fail("the model does not take the worked beat in two compares with four matches");
    end

    // Short trains of rows on one lane. Each row after the first arrives while the row before it
    // still runs, so it waits for that row to close and loads in the same edge. Its compares then
    // start where the row before closed, or at its own first beat if that is later, and its first
    // transfer comes 11 + k cycles after that point. The first row of a train keeps its idle
    // latency. The two-beat row takes its last first-beat entry into the window one compare before
    // it closes, so the row behind it only loads in time when its start word was fetched while the
    // two-beat row was still on its first beat. The row {1, 3, 5, 7, 95, 97, 99, 100} closes in
    // compare 13 on a window of four real entries that ends its beat, with no pad in the window.
    for (int lane = 0; lane < LANES; lane++) begin
      int even[$];
      int train_sizes[$];
      int next_row;
      plan = new_plan(40'h00_0200_8000 + 40'(lane * 'h2000), 4'(1 << lane), 1'(lane % 2 == 0));
      for (int i = 0; i < 256; i++) even.push_back(2 * i);
      listed_b(plan, even);
      repeat (6) begin
        plan.rows.push_back(listed_row('{1, 101}));
        plan.rows.push_back(listed_row('{6}));
        plan.rows.push_back(listed_row('{301, 303, 305, 307, 309, 311, 313, 315, 316}));
        plan.rows.push_back(listed_row('{2, 3}));
        plan.rows.push_back(listed_row('{301, 303, 305, 307, 309, 311, 313, 340}));
        plan.rows.push_back(listed_row('{500, 502}));
        plan.rows.push_back(listed_row('{1, 101}));
        plan.rows.push_back(listed_row('{301, 303, 305, 307, 309, 311, 313, 315, 316}));
        plan.rows.push_back(listed_row('{6}));
        plan.rows.push_back(listed_row('{1, 3, 5, 7, 95, 97, 99, 100}));
        plan.rows.push_back(listed_row('{6}));
        train_sizes = '{train_sizes, 2, 2, 2, 3, 2};
      end
      queue_packet(plan);
      queue_b(plan);

      // The gap between the rows of a train grows by a cycle every four trains.
      next_row = 0;
      foreach (train_sizes[t]) begin
        fiber_item items[$];
        int        start;
        for (int n = 0; n < train_sizes[t]; n++) begin
          fiber_item item;
          if (n > 0) begin
            while (items[n - 1].beat_cycles.size() < items[n - 1].beats.size()) @(posedge clk);
            wait_cycles(t / 4);
          end
          item = queue_row(plan, next_row);
          items.push_back(item);
          next_row++;
        end
        wait_row(items[items.size() - 1]);
        wait_cycles(40);
        if (t == 0) continue;

        start = items[0].row.port_cycle;
        if (items[0].row.first_transfer_cycle - start != items[0].row.idle_latency()) begin
          fail($sformatf("lane %0d row %0d: latency %0d cycles with rows behind it, the model gives %0d", lane,
                         items[0].row.number, items[0].row.first_transfer_cycle - start, items[0].row.idle_latency()));
        end
        for (int n = 1; n < items.size(); n++) begin
          ssu_row ahead;
          ssu_row row;
          int     expected;
          ahead = items[n - 1].row;
          row = items[n].row;
          start = start + ahead.closing_compare;
          if (row.port_cycle > start) start = row.port_cycle;
          expected = start + IDLE_LATENCY + row.event_compare();
          $display("train on lane %0d: row %0d %0d cycles behind row %0d, which closes in compare %0d: first transfer at %0d, expected %0d",
                   lane, row.number, row.port_cycle - ahead.port_cycle, ahead.number, ahead.closing_compare,
                   row.first_transfer_cycle, expected);
          if (row.first_transfer_cycle != expected) begin
            fail($sformatf("lane %0d row %0d: first transfer at cycle %0d, expected %0d behind row %0d", lane,
                           row.number, row.first_transfer_cycle, expected, ahead.number));
          end
        end
      end
    end

    // Rows beside a busy lane. Two neighbouring lanes share the mask, and one of them gets rows of
    // 16 beats that lie above the end of B, so they drain one beat a compare and keep beats of
    // that lane waiting for the staging read. The other lane gets one-beat rows, each sent right
    // behind a long row into its empty lane. Round robin lets at most one beat of the busy lane
    // go ahead of such a row, so it must reach the engine within one cycle of its idle latency.
    for (int pass = 0; pass < 8; pass++) begin
      int         even[$];
      int         above[$];
      int         first_lane;
      int         second_lane;
      bit         busy_second;
      fiber_item  items[$];

      first_lane = pass % 4 == 3 ? 0 : pass % 4;
      second_lane = pass % 4 == 3 ? 3 : pass % 4 + 1;
      busy_second = pass >= 4;
      plan = new_plan(40'h00_0210_0000 + 40'(pass * 'h2000), 4'(1 << first_lane) | 4'(1 << second_lane), 1'(pass % 2));
      for (int i = 0; i < 256; i++) even.push_back(2 * i);
      for (int i = 0; i < 128; i++) above.push_back(600 + i);
      listed_b(plan, even);

      // first row of each lane waits for the fill
      plan.rows.push_back(listed_row('{2, 3}));
      plan.rows.push_back(listed_row('{2, 3}));
      for (int n = 0; n < 6; n++) begin
        entry_queue_t short_row;
        short_row = n % 2 == 0 ? listed_row('{2, 3}) : listed_row('{6});
        plan.rows.push_back(busy_second ? short_row : listed_row(above));
        plan.rows.push_back(busy_second ? listed_row(above) : short_row);
      end
      queue_packet(plan);
      queue_b(plan);
      items.push_back(queue_row(plan, 0));
      items.push_back(queue_row(plan, 1));
      wait_row(items[1]);
      wait_row(items[0]);
      wait_cycles(40);
      for (int r = 2; r < plan.rows.size(); r++) items.push_back(queue_row(plan, r));
      wait_idle();

      for (int r = 3; r < items.size(); r++) begin
        ssu_row row;
        if (items[r - 1].beats.size() == 1 || items[r].beats.size() != 1) continue;
        row = items[r].row;
        measured = row.first_transfer_cycle - row.port_cycle;
        $display("busy lane %0d: row %0d on lane %0d behind a row of %0d beats: %0d cycles, model %0d",
                 busy_second ? second_lane : first_lane, row.number, row.lane, items[r - 1].beats.size(), measured,
                 row.idle_latency());
        if (measured < row.idle_latency() || measured > row.idle_latency() + 1) begin
          fail($sformatf("lane %0d row %0d: latency %0d cycles beside a busy lane, the model gives %0d and round robin one more",
                         row.lane, row.number, measured, row.idle_latency()));
        end
      end
    end

    // Every row timed in the idle unit counts, wherever its first event lies
    $display("largest latency of a row whose first event lies in its first compare: %0d cycles", worst_bound);
    $display("FIGURE latency_first_compare_cycles %0d", worst_bound);
    $display("FIGURE latency_cycles %0d", worst_any);
    finish_run();
  endtask

  task automatic run_backpressure();
    int low_percent[5] = '{50, 0, 2, 85, 30};
    int hold_max[5] = '{1, 1, 400, 3, 20};

    max_cycles = 40000;
    arready_stall_percent = 40;
    rvalid_stall_percent = 30;
    latency_min = 4;
    latency_max = 40;
    for (int phase = 0; phase < 5; phase++) begin
      tile_plan plans[$];
      ready_low_percent = low_percent[phase];
      ready_hold_max = hold_max[phase];
      ready_alternate = phase == 1;
      for (int n = 0; n < 4; n++) plans.push_back(random_tile(40, 1'b0));
      queue_tiles(plans);
      wait_sent();
      $display("backpressure phase %0d done at cycle %0d, %0d rows so far", phase, cycle, rows_done);
    end
    finish_run();
  endtask

  // The match FIFO takes 16 entries, so five compares of WINDOW matches each overrun it unless the
  // stop rule holds the intersector.
  function automatic void expect_full_compares(fiber_item item);
    ssu_row row;
    row = item.row;
    $display("limits: row %0d on lane %0d, %0d matches, %0d compares that match in every place", row.number,
             row.lane, row.match_list.size(), row.full_compares);
    if (row.full_compares < 5) begin
      fail($sformatf("row %0d has only %0d full-match compares", row.number, row.full_compares));
    end
  endfunction

  task automatic run_limits();
    tile_plan plan;
    tile_plan plans[$];
    int       rows_before;

    max_cycles = 30000;
    latency_min = 6;
    latency_max = 20;

    // Six beats that match in full wait behind a lane whose te_ready is low.
    plan = new_plan(40'h00_0400_0000, 4'b0001, 1'b0);
    spread_b(plan, 256, 0, 1, 3);
    plan.rows.push_back(full_match_row(plan, 40, 48));
    plan.rows.push_back(full_match_row(plan, 0, 8));
    plan.rows.push_back(random_row(plan, 12, 50, 3));
    plan.rows.push_back(full_match_row(plan, 200, 56));
    ready_force_low = 4'b0001;
    plans.push_back(plan);
    queue_tiles(plans);
    while (plan.row_items[0].beat_cycles.size() < 6) @(posedge clk);
    expect_full_compares(plan.row_items[0]);
    rows_before = rows_done;
    wait_cycles(400);
    if (rows_done != rows_before) fail("a row went out while te_ready was low");
    ready_force_low = 4'd0;
    wait_idle();

    // The same on all four lanes at once
    plans.delete();
    plan = new_plan(40'h00_0400_2000, 4'hF, 1'b1);
    spread_b(plan, 256, 7, 1, 2);
    plan.rows.push_back(full_match_row(plan, 0, 40));
    plan.rows.push_back(full_match_row(plan, 64, 48));
    plan.rows.push_back(full_match_row(plan, 128, 64));
    plan.rows.push_back(full_match_row(plan, 192, 64));
    plan.rows.push_back(full_match_row(plan, 250, 6));
    plans.push_back(plan);
    ready_force_low = 4'hF;
    queue_tiles(plans);
    while (plan.row_items[3].beat_cycles.size() < 1) @(posedge clk);
    for (int r = 0; r < LANES; r++) expect_full_compares(plan.row_items[r]);
    wait_cycles(300);
    ready_force_low = 4'd0;
    wait_idle();

    // B of one entry, coordinates 0 and 0xFFFE, pads, short last beats, single lanes
    plans.delete();
    plan = new_plan(40'h00_0400_4000, 4'b0010, 1'b0);
    listed_b(plan, '{0});
    plan.rows.push_back(listed_row('{0}));
    plan.rows.push_back(listed_row('{0, 5}));
    plan.rows.push_back(empty_row());
    plan.rows.push_back(listed_row('{65534}));
    plan.rows.push_back(listed_row('{1, 2, 3}));
    plans.push_back(plan);

    plan = new_plan(40'h00_0400_6000, 4'b0100, 1'b1);
    spread_b(plan, 255, 0, 1, 250);
    plan.add_b(16'hFFFE, nonzero_value());
    plan.rows.push_back(listed_row('{65534}));
    plan.rows.push_back(listed_row('{0}));
    plan.rows.push_back(listed_row('{0, 65534}));
    plan.rows.push_back(full_match_row(plan, 248, 8));
    plan.rows.push_back(full_match_row(plan, 230, 9));
    plan.rows.push_back(full_match_row(plan, 100, 15));
    plan.rows.push_back(full_match_row(plan, 101, 17));
    for (int r = 0; r < 12; r++) plan.rows.push_back(random_row(plan, stim.range(1, 96), 50, 300));
    plans.push_back(plan);

    plan = new_plan(40'h00_0400_8000, 4'b1000, 1'b0);
    spread_b(plan, 100, 50, 1, 9);
    for (int r = 0; r < 16; r++) plan.rows.push_back(random_row(plan, stim.range(1, 96), 50, 8));
    plans.push_back(plan);

    plan = new_plan(40'h00_0400_A000, 4'hF, 1'b1);
    spread_b(plan, 256, 0, 1, 12);
    for (int r = 0; r < 40; r++) begin
      if (r % 3 == 0) plan.rows.push_back(throughput_row(plan, stim.range(1, 4), FULL_RATE_SPAN));
      else plan.rows.push_back(random_row(plan, stim.range(1, 128), stim.range(0, 100), 12));
    end
    plans.push_back(plan);
    queue_tiles(plans);
    wait_idle();

    // A row of eight matches against even B coordinates closes in a compare of four matches while
    // its previous match is still held back. Rows without a match follow at once, each of which
    // must still get its own empty transfer. We run it with te_ready low, so that the held match
    // cannot go out early, and again with te_ready high.
    for (int pass = 0; pass < 2; pass++) begin
      int even[$];
      plans.delete();
      plan = new_plan(40'h00_0400_C000 + 40'(pass * 'h2000), pass == 0 ? 4'b0001 : 4'b1000, 1'(pass));
      for (int i = 0; i < 256; i++) even.push_back(2 * i);
      listed_b(plan, even);
      plan.rows.push_back(listed_row('{0, 2, 4, 6, 8, 10, 12, 14}));
      plan.rows.push_back(listed_row('{1}));
      plan.rows.push_back(empty_row());
      plan.rows.push_back(listed_row('{16, 18, 20, 22, 24, 26, 28, 30}));
      plan.rows.push_back(listed_row('{3, 5}));
      plan.rows.push_back(listed_row('{100, 102, 104, 106, 108, 110, 112, 114}));
      plan.rows.push_back(empty_row());
      plans.push_back(plan);
      ready_force_low = pass == 0 ? 4'b0001 : 4'b0000;
      queue_tiles(plans);
      wait_cycles(300);
      ready_force_low = 4'd0;
      wait_idle();
    end
    finish_run();
  endtask

  task automatic run_contexts();
    tile_plan plans[$];
    tile_plan plan;
    logic [3:0] masks[11] = '{4'hF, 4'hF, 4'b0011, 4'b0011, 4'h0, 4'h0, 4'b0100, 4'b1001, 4'b0110, 4'b1010, 4'hF};
    bit contexts[11] = '{0, 0, 1, 1, 1, 0, 1, 0, 1, 1, 0};
    int row_counts[11] = '{20, 20, 0, 0, 10, 0, 15, 15, 12, 12, 20};

    max_cycles = 40000;
    for (int pass = 0; pass < 3; pass++) begin
      plans.delete();
      ready_low_percent = pass == 0 ? 0 : 30;
      ready_hold_max = 4;
      arready_stall_percent = pass == 0 ? 0 : 30;
      rvalid_stall_percent = pass == 0 ? 0 : 30;
      latency_min = 5;
      latency_max = pass == 0 ? 10 : 60;
      for (int n = 0; n < 11; n++) begin
        plan = new_plan(fresh_base(), masks[n], contexts[n]);
        spread_b(plan, stim.range(20, 256), stim.range(0, 100), 1, 6);
        for (int r = 0; r < row_counts[n]; r++) plan.rows.push_back(random_row(plan, stim.range(1, 20), 50, 6));
        plan.late_packet = n == 8 || n == 9;
        plans.push_back(plan);
      end
      queue_tiles(plans);
      wait_idle();
    end
    finish_run();
  endtask

  task automatic run_axi();
    tile_plan plans[$];
    tile_plan plan;
    logic [39:0] bases[12] = '{40'h00_1234_5000, 40'h00_4567_8FE0, 40'h7F_0000_0F00, 40'h00_0050_0010,
                               40'h00_0060_0000, 40'h00_0070_0400, 40'h00_0080_0000, 40'h00_0090_0FE0,
                               40'h00_00A0_0FE0, 40'hFF_FFFF_F000, 40'h00_00B0_0004, 40'h00_00C0_0800};
    int lengths[12] = '{256, 256, 200, 17, 256, 100, 64, 256, 1, 255, 3, 130};

    max_cycles = 40000;
    arready_stall_percent = 30;
    rvalid_stall_percent = 30;
    latency_min = 2;
    latency_max = 80;
    ready_low_percent = 10;
    ready_hold_max = 3;

    for (int n = 0; n < 12; n++) begin
      plan = new_plan(bases[n], 4'hF, 1'(n % 2));
      spread_b(plan, lengths[n], stim.range(0, 50), 1, 8);
      for (int r = 0; r < 12; r++) plan.rows.push_back(random_row(plan, stim.range(1, 20), 60, 8));
      plans.push_back(plan);
    end
    add_error(bases[4] + 40'(32 * 5), 2'd2, 1'b0);
    add_error(bases[5] + 40'(32 * 49), 2'd3, 1'b0);
    add_error(bases[6], 2'd1, 1'b0);
    add_error(bases[7] + 40'(32 * 100), 2'd2, 1'b0);
    add_error(bases[11] + 40'(32 * 64), 2'd3, 1'b0);
    add_error(bases[11] + 40'(32 * 2), 2'd2, 1'b0);
    queue_tiles(plans);
    wait_idle();

    for (int n = 0; n < 3; n++) begin
      plans.delete();
      for (int t = 0; t < 4; t++) plans.push_back(random_tile(16, 1'b1));
      queue_tiles(plans);
      wait_sent();
    end
    wait_idle();
    $display("axi: %0d fills of 128 beats in one burst, %0d fills split at 4 KB, %0d error beats",
             single_full_fills, split_fills, error_beats);
    if (single_full_fills < 2) fail("fewer than two 128-beat fills were read in one burst");
    if (split_fills < 4) fail("fewer than four fills were split at 4 KB");
    if (error_beats < 6) fail("fewer than six error responses were returned");
    finish_run();
  endtask

  task automatic wait_for_fill(int limit);
    for (int n = 0; n < limit && bursts.size() == 0; n++) @(posedge clk);
  endtask

  task automatic run_core_reset();
    max_cycles = 60000;
    arready_stall_percent = 20;
    rvalid_stall_percent = 20;
    latency_min = 10;
    latency_max = 60;
    ready_low_percent = 20;
    ready_hold_max = 4;

    for (int it = 0; it < 24; it++) begin
      tile_plan plans[$];
      int       rows_before;
      for (int n = 0; n < 3; n++) plans.push_back(random_tile(24, 1'b0));
      queue_tiles(plans);
      case (it % 4)
        0: begin
          wait_for_fill(2000);
          wait_cycles(stim.range(0, 40));
        end
        1: wait_cycles(stim.range(20, 700));
        2: begin
          rows_before = rows_done;
          for (int n = 0; n < 2000 && rows_done < rows_before + 3; n++) @(posedge clk);
          wait_cycles(stim.range(0, 30));
        end
        default: begin
          arready_stall_percent = 97;
          for (int n = 0; n < 2000 && !(m_axi_arvalid && !m_axi_arready); n++) @(posedge clk);
        end
      endcase
      core_reset_start();
      arready_stall_percent = 20;
    end
    core_reset_finish();
    begin
      tile_plan plans[$];
      for (int n = 0; n < 3; n++) plans.push_back(random_tile(24, 1'b0));
      queue_tiles(plans);
    end
    wait_idle();
    $display("core reset: fib_ready back at E+%0d at the latest, %0d bursts from before a reset drained",
             latest_ready_return, old_bursts);
    $display("core reset: the latest read taken as issued before a reset was raised %0.3f ns after R",
             latest_old_rise_ns);
    finish_run();
  endtask

  task automatic run_noc_reset();
    max_cycles = 80000;
    arready_stall_percent = 20;
    rvalid_stall_percent = 20;
    latency_min = 10;
    latency_max = 30;
    ready_low_percent = 10;
    ready_hold_max = 2;

    for (int it = 0; it < 24; it++) begin
      tile_plan plans[$];
      tile_plan plan;
      int       threshold;
      int       rows_before;
      plan = new_plan(fresh_base() + 40'(32 * stim.range(0, 127)), 4'hF, 1'(it % 2));
      spread_b(plan, 256, stim.range(0, 100), 1, 5);
      for (int r = 0; r < 60; r++) plan.rows.push_back(throughput_row(plan, stim.range(1, 2), FULL_RATE_SPAN));
      if (it % 2 == 0) add_error(plan.tile_base, 2'd2, 1'b1);
      plans.push_back(plan);
      queue_tiles(plans);

      // Reset a few noc_clk cycles after a data beat, at a different distance each time
      threshold = (it * 13) % 90;
      for (int n = 0; n < 4000; n++) begin
        @(posedge noc_clk);
        if (bursts.size() > 0 && m_axi_rvalid && m_axi_rready) begin
          if (!bursts[0].old && bursts[0].sent >= threshold) break;
        end
      end
      repeat (it % 8) @(posedge noc_clk);
      rows_before = rows_done;
      noc_reset();
      repeat (stim.range(50, 300)) @(posedge noc_clk);
      for (int n = 0; n < 3000 && rows_done < rows_before + 8; n++) @(posedge clk);
    end
    wait_idle();

    // Two fills outstanding at once, behind a slow interconnect
    begin
      tile_plan plans[$];
      latency_min = 150;
      latency_max = 170;
      for (int n = 0; n < 2; n++) begin
        tile_plan plan;
        plan = new_plan(fresh_base(), 4'hF, 1'(n));
        spread_b(plan, 16, stim.range(0, 50), 1, 4);
        for (int r = 0; r < 6; r++) plan.rows.push_back(random_row(plan, stim.range(1, 12), 60, 4));
        plans.push_back(plan);
      end
      queue_tiles(plans);
      for (int n = 0; n < 4000 && bursts.size() < 2; n++) @(posedge noc_clk);
      noc_reset();
      if (fills_at_noc_reset != 2) begin
        fail($sformatf("%0d fills outstanding at the last NoC reset, expected 2", fills_at_noc_reset));
      end
      latency_min = 10;
      latency_max = 30;
    end
    wait_idle();
    $display("noc reset: %0d resets, %0d fills read again, %0d fill errors cleared by a new read, %0d fills open at most",
             noc_resets, fills_reissued, errors_cleared, most_fills_at_noc_reset);
    if (errors_cleared < 1) fail("no fill error was cleared by a read after a NoC reset");
    finish_run();
  endtask

  task automatic run_both_resets();
    // Start of the NoC reset after the core reset, as a share of the core reset when positive and
    // of the NoC reset when negative, so that the two always overlap.
    real shares[16] = '{0.0, 0.2, 0.55, 0.8, -0.1, -0.35, -0.65, -0.8, 0.08, 0.35, 0.7, 0.75, -0.03, -0.2, -0.5, -0.75};

    max_cycles = 60000;
    arready_stall_percent = 20;
    rvalid_stall_percent = 20;
    latency_min = 10;
    latency_max = 50;
    ready_low_percent = 20;
    ready_hold_max = 6;

    foreach (shares[i]) begin
      tile_plan plans[$];
      for (int n = 0; n < 3; n++) plans.push_back(random_tile(24, 1'b1));
      queue_tiles(plans, 3);
      wait_cycles(stim.range(100, 700));
      if (shares[i] >= 0.0) begin
        core_reset_request = 1'b1;
        #(shares[i] * RESET_CYCLES * clk_period_ns);
        noc_reset_request = 1'b1;
      end else begin
        noc_reset_request = 1'b1;
        #(-shares[i] * RESET_CYCLES * NOC_PERIOD_NS);
        core_reset_request = 1'b1;
      end
      while (core_reset_request || !core_flushed) @(posedge clk);
      plans.delete();
      for (int n = 0; n < 2; n++) plans.push_back(random_tile(24, 1'b1));
      queue_tiles(plans, 3);
      while (core_reset_active || noc_reset_active || noc_reset_request) @(posedge clk);
      $display("both resets %0d: the NoC reset was first sampled %0.3f ns after the core reset", i,
               noc_reset_time - core_reset_time);
      if (noc_reset_time - core_reset_time >= RESET_CYCLES * clk_period_ns
          || core_reset_time - noc_reset_time >= RESET_CYCLES * NOC_PERIOD_NS) begin
        fail("the two resets did not overlap");
      end
      wait_sent();
    end
    wait_idle();
    $display("both resets: %0d core resets, %0d NoC resets, %0d bursts from before a reset drained",
             core_resets, noc_resets, old_bursts);
    finish_run();
  endtask

  task automatic run_long_rows();
    tile_plan   plans[$];
    tile_plan   plan;
    tile_plan   long_tile[$];
    int         first;
    int         last;
    int         beats;
    real        rate;

    max_cycles = 20000;
    latency_min = 10;
    latency_max = 14;

    plan = new_plan(40'h00_0500_0000, 4'hF, 1'b0);
    spread_b(plan, 256, 0, 2, 5);
    for (int r = 0; r < 400; r++) plan.rows.push_back(throughput_row(plan, 1, FULL_RATE_SPAN));
    plans.push_back(plan);
    plan = new_plan(40'h00_0500_2000, 4'hF, 1'b1);
    spread_b(plan, 256, 0, 3, 5);
    for (int r = 0; r < 16; r++) plan.rows.push_back(throughput_row(plan, 32, FULL_RATE_SPAN));
    plans.push_back(plan);
    plan = new_plan(40'h00_0500_4000, 4'hF, 1'b0);
    spread_b(plan, 256, 0, 3, 5);
    for (int r = 0; r < 8; r++) plan.rows.push_back(throughput_row(plan, 64, 4));
    plans.push_back(plan);
    plan = new_plan(40'h00_0500_6000, 4'hF, 1'b1);
    spread_b(plan, 64, 0, 2, 5);
    for (int r = 0; r < 16; r++) plan.rows.push_back(throughput_row(plan, 1, FULL_RATE_SPAN));
    plans.push_back(plan);
    queue_tiles(plans);
    wait_idle();
    long_tile.push_back(plans[1]);
    report_beat_compares("long rows of 32 beats", long_tile);

    // Rows 2 to 13 of the 32-beat tile, and rows 2 to 7 of the 64-beat tile
    first = plans[1].row_items[2].beat_cycles[0];
    last = plans[1].row_items[13].beat_cycles[31] + 1;
    beats = count_between(beat_log, first, last);
    rate = 1000.0 * beats / (last - first);
    $display("long rows of 32 beats: %0d beats taken in %0d cycles, %0.1f beats per 1000 cycles", beats, last - first, rate);

    // Rows of 32 beats still meet the throughput condition, so the port must keep close to one
    // beat a cycle. We allow 5% for the row boundaries inside the window.
    if (rate < 950.0) fail($sformatf("rows of 32 beats ran the port at %0.1f beats per 1000 cycles", rate));
    first = plans[2].row_items[2].beat_cycles[0];
    last = plans[2].row_items[7].beat_cycles[63] + 1;
    beats = count_between(beat_log, first, last);
    $display("long rows of 64 beats: %0d beats taken in %0d cycles, %0.1f beats per 1000 cycles", beats, last - first,
             1000.0 * beats / (last - first));
    finish_run();
  endtask

  task automatic run_random();
    int budget;
    max_cycles = 80000;
    budget = 30000;
    while (cycle < budget) begin
      tile_plan plans[$];
      int       choice;
      case (stim.range(0, 4))
        0: begin ready_low_percent = 0; ready_alternate = 1'b0; end
        1: begin ready_low_percent = 30; ready_hold_max = 1; ready_alternate = 1'b0; end
        2: begin ready_alternate = 1'b1; end
        3: begin ready_low_percent = 3; ready_hold_max = 150; ready_alternate = 1'b0; end
        default: begin ready_low_percent = 60; ready_hold_max = 3; ready_alternate = 1'b0; end
      endcase
      arready_stall_percent = stim.range(0, 50);
      rvalid_stall_percent = stim.range(0, 50);
      latency_min = stim.range(2, 20);
      latency_max = latency_min + stim.range(0, 60);
      gap_percent = stim.chance(50) ? 0 : stim.range(1, 30);
      for (int n = stim.range(2, 5); n > 0; n--) plans.push_back(random_tile(24, 1'b1));
      queue_tiles(plans, 3);
      choice = stim.range(0, 99);
      if (choice < 12) begin
        wait_cycles(stim.range(30, 800));
        core_reset_start();
      end else if (choice < 24) begin
        wait_cycles(stim.range(30, 600));
        noc_reset();
        wait_sent();
      end else begin
        wait_sent();
      end
    end
    finish_run();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    start_up();
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "backpressure": run_backpressure();
      "limits": run_limits();
      "contexts": run_contexts();
      "axi": run_axi();
      "core_reset": run_core_reset();
      "noc_reset": run_noc_reset();
      "both_resets": run_both_resets();
      "long_rows": run_long_rows();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

`ifdef THROUGHPUT_TRACE
  // Queue trace for scripts/throughput_losses.py. It looks inside the design, so it is built only
  // by hand and never in sign-off, whose netlist runs have no such names.
  integer trace_file = 0;

  initial if ($test$plusargs("trace")) trace_file = $fopen("trace.txt", "w");

  always @(posedge clk) begin
    if (trace_file != 0 && rst_n) begin
      $fwrite(trace_file, "%0d %0d %0d", cycle, fib_valid & fib_ready, fib_kind);
      for (int l = 0; l < LANES; l++) begin
        $fwrite(trace_file, " %0d", 6'(dut.u_stage.write_pointer[l] - dut.u_stage.commit_pointer[l]));
      end
      $fwrite(trace_file, " %0d %0d %0d %0d", dut.u_lane0.u_in.count, dut.u_lane1.u_in.count, dut.u_lane2.u_in.count,
              dut.u_lane3.u_in.count);
      $fwrite(trace_file, " %0d %0d %0d %0d", dut.u_lane0.u_compact.count, dut.u_lane1.u_compact.count,
              dut.u_lane2.u_compact.count, dut.u_lane3.u_compact.count);
      $fwrite(trace_file, " %b\n", te_valid & te_ready);
    end
  end
`endif

endmodule
