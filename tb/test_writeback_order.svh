// Two writebacks of one line in the writeback tracker, the older in the
// higher-numbered entry

// Read misses in the line's set until its writeback goes out
static task evict_dirty_line(input logic [32:0] line, input int tag_base, input string what);
  int index;
  evict_line(line, tag_base, index);
  bench_check(index >= 0, $sformatf("%s: no writeback of %h after eight read misses in its set", what, line));
endtask

// An uncached read of X waits at its queue's head for the writeback of X
// that was outstanding at its verdict, in entry 1 (entry 0 holds A's). Once
// A is reported, X is written and evicted again, and its younger writeback
// takes entry 0; its readout (the WR that evicts it) queues behind the held
// read, so DDR5 can pair and report only the older writeback. That report
// must release the read, and then everything drains.
static task held_read_and_younger_writeback();
  localparam int PART = 0;
  localparam int SET = 150;
  localparam int OTHER_SET = 151;
  logic [32:0] line_x;
  logic [32:0] line_a;
  logic [32:0] poisoned;
  int seq;
  int held;
  int mark;
  int writeback_mark;
  int writes [$];
  int younger;
  int reports;
  string what;

  what = "read held for the older of two writebacks";
  line_x = line_address(PART, SET, 22'hC5000);
  line_a = line_address(PART, OTHER_SET, 22'hC5001);
  write_line(0, line_a, 1'b0, 8'h00, seq);
  write_line(0, line_x, 1'b0, 8'h00, seq);
  wait_quiet(30);

  // DDR5 pairs and writes, but holds its reports
  ddr_report_hold[PART] = 1'b1;
  evict_dirty_line(line_a, 22'hC5100, what);
  evict_dirty_line(line_x, 22'hC5200, what);

  // A poisoned fill quarantines the set
  poisoned = line_address(PART, SET, 22'hC5300);
  preload_ddr(poisoned, 1'b1, 8'h21);
  read_line(0, poisoned, seq);
  expect_response(seq, 1'b0, 1'b1, 8'h21, {what, ", poisoned fill"});
  wait_quiet(30);

  mark = commands.size();
  held = issue_read(0, line_x);
  wait_cycles(60);
  bench_check(!requests[held].answered && find_command(mark, PART, local_address(line_x)) < 0,
              $sformatf("%s: the read of X did not wait for its writeback", what));

  ddr_release_now[PART].push_back(local_address(line_a));
  wait_cycles(30);
  bench_check(report_cycle(PART, local_address(line_a)) >= 0, $sformatf("%s: A was not reported", what));

  // X again, dirty, then evicted by new lines
  firmware_op(FW_QCLEAR, PART, SET, 0);
  writeback_mark = writebacks.size();
  writes.push_back(issue(1, line_x, 1'b1, 1'b0, 8'h00));
  younger = -1;
  for (int i = 0; i < 8 && younger < 0; i++) begin
    writes.push_back(issue(1, line_address(PART, SET, 22'(22'hC5400 + i)), 1'b1, 1'b0, 8'h00));
    wait_cycles(40);
    younger = find_writeback(writeback_mark, PART, local_address(line_x));
  end
  bench_check(younger >= 0, $sformatf("%s: X was not evicted again", what));
  bench_check(!requests[held].answered, $sformatf("%s: the read of X went before its writeback was reported", what));

  // DDR5 reports the older writeback of X, the only one it could pair
  ddr_release_now[PART].push_back(local_address(line_x));
  wait_answered(held, 2000);
  expect_command(held, mark, CMD_UNC_RD, -1, {what, ", read of X"});
  ddr_report_hold[PART] = 1'b0;
  wait_quiet(30);
  foreach (writes[i])
    bench_check(requests[writes[i]].answered, $sformatf("%s: write %0d not answered", what, i));
  bench_check(count_line_commands(mark, line_x) >= 2, $sformatf("%s: the WR of X did not follow the read", what));
  reports = 0;
  foreach (writeback_reports[i])
    if (writeback_reports[i].part == PART && writeback_reports[i].addr == local_address(line_x))
      reports = reports + 1;
  bench_check(reports == 2, $sformatf("%s: %0d reports of X, expected 2", what, reports));
endtask

static task run_writeback_order();
  models_set_latency(6, 6);
  held_read_and_younger_writeback();
endtask
