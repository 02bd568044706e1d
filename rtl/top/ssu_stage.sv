// A-row staging buffer. The memory holds four circular queues of 32 beats, one a lane, with the
// last and context bits of every beat in flops beside it. The read side reads one beat a cycle
// for the next lane in round robin that holds a beat and an A-beat credit. When a B beat takes
// the trunk in the cycle the read data is due, the same entry is read again, and a queue slot is
// freed only once its beat is on the trunk.
module ssu_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write,
  input  logic [1:0]   write_lane,
  input  logic         write_last,
  input  logic         write_context,
  input  logic [255:0] write_data,
  output logic [3:0]   full,

  input  logic [3:0]   credit_ok,
  input  logic         preempt,
  output logic         read_issue,
  output logic [1:0]   read_issue_lane,

  output logic         staged_valid,
  output logic [1:0]   staged_lane,
  output logic         staged_first,
  output logic         staged_last,
  output logic         staged_context,
  output logic [255:0] staged_data
);

  logic [5:0] write_pointer [4];
  logic [5:0] issue_pointer [4];
  logic [5:0] commit_pointer [4];

  logic [127:0] side_last;
  logic [127:0] side_context;
  logic [3:0]   row_start;
  logic [3:0]   head_last;
  logic [3:0]   head_context;

  logic [6:0] write_address;
  logic [6:0] read_address;
  logic [6:0] retry_address;
  logic [6:0] issue_address;
  logic       retry;
  logic       commit;
  logic       read;
  logic [3:0] eligible;
  logic [1:0] last_grant;
  logic [1:0] grant;
  logic       issue_clk;

  assign write_address = {write_lane, write_pointer[write_lane][4:0]};

  // queue state
  // The side bits of every queue head are looked up ahead of the pick, which then only selects
  // among four. A lane queue holds whole rows in order, so a beat opens a row when the beat read
  // before it for that lane closed one.
  for (genvar lane = 0; lane < 4; lane++) begin : g_queue
    logic [6:0] head_address;
    logic       opens_row;

    assign full[lane] = (write_pointer[lane][5] != commit_pointer[lane][5]) & (write_pointer[lane][4:0] == commit_pointer[lane][4:0]);
    assign eligible[lane] = (write_pointer[lane] != issue_pointer[lane]) & credit_ok[lane];
    assign head_address = {2'(lane), issue_pointer[lane][4:0]};
    assign head_last[lane] = side_last[head_address];
    assign head_context[lane] = side_context[head_address];
    assign row_start[lane] = opens_row;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[lane] <= 6'd0;
        issue_pointer[lane] <= 6'd0;
        commit_pointer[lane] <= 6'd0;
        opens_row <= 1'b1;
      end else begin
        if (write & (write_lane == 2'(lane))) begin
          write_pointer[lane] <= write_pointer[lane] + 6'd1;
        end
        if (read_issue & (grant == 2'(lane))) begin
          issue_pointer[lane] <= issue_pointer[lane] + 6'd1;
          opens_row <= head_last[lane];
        end
        if (commit & (staged_lane == 2'(lane))) begin
          commit_pointer[lane] <= commit_pointer[lane] + 6'd1;
        end
      end
    end
  end

  // side bits
  always_ff @(posedge clk) begin
    if (write) begin
      side_last[write_address] <= write_last;
      side_context[write_address] <= write_context;
    end
  end

  // round-robin pick, starting after the last lane granted
  always_comb begin
    grant = last_grant;
    for (int offset = 4; offset >= 1; offset--) begin
      if (eligible[last_grant + 2'(offset)]) begin
        grant = last_grant + 2'(offset);
      end
    end
  end

  // A preempted read is repeated at once, ahead of any new pick
  assign retry = staged_valid & preempt;
  assign commit = staged_valid & ~preempt;
  assign read_issue = ~retry & (eligible != 4'd0);
  assign read_issue_lane = grant;
  assign issue_address = {grant, issue_pointer[grant][4:0]};
  assign read_address = retry ? retry_address : issue_address;
  assign read = retry | read_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      last_grant <= 2'd3;
    end else begin
      staged_valid <= read;
      if (read_issue) begin
        last_grant <= grant;
      end
    end
  end

  ssu_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (read_issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    retry_address <= issue_address;
    staged_lane <= grant;
    staged_first <= row_start[grant];
    staged_last <= head_last[grant];
    staged_context <= head_context[grant];
  end

  ssu_stage_ram u_ram (
    .clk           (clk),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data),
    .read          (read),
    .read_address  (read_address),
    .read_data     (staged_data)
  );

endmodule
