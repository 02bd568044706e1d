// Reference model of the sparse-dense stream unit, as seen at the ports of ssu_top

package ssu_model_pkg;

  localparam int LANES = 4;
  localparam int WORD_ENTRIES = 8;
  localparam int IDLE_LATENCY = 11;
  localparam logic [15:0] PAD = 16'hFFFF;

  localparam logic [1:0] KIND_A = 2'd0;
  localparam logic [1:0] KIND_B = 2'd1;
  localparam logic [1:0] KIND_PACKET = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  typedef logic [255:0] beat_t;
  typedef beat_t beat_queue_t[$];
  typedef logic [15:0] coord_queue_t[$];

  typedef struct packed {
    logic [15:0] coord;
    logic [15:0] value;
  } entry_t;

  typedef entry_t entry_queue_t[$];

  typedef struct {
    int           b_index;
    logic [15:0]  a_value;
    logic [15:0]  b_scale;
    logic [127:0] dense;
  } match_t;

  // Every dense element is a fixed hash of its byte address, so the bench memory and the model
  // agree without a stored image.
  function automatic logic [15:0] dense_element(logic [39:0] row_address, int element);
    logic [31:0] x;
    x = row_address[35:4] ^ {row_address[39:36], 28'd0};
    x = x ^ (32'h9E37_79B9 * (element + 1));
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x[15:0];
  endfunction

  function automatic logic [127:0] dense_row(logic [39:0] row_address);
    logic [127:0] row;
    for (int e = 0; e < 8; e++) begin
      row[16*e +: 16] = dense_element(row_address, e);
    end
    return row;
  endfunction

  function automatic logic [255:0] memory_beat(logic [39:0] beat_address);
    return {dense_row(beat_address + 40'd16), dense_row(beat_address)};
  endfunction

  // Beat fields
  function automatic entry_t beat_entry(beat_t data, int i);
    entry_t entry;
    entry.coord = data[16*i +: 16];
    entry.value = data[128 + 16*i +: 16];
    return entry;
  endfunction

  function automatic beat_t make_packet(logic [39:0] tile_base, int b_length, int a_rows,
                                        logic [3:0] lane_mask, bit context_id);
    beat_t data;
    data = '0;
    data[39:0] = tile_base;
    data[48:40] = 9'(b_length);
    data[79:64] = 16'(a_rows);
    data[83:80] = lane_mask;
    data[88] = context_id;
    return data;
  endfunction

  // Packs entries eight to a beat and pads the end of the last beat. No entries give one beat
  // of pads, which is how an A row without nonzeros is sent.
  function automatic beat_queue_t make_beats(entry_t entries[$]);
    beat_queue_t beats;
    int count;
    count = (entries.size() + WORD_ENTRIES - 1) / WORD_ENTRIES;
    if (count == 0) count = 1;
    for (int b = 0; b < count; b++) begin
      beat_t data;
      for (int i = 0; i < WORD_ENTRIES; i++) begin
        int n;
        n = b * WORD_ENTRIES + i;
        data[16*i +: 16] = n < entries.size() ? entries[n].coord : PAD;
        data[128 + 16*i +: 16] = n < entries.size() ? entries[n].value : 16'h0000;
      end
      beats.push_back(data);
    end
    return beats;
  endfunction

  function automatic int words_of(int b_length);
    return (b_length + WORD_ENTRIES - 1) / WORD_ENTRIES;
  endfunction

  // Intersector window. The row starts at the last B word whose first coordinate is at most the
  // row's first coordinate. Each compare drops every entry not above the smaller window maximum from
  // both windows and refills them in order. Pads take no part, so they are left out of the queues.
  function automatic int start_word(coord_queue_t b_coord, logic [15:0] first);
    int word;
    word = 0;
    for (int w = 0; w * WORD_ENTRIES < b_coord.size(); w++) begin
      if (b_coord[w * WORD_ENTRIES] <= first) word = w;
    end
    return word;
  endfunction

  // A compare is charged to the beat of the oldest A entry still in the window. Real entries fill
  // the beats in order, so entry n lies in beat n / 8.
  function automatic void window_walk(int window, coord_queue_t b_coord, coord_queue_t a_coord,
                                      output int match_compare, output int close_compare,
                                      output int beat_compares[$], output int full_compares);
    logic [15:0] a_window[$];
    logic [15:0] b_window[$];
    logic [15:0] limit;
    int a_next;
    int b_next;
    int beats;
    int compare;

    beats = (a_coord.size() + WORD_ENTRIES - 1) / WORD_ENTRIES;
    if (beats == 0) beats = 1;
    beat_compares.delete();
    for (int b = 0; b < beats; b++) beat_compares.push_back(0);
    match_compare = 0;
    close_compare = 1;
    full_compares = 0;
    if (a_coord.size() == 0) begin
      beat_compares[0] = 1;
      return;
    end

    a_next = 0;
    b_next = b_coord.size() > 0 ? WORD_ENTRIES * start_word(b_coord, a_coord[0]) : 0;
    compare = 0;
    while (b_next < b_coord.size() || b_window.size() > 0) begin
      int found;
      while (a_window.size() < window && a_next < a_coord.size()) begin
        a_window.push_back(a_coord[a_next]);
        a_next++;
      end
      while (b_window.size() < window && b_next < b_coord.size()) begin
        b_window.push_back(b_coord[b_next]);
        b_next++;
      end
      compare++;
      beat_compares[(a_next - a_window.size()) / WORD_ENTRIES]++;

      found = 0;
      foreach (a_window[i]) begin
        foreach (b_window[j]) begin
          if (a_window[i] == b_window[j]) found++;
        end
      end
      if (found > 0 && match_compare == 0) match_compare = compare;
      if (found == window) full_compares++;

      limit = a_window[a_window.size() - 1] < b_window[b_window.size() - 1]
            ? a_window[a_window.size() - 1] : b_window[b_window.size() - 1];
      while (a_window.size() > 0 && a_window[0] <= limit) void'(a_window.pop_front());
      while (b_window.size() > 0 && b_window[0] <= limit) void'(b_window.pop_front());

      if (a_window.size() == 0 && a_next == a_coord.size()) begin
        close_compare = compare;
        return;
      end
    end

    // B used up: the rest of the row goes one beat a compare
    for (int b = (a_next - a_window.size()) / WORD_ENTRIES; b < beats; b++) begin
      compare++;
      beat_compares[b]++;
    end
    close_compare = compare;
  endfunction

  class ssu_tile;
    int          number;
    logic [39:0] tile_base;
    int          b_length;
    int          a_rows;
    logic [3:0]  lane_mask;
    bit          context_id;
    bit          misaligned;
    bit          fill_error;     // set from the responses of the fill's latest read
    bit          b_done;
    int          rows_taken;
    int          next_lane;
    logic [15:0] b_coord[$];
    logic [15:0] b_scale[$];

    function new(int number, beat_t data);
      this.number = number;
      tile_base = data[39:0];
      b_length = int'(data[48:40]);
      a_rows = int'(data[79:64]);
      lane_mask = data[83:80];
      context_id = data[88];
      misaligned = tile_base[4:0] != 5'd0;
      fill_error = 1'b0;
      b_done = 1'b0;
      rows_taken = 0;
      next_lane = lowest_lane(0);
    endfunction

    // first lane of the mask at or above a lane, wrapping round
    function int lowest_lane(int from);
      for (int n = 0; n < LANES; n++) begin
        int lane;
        lane = (from + n) % LANES;
        if (lane_mask[lane]) return lane;
      end
      return -1;
    endfunction

    function bit has_fill();
      return lane_mask != 4'd0 && !misaligned;
    endfunction

    function bit te_err();
      return misaligned || fill_error;
    endfunction

    function int read_beats();
      return (b_length + 1) / 2;
    endfunction

    function int b_index(logic [15:0] coord);
      int low;
      int high;
      low = 0;
      high = b_coord.size() - 1;
      while (low <= high) begin
        int middle;
        middle = (low + high) / 2;
        if (b_coord[middle] == coord) return middle;
        if (b_coord[middle] < coord) low = middle + 1;
        else high = middle - 1;
      end
      return -1;
    endfunction
  endclass

  class ssu_row;
    int      number;
    ssu_tile tile;
    int      lane;
    int      beats;
    entry_t  entries[$];
    match_t  match_list[$];
    int      first_match_compare;
    int      closing_compare;
    int      beat_compares[$];
    int      full_compares;

    // measured by the bench
    int      port_cycle;
    int      first_transfer_cycle;
    int      done_cycle;

    function int event_compare();
      return first_match_compare != 0 ? first_match_compare : closing_compare;
    endfunction

    function int idle_latency();
      return IDLE_LATENCY + event_compare();
    endfunction
  endclass

  class ssu_model #(int WINDOW = 4);
    ssu_tile tiles[$];
    ssu_tile fills[$];
    ssu_row  lane_rows[LANES][$];
    int      b_tile;
    int      a_tile;
    int      row_count;
    string   problem;

    function new();
      row_count = 0;
      restart();
    endfunction

    function void restart();
      tiles.delete();
      fills.delete();
      for (int l = 0; l < LANES; l++) lane_rows[l].delete();
      b_tile = 0;
      a_tile = 0;
      problem = "";
    endfunction

    function ssu_tile packet(beat_t data);
      ssu_tile tile;
      if (tiles.size() > 0) begin
        if (!tiles[tiles.size() - 1].b_done) problem = "packet before the B fiber of the tile before";
      end
      tile = new(tiles.size(), data);
      if (tile.b_length < 1 || tile.b_length > 256) begin
        problem = $sformatf("packet of tile %0d has b_length %0d", tile.number, tile.b_length);
      end
      tiles.push_back(tile);
      if (tile.has_fill()) fills.push_back(tile);
      return tile;
    endfunction

    function ssu_tile b_fiber(beat_t beats[$]);
      ssu_tile tile;
      if (b_tile >= tiles.size()) begin
        problem = "B fiber without a packet";
        return null;
      end
      tile = tiles[b_tile];
      if (b_tile > 0) begin
        if (tiles[b_tile - 1].rows_taken < tiles[b_tile - 1].a_rows) begin
          problem = $sformatf("B fiber of tile %0d before the last row of the tile before", tile.number);
        end
      end
      b_tile++;
      if (beats.size() != words_of(tile.b_length)) begin
        problem = $sformatf("B fiber of tile %0d has %0d beats for b_length %0d",
                            tile.number, beats.size(), tile.b_length);
      end
      for (int n = 0; n < tile.b_length && n < WORD_ENTRIES * beats.size(); n++) begin
        entry_t entry;
        entry = beat_entry(beats[n / WORD_ENTRIES], n % WORD_ENTRIES);
        if (entry.coord == PAD || (n > 0 && entry.coord <= tile.b_coord[n - 1])) begin
          problem = $sformatf("B fiber of tile %0d does not rise at entry %0d", tile.number, n);
        end
        tile.b_coord.push_back(entry.coord);
        tile.b_scale.push_back(entry.value);
      end
      tile.b_done = 1'b1;
      return tile;
    endfunction

    function ssu_row a_row(beat_t beats[$]);
      ssu_row row;
      ssu_tile tile;
      logic [15:0] a_coord[$];
      bit padded;

      while (a_tile < tiles.size()) begin
        if (tiles[a_tile].rows_taken < tiles[a_tile].a_rows) break;
        a_tile++;
      end
      if (a_tile >= tiles.size()) begin
        problem = "A row without an open tile";
        return null;
      end
      if (!tiles[a_tile].b_done) begin
        problem = "A row before the B fiber of its tile";
        return null;
      end
      tile = tiles[a_tile];
      tile.rows_taken++;

      row = new();
      row.number = row_count;
      row_count++;
      row.tile = tile;
      row.beats = beats.size();
      row.port_cycle = -1;
      row.first_transfer_cycle = -1;
      row.done_cycle = -1;

      padded = 1'b0;
      foreach (beats[b]) begin
        for (int i = 0; i < WORD_ENTRIES; i++) begin
          entry_t entry;
          entry = beat_entry(beats[b], i);
          if (entry.coord == PAD) begin
            padded = 1'b1;
          end else if (padded) begin
            problem = $sformatf("row %0d has a pad before a real entry", row.number);
          end else begin
            if (a_coord.size() > 0 && entry.coord <= a_coord[a_coord.size() - 1]) begin
              problem = $sformatf("row %0d does not rise", row.number);
            end
            row.entries.push_back(entry);
            a_coord.push_back(entry.coord);
          end
        end
        if (padded && b != beats.size() - 1) begin
          problem = $sformatf("row %0d has pads before its last beat", row.number);
        end
      end

      foreach (row.entries[n]) begin
        int j;
        j = tile.b_index(row.entries[n].coord);
        if (j >= 0) begin
          match_t match;
          match.b_index = j;
          match.a_value = row.entries[n].value;
          match.b_scale = tile.b_scale[j];
          match.dense = dense_row(tile.tile_base + 40'(16 * j));
          row.match_list.push_back(match);
        end
      end

      window_walk(WINDOW, tile.b_coord, a_coord, row.first_match_compare, row.closing_compare,
                  row.beat_compares, row.full_compares);

      // steering
      row.lane = tile.next_lane;
      if (row.lane >= 0) begin
        lane_rows[row.lane].push_back(row);
        tile.next_lane = tile.lowest_lane(row.lane + 1);
      end
      return row;
    endfunction

    function int rows_pending();
      int count;
      count = 0;
      for (int l = 0; l < LANES; l++) count += lane_rows[l].size();
      return count;
    endfunction
  endclass

endpackage
