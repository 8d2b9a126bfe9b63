// Poison through writes, fills, evictions and the writeback hold

// Writes and reads of one line back to back (gap 1) or spread apart
static task poison_chain(input int port, input logic [32:0] line, input int gap, input bit cached, input string what);
  int seqs [7];
  seqs[0] = issue(port, line, 1'b1, 1'b1, 8'h01, gap);
  seqs[1] = issue_read(port, line, gap);
  seqs[2] = issue(port, line, 1'b1, 1'b0, 8'h00, gap);
  seqs[3] = issue_read(port, line, gap);
  seqs[4] = issue(port, line, 1'b1, 1'b1, 8'h10, gap);
  seqs[5] = issue(port, line, 1'b1, 1'b1, 8'h80, gap);
  seqs[6] = issue_read(port, line, gap);
  wait_answered(seqs[6]);
  wait_quiet(30);
  expect_response(seqs[0], cached, 1'b0, 8'h00, {what, ", poisoned write"});
  expect_response(seqs[1], 1'b1, 1'b1, 8'h01, {what, ", read after the poisoned write"});
  expect_response(seqs[2], 1'b1, 1'b0, 8'h00, {what, ", clean rewrite"});
  expect_response(seqs[3], 1'b1, 1'b0, 8'h00, {what, ", read after the clean rewrite"});
  expect_response(seqs[6], 1'b1, 1'b1, 8'h80, {what, ", read after two poisoned writes"});
endtask

// Fill the set with new lines until the given line is written back
static task evict_line(input logic [32:0] line, input int tag_base, output int writeback_index);
  int seq;
  int mark;
  mark = writebacks.size();
  writeback_index = -1;
  for (int i = 0; i < 8 && writeback_index < 0; i++) begin
    read_line(1, line_address(partition_of(line), set_of(line), 22'(tag_base + i)), seq);
    wait_quiet(20);
    writeback_index = find_writeback(mark, partition_of(line), local_address(line));
  end
endtask

static task run_poison();
  logic [32:0] line;
  logic [32:0] other;
  logic [32:0] lines [4];
  int seq;
  int seqs [32];
  int index;
  int mark;
  int channel;
  int part;
  int set;
  longint start;
  longint report;
  log_entry_t entries [$];
  int data_poison_events;
  logic [32:0] held_lines [16];
  logic [32:0] race_lines [2];

  models_set_latency(6, 6);

  // Back-to-back requests to one line: every read takes the poison of the
  // nearest write ahead of it, and a clean rewrite clears it
  poison_chain(0, line_address(0, 21, 22'h4A001), 1, 1'b0, "chain back to back, new line");
  poison_chain(1, line_address(1, 22, 22'h4A002), 25, 1'b0, "chain spread apart, new line");
  line = line_address(2, 23, 22'h4A003);
  read_line(0, line, seq);
  wait_quiet(30);
  poison_chain(0, line, 1, 1'b1, "chain back to back, cached line");
  line = line_address(3, 24, 22'h4A004);
  read_line(1, line, seq);
  wait_quiet(30);
  poison_chain(1, line, 25, 1'b1, "chain spread apart, cached line");

  // Masks kept per line, and the whole mask when the bucket is taken
  line = line_address(1, 40, 22'h5A001);
  other = line_address(1, 168, 22'h5A002);
  write_line(0, line, 1'b1, 8'h04, seq);
  read_line(0, line, seq);
  expect_response(seq, 1'b1, 1'b1, 8'h04, "mask 04 read back");
  write_line(0, line, 1'b1, 8'h30, seq);
  read_line(0, line, seq);
  expect_response(seq, 1'b1, 1'b1, 8'h30, "mask replaced by 30");
  write_line(0, other, 1'b1, 8'h02, seq);
  read_line(0, other, seq);
  expect_response(seq, 1'b1, 1'b1, 8'hFF, "second poisoned line of a bucket");

  // Reading a poisoned line quarantines its set, so release the bucket
  // before evicting
  firmware_op(FW_QCLEAR, 1, 40, 0);
  evict_line(line, 22'h5B000, index);
  bench_check(index >= 0, "dirty poisoned line never written back");
  if (index >= 0)
    bench_check(writebacks[index].poison && writebacks[index].mask == 8'h30,
                $sformatf("writeback of the poisoned line: poison %0d mask %h, expected mask 30", writebacks[index].poison,
                          writebacks[index].mask));
  wait_quiet(30);
  read_line(0, line, seq);
  expect_response(seq, 1'b0, 1'b1, 8'h30, "poisoned line read back from DDR5");

  // A write miss allocates dirty: its data, clean or poisoned, reaches DDR5
  line = line_address(2, 50, 22'h6A001);
  preload_ddr(line, 1'b1, 8'hFF);
  write_line(0, line, 1'b0, 8'h00, seq);
  expect_response(seq, 1'b0, 1'b0, 8'h00, "clean write miss over poisoned DDR5 data");
  evict_line(line, 22'h6B000, index);
  bench_check(index >= 0, "clean write miss never written back");
  if (index >= 0)
    bench_check(!writebacks[index].poison, "clean write miss written back poisoned");
  wait_quiet(30);
  read_line(0, line, seq);
  expect_response(seq, 1'b0, 1'b0, 8'h00, "clean write miss read back from DDR5");

  line = line_address(2, 51, 22'h6A002);
  write_line(1, line, 1'b1, 8'h42, seq);
  evict_line(line, 22'h6C000, index);
  bench_check(index >= 0, "poisoned write miss never written back");
  if (index >= 0)
    bench_check(writebacks[index].poison && writebacks[index].mask == 8'h42,
                $sformatf("poisoned write miss written back with poison %0d mask %h", writebacks[index].poison,
                          writebacks[index].mask));
  wait_quiet(30);
  read_line(1, line, seq);
  expect_response(seq, 1'b0, 1'b1, 8'h42, "poisoned write miss read back from DDR5");

  // Writeback hold: a slow DDR5 model, and a read of the line that was just
  // evicted must reach DDR5 only after the writeback has been reported. The
  // other three ways wait for their fills, so the dirty line is the victim.
  part = 3;
  set = 60;
  channel = 2 * part + set_parity(set);
  line = line_address(part, set, 22'h7A000);
  for (int i = 0; i < 3; i++)
    lines[i] = line_address(part, set, 22'h7A001 + i);
  write_line(0, line, 1'b1, 8'h81, seq);
  wait_quiet(30);
  ddr_latency[part] = 300;
  pch_latency[channel] = 200;
  for (int i = 0; i < 3; i++)
    seqs[i] = issue_read(1, lines[i]);
  wait_cycles(30);
  mark = commands.size();
  seqs[3] = issue_read(0, line_address(part, set, 22'h7A010));
  seqs[4] = issue_read(0, line);

  // Three hits queue behind the held read in its pseudo-channel
  for (int i = 0; i < 3; i++)
    seqs[6 + i] = issue_read(0, lines[i]);

  // Once the three fills are in, a second read of the line allocates, and
  // its MISS must wait for the same writeback
  for (int i = 0; i < 3; i++)
    wait_answered(seqs[i], 3000);
  seqs[5] = issue_read(0, line);
  wait_answered(seqs[4], 3000);
  wait_answered(seqs[5], 3000);
  wait_quiet(30);
  for (int i = 0; i < 3; i++) begin
    expect_response(seqs[i], 1'b0, 1'b0, 8'h00, "slow fill beside the dirty line");
    expect_response(seqs[6 + i], 1'b1, 1'b0, 8'h00, "hit queued behind the held read");
  end
  expect_command(seqs[3], mark, CMD_MISS, 0, "miss that evicts the dirty line");
  index = find_command(mark, part, local_address(requests[seqs[3]].addr));
  if (index >= 0)
    bench_check(commands[index].evict, "miss that evicts the dirty line: cmd_evict not set");
  index = find_writeback(0, part, local_address(line));
  bench_check(index >= 0 && writebacks[index].poison && writebacks[index].mask == 8'h81,
              "writeback hold: evicted line not written back with mask 81");
  report = report_cycle(part, local_address(line));
  bench_check(report >= 0, "writeback hold: the writeback of the evicted line was never reported");
  expect_command(seqs[4], mark, CMD_UNC_RD, -1, "read of the evicted line while every way waits for a fill");
  index = find_command(mark, part, local_address(line));
  expect_command(seqs[5], index + 1, CMD_MISS, -1, "read of the evicted line once the fills are in");
  for (int i = mark; i < commands.size(); i++)
    if (commands[i].part == part && commands[i].addr == local_address(line) && report >= 0) begin
      bench_check(commands[i].cycle > report,
                  $sformatf("writeback hold: %s at cycle %0d, before the writeback report at %0d", op_name(commands[i].op),
                            commands[i].cycle, report));
      $display("bench: writeback hold: report at cycle %0d, %s of the line at cycle %0d", report, op_name(commands[i].op),
               commands[i].cycle);
    end
  expect_response(seqs[4], 1'b0, 1'b1, 8'h81, "uncached read of the line held behind its writeback");
  expect_response(seqs[5], 1'b0, 1'b1, 8'h81, "allocating read of the line held behind its writeback");
  models_set_latency(6, 6);

  // A read in the fill window of a poisoned fill
  part = 0;
  set = 70;
  channel = 2 * part + set_parity(set);
  line = line_address(part, set, 22'h8A000);
  preload_ddr(line, 1'b1, 8'h21);
  pch_latency[channel] = 40;
  mark = commands.size();
  seqs[0] = issue_read(0, line);
  seqs[1] = issue_read(0, line, 1);
  seqs[2] = issue_read(0, line, 19);
  wait_accepted(seqs[0]);
  wait_cycles(5);
  seqs[3] = issue_read(1, line);
  for (int i = 0; i < 4; i++)
    wait_answered(seqs[i]);
  wait_quiet(30);
  bench_check(requests[seqs[2]].accept_cycle - requests[seqs[0]].accept_cycle == 20, "fill window: read not placed 20 cycles in");
  expect_response(seqs[0], 1'b0, 1'b1, 8'h21, "poisoned fill, the missing read");
  expect_response(seqs[1], 1'b1, 1'b1, 8'h21, "poisoned fill, read one cycle behind");
  expect_response(seqs[2], 1'b1, 1'b1, 8'h21, "poisoned fill, read inside the fill window");
  bench_check(requests[seqs[3]].rsp_poison && requests[seqs[3]].rsp_mask == 8'h21,
              "poisoned fill, read from the other port: poison lost");
  bench_check(count_line_commands(mark, line) == 4, "poisoned fill: expected one command for each read");
  read_line(1, line, seq);
  expect_response(seq, 1'b1, 1'b1, 8'h21, "line after its poisoned fill");
  models_set_latency(6, 6);

  // A poisoned fill racing misses and reads in its set. The other three ways
  // wait for their fills, which complete 20 cycles apart, so the way of the
  // poisoned fill is the only one that a miss could take, and must not until
  // its poison update has been written.
  part = 2;
  set = 90;
  channel = 2 * part + set_parity(set);
  line = line_address(part, set, 22'h9A000);
  preload_ddr(line, 1'b1, 8'h0C);
  pch_latency[channel] = 30;
  pch_cpl_gap[channel] = 20;
  mark = commands.size();
  seqs[0] = issue_read(0, line);
  for (int i = 0; i < 3; i++)
    seqs[1 + i] = issue_read(0, line_address(part, set, 22'h9A001 + i));
  for (int i = 0; i < 20; i++)
    seqs[4 + i] = issue_read(0, line_address(part, set, 22'h9A100 + i), i == 0 ? 27 : 1);
  for (int i = 0; i < 4; i++)
    seqs[24 + i] = issue_read(0, line, 1);
  for (int i = 0; i < 28; i++)
    wait_answered(seqs[i], 3000);
  wait_quiet(30);
  pch_cpl_gap[channel] = 0;
  models_set_latency(6, 6);
  expect_command(seqs[0], mark, CMD_MISS, 0, "racing fill: the poisoned line's miss");
  expect_response(seqs[0], 1'b0, 1'b1, 8'h0C, "racing fill: the poisoned line's miss");
  for (int i = 0; i < 3; i++)
    expect_command(seqs[1 + i], mark, CMD_MISS, 1 + i, $sformatf("racing fill: slow fill %0d", i));
  for (int i = 0; i < 20; i++) begin
    expect_command(seqs[4 + i], mark, CMD_UNC_RD, -1, $sformatf("racing fill: miss %0d", i));
    expect_response(seqs[4 + i], 1'b0, 1'b0, 8'h00, $sformatf("racing fill: miss %0d", i));
  end
  for (int i = 0; i < 4; i++)
    expect_response(seqs[24 + i], 1'b1, 1'b1, 8'h0C, $sformatf("racing fill: read %0d of the poisoned line", i));
  firmware_op(FW_QCLEAR, part, set, 0);
  for (int i = 0; i < 3; i++) begin
    read_line(1, line_address(part, set, 22'h9A100 + i), seq);
    expect_response(seq, 1'b0, 1'b0, 8'h00, $sformatf("racing fill: new line %0d after QCLEAR", i));
  end
  read_line(0, line, seq);
  bench_check(seq >= 0 && requests[seq].rsp_poison && (requests[seq].rsp_mask & 8'h0C) == 8'h0C,
              "racing fill: poisoned line lost its poison");

  // Sixteen invalidated dirty lines with their writebacks in flight at
  // once; each read of one of them must wait for its own writeback, while
  // hits in the same sets queue behind it and must not let it go early
  for (int i = 0; i < 16; i++)
    seqs[i] = issue_read(i % 2, line_address(i % 4, 240 + 4 * i, 22'h9C100 + i));
  for (int i = 0; i < 16; i++)
    wait_answered(seqs[i]);
  mark = commands.size();
  for (int i = 0; i < 16; i++) begin
    held_lines[i] = line_address(i % 4, 240 + 4 * i, 22'h9C000 + i);
    seqs[i] = issue(i % 2, held_lines[i], 1'b1, 1'b1, 8'(i + 1));
  end
  for (int i = 0; i < 16; i++)
    wait_answered(seqs[i]);
  wait_quiet(20);
  for (int n = 0; n < 4; n++)
    ddr_hold[n] = 1'b1;
  for (int i = 0; i < 16; i++)
    firmware_op(FW_INVAL_WAY, i % 4, 240 + 4 * i, command_way(seqs[i], mark));
  mark = commands.size();
  for (int i = 0; i < 16; i++) begin
    seqs[i] = issue_read(i % 2, held_lines[i]);
    seqs[16 + i] = issue_read(i % 2, line_address(i % 4, 240 + 4 * i, 22'h9C100 + i));
  end
  wait_cycles(40);
  for (int n = 0; n < 4; n++)
    ddr_hold[n] = 1'b0;
  for (int i = 0; i < 32; i++)
    wait_answered(seqs[i], 4000);
  wait_quiet(20);
  for (int i = 0; i < 16; i++) begin
    expect_response(seqs[16 + i], 1'b1, 1'b0, 8'h00, $sformatf("held writebacks: hit queued behind held read %0d", i));
    report = report_cycle(i % 4, local_address(held_lines[i]));
    index = find_command(mark, i % 4, local_address(held_lines[i]));
    bench_check(report >= 0 && index >= 0 && commands[index].cycle > report,
                $sformatf("held writebacks: read of %h not issued after its writeback report", held_lines[i]));
    expect_response(seqs[i], 1'b0, 1'b1, 8'(i + 1), $sformatf("held writebacks: read of invalidated line %0d", i));
  end
  models_set_latency(6, 6);

  // A clean write of a line whose fill returns poisoned, placed at offsets
  // around the fill's arrival: the fill's read keeps the fill's poison, and
  // the line reads clean afterwards whichever comes first in the pipeline
  for (int pair = 0; pair < 2; pair++)
    for (int offset = -5; offset <= 1; offset++) begin
      for (int p = 0; p < 2; p++) begin
        part = pair + 2 * p;
        race_lines[p] = line_address(part, 400 + 9 * (offset + 5), 22'h9D000 + 16 * pair + offset + 5);
        preload_ddr(race_lines[p], 1'b1, 8'h33);
        pch_latency[channel_of(race_lines[p])] = 20;
        seqs[3 * p] = issue_read(p, race_lines[p]);
        seqs[3 * p + 1] = issue(p, race_lines[p], 1'b1, 1'b0, 8'h00, 30 + offset);
        seqs[3 * p + 2] = issue_read(p, race_lines[p], 30);
      end
      for (int i = 0; i < 6; i++)
        wait_answered(seqs[i]);
      wait_quiet(20);
      for (int p = 0; p < 2; p++) begin
        expect_response(seqs[3 * p], 1'b0, 1'b1, 8'h33, $sformatf("fill against a write at offset %0d: the fill's read", offset));
        expect_response(seqs[3 * p + 2], 1'b1, 1'b0, 8'h00, $sformatf("fill against a write at offset %0d: read after the write",
                                                                        offset));
      end
    end
  models_set_latency(6, 6);

  // Every poisoned completion is logged, the fill of set 70 among them
  wait_quiet(30);
  log_drain(entries);
  data_poison_events = 0;
  index = -1;
  foreach (entries[i])
    if (entries[i].code == EVENT_DATA_POISON) begin
      data_poison_events = data_poison_events + 1;
      if (entries[i].part == 0 && entries[i].addr == local_address(line_address(0, 70, 22'h8A000)))
        index = i;
    end
  bench_check(data_poison_events >= 2, $sformatf("%0d DATA_POISON events logged, expected at least 2", data_poison_events));
  bench_check(index >= 0, "no DATA_POISON event for the poisoned fill of partition 0 set 70");
endtask
