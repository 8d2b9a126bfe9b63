// Unit bench of the completion tracker

`timescale 1ns / 1ps

module tb_completion_tracker;
  import tag_pkg::*;

  logic clk = 1'b0;
  logic rst_n;

  always #0.5 clk = ~clk;

  logic                    alloc_valid;
  logic                    alloc_port;
  logic [ID_BITS-1:0]      alloc_id;
  logic [SET_BITS-1:0]     alloc_set;
  logic [1:0]              alloc_way;
  logic [TAG_BITS-1:0]     alloc_tag;
  logic [1:0]              alloc_kind;
  logic                    alloc_poison;
  logic [MASK_BITS-1:0]    alloc_mask;
  logic [TRACKER_BITS-1:0] alloc_index_q;
  logic                    overwrite_valid;
  logic [SET_BITS-1:0]     overwrite_set;
  logic [1:0]              overwrite_way;
  logic [SET_BITS-1:0]     query_set;
  logic [NUM_WAYS-1:0]     busy_ways;
  logic [TRACKER_BITS-1:0] route_index;
  logic                    route_port;
  logic [TRACKER_BITS-1:0] answer_index;
  logic [ID_BITS-1:0]      answer_id;
  logic [1:0]              answer_kind;
  logic                    answer_poison;
  logic [MASK_BITS-1:0]    answer_mask;
  logic [SET_BITS-1:0]     answer_set;
  logic [1:0]              answer_way;
  logic [TAG_BITS-1:0]     answer_tag;
  logic [TRACKER_BITS-1:0] held_index;
  logic                    held_overwritten;
  logic                    clean_free_valid;
  logic [TRACKER_BITS-1:0] clean_free_index;
  logic                    update_free_valid;
  logic [TRACKER_BITS-1:0] update_free_index;
  logic [6:0]              free_entries;
  logic                    pending;
  logic                    test_mode;

  completion_tracker dut (.*);

  int  errors;
  bit  corrupt;
  int  index_of [TRACKER_ENTRIES];

  task automatic fail(input string message);
    $display("BENCH FAIL: %s", message);
    errors++;
  endtask

  task automatic idle_inputs();
    alloc_valid = 1'b0;
    overwrite_valid = 1'b0;
    clean_free_valid = 1'b0;
    update_free_valid = 1'b0;
  endtask

  // Allocation of entry n: set n*7, way n, tag n*3, id n
  task automatic allocate(input int n, input logic [1:0] kind);
    alloc_valid = 1'b1;
    alloc_port = n[0];
    alloc_id = 8'(n);
    alloc_set = 9'(n * 7);
    alloc_way = 2'(n);
    alloc_tag = 22'(n * 3);
    alloc_kind = kind;
    alloc_poison = n[1];
    alloc_mask = 8'(n * 5);
    index_of[n] = alloc_index_q;
  endtask

  initial begin
    corrupt = $test$plusargs("corrupt");
    errors = 0;
    test_mode = 1'b0;
    query_set = '0;
    answer_index = '0;
    route_index = '0;
    held_index = '0;
    idle_inputs();
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Fill every entry back to back, lowest free index first
    for (int n = 0; n < TRACKER_ENTRIES; n++) begin
      allocate(n, (n % 3 == 2) ? CK_UNC : ((n % 3 == 1) ? CK_MISS : CK_RD));
      if (alloc_index_q != TRACKER_BITS'(n)) begin
        fail($sformatf("allocation %0d got index %0d", n, alloc_index_q));
      end
      @(negedge clk);
    end
    idle_inputs();
    @(negedge clk);
    if (free_entries != 0 || !pending) begin
      fail("tracker not full after 64 allocations");
    end

    // Read ports
    for (int n = 0; n < TRACKER_ENTRIES; n++) begin
      answer_index = TRACKER_BITS'(index_of[n]);
      route_index = TRACKER_BITS'(index_of[n]);
      #0.1;
      if (route_port != n[0] || answer_id != 8'(n) || answer_poison != n[1] || answer_mask != 8'(n * 5)) begin
        fail($sformatf("answer port of entry %0d", n));
      end
      if (answer_set != 9'(n * 7) || answer_way != 2'(n) || answer_tag != 22'(n * 3)) begin
        fail($sformatf("line of entry %0d", n));
      end
    end

    // Busy ways: entry 10 (set 70, way 2, MISS); entry 9 is RD and entry 2 UNC, never busy
    query_set = 9'(10 * 7);
    #0.1;
    if (busy_ways != (corrupt ? 4'b0010 : 4'b0100)) begin
      fail($sformatf("busy ways of set %0d are %b", 10 * 7, busy_ways));
    end
    query_set = 9'(9 * 7);
    #0.1;
    if (busy_ways != 4'b0000) begin
      fail("an outstanding read made a way busy");
    end
    query_set = 9'(2 * 7);
    #0.1;
    if (busy_ways != 4'b0000) begin
      fail("an uncached entry made a way busy");
    end

    // Both frees in one cycle
    @(negedge clk);
    clean_free_valid = 1'b1;
    clean_free_index = TRACKER_BITS'(index_of[10]);
    update_free_valid = 1'b1;
    update_free_index = TRACKER_BITS'(index_of[20]);
    @(negedge clk);
    idle_inputs();
    if (free_entries != 2) begin
      fail($sformatf("%0d free entries after two frees", free_entries));
    end
    @(negedge clk);
    if (alloc_index_q != TRACKER_BITS'(index_of[10])) begin
      fail("lowest freed entry not offered first");
    end

    // Overwrite of set 21 way 3 (entry 3) in the cycle that entry 10 is
    // allocated again to the same set and way: only the old entry is marked
    overwrite_valid = 1'b1;
    overwrite_set = 9'(3 * 7);
    overwrite_way = 2'(3);
    alloc_valid = 1'b1;
    alloc_set = 9'(3 * 7);
    alloc_way = 2'(3);
    alloc_kind = CK_MISS;
    @(negedge clk);
    idle_inputs();
    held_index = TRACKER_BITS'(index_of[3]);
    #0.1;
    if (!held_overwritten) begin
      fail("existing entry of the written way not marked overwritten");
    end
    held_index = TRACKER_BITS'(index_of[10]);
    #0.1;
    if (held_overwritten) begin
      fail("entry allocated in the overwrite cycle was marked");
    end
    held_index = TRACKER_BITS'(index_of[4]);
    #0.1;
    if (held_overwritten) begin
      fail("entry of another way marked overwritten");
    end
    if (alloc_index_q != TRACKER_BITS'(index_of[20])) begin
      fail("next free entry not offered after the allocation");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
