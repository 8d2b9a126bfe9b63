// Merge buffer. Every request takes a free entry, and in the same cycle its
// line address is compared with every valid entry. The entry marked as the
// tail of a matching line hands the new one its known poison, and the new
// entry becomes the tail. Issue picks the oldest entry whose bank is free,
// using an age matrix, so the entries of one line or set leave in order.

module merge_buffer
  import tag_pkg::*;
#(
  parameter int DEPTH = MB_DEPTH
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  input  logic                 in_valid,
  input  logic [LINE_BITS-1:0] in_line,
  input  logic                 in_write,
  input  logic [ID_BITS-1:0]   in_id,
  input  logic                 in_port,
  input  logic                 in_poison,
  input  logic [MASK_BITS-1:0] in_mask,

  input  logic [1:0]           bank_busy,
  input  logic                 take,
  output logic                 pick_valid,
  output logic [LINE_BITS-1:0] pick_line,
  output logic                 pick_write,
  output logic [ID_BITS-1:0]   pick_id,
  output logic                 pick_port,
  output logic                 pick_known_valid,
  output logic                 pick_known_poison,
  output logic [MASK_BITS-1:0] pick_known_mask,
  output logic                 pick_bank,
  output logic                 empty
);

  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

  // Bit of the age triangle for entries first < second
  function automatic int pair_index(int first, int second);
    return first * DEPTH - (first * (first + 1)) / 2 + (second - first - 1);
  endfunction

  logic [DEPTH-1:0]     valid_q;
  logic [DEPTH-1:0]     tail_q;
  logic [PAIRS-1:0]     age_q;

  logic [LINE_BITS-1:0] entry_line [DEPTH];
  logic                 entry_write [DEPTH];
  logic [ID_BITS-1:0]   entry_id [DEPTH];
  logic                 entry_port [DEPTH];
  logic                 entry_known_valid [DEPTH];
  logic                 entry_known_poison [DEPTH];
  logic [MASK_BITS-1:0] entry_known_mask [DEPTH];
  logic                 entry_bank [DEPTH];

  logic [DEPTH-1:0]     free_slot;
  logic [DEPTH-1:0]     insert;
  logic [DEPTH-1:0]     match;
  logic [DEPTH-1:0]     link;
  logic [DEPTH-1:0]     eligible;
  logic [DEPTH-1:0]     select;

  logic                 new_known_valid;
  logic                 new_known_poison;
  logic [MASK_BITS-1:0] new_known_mask;
  logic                 new_bank;

  // Free slot, lowest index first
  assign free_slot[0] = ~valid_q[0];

  for (genvar i = 1; i < DEPTH; i++) begin : g_free
    assign free_slot[i] = ~valid_q[i] & (&valid_q[i-1:0]);
  end

  assign insert = in_valid ? free_slot : '0;

  // The periphery sends a request only with a credit, one per entry. The check
  // starts with the first reset: before the registered reset reaches this unit,
  // in_valid and the entries hold whatever the flops powered up with.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n && in_valid) begin
      assert (|free_slot);
    end
  end

  // Line match against every valid entry
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      match[i] = valid_q[i] & (entry_line[i] == in_line);
    end
  end

  assign link = match & tail_q;

  // Poison merge. A write brings its own poison. A read takes what the tail
  // of its line knows, which is the nearest write ahead of it.
  always_comb begin
    logic                 linked_valid;
    logic                 linked_poison;
    logic [MASK_BITS-1:0] linked_mask;
    linked_valid = 1'b0;
    linked_poison = 1'b0;
    linked_mask = '0;
    for (int i = 0; i < DEPTH; i++) begin
      linked_valid = linked_valid | (link[i] & entry_known_valid[i]);
      linked_poison = linked_poison | (link[i] & entry_known_poison[i]);
      linked_mask = linked_mask | ({MASK_BITS{link[i]}} & entry_known_mask[i]);
    end
    if (in_write) begin
      new_known_valid = 1'b1;
      new_known_poison = in_poison;
      new_known_mask = in_poison ? in_mask : '0;
    end else begin
      new_known_valid = linked_valid;
      new_known_poison = linked_poison;
      new_known_mask = linked_mask;
    end
  end

  assign new_bank = ^in_line[SET_BITS-1:0];

  // Entry payloads, each behind its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                 entry_clk;
    logic [LINE_BITS-1:0] line_q;
    logic                 write_q;
    logic [ID_BITS-1:0]   id_q;
    logic                 port_q;
    logic                 known_valid_q;
    logic                 known_poison_q;
    logic [MASK_BITS-1:0] known_mask_q;
    logic                 bank_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (insert[i]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line_q <= in_line;
      write_q <= in_write;
      id_q <= in_id;
      port_q <= in_port;
      known_valid_q <= new_known_valid;
      known_poison_q <= new_known_poison;
      known_mask_q <= new_known_mask;
      bank_q <= new_bank;
    end

    assign entry_line[i] = line_q;
    assign entry_write[i] = write_q;
    assign entry_id[i] = id_q;
    assign entry_port[i] = port_q;
    assign entry_known_valid[i] = known_valid_q;
    assign entry_known_poison[i] = known_poison_q;
    assign entry_known_mask[i] = known_mask_q;
    assign entry_bank[i] = bank_q;
  end

  // Valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~(select & {DEPTH{take}})) | insert;
    end
  end

  // Tail flags. Insertion sets an entry's flag and only matches, which need
  // a valid entry, read it, so the flags need no reset.
  always_ff @(posedge clk) begin
    tail_q <= insert | (tail_q & ~(match & {DEPTH{in_valid}}));
  end

  // Age triangle: bit (i, j) is set when entry i is older than entry j. A
  // pair is rewritten whenever either entry is inserted and only pairs of
  // valid entries are read, so the bits need no reset.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if ((j > i) && (insert[i] || insert[j])) begin
          age_q[pair_index(i, j)] <= insert[j];
        end
      end
    end
  end

  // Oldest eligible entry
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      eligible[i] = valid_q[i] & ~bank_busy[entry_bank[i]];
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic older_eligible;
      older_eligible = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        if (j < i) begin
          older_eligible = older_eligible | (eligible[j] & age_q[pair_index(j, i)]);
        end else if (j > i) begin
          older_eligible = older_eligible | (eligible[j] & ~age_q[pair_index(i, j)]);
        end
      end
      select[i] = eligible[i] & ~older_eligible;
    end
  end

  assign pick_valid = |eligible;

  always_comb begin
    pick_line = '0;
    pick_write = 1'b0;
    pick_id = '0;
    pick_port = 1'b0;
    pick_known_valid = 1'b0;
    pick_known_poison = 1'b0;
    pick_known_mask = '0;
    pick_bank = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      pick_line = pick_line | ({LINE_BITS{select[i]}} & entry_line[i]);
      pick_write = pick_write | (select[i] & entry_write[i]);
      pick_id = pick_id | ({ID_BITS{select[i]}} & entry_id[i]);
      pick_port = pick_port | (select[i] & entry_port[i]);
      pick_known_valid = pick_known_valid | (select[i] & entry_known_valid[i]);
      pick_known_poison = pick_known_poison | (select[i] & entry_known_poison[i]);
      pick_known_mask = pick_known_mask | ({MASK_BITS{select[i]}} & entry_known_mask[i]);
      pick_bank = pick_bank | (select[i] & entry_bank[i]);
    end
  end

  assign empty = ~|valid_q;

endmodule
