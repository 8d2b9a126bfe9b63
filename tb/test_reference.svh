// Serial player of the reference model's vectors

// Lines of a set whose way may have been made invalid or corrupted lose
// their write history
static function void forget_set(input int part, input int set);
  logic [32:0] lines [$];
  foreach (last_write[line])
    if (partition_of(line) == part && set_of(line) == set)
      lines.push_back(line);
  foreach (lines[i])
    last_write.delete(lines[i]);
endfunction

static task play_request(input int step, input logic [127:0] vector);
  logic [32:0] line;
  int port;
  int seq;
  int command_mark;
  int writeback_mark;
  int found;
  int index;
  string what;

  line = vector[38:6];
  port = int'(vector[5]);
  what = $sformatf("reference step %0d (%s of %h on fab%0d)", step, access_name(vector[4]), line, port);
  command_mark = commands.size();
  writeback_mark = writebacks.size();
  seq = issue(port, line, vector[4], vector[47], vector[55:48]);
  wait_answered(seq);
  wait_quiet(12);

  expect_response(seq, vector[56], vector[57], vector[57] ? vector[65:58] : 8'h00, what);

  found = commands.size() - command_mark;
  bench_check(found == 1, $sformatf("%s: %0d commands, expected one", what, found));
  if (found >= 1) begin
    index = command_mark;
    bench_check(commands[index].channel == channel_of(line),
                $sformatf("%s: command on pch%0d, expected pch%0d", what, commands[index].channel, channel_of(line)));
    bench_check(commands[index].addr == local_address(line),
                $sformatf("%s: command address %h, expected %h", what, commands[index].addr, local_address(line)));
    bench_check(commands[index].op == vector[68:66] && commands[index].evict == vector[69],
                $sformatf("%s: command %s evict %0d, expected %s evict %0d", what, op_name(commands[index].op),
                          commands[index].evict, op_name(vector[68:66]), vector[69]));
  end

  found = writebacks.size() - writeback_mark;
  bench_check(found == int'(vector[70]), $sformatf("%s: %0d writebacks, expected %0d", what, found, vector[70]));
  if (found == 1 && vector[70]) begin
    index = writeback_mark;
    bench_check(writebacks[index].part == partition_of(line) && writebacks[index].addr == vector[110:80] &&
                writebacks[index].poison == vector[71] && writebacks[index].mask == (vector[71] ? vector[79:72] : 8'h00),
                $sformatf("%s: writeback ddr%0d %h poison %0d mask %h, expected ddr%0d %h poison %0d mask %h", what,
                          writebacks[index].part, writebacks[index].addr, writebacks[index].poison, writebacks[index].mask,
                          partition_of(line), vector[110:80], vector[71], vector[79:72]));
  end
endtask

static task run_reference();
  string path;
  logic [127:0] vector;
  logic [32:0] line;
  int steps;
  int requests_played;
  logic [2:0] kind;
  bit finished;

  path = "tests/cases/reference.memh";
  void'($value$plusargs("vectors=%s", path));
  for (int i = 0; i < VECTOR_LIMIT; i++)
    vectors[i] = VECTOR_EMPTY;
  $readmemh(path, vectors);
  if (vectors[0] == VECTOR_EMPTY) begin
    bench_fail($sformatf("reference: no vectors read from %s", path));
    return;
  end

  models_set_latency(2, 2);
  steps = 0;
  requests_played = 0;
  finished = 1'b0;
  for (int step = 0; step < VECTOR_LIMIT && !finished; step++) begin
    vector = vectors[step];
    line = vector[38:6];
    steps = steps + 1;
    case (vector[3:0])
      STEP_REQUEST: begin
        play_request(step, vector);
        requests_played = requests_played + 1;
      end
      STEP_DDR_POISON:
        ddr_store[memory_key(partition_of(line), local_address(line))] = {vector[47], vector[47] ? vector[55:48] : 8'h00};
      STEP_HBM_ERROR:
        hbm_error[memory_key(partition_of(line), local_address(line))] = {1'b1, vector[55:48]};
      STEP_FW_OP: begin
        kind = vector[41:39];
        if (kind == FW_INVAL_WAY || kind == FW_INJECT)
          forget_set(partition_of(line), set_of(line));
        firmware_op(kind, partition_of(line), set_of(line), int'(vector[49:48]), vector[127:96]);
        wait_status_idle($sformatf("reference step %0d", step));
        wait_quiet(12);
      end
      STEP_QUIET: begin
        wait_quiet(12);
        wait_status_idle($sformatf("reference step %0d", step));
      end
      STEP_END:
        finished = 1'b1;
      default: begin
        bench_fail($sformatf("reference step %0d: unknown kind %0d", step, vector[3:0]));
        finished = 1'b1;
      end
    endcase
  end
  bench_check(vector[3:0] == STEP_END, "reference: vectors end without an END step");
  $display("bench: reference: %0d steps, %0d requests played from %s", steps, requests_played, path);
endtask
