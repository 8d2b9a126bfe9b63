// Set flush and invalidate under traffic

static function int count_set_evicts(input int from, input int part, input int set, input int way);
  int total;
  total = 0;
  for (int i = from; i < commands.size(); i++)
    if (commands[i].part == part && int'(commands[i].addr[8:0]) == set && commands[i].op == CMD_EVICT &&
        (way < 0 || int'(commands[i].way) == way))
      total = total + 1;
  return total;
endfunction

// An INJECT waits while a full command queue stops issue, and OP_FLIP is
// rewritten meanwhile. The operation must keep the flip it was written with
// (one tag bit, corrected), not the new one (two bits, uncorrectable).
static task inject_behind_held_traffic();
  logic [32:0] line;
  logic [31:0] status;
  log_entry_t entries [$];
  int part;
  int set;
  int seq;
  int mark;
  int way;

  part = 1;
  set = 140;
  line = line_address(part, set, 22'hC3000);
  mark = commands.size();
  read_line(0, line, seq);
  way = command_way(seq, mark);
  wait_quiet(30);
  log_drain(entries);

  pch_hold[2 * part] = 1'b1;
  for (int i = 0; i < 24; i++)
    void'(issue_read(0, line_address(part, set_with_parity(160 + 2 * i, 0), 22'hC3100 + i)));
  wait_cycles(60);
  ahb_write(REG_OP_FLIP, 32'h0000_0010);
  ahb_write(REG_OP, {16'h0, 9'(set), 2'(way), 2'(part), FW_INJECT});
  ahb_write(REG_OP_FLIP, 32'h0000_0300);
  read_status(status);
  bench_check(status[STATUS_OP_BUSY], "INJECT behind held traffic: finished before OP_FLIP was rewritten");
  pch_hold[2 * part] = 1'b0;
  wait_op_done("INJECT behind held traffic");
  wait_quiet(30);
  ahb_write(REG_OP_FLIP, 32'h0);

  mark = commands.size();
  read_line(1, line, seq);
  expect_response(seq, 1'b1, 1'b0, 8'h00, "INJECT behind held traffic: read of the injected way");
  expect_command(seq, mark, CMD_RD, way, "INJECT behind held traffic: read of the injected way");
  wait_quiet(30);
  log_drain(entries);
  bench_check(entries.size() == 1 && entries[0].code == EVENT_TAG_CE && entries[0].addr == local_address(line) &&
              int'(entries[0].way) == way,
              $sformatf("INJECT behind held traffic: %0d log entries, expected one TAG_CE of the line", entries.size()));
endtask

// A FLUSH_WAY whose EVICT goes to pch1 waits while pch1 keeps its credits
// and its command queue is full. It stays busy until pch1 lets go, and then
// sends one EVICT and one writeback.
static task flush_behind_held_pch1();
  localparam int PART = 2;
  logic [32:0] line;
  logic [31:0] status;
  int set;
  int seq;
  int mark;
  int writeback_mark;
  int way;
  int index;

  set = set_with_parity(150, 1);
  line = line_address(PART, set, 22'hC4000);
  mark = commands.size();
  write_line(0, line, 1'b1, 8'h66, seq);
  way = command_way(seq, mark);
  wait_quiet(30);

  pch_hold[2 * PART + 1] = 1'b1;
  for (int i = 0; i < 24; i++)
    void'(issue_read(0, line_address(PART, set_with_parity(160 + 2 * i, 1), 22'hC4100 + i)));
  wait_cycles(60);
  mark = commands.size();
  writeback_mark = writebacks.size();
  ahb_write(REG_OP, {16'h0, 9'(set), 2'(way), 2'(PART), FW_FLUSH_WAY});
  wait_cycles(30);
  read_status(status);
  bench_check(status[STATUS_OP_BUSY], "FLUSH_WAY behind a held pch1: finished while pch1 had no room");
  bench_check(count_set_evicts(mark, PART, set, -1) == 0, "FLUSH_WAY behind a held pch1: EVICT sent while pch1 had no room");
  pch_hold[2 * PART + 1] = 1'b0;
  wait_op_done("FLUSH_WAY behind a held pch1");
  wait_quiet(30);

  bench_check(count_set_evicts(mark, PART, set, way) == 1, "FLUSH_WAY behind a held pch1: expected one EVICT of the way");
  index = find_writeback(writeback_mark, PART, local_address(line));
  bench_check(index >= 0 && writebacks[index].poison && writebacks[index].mask == 8'h66,
              "FLUSH_WAY behind a held pch1: no writeback with poison mask 66");
  bench_check(count_set_writebacks(writeback_mark, PART, set) == 1, "FLUSH_WAY behind a held pch1: expected one writeback");
  mark = commands.size();
  read_line(1, line, seq);
  expect_response(seq, 1'b1, 1'b1, 8'h66, "read after FLUSH_WAY behind a held pch1");
  expect_command(seq, mark, CMD_RD, way, "read after FLUSH_WAY behind a held pch1");
endtask

// A poisoned fill's update waits in partition 0's sequencer while pch1 of
// the partition holds its credits and its command queue is full. A
// FLUSH_WAY that arrives behind the update is still pending, so OP_BUSY
// stays set and a second OP written meanwhile is ignored.
static task op_behind_held_update();
  localparam int PART = 0;
  logic [32:0] first_line;
  logic [32:0] second_line;
  logic [32:0] poisoned_line;
  logic [31:0] status;
  int first_way;
  int second_way;
  int seq;
  int mark;
  int writeback_mark;

  first_line = line_address(PART, set_with_parity(200, 0), 22'hC5001);
  second_line = line_address(PART, set_with_parity(210, 0), 22'hC5002);
  mark = commands.size();
  write_line(0, first_line, 1'b0, 8'h00, seq);
  first_way = command_way(seq, mark);
  write_line(0, second_line, 1'b0, 8'h00, seq);
  second_way = command_way(seq, mark);
  wait_quiet(30);

  // The fill returns late, once pch1's queue has filled
  poisoned_line = line_address(PART, set_with_parity(220, 0), 22'hC5003);
  preload_ddr(poisoned_line, 1'b1, 8'h5A);
  pch_latency[2 * PART] = 150;
  seq = issue_read(0, poisoned_line);
  wait_accepted(seq);
  pch_hold[2 * PART + 1] = 1'b1;
  for (int i = 0; i < 24; i++)
    void'(issue_read(0, line_address(PART, set_with_parity(240 + 2 * i, 1), 22'hC5100 + i)));
  wait_answered(seq, 1000);
  expect_response(seq, 1'b0, 1'b1, 8'h5A, "OP behind a held update: read of the poisoned line");
  wait_cycles(10);

  mark = commands.size();
  writeback_mark = writebacks.size();
  ahb_write(REG_OP, {16'h0, 9'(set_of(first_line)), 2'(first_way), 2'(PART), FW_FLUSH_WAY});
  wait_cycles(30);
  read_status(status);
  bench_check(status[STATUS_OP_BUSY], $sformatf("OP behind a held update: STATUS %h, OP_BUSY clear while the FLUSH_WAY waits", status));
  ahb_write(REG_OP, {16'h0, 9'(set_of(second_line)), 2'(second_way), 2'(PART), FW_FLUSH_WAY});
  wait_cycles(30);
  read_status(status);
  bench_check(status[STATUS_OP_BUSY], $sformatf("OP behind a held update: STATUS %h after the second OP write", status));
  bench_check(count_set_evicts(mark, PART, set_of(first_line), -1) == 0,
              "OP behind a held update: FLUSH_WAY ran before the update could issue");

  pch_latency[2 * PART] = 6;
  pch_hold[2 * PART + 1] = 1'b0;
  wait_op_done("OP behind a held update");
  wait_quiet(30);
  bench_check(count_set_evicts(mark, PART, set_of(first_line), first_way) == 1 &&
              find_writeback(writeback_mark, PART, local_address(first_line)) >= 0,
              "OP behind a held update: the first FLUSH_WAY sent no EVICT and writeback");
  bench_check(count_set_evicts(mark, PART, set_of(second_line), -1) == 0 &&
              find_writeback(writeback_mark, PART, local_address(second_line)) < 0,
              "OP behind a held update: the OP written while OP_BUSY was set was not ignored");
endtask

// A dirty line whose tag way turns uncorrectable can no longer be named, so
// FLUSH_WAY, FLUSH_ALL and INVAL_WAY must all leave it: every later miss in
// its set is answered poisoned, also after QCLEAR. DDR5 holds an older copy
// of the line, which must never come back unflagged.
static task dirty_way_made_uncorrectable();
  localparam int PART = 2;
  localparam int SET = 212;
  logic [32:0] line;
  logic [32:0] other;
  logic [31:0] status;
  int seq;
  int way;
  int mark;
  int writeback_mark;

  line = line_address(PART, SET, 22'hC3000);
  other = line_address(PART, SET, 22'hC3001);
  wait_quiet(30);

  // First version to DDR5, the second dirty in HBM only
  mark = commands.size();
  writeback_mark = writebacks.size();
  write_line(0, line, 1'b0, 8'h00, seq);
  way = command_way(seq, mark);
  firmware_op(FW_FLUSH_WAY, PART, SET, way);
  wait_quiet(30);
  bench_check(find_writeback(writeback_mark, PART, local_address(line)) >= 0,
              "lost dirty line: first version not written back");
  write_line(1, line, 1'b0, 8'h00, seq);
  wait_quiet(30);

  firmware_op(FW_INJECT, PART, SET, way, 32'h0000_0003);
  mark = commands.size();
  read_line(0, line, seq);
  expect_response(seq, 1'b0, 1'b1, 8'hFF, "lost dirty line, read");
  expect_command(seq, mark, CMD_UNC_RD, -1, "lost dirty line, read");

  mark = commands.size();
  writeback_mark = writebacks.size();
  firmware_op(FW_FLUSH_WAY, PART, SET, way);
  firmware_op(FW_FLUSH_ALL, PART, 0, 0);
  firmware_op(FW_INVAL_WAY, PART, SET, way);
  wait_quiet(30);
  bench_check(count_set_evicts(mark, PART, SET, -1) == 0 && count_set_writebacks(writeback_mark, PART, SET) == 0,
              "lost dirty line: FLUSH_WAY, FLUSH_ALL or INVAL_WAY sent an EVICT or a writeback");

  firmware_op(FW_QCLEAR, PART, SET, 0);
  mark = commands.size();
  read_line(1, line, seq);
  expect_response(seq, 1'b0, 1'b1, 8'hFF, "lost dirty line, read after INVAL_WAY and QCLEAR");
  expect_command(seq, mark, CMD_UNC_RD, -1, "lost dirty line, read after INVAL_WAY and QCLEAR");
  mark = commands.size();
  read_line(0, other, seq);
  expect_response(seq, 1'b0, 1'b1, 8'hFF, "other line of the lost line's set");
  expect_command(seq, mark, CMD_UNC_RD, -1, "other line of the lost line's set");
  read_status(status);
  bench_check(status[STATUS_DIRTY_ANY], "lost dirty line: STATUS.DIRTY_ANY clear while its way is kept");
endtask

static task run_firmware();
  logic [32:0] line;
  logic [32:0] dirty_lines [$];
  logic [32:0] ignored_line;
  int seq;
  int ignored_seq;
  int seqs [$];
  int way;
  int mark;
  int writeback_mark;
  int index;
  int found;
  logic [31:0] status;
  logic [7:0] masks [$];

  models_set_latency(6, 6);
  background_start(1, 50, 0);

  // FLUSH_WAY of a dirty poisoned line: EVICT and its writeback, and the
  // line stays cached and clean
  line = line_address(3, 44, 22'hC0001);
  mark = commands.size();
  write_line(0, line, 1'b1, 8'h11, seq);
  way = command_way(seq, mark);
  wait_quiet(30);
  mark = commands.size();
  writeback_mark = writebacks.size();
  firmware_op(FW_FLUSH_WAY, 3, 44, way);
  wait_quiet(30);
  bench_check(count_set_evicts(mark, 3, 44, way) == 1, "FLUSH_WAY of a dirty way: expected one EVICT of the way");
  index = find_writeback(writeback_mark, 3, local_address(line));
  bench_check(index >= 0 && writebacks[index].poison && writebacks[index].mask == 8'h11,
              "FLUSH_WAY of a dirty way: no writeback with poison mask 11");
  mark = commands.size();
  read_line(0, line, seq);
  expect_response(seq, 1'b1, 1'b1, 8'h11, "read after FLUSH_WAY");
  expect_command(seq, mark, CMD_RD, way, "read after FLUSH_WAY");
  mark = commands.size();
  writeback_mark = writebacks.size();
  firmware_op(FW_FLUSH_WAY, 3, 44, way);
  wait_quiet(30);
  bench_check(count_set_evicts(mark, 3, 44, -1) == 0 && count_set_writebacks(writeback_mark, 3, 44) == 0,
              "FLUSH_WAY of a clean way sent an EVICT or a writeback");

  // INVAL_WAY of a dirty line, of a clean line and of an empty way
  line = line_address(3, 45, 22'hC0002);
  mark = commands.size();
  write_line(0, line, 1'b0, 8'h00, seq);
  way = command_way(seq, mark);
  wait_quiet(30);
  mark = commands.size();
  writeback_mark = writebacks.size();
  firmware_op(FW_INVAL_WAY, 3, 45, way);
  wait_quiet(30);
  bench_check(count_set_evicts(mark, 3, 45, way) == 1, "INVAL_WAY of a dirty way: expected one EVICT");
  index = find_writeback(writeback_mark, 3, local_address(line));
  bench_check(index >= 0 && !writebacks[index].poison, "INVAL_WAY of a dirty way: no clean writeback");
  mark = commands.size();
  read_line(0, line, seq);
  expect_response(seq, 1'b0, 1'b0, 8'h00, "read after INVAL_WAY of a dirty way");
  expect_command(seq, mark, CMD_MISS, -1, "read after INVAL_WAY of a dirty way");

  line = line_address(3, 46, 22'hC0003);
  mark = commands.size();
  read_line(0, line, seq);
  way = command_way(seq, mark);
  wait_quiet(30);
  mark = commands.size();
  writeback_mark = writebacks.size();
  firmware_op(FW_INVAL_WAY, 3, 46, way);
  firmware_op(FW_INVAL_WAY, 3, 47, 3);
  wait_quiet(30);
  bench_check(count_set_evicts(mark, 3, 46, -1) + count_set_evicts(mark, 3, 47, -1) == 0 &&
              count_set_writebacks(writeback_mark, 3, 46) + count_set_writebacks(writeback_mark, 3, 47) == 0,
              "INVAL_WAY of a clean or empty way sent an EVICT or a writeback");
  mark = commands.size();
  read_line(0, line, seq);
  expect_response(seq, 1'b0, 1'b0, 8'h00, "read after INVAL_WAY of a clean way");
  expect_command(seq, mark, CMD_MISS, -1, "read after INVAL_WAY of a clean way");

  // FLUSH_ALL of partition 0 while its lines are read, with an OP write
  // during the operation that must be ignored. The poisoned lines sit in
  // buckets of their own, so each keeps its mask.
  for (int i = 0; i < 40; i++) begin
    line = line_address(0, 3 * i + 1, 22'hC1000 + i);
    dirty_lines.push_back(line);
    masks.push_back(i % 4 == 0 ? 8'(1 << (i % 8)) : 8'h00);
    void'(issue(0, line, 1'b1, i % 4 == 0, masks[i]));
  end
  ignored_line = line_address(1, 123, 22'hC2000);
  ignored_seq = issue(0, ignored_line, 1'b1, 1'b0, 8'h00);
  wait_quiet(30);
  mark = commands.size();
  writeback_mark = writebacks.size();
  for (int i = 0; i < 60; i++)
    seqs.push_back(issue_read(0, dirty_lines[i % 40], 2));
  wait_cycles(20);
  ahb_write(REG_OP, {16'h0, 9'd0, 2'd0, 2'd0, FW_FLUSH_ALL});
  read_status(status);
  bench_check(status[STATUS_OP_BUSY], "FLUSH_ALL: OP_BUSY not set while it runs");
  mark = commands.size();
  ahb_write(REG_OP, {16'h0, 9'd123, 2'(command_way(ignored_seq, 0)), 2'd1, FW_FLUSH_WAY});
  wait_op_done("FLUSH_ALL of partition 0", 30000);
  wait_quiet(30);
  foreach (seqs[i])
    bench_check(requests[seqs[i]].answered && requests[seqs[i]].rsp_hit,
                $sformatf("read %0d of a cached line during FLUSH_ALL did not hit", i));
  foreach (dirty_lines[i]) begin
    found = 0;
    for (int w = writeback_mark; w < writebacks.size(); w++)
      if (writebacks[w].part == 0 && writebacks[w].addr == local_address(dirty_lines[i])) begin
        found = found + 1;
        bench_check(writebacks[w].poison == (masks[i] != 8'h00) && writebacks[w].mask == masks[i],
                    $sformatf("FLUSH_ALL: writeback of %h with poison %0d mask %h, written with mask %h", dirty_lines[i],
                              writebacks[w].poison, writebacks[w].mask, masks[i]));
      end
    bench_check(found == 1, $sformatf("FLUSH_ALL: %0d writebacks of dirty line %h, expected one", found, dirty_lines[i]));
  end
  bench_check(find_writeback(writeback_mark, 1, local_address(ignored_line)) < 0,
              "OP written while OP_BUSY was set was not ignored");
  background_stop();

  // Only partition 1 still holds a dirty line
  wait_quiet(30);
  firmware_op(FW_FLUSH_ALL, 1, 0, 0);
  wait_quiet(30);
  read_status(status);
  bench_check(!status[STATUS_DIRTY_ANY], "STATUS.DIRTY_ANY set after every dirty partition was flushed");
  bench_check(find_writeback(writeback_mark, 1, local_address(ignored_line)) >= 0,
              "FLUSH_ALL of partition 1 did not write back its dirty line");
  foreach (dirty_lines[i]) begin
    read_line(i % 2, dirty_lines[i], seq);
    expect_response(seq, 1'b1, masks[i] != 8'h00, masks[i], $sformatf("line %0d after FLUSH_ALL", i));
  end

  inject_behind_held_traffic();
  flush_behind_held_pch1();
  op_behind_held_update();
  dirty_way_made_uncorrectable();
endtask
