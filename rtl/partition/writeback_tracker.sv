// Writeback tracker and the DDR5 writeback port. Every writeback holds an
// entry from its verdict until the DDR5 queue reports it on wbc, so that reads
// and uncached writes of the line can wait for it, and entries go out on the
// ddr port in allocation order while a credit is held. A wbc never waits (it
// is compared, then frees its entry a cycle later), so no wbc queue is needed.

module writeback_tracker
  import tag_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  input  logic                          alloc_valid,
  input  logic [LINE_BITS-1:0]          alloc_addr,
  input  logic                          alloc_poison,
  input  logic [MASK_BITS-1:0]          alloc_mask,
  input  logic                          alloc_record,

  input  logic [LINE_BITS-1:0]          query_addr,
  output logic [WB_TRACKER_ENTRIES-1:0] query_match,
  output logic [WB_TRACKER_ENTRIES-1:0] freed_q,
  output logic [4:0]                    free_entries,
  output logic                          pending,

  input  logic                          wbc_valid,
  input  logic [LINE_BITS-1:0]          wbc_addr,
  output logic                          wbc_credit_q,
  output logic                          rec_clear_valid_q,
  output logic [BUCKET_BITS-1:0]        rec_clear_bucket_q,

  input  logic                          credit_return,
  output logic [3:0]                    credits_q,
  output logic                          writeback_sent,
  output logic                          queue_empty,
  output logic                          ddr_wb_valid_q,
  output logic [LINE_BITS-1:0]          ddr_wb_addr_q,
  output logic                          ddr_wb_poison_q,
  output logic [MASK_BITS-1:0]          ddr_wb_mask_q
);

  localparam int unsigned ENTRIES = WB_TRACKER_ENTRIES;
  localparam int unsigned INDEX_BITS = $clog2(ENTRIES);
  localparam int unsigned PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // Position of the pair of entries i < j in the age bits
  function automatic int unsigned pair(int unsigned i, int unsigned j);
    return i * ENTRIES - i * (i + 1) / 2 + j - i - 1;
  endfunction

  logic [ENTRIES-1:0]    valid_q;
  logic [ENTRIES-1:0]    record_q;
  logic [LINE_BITS-1:0]  addr [ENTRIES];
  logic                  poison [ENTRIES];
  logic [MASK_BITS-1:0]  mask [ENTRIES];
  logic [4:0]            count_q;
  logic [INDEX_BITS-1:0] alloc_index_q;

  logic [ENTRIES-1:0]    alloc_onehot;
  logic [ENTRIES-1:0]    candidates;
  logic [INDEX_BITS-1:0] next_index;
  logic [ENTRIES-1:0]    wbc_match;
  logic [ENTRIES-1:0]    wbc_match_q;
  logic [BUCKET_BITS-1:0] wbc_bucket_q;
  logic [ENTRIES-1:0]    wbc_live;
  logic [ENTRIES-1:0]    wbc_has_older;
  logic [ENTRIES-1:0]    wbc_pick;
  logic [PAIRS-1:0]      older_q;
  logic [ENTRIES-1:0]    older [ENTRIES];
  logic [ENTRIES-1:0]    wbc_others;
  logic                  wbc_hit;
  logic                  pick_record;
  logic                  last_of_line;
  logic [INDEX_BITS-1:0] send_index;
  logic [ENTRIES-1:0]    send_select;
  logic [LINE_BITS-1:0]  send_addr;
  logic                  send_poison;
  logic [MASK_BITS-1:0]  send_mask;
  logic                  send;

  // Next free entry, one cycle ahead
  assign alloc_onehot = alloc_valid ? (ENTRIES'(1) << alloc_index_q) : '0;
  assign candidates = ~valid_q & ~alloc_onehot;

  priority_pick #(
    .WIDTH(ENTRIES)
  ) u_free_pick (
    .request(candidates),
    .onehot (),
    .index  (next_index)
  );

  // Line compares
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      query_match[i] = valid_q[i] && (addr[i] == query_addr);
      wbc_match[i] = wbc_valid && valid_q[i] && (addr[i] == wbc_addr);
    end
  end

  // Several writebacks of one line can be outstanding, and DDR5 reports them
  // in the order it received them, which is allocation order. So a wbc frees
  // the oldest matching entry, and its record flag moves to the younger ones:
  // the record is released only with the last writeback of the line. A
  // command held at its queue's head waits for exactly the entries that
  // matched at its verdict, so freeing a younger entry first would hang it.
  // An entry freed by the wbc just before drops out of the registered match.
  assign wbc_live = wbc_match_q & valid_q;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      wbc_has_older[i] = |(wbc_live & older[i]);
    end
  end

  assign wbc_pick = wbc_live & ~wbc_has_older;

  assign wbc_others = wbc_live & ~wbc_pick;
  assign wbc_hit = |wbc_live;
  assign pick_record = |(wbc_pick & record_q);
  assign last_of_line = ~|wbc_others;

  // Entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      count_q <= '0;
      alloc_index_q <= '0;
      freed_q <= '0;
      wbc_credit_q <= 1'b0;
      rec_clear_valid_q <= 1'b0;
    end else begin
      valid_q <= (valid_q | alloc_onehot) & ~wbc_pick;
      count_q <= count_q + {4'd0, alloc_valid} - {4'd0, wbc_hit};
      alloc_index_q <= next_index;
      freed_q <= wbc_pick;
      wbc_credit_q <= wbc_valid;
      rec_clear_valid_q <= wbc_hit & pick_record & last_of_line;
    end
  end

  // Age matrix: older[i][j] is set when entry j was allocated before entry
  // i. One bit is stored for each pair i < j, and older[j][i] is its
  // inverse. An allocated entry is younger than every other, valid or not,
  // so the bit between two valid entries always follows their allocations.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (alloc_onehot[i]) begin
          older_q[pair(i, j)] <= 1'b1;
        end else if (alloc_onehot[j]) begin
          older_q[pair(i, j)] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (i < j) begin
          older[i][j] = older_q[pair(i, j)];
        end else if (i > j) begin
          older[i][j] = ~older_q[pair(j, i)];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // Record flags, ages and wbc matches are read only together with valid_q,
  // so they need no reset.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (alloc_onehot[i]) begin
        record_q[i] <= alloc_record;
      end else if (wbc_others[i] && pick_record) begin
        record_q[i] <= 1'b1;
      end
    end
    wbc_match_q <= wbc_match;
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                 entry_clk;
    logic [LINE_BITS-1:0] addr_q;
    logic                 poison_q;
    logic [MASK_BITS-1:0] mask_q;

    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (alloc_onehot[i]),
      .test_enable(test_mode),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      addr_q <= alloc_addr;
      poison_q <= alloc_poison;
      mask_q <= alloc_mask;
    end

    assign addr[i] = addr_q;
    assign poison[i] = poison_q;
    assign mask[i] = mask_q;
  end

  always_ff @(posedge clk) begin
    wbc_bucket_q <= wbc_addr[BUCKET_BITS-1:0];
    if (wbc_hit) begin
      rec_clear_bucket_q <= wbc_bucket_q;
    end
  end

  assign free_entries = 5'(ENTRIES) - count_q;
  assign pending = (count_q != 5'd0);

  // DDR5 writeback queue, in allocation order
  fifo_sync #(
    .WIDTH(INDEX_BITS),
    .DEPTH(ENTRIES)
  ) u_send_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (alloc_valid),
    .push_data(alloc_index_q),
    .pop      (send),
    .pop_data (send_index),
    .full     (),
    .empty    (queue_empty),
    .count    ()
  );

  assign send = ~queue_empty & (credits_q != 4'd0);
  assign writeback_sent = send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= 4'(DDR_WB_CREDITS);
      ddr_wb_valid_q <= 1'b0;
    end else begin
      credits_q <= credits_q + {3'd0, credit_return} - {3'd0, send};
      ddr_wb_valid_q <= send;
    end
  end

  assign send_select = ENTRIES'(1) << send_index;

  always_comb begin
    send_addr = '0;
    send_poison = 1'b0;
    send_mask = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      send_addr = send_addr | (send_select[i] ? addr[i] : '0);
      send_poison = send_poison | (send_select[i] & poison[i]);
      send_mask = send_mask | (send_select[i] ? mask[i] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      ddr_wb_addr_q <= send_addr;
      ddr_wb_poison_q <= send_poison;
      ddr_wb_mask_q <= send_mask;
    end
  end

endmodule
