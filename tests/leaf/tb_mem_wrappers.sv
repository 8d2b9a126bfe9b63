// Testbench for mem_tag_bank, mem_log_bank and mem_table
`timescale 1ns/1ps

module tb_mem_wrappers;

  localparam int FAIL_DELAY = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;
  bit   break_check;
  logic [31:0] random_state = 32'h2545_f491;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Shared BIST inputs
  logic       bist_active = 1'b0;
  logic       bist_valid = 1'b0;
  logic       bist_write = 1'b0;
  logic [7:0] bist_addr = '0;
  logic       bist_ones = 1'b0;
  logic       bist_inject = 1'b0;

  // Functional ports
  logic         tag_en = 1'b0;
  logic         tag_write = 1'b0;
  logic [7:0]   tag_addr = '0;
  logic [127:0] tag_wdata = '0;
  logic [127:0] tag_rdata;
  logic         tag_fail;

  logic         log_en = 1'b0;
  logic         log_write = 1'b0;
  logic [7:0]   log_addr = '0;
  logic [63:0]  log_wdata = '0;
  logic [63:0]  log_rdata;
  logic         log_fail;

  logic         table_read_en = 1'b0;
  logic [6:0]   table_read_addr = '0;
  logic [63:0]  table_rdata;
  logic         table_write_en = 1'b0;
  logic [6:0]   table_write_addr = '0;
  logic [63:0]  table_wdata = '0;
  logic         table_fail;

  mem_tag_bank u_tag (
    .clk         (clk),
    .rst_n       (rst_n),
    .en          (tag_en),
    .write       (tag_write),
    .addr        (tag_addr),
    .wdata       (tag_wdata),
    .rdata       (tag_rdata),
    .bist_active (bist_active),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_ones   (bist_ones),
    .bist_inject (bist_inject),
    .bist_fail   (tag_fail)
  );

  mem_log_bank u_log (
    .clk         (clk),
    .rst_n       (rst_n),
    .en          (log_en),
    .write       (log_write),
    .addr        (log_addr),
    .wdata       (log_wdata),
    .rdata       (log_rdata),
    .bist_active (bist_active),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_ones   (bist_ones),
    .bist_inject (bist_inject),
    .bist_fail   (log_fail)
  );

  mem_table u_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .read_en     (table_read_en),
    .read_addr   (table_read_addr),
    .rdata       (table_rdata),
    .write_en    (table_write_en),
    .write_addr  (table_write_addr),
    .wdata       (table_wdata),
    .bist_active (bist_active),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_ones   (bist_ones),
    .bist_inject (bist_inject),
    .bist_fail   (table_fail)
  );

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Separate generator for the noise process, so that the main sequence
  // does not depend on process ordering
  logic [31:0] noise_state = 32'h9e37_79b9;

  function automatic logic [31:0] noise_random();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    return noise_state;
  endfunction

  function automatic logic [127:0] random_word();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  // Inputs change 100 ps after the edge, as if launched by caller flops
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  task automatic report_error(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Functional reads: rdata must keep its old value until the macro samples
  // the read at the next edge, then show the word right after that edge.
  task automatic tag_read_check(input logic [7:0] addr, input logic [127:0] expected);
    logic [127:0] previous;
    previous = tag_rdata;
    tag_en = 1'b1;
    tag_write = 1'b0;
    tag_addr = addr;
    @(negedge clk);
    if (tag_rdata !== previous) report_error("tag rdata changed before the macro edge");
    step();
    tag_en = 1'b0;
    tag_addr = next_random();
    if (tag_rdata !== expected) report_error($sformatf("tag read %0d: %h, expected %h", addr, tag_rdata, expected));
  endtask

  task automatic tag_write_word(input logic [7:0] addr, input logic [127:0] data);
    tag_en = 1'b1;
    tag_write = 1'b1;
    tag_addr = addr;
    tag_wdata = data;
    step();
    tag_en = 1'b0;
    tag_write = 1'b0;
  endtask

  task automatic log_read_check(input logic [7:0] addr, input logic [63:0] expected);
    logic [63:0] previous;
    previous = log_rdata;
    log_en = 1'b1;
    log_write = 1'b0;
    log_addr = addr;
    @(negedge clk);
    if (log_rdata !== previous) report_error("log rdata changed before the macro edge");
    step();
    log_en = 1'b0;
    log_addr = next_random();
    if (log_rdata !== expected) report_error($sformatf("log read %0d: %h, expected %h", addr, log_rdata, expected));
  endtask

  task automatic log_write_word(input logic [7:0] addr, input logic [63:0] data);
    log_en = 1'b1;
    log_write = 1'b1;
    log_addr = addr;
    log_wdata = data;
    step();
    log_en = 1'b0;
    log_write = 1'b0;
  endtask

  task automatic table_read_check(input logic [6:0] addr, input logic [63:0] expected);
    logic [63:0] previous;
    previous = table_rdata;
    table_read_en = 1'b1;
    table_read_addr = addr;
    @(negedge clk);
    if (table_rdata !== previous) report_error("table rdata changed before the macro edge");
    step();
    table_read_en = 1'b0;
    table_read_addr = next_random();
    if (table_rdata !== expected) report_error($sformatf("table read %0d: %h, expected %h", addr, table_rdata, expected));
  endtask

  task automatic table_write_word(input logic [6:0] addr, input logic [63:0] data);
    table_write_en = 1'b1;
    table_write_addr = addr;
    table_wdata = data;
    step();
    table_write_en = 1'b0;
  endtask

  // BIST scoreboard. Each wrapper keeps the pattern and the injected flip of
  // every word, and the cycle at which each fail pulse is due.
  logic [255:0] tag_ones;
  logic [255:0] tag_flip;
  logic [255:0] log_ones;
  logic [255:0] log_flip;
  logic [127:0] table_ones;
  logic [127:0] table_flip;
  logic [15:0]  tag_due = '0;
  logic [15:0]  log_due = '0;
  logic [15:0]  table_due = '0;
  int           fail_count = 0;
  bit           drop_first_fail = 1'b0;

  // An op issued after edge p is sampled at edge p+1 (the collar's edge 0),
  // so the fail pulse is seen in the cycle after edge p+1+FAIL_DELAY.
  task automatic bist_op(input logic write, input logic [7:0] addr, input logic ones, input logic inject);
    int   due;
    logic expect_fail;
    bist_valid = 1'b1;
    bist_write = write;
    bist_addr = addr;
    bist_ones = ones;
    bist_inject = inject;
    due = (cycle + 1 + FAIL_DELAY) % 16;
    if (bist_active) begin
      if (write) begin
        tag_ones[addr] = ones;
        tag_flip[addr] = inject;
        log_ones[addr] = ones;
        log_flip[addr] = inject;
        if (addr < 128) begin
          table_ones[addr[6:0]] = ones;
          table_flip[addr[6:0]] = inject;
        end
      end else begin
        expect_fail = (tag_ones[addr] != ones) | tag_flip[addr];
        if (expect_fail) begin
          fail_count++;
        end
        if (expect_fail & drop_first_fail) begin
          drop_first_fail = 1'b0;
          expect_fail = 1'b0;
        end
        tag_due[due] = expect_fail;
        log_due[due] = (log_ones[addr] != ones) | log_flip[addr];
        if (addr < 128) begin
          table_due[due] = (table_ones[addr[6:0]] != ones) | table_flip[addr[6:0]];
        end
      end
    end
    step();
    bist_valid = 1'b0;
    bist_inject = 1'b0;
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      if (tag_fail !== tag_due[cycle % 16]) report_error($sformatf("tag bist_fail %b, expected %b", tag_fail, tag_due[cycle % 16]));
      if (log_fail !== log_due[cycle % 16]) report_error($sformatf("log bist_fail %b, expected %b", log_fail, log_due[cycle % 16]));
      if (table_fail !== table_due[cycle % 16]) report_error($sformatf("table bist_fail %b, expected %b", table_fail, table_due[cycle % 16]));
      tag_due[cycle % 16] = 1'b0;
      log_due[cycle % 16] = 1'b0;
      table_due[cycle % 16] = 1'b0;
    end
  end

  // Random functional traffic while BIST owns the macros. It must be ignored,
  // and a write that got through would show up as a fail.
  bit noise = 1'b0;

  always @(posedge clk) begin
    if (noise) begin
      #0.1;
      tag_en = noise_random() % 2;
      tag_write = noise_random() % 2;
      tag_addr = noise_random();
      tag_wdata = {noise_random(), noise_random(), noise_random(), noise_random()};
      log_en = noise_random() % 2;
      log_write = noise_random() % 2;
      log_addr = noise_random();
      log_wdata = {noise_random(), noise_random(), noise_random(), noise_random()};
      table_write_en = noise_random() % 2;
      table_write_addr = noise_random();
      table_wdata = {noise_random(), noise_random(), noise_random(), noise_random()};
      table_read_en = noise_random() % 2;
      table_read_addr = noise_random();
    end
  end

  // March C- with every element run over all 256 BIST addresses. The table
  // drops addresses 128 to 255.
  task automatic march(input logic [255:0] inject_mask);
    for (int a = 0; a < 256; a++) begin
      bist_op(1'b1, a[7:0], 1'b0, inject_mask[a]);
    end
    for (int a = 0; a < 256; a++) begin
      bist_op(1'b0, a[7:0], 1'b0, 1'b0);
      bist_op(1'b1, a[7:0], 1'b1, 1'b0);
    end
    for (int a = 0; a < 256; a++) begin
      bist_op(1'b0, a[7:0], 1'b1, 1'b0);
      bist_op(1'b1, a[7:0], 1'b0, inject_mask[a]);
    end
    for (int a = 255; a >= 0; a--) begin
      bist_op(1'b0, a[7:0], 1'b0, 1'b0);
      bist_op(1'b1, a[7:0], 1'b1, 1'b0);
    end
    for (int a = 255; a >= 0; a--) begin
      bist_op(1'b0, a[7:0], 1'b1, 1'b0);
      bist_op(1'b1, a[7:0], 1'b0, inject_mask[a]);
    end
    for (int a = 255; a >= 0; a--) begin
      bist_op(1'b0, a[7:0], 1'b0, 1'b0);
    end
  endtask

  logic [127:0] tag_shadow [0:255];
  logic [63:0]  log_shadow [0:255];
  logic [63:0]  table_shadow [0:127];
  logic [255:0] inject_mask;
  logic [63:0]  old_word;
  logic [6:0]   table_address;
  int           injected;

  initial begin
    break_check = $test$plusargs("break");

    repeat (3) step();
    rst_n = 1'b1;
    step();
    if (tag_fail | log_fail | table_fail) report_error("bist_fail set after reset");

    // Plain writes, not ORed into the old word
    tag_write_word(8'd5, {128{1'b1}});
    tag_write_word(8'd5, 128'd0);
    tag_read_check(8'd5, 128'd0);
    log_write_word(8'd5, {64{1'b1}});
    log_write_word(8'd5, 64'd0);
    log_read_check(8'd5, 64'd0);
    table_write_word(7'd5, {64{1'b1}});
    table_write_word(7'd5, 64'd0);
    table_read_check(7'd5, 64'd0);

    // Random words through the functional ports
    for (int a = 0; a < 256; a++) begin
      tag_shadow[a] = random_word();
      log_shadow[a] = random_word();
      tag_write_word(a[7:0], tag_shadow[a]);
      log_write_word(a[7:0], log_shadow[a]);
    end
    for (int a = 0; a < 128; a++) begin
      table_shadow[a] = random_word();
      table_write_word(a[6:0], table_shadow[a]);
    end
    for (int n = 0; n < 600; n++) begin
      logic [7:0] a;
      a = next_random();
      tag_read_check(a, tag_shadow[a]);
      log_read_check(a, log_shadow[a]);
      table_read_check(a[6:0], table_shadow[a[6:0]]);
    end

    // rdata holds through writes and idle cycles
    tag_read_check(8'd7, tag_shadow[7]);
    log_read_check(8'd7, log_shadow[7]);
    tag_write_word(8'd9, tag_shadow[9]);
    log_write_word(8'd9, log_shadow[9]);
    repeat (3) step();
    if (tag_rdata !== tag_shadow[7]) report_error("tag rdata did not hold");
    if (log_rdata !== log_shadow[7]) report_error("log rdata did not hold");

    // Table: a read of the word written at the same edge returns the old word
    table_address = 7'd33;
    old_word = table_shadow[table_address];
    table_shadow[table_address] = random_word();
    table_write_en = 1'b1;
    table_write_addr = table_address;
    table_wdata = table_shadow[table_address];
    table_read_check(table_address, old_word);
    table_write_en = 1'b0;
    table_read_check(table_address, table_shadow[table_address]);

    // March C- with no fault
    step();
    bist_active = 1'b1;
    step();
    noise = 1'b1;
    march('0);
    repeat (FAIL_DELAY + 2) step();
    if (fail_count != 0) report_error("scoreboard expected fails in the clean pass");

    // March C- with faults injected on the writes of 0 to some words
    inject_mask = {random_word(), random_word()} & {random_word(), random_word()} & {random_word(), random_word()};
    injected = $countones(inject_mask);
    drop_first_fail = break_check;
    march(inject_mask);
    repeat (FAIL_DELAY + 2) step();
    if (fail_count == 0) report_error("no fail was expected in the injected pass");
    $display("injected %0d words, %0d failing reads on the tag bank", injected, fail_count);

    // BIST ops are ignored while bist_active is low
    noise = 1'b0;
    @(posedge clk);
    #0.2;
    tag_en = 1'b0;
    log_en = 1'b0;
    table_read_en = 1'b0;
    table_write_en = 1'b0;
    bist_active = 1'b0;
    step();
    step();
    for (int a = 0; a < 8; a++) begin
      bist_op(1'b1, a[7:0], 1'b1, 1'b1);
      bist_op(1'b0, a[7:0], 1'b1, 1'b0);
    end
    repeat (FAIL_DELAY + 2) step();

    // The words left by the last march pass (all zero, bit 0 flipped where
    // injected) are visible through the functional ports
    for (int a = 0; a < 256; a++) begin
      tag_read_check(a[7:0], {127'd0, tag_flip[a]});
      log_read_check(a[7:0], {63'd0, log_flip[a]});
    end
    for (int a = 0; a < 128; a++) begin
      table_read_check(a[6:0], {63'd0, table_flip[a]});
    end

    // Ownership follows bist_active one cycle late: a functional write
    // loaded with bist_active still goes in, and so does the first one after
    // bist_active falls, while the two in between are ignored
    for (int n = 0; n < 4; n++) begin
      tag_en = 1'b1;
      tag_write = 1'b1;
      tag_addr = 8'(n + 3);
      tag_wdata = {4{32'hc0de_0000 + n}};
      log_en = 1'b1;
      log_write = 1'b1;
      log_addr = 8'(n + 3);
      log_wdata = {2{32'hc0de_0000 + n}};
      table_write_en = 1'b1;
      table_write_addr = 7'(n + 3);
      table_wdata = {2{32'hc0de_0000 + n}};
      bist_active = (n == 0) | (n == 1);
      step();
    end
    tag_en = 1'b0;
    log_en = 1'b0;
    table_write_en = 1'b0;
    tag_read_check(8'd3, {4{32'hc0de_0000}});
    tag_read_check(8'd4, {127'd0, tag_flip[4]});
    tag_read_check(8'd5, {127'd0, tag_flip[5]});
    tag_read_check(8'd6, {4{32'hc0de_0003}});
    log_read_check(8'd3, {2{32'hc0de_0000}});
    log_read_check(8'd4, {63'd0, log_flip[4]});
    log_read_check(8'd5, {63'd0, log_flip[5]});
    log_read_check(8'd6, {2{32'hc0de_0003}});
    table_read_check(7'd3, {2{32'hc0de_0000}});
    table_read_check(7'd4, {63'd0, table_flip[4]});
    table_read_check(7'd5, {63'd0, table_flip[5]});
    table_read_check(7'd6, {2{32'hc0de_0003}});

    if (errors == 0) begin
      $display("PASS tb_mem_wrappers");
      $finish;
    end else begin
      $display("FAIL tb_mem_wrappers: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
