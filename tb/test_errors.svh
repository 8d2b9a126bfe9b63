// Tag errors by injection, quarantine and QCLEAR under traffic

static function int count_events(input log_entry_t entries [$], input logic [3:0] code);
  int total;
  total = 0;
  foreach (entries[i])
    if (entries[i].code == code)
      total = total + 1;
  return total;
endfunction

static function int find_event(input log_entry_t entries [$], input logic [3:0] code, input int part,
                               input logic [30:0] addr, input bit whole_address);
  foreach (entries[i])
    if (entries[i].code == code && int'(entries[i].part) == part &&
        (whole_address ? entries[i].addr == addr : entries[i].addr[8:0] == addr[8:0]))
      return i;
  return -1;
endfunction

// Poisoned fills in all four partitions at two a cycle, while firmware
// pops the log. The log writes one event a cycle and a pop takes its
// cycle, so the queues of every partition fill and then drop. Each event
// must be popped exactly once, whole, or counted as lost.
static task event_queues_overflow();
  localparam int LINES = 64;
  logic [32:0] lines [LINES];
  int seqs [LINES];
  int popped [LINES];
  logic [31:0] low;
  int total;
  int remaining;
  int entries;
  int lost;
  int lost_before;
  int found;

  log_count(entries, lost_before);
  bench_check(entries == 0, $sformatf("event queue overflow: %0d log entries before the burst", entries));
  for (int i = 0; i < LINES; i++) begin
    lines[i] = line_address(i % 4, 330 + i / 4, 22'hB3000 + i);
    preload_ddr(lines[i], 1'b1, 8'(i + 1));
    popped[i] = 0;
  end
  for (int i = 0; i < LINES; i++)
    seqs[i] = issue_read((i % 4) % 2, lines[i]);

  // Three pops while events still arrive, then the rest once all is quiet
  wait_cycles(30);
  total = 0;
  remaining = 3;
  for (int round = 0; round < 2; round++) begin
    repeat (remaining) begin
      ahb_write(REG_LOG_POP, 32'h1);
      ahb_read(REG_LOG_DATA_LO, low);
      found = -1;
      for (int i = 0; i < LINES; i++)
        if (low[30:0] == local_address(lines[i]))
          found = i;
      bench_check(found >= 0, $sformatf("event queue overflow: popped entry %h names no line of the burst", low));
      if (found >= 0) begin
        popped[found] = popped[found] + 1;
        bench_check(popped[found] == 1, $sformatf("event queue overflow: line %h popped twice", lines[found]));
      end
      total = total + 1;
    end
    if (round == 0) begin
      for (int i = 0; i < LINES; i++)
        wait_answered(seqs[i]);
      wait_quiet(30);
      log_count(remaining, lost);
    end
  end
  log_count(entries, lost);
  $display("bench: event queue overflow: %0d popped, %0d lost", total, lost - lost_before);
  bench_check(entries == 0 && total + lost - lost_before == LINES,
              $sformatf("event queue overflow: %0d popped, %0d left and %0d lost, for %0d poisoned fills", total, entries,
                        lost - lost_before, LINES));
endtask

static task run_errors();
  logic [32:0] line_a;
  logic [32:0] line_b;
  logic [32:0] line_alias;
  logic [32:0] line;
  logic [32:0] quarantined [3];
  int sets [4];
  int seq;
  int seqs [48];
  int index;
  int mark;
  int writeback_mark;
  int part;
  int set;
  log_entry_t entries [$];
  log_entry_t entry;
  logic [63:0] raw;
  logic [32:0] burst [48];
  int count;
  int lost;
  int lost_before;
  int found;
  logic [8:0] stored;

  models_set_latency(6, 6);

  // Way 0 holds dirty line A, way 1 clean line B. Flipping tag bits 0 and 1
  // of A gives the alias, which must never hit.
  part = 1;
  set = 77;
  line_a = line_address(part, set, 22'hA0010);
  line_b = line_address(part, set, 22'hA0020);
  line_alias = line_address(part, set, 22'hA0013);
  write_line(0, line_a, 1'b0, 8'h00, seq);
  read_line(0, line_b, seq);
  wait_quiet(30);
  log_drain(entries);
  bench_check(entries.size() == 0, $sformatf("errors: %0d log entries before any error", entries.size()));

  // Single-bit error in a tag bit: corrected, scrubbed, logged once
  firmware_op(FW_INJECT, part, set, 1, 32'h0000_0008);
  mark = commands.size();
  read_line(0, line_b, seq);
  expect_response(seq, 1'b1, 1'b0, 8'h00, "read of a way with a single-bit error");
  expect_command(seq, mark, CMD_RD, 1, "read of a way with a single-bit error");
  read_line(0, line_b, seq);
  expect_response(seq, 1'b1, 1'b0, 8'h00, "read after the scrub");
  wait_quiet(30);
  log_drain(entries);
  bench_check(entries.size() == 1 && count_events(entries, EVENT_TAG_CE) == 1,
              $sformatf("single-bit error: %0d log entries, expected one TAG_CE", entries.size()));
  index = find_event(entries, EVENT_TAG_CE, part, local_address(line_b), 1'b1);
  bench_check(index >= 0, "single-bit error: TAG_CE entry does not name the line");
  if (index >= 0)
    bench_check(entries[index].way == 2'd1, $sformatf("single-bit error: TAG_CE names way %0d", entries[index].way));

  // Single-bit error in a check bit
  firmware_op(FW_INJECT, part, set, 0, 32'h0800_0000);
  read_line(1, line_a, seq);
  expect_response(seq, 1'b1, 1'b0, 8'h00, "read of a way with a check-bit error");
  wait_quiet(30);
  log_drain(entries);
  bench_check(find_event(entries, EVENT_TAG_CE, part, local_address(line_a), 1'b1) >= 0,
              "check-bit error: no TAG_CE entry for the line");

  // Double-bit error: the way is neither a hit nor a victim, the set is
  // quarantined and the lookup is poisoned with the whole mask
  firmware_op(FW_INJECT, part, set, 0, 32'h0000_0003);
  mark = commands.size();
  read_line(0, line_a, seq);
  expect_response(seq, 1'b0, 1'b1, 8'hFF, "read of a way with a double-bit error");
  expect_command(seq, mark, CMD_UNC_RD, -1, "read of a way with a double-bit error");
  wait_quiet(30);
  log_drain(entries);
  index = find_event(entries, EVENT_TAG_UE, part, local_address(line_a), 1'b0);
  bench_check(index >= 0, "double-bit error: no TAG_UE entry for the set");
  if (index >= 0)
    bench_check(entries[index].way == 2'd0, $sformatf("double-bit error: TAG_UE names way %0d", entries[index].way));

  // A row write from another way must keep the corrupted way as it is
  mark = commands.size();
  write_line(0, line_b, 1'b1, 8'h44, seq);
  expect_response(seq, 1'b1, 1'b0, 8'h00, "poisoned write hit beside the corrupted way");
  expect_command(seq, mark, CMD_WR, 1, "poisoned write hit beside the corrupted way");
  mark = commands.size();
  read_line(0, line_a, seq);
  expect_response(seq, 1'b0, 1'b1, 8'hFF, "corrupted way after a row write");
  expect_command(seq, mark, CMD_UNC_RD, -1, "corrupted way after a row write");
  read_line(1, line_alias, seq);
  expect_response(seq, 1'b0, 1'b1, 8'hFF, "alias of the corrupted tag");
  read_line(0, line_b, seq);
  expect_response(seq, 1'b1, 1'b1, 8'h44, "line beside the corrupted way");

  // Scrub of another way with the corrupted way present
  firmware_op(FW_INJECT, part, set, 1, 32'h0000_0020);
  read_line(0, line_b, seq);
  expect_response(seq, 1'b1, 1'b1, 8'h44, "scrubbed way beside the corrupted way");
  read_line(1, line_a, seq);
  expect_response(seq, 1'b0, 1'b1, 8'hFF, "corrupted way after a scrub of its row");

  // A holds the only copy of its last write and its tag can't be named, so
  // invalidating the corrupted way leaves it as it is: no writeback, and
  // every later miss in the set is poisoned, also after QCLEAR
  wait_quiet(30);
  mark = commands.size();
  writeback_mark = writebacks.size();
  firmware_op(FW_INVAL_WAY, part, set, 0);
  wait_quiet(30);
  for (int i = mark; i < commands.size(); i++)
    bench_check(!(commands[i].part == part && int'(commands[i].addr[8:0]) == set),
                $sformatf("invalidate of a corrupted dirty way: %s sent", op_name(commands[i].op)));
  bench_check(count_set_writebacks(writeback_mark, part, set) == 0, "invalidate of a corrupted dirty way: writeback sent");
  mark = commands.size();
  read_line(0, line_a, seq);
  expect_response(seq, 1'b0, 1'b1, 8'hFF, "line of the corrupted dirty way after INVAL_WAY");
  expect_command(seq, mark, CMD_UNC_RD, -1, "line of the corrupted dirty way after INVAL_WAY");
  firmware_op(FW_QCLEAR, part, set, 0);
  mark = commands.size();
  read_line(0, line_a, seq);
  expect_response(seq, 1'b0, 1'b1, 8'hFF, "line of the corrupted dirty way after QCLEAR");
  expect_command(seq, mark, CMD_UNC_RD, -1, "line of the corrupted dirty way after QCLEAR");

  // Quarantine of one bucket under traffic: two slots, then the overflow
  // that takes all four sets of the bucket
  background_start(1, 60, 50);
  part = 2;
  for (int i = 0; i < 4; i++)
    sets[i] = 17 + 128 * i;
  for (int i = 0; i < 3; i++) begin
    quarantined[i] = line_address(part, sets[i], 22'hB0000 + i);
    preload_ddr(quarantined[i], 1'b1, 8'h40 >> i);
  end

  read_line(0, quarantined[0], seq);
  expect_response(seq, 1'b0, 1'b1, 8'h40, "first poisoned fill of the bucket");
  mark = commands.size();
  read_line(0, line_address(part, sets[0], 22'hB0100), seq);
  expect_command(seq, mark, CMD_UNC_RD, -1, "read miss in a quarantined set");
  expect_response(seq, 1'b0, 1'b0, 8'h00, "read miss in a quarantined set");
  line = line_address(part, sets[0], 22'hB0101);
  mark = commands.size();
  write_line(0, line, 1'b1, 8'h0F, seq);
  expect_command(seq, mark, CMD_UNC_WR, -1, "write miss in a quarantined set");
  wait_quiet(30);
  stored = ddr_read(part, local_address(line));
  bench_check(stored == 9'h10F, $sformatf("uncached write left DDR5 with %h", stored));
  read_line(0, line, seq);
  expect_response(seq, 1'b0, 1'b1, 8'h0F, "read of an uncached write");
  mark = commands.size();
  read_line(0, line_address(part, sets[1], 22'hB0102), seq);
  expect_command(seq, mark, CMD_MISS, -1, "miss in the second set of the bucket");

  read_line(0, quarantined[1], seq);
  expect_response(seq, 1'b0, 1'b1, 8'h20, "second poisoned fill of the bucket");
  mark = commands.size();
  read_line(0, line_address(part, sets[2], 22'hB0103), seq);
  expect_command(seq, mark, CMD_MISS, -1, "miss in the third set while two slots are taken");

  read_line(0, quarantined[2], seq);
  expect_response(seq, 1'b0, 1'b1, 8'h10, "third poisoned fill of the bucket");
  for (int i = 0; i < 4; i++) begin
    mark = commands.size();
    read_line(0, line_address(part, sets[i], 22'hB0104 + i), seq);
    expect_command(seq, mark, CMD_UNC_RD, -1, $sformatf("miss in set %0d of an overflowed bucket", sets[i]));
  end

  // QCLEAR with reads to the same partition in flight
  for (int i = 0; i < 20; i++)
    seqs[i] = issue_read(0, line_address(part, 300 + i, 22'hB0200));
  firmware_op(FW_QCLEAR, part, sets[0], 0);
  for (int i = 0; i < 20; i++)
    wait_answered(seqs[i]);
  wait_quiet(30);
  for (int i = 0; i < 4; i++) begin
    mark = commands.size();
    read_line(0, line_address(part, sets[i], 22'hB0110 + i), seq);
    expect_command(seq, mark, CMD_MISS, -1, $sformatf("miss in set %0d after QCLEAR", sets[i]));
  end

  // An HBM read error on a hit poisons the line and quarantines its set
  part = 3;
  set = 33;
  line = line_address(part, set, 22'hB1000);
  read_line(0, line, seq);
  wait_quiet(30);
  hbm_error[memory_key(part, local_address(line))] = 9'h108;
  read_line(0, line, seq);
  expect_response(seq, 1'b1, 1'b1, 8'h08, "hit whose HBM read returns poison");
  mark = commands.size();
  read_line(0, line_address(part, set, 22'hB1001), seq);
  expect_command(seq, mark, CMD_UNC_RD, -1, "miss in the set of the poisoned read");
  read_line(0, line, seq);
  expect_response(seq, 1'b1, 1'b1, 8'h08, "second hit on the line poisoned by HBM");
  background_stop();
  wait_quiet(30);
  log_drain(entries);
  bench_check(find_event(entries, EVENT_DATA_POISON, part, local_address(line), 1'b1) >= 0,
              "HBM read error: no DATA_POISON entry for the line");
  bench_check(count_events(entries, EVENT_DATA_POISON) >= 4,
              $sformatf("%0d DATA_POISON entries, expected at least 4", count_events(entries, EVENT_DATA_POISON)));
  event_queues_overflow();

  // Poisoned fills at two a cycle, one port on partition 0 and then 3
  // alone, the other on partitions 1 and 2, while firmware pops the log.
  // The log takes one event a cycle, so a partition must hold back or drop
  // and count. Every event is logged once or counted as lost.
  log_count(count, lost_before);
  for (int i = 0; i < 48; i++) begin
    part = i % 2 == 0 ? (i < 24 ? 0 : 3) : 1 + (i / 2) % 2;
    burst[i] = line_address(part, 200 + 2 * i, 22'hB2000 + i);
    preload_ddr(burst[i], 1'b1, 8'h81);
    seqs[i] = issue_read(i % 2, burst[i]);
  end
  entries.delete();
  wait_cycles(15);
  repeat (4) begin
    log_pop(entry, raw);
    if (entry.code != 4'd0)
      entries.push_back(entry);
  end
  for (int i = 0; i < 48; i++)
    wait_answered(seqs[i]);
  wait_quiet(30);
  foreach (entries[j]) begin
    found = 0;
    for (int i = 0; i < 48; i++)
      if (entries[j].code == EVENT_DATA_POISON && entries[j].part == burst[i][1:0] && entries[j].addr == local_address(burst[i]))
        found = found + 1;
    bench_check(found == 1, $sformatf("event burst: popped entry of %h names no line of the burst", entries[j].addr));
  end
  log_count(count, lost);
  $display("bench: event burst: %0d entries popped during it, %0d in the log, %0d lost", entries.size(), count,
           lost - lost_before);
  bench_check(entries.size() + count + lost - lost_before == 48,
              $sformatf("event burst: %0d popped, %0d in the log and %0d lost, for 48 poisoned fills", entries.size(), count,
                        lost - lost_before));
endtask
