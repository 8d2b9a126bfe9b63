// Pseudo-channel controllers and DDR5 writeback queues

static function void models_clear_memory();
  for (int part = 0; part < 4; part++)
    for (int set = 0; set < 512; set++)
      for (int way = 0; way < 4; way++) begin
        hbm_poison[part][set][way] = 1'b0;
        hbm_mask[part][set][way] = 8'h00;
      end
  hbm_error.delete();
  ddr_store.delete();
endfunction

// Everything that the neighbours hold is lost with rst_n, which they share
static function void models_reset();
  for (int k = 0; k < 8; k++) begin
    pch_queue[k].delete();
    pch_work[k].delete();
    pch_cpl_queue[k].delete();
    pch_cpl_credits[k] = PCH_CPL_CREDITS;
    pch_last_due[k] = 0;
    pch_last_cpl[k] = 0;
    pch_cmd_credit_next[k] = 1'b0;
    pch_cpl_valid_next[k] = 1'b0;
    pch_cpl_tag_next[k] = '0;
    pch_cpl_poison_next[k] = 1'b0;
    pch_cpl_mask_next[k] = '0;
  end
  for (int n = 0; n < 4; n++) begin
    ddr_queue[n].delete();
    ddr_work[n].delete();
    ddr_report_queue[n].delete();
    ddr_report_evict[n].delete();
    ddr_wbc_credits[n] = DDR_WBC_CREDITS;
    ddr_wb_credit_next[n] = 1'b0;
    ddr_wbc_valid_next[n] = 1'b0;
    ddr_wbc_addr_next[n] = '0;
    ddr_report_hold[n] = 1'b0;
    ddr_release_seq[n] = -1;
    ddr_release_now[n].delete();
  end
  for (int part = 0; part < 4; part++)
    for (int tag = 0; tag < 64; tag++)
      tag_busy[part][tag] = 1'b0;
  readouts.delete();
  writebacks_open.delete();
  ddr_access_cycles.delete();
endfunction

static function void models_set_latency(input int pch_cycles, input int ddr_cycles);
  for (int k = 0; k < 8; k++)
    pch_latency[k] = pch_cycles;
  for (int n = 0; n < 4; n++)
    ddr_latency[n] = ddr_cycles;
endfunction

static function bit models_idle();
  for (int k = 0; k < 8; k++)
    if (pch_queue[k].size() != 0 || pch_work[k].size() != 0 || pch_cpl_queue[k].size() != 0)
      return 1'b0;
  for (int n = 0; n < 4; n++)
    if (ddr_queue[n].size() != 0 || ddr_work[n].size() != 0 || (ddr_report_queue[n].size() != 0 && !ddr_report_hold[n]))
      return 1'b0;
  return 1'b1;
endfunction

static function logic [8:0] ddr_read(input int part, input logic [30:0] local_line);
  logic [32:0] key;
  key = memory_key(part, local_line);
  if (ddr_store.exists(key))
    return ddr_store[key];
  return 9'h000;
endfunction

static function bit wants_completion(input logic [2:0] op);
  return op == CMD_RD || op == CMD_MISS || op == CMD_UNC_RD;
endfunction

// Command arrival
static function void pch_receive(input int k);
  command_t command;
  logic [32:0] key;
  string where;

  command.cycle = cycle;
  command.channel = k;
  command.part = k / 2;
  command.op = pch_cmd_op[k];
  command.addr = pch_cmd_addr[k];
  command.way = pch_cmd_way[k];
  command.evict = pch_cmd_evict[k];
  command.tag = pch_cmd_tag[k];
  command.poison = pch_cmd_poison[k];
  command.mask = pch_cmd_mask[k];
  command.cpl = pch_cmd_cpl[k];
  command.due = 0;
  commands.push_back(command);
  last_activity = cycle;
  if (trace)
    $display("trace %0d: pch%0d %s addr %h way %0d evict %0d tag %0d poison %0d mask %h cpl %0d", cycle, k,
             op_name(command.op), command.addr, command.way, command.evict, command.tag, command.poison, command.mask,
             command.cpl);
  where = $sformatf("pch%0d %s addr %h way %0d", k, op_name(command.op), command.addr, command.way);

  bench_check(command.op <= CMD_EVICT, $sformatf("%s: undefined command code", where));
  bench_check(set_parity(int'(command.addr[8:0])) == k % 2,
              $sformatf("%s: set %0d belongs to the other pseudo-channel", where, command.addr[8:0]));
  bench_check(command.cpl == wants_completion(command.op),
              $sformatf("%s: cmd_cpl %0d does not match the command", where, command.cpl));
  if (command.op == CMD_RD || command.op == CMD_UNC_RD || command.op == CMD_UNC_WR)
    bench_check(!command.evict, $sformatf("%s: cmd_evict set on a command that cannot evict", where));
  if (command.op == CMD_EVICT)
    bench_check(command.evict, $sformatf("%s: EVICT without cmd_evict", where));
  if ((command.op == CMD_WR || command.op == CMD_UNC_WR) && !command.poison)
    bench_check(command.mask == 8'h00, $sformatf("%s: clean write carries mask %h", where, command.mask));

  if (command.cpl) begin
    bench_check(!tag_busy[command.part][command.tag],
                $sformatf("%s: completion tag %0d reused while outstanding", where, command.tag));
    tag_busy[command.part][command.tag] = 1'b1;
  end

  // A line read from or written to DDR5 must wait for every writeback of the
  // line whose readout issued ahead of it. That writeback's report is checked
  // against the cycles kept here, since it may not have reached DDR5 yet.
  if (command.op == CMD_MISS || command.op == CMD_UNC_RD || command.op == CMD_UNC_WR) begin
    key = memory_key(command.part, command.addr);
    ddr_access_cycles[key].push_back(cycle);
  end

  pch_queue[k].push_back(command);
  bench_check(pch_queue[k].size() <= PCH_CMD_CREDITS,
              $sformatf("pch%0d: %0d commands held, more than its credits", k, pch_queue[k].size()));
  count_commands_by_op[command.op] = count_commands_by_op[command.op] + 1;
endfunction

// In-order execution against the memory models
static function void pch_execute(input int k, input command_t command);
  int set;
  int way;
  logic [32:0] key;
  logic [8:0] value;
  completion_t completion;
  readout_t readout;

  set = int'(command.addr[8:0]);
  way = int'(command.way);
  key = memory_key(command.part, command.addr);

  if (command.evict || command.op == CMD_EVICT) begin
    readout.poison = hbm_poison[command.part][set][way];
    readout.mask = hbm_mask[command.part][set][way];
    readout.way = command.way;
    readout.cycle = cycle;
    readout.evict_cycle = command.cycle;
    readouts[command.part * 512 + set].push_back(readout);
  end

  value = 9'h000;
  case (command.op)
    CMD_RD: begin
      value = {hbm_poison[command.part][set][way], hbm_mask[command.part][set][way]};
      if (hbm_error.exists(key)) begin
        value = value | hbm_error[key];
        hbm_error.delete(key);
      end
    end
    CMD_WR: begin
      hbm_poison[command.part][set][way] = command.poison;
      hbm_mask[command.part][set][way] = command.poison ? command.mask : 8'h00;
    end
    CMD_MISS: begin
      value = ddr_read(command.part, command.addr);
      hbm_poison[command.part][set][way] = value[8];
      hbm_mask[command.part][set][way] = value[7:0];
    end
    CMD_UNC_RD: begin
      value = ddr_read(command.part, command.addr);
    end
    CMD_UNC_WR: begin
      ddr_store[key] = {command.poison, command.poison ? command.mask : 8'h00};
    end
    default: begin
    end
  endcase

  if (command.cpl) begin
    completion.tag = command.tag;
    completion.poison = value[8];
    completion.mask = value[8] ? value[7:0] : 8'h00;
    pch_cpl_queue[k].push_back(completion);
  end
endfunction

static function void pch_step(input int k);
  command_t command;
  completion_t completion;
  longint due;

  pch_cmd_credit_next[k] = 1'b0;
  pch_cpl_valid_next[k] = 1'b0;

  if (pch_cpl_credit[k]) begin
    pch_cpl_credits[k] = pch_cpl_credits[k] + 1;
    bench_check(pch_cpl_credits[k] <= PCH_CPL_CREDITS,
                $sformatf("pch%0d: completion credit returned beyond the %0d held", k, PCH_CPL_CREDITS));
    last_activity = cycle;
  end

  if (pch_cmd_valid[k])
    pch_receive(k);

  // Take out of the queue, which returns the credit
  if (!pch_hold[k] && pch_queue[k].size() != 0 && pch_queue[k][0].cycle < cycle) begin
    command = pch_queue[k].pop_front();
    due = cycle + pch_latency[k];
    if (pch_jitter[k] > 0)
      due = due + random_below(pch_jitter[k] + 1);
    if (due < pch_last_due[k])
      due = pch_last_due[k];
    pch_last_due[k] = due;
    command.due = due;
    pch_work[k].push_back(command);
    pch_cmd_credit_next[k] = 1'b1;
  end

  if (pch_work[k].size() != 0 && pch_work[k][0].due <= cycle) begin
    command = pch_work[k].pop_front();
    pch_execute(k, command);
  end

  if (pch_cpl_queue[k].size() != 0 && pch_cpl_credits[k] > 0 && cycle >= pch_last_cpl[k] + pch_cpl_gap[k]) begin
    completion = pch_cpl_queue[k].pop_front();
    pch_cpl_credits[k] = pch_cpl_credits[k] - 1;
    pch_cpl_valid_next[k] = 1'b1;
    pch_cpl_tag_next[k] = completion.tag;
    pch_cpl_poison_next[k] = completion.poison;
    pch_cpl_mask_next[k] = completion.mask;
    tag_busy[k / 2][completion.tag] = 1'b0;
    pch_last_cpl[k] = cycle;
    if (trace)
      $display("trace %0d: pch%0d completion tag %0d poison %0d mask %h", cycle, k, completion.tag, completion.poison,
               completion.mask);
    if (completion.poison)
      count_poisoned_completions = count_poisoned_completions + 1;
    last_activity = cycle;
  end
endfunction

// Writeback arrival
static function void ddr_receive(input int n);
  writeback_t writeback;
  logic [32:0] key;

  writeback.cycle = cycle;
  writeback.part = n;
  writeback.addr = ddr_wb_addr[n];
  writeback.poison = ddr_wb_poison[n];
  writeback.mask = ddr_wb_mask[n];
  writeback.due = 0;
  writeback.paired = 1'b0;
  writeback.evict_cycle = 0;
  writebacks.push_back(writeback);
  last_activity = cycle;
  if (trace)
    $display("trace %0d: ddr%0d writeback %h poison %0d mask %h", cycle, n, writeback.addr, writeback.poison, writeback.mask);
  count_writebacks = count_writebacks + 1;
  if (writeback.poison)
    count_poisoned_writebacks = count_poisoned_writebacks + 1;

  if (!writeback.poison)
    bench_check(writeback.mask == 8'h00,
                $sformatf("ddr%0d: clean writeback of %h carries mask %h", n, writeback.addr, writeback.mask));

  key = memory_key(n, writeback.addr);
  if (writebacks_open.exists(key))
    writebacks_open[key] = writebacks_open[key] + 1;
  else
    writebacks_open[key] = 1;

  ddr_queue[n].push_back(writeback);
  bench_check(ddr_queue[n].size() <= DDR_WB_CREDITS,
              $sformatf("ddr%0d: %0d writebacks held, more than its credits", n, ddr_queue[n].size()));
endfunction

// While reports are held, the first line of ddr_release_now goes out as
// soon as its report is queued, and the one named by ddr_release_line so
// that its wbc edge comes ddr_release_delay cycles after the acceptance of
// request ddr_release_seq
static function int ddr_release_index(input int n);
  int seq;
  if (ddr_release_now[n].size() != 0 && ddr_wbc_credits[n] > 0)
    foreach (ddr_report_queue[n][i])
      if (ddr_report_queue[n][i] == ddr_release_now[n][0]) begin
        void'(ddr_release_now[n].pop_front());
        return i;
      end
  seq = ddr_release_seq[n];
  if (seq < 0 || !requests[seq].accepted || cycle + 1 != requests[seq].accept_cycle + ddr_release_delay[n])
    return -1;
  ddr_release_seq[n] = -1;
  if (ddr_wbc_credits[n] > 0)
    foreach (ddr_report_queue[n][i])
      if (ddr_report_queue[n][i] == ddr_release_line[n])
        return i;
  bench_fail($sformatf("ddr%0d: report of %h cannot go out when it is due", n, ddr_release_line[n]));
  return -1;
endfunction

static function void ddr_step(input int n);
  writeback_t writeback;
  readout_t readout;
  logic [32:0] key;
  int bucket;
  int pick;

  ddr_wb_credit_next[n] = 1'b0;
  ddr_wbc_valid_next[n] = 1'b0;

  if (ddr_wbc_credit[n]) begin
    ddr_wbc_credits[n] = ddr_wbc_credits[n] + 1;
    bench_check(ddr_wbc_credits[n] <= DDR_WBC_CREDITS,
                $sformatf("ddr%0d: report credit returned beyond the %0d held", n, DDR_WBC_CREDITS));
    last_activity = cycle;
  end

  if (ddr_wb_valid[n])
    ddr_receive(n);

  if (!ddr_hold[n] && ddr_queue[n].size() != 0 && ddr_queue[n][0].cycle < cycle) begin
    writeback = ddr_queue[n].pop_front();
    ddr_work[n].push_back(writeback);
    ddr_wb_credit_next[n] = 1'b1;
  end

  // Pair each writeback with the line that the pseudo-channel read out
  for (int i = 0; i < ddr_work[n].size(); i++) begin
    if (!ddr_work[n][i].paired) begin
      bucket = n * 512 + int'(ddr_work[n][i].addr[8:0]);
      if (readouts.exists(bucket) && readouts[bucket].size() != 0) begin
        readout = readouts[bucket].pop_front();
        ddr_work[n][i].paired = 1'b1;
        ddr_work[n][i].evict_cycle = readout.evict_cycle;
        ddr_work[n][i].due = cycle + ddr_latency[n];
        if (readout.poison)
          bench_check(ddr_work[n][i].poison && (ddr_work[n][i].mask & readout.mask) == readout.mask,
                      $sformatf("ddr%0d: writeback of %h (poison %0d mask %h) loses the poison of the line read out of way %0d (mask %h)",
                                n, ddr_work[n][i].addr, ddr_work[n][i].poison, ddr_work[n][i].mask, readout.way, readout.mask));
      end
    end
  end

  if (ddr_work[n].size() != 0 && ddr_work[n][0].paired && ddr_work[n][0].due <= cycle) begin
    writeback = ddr_work[n].pop_front();
    key = memory_key(n, writeback.addr);
    ddr_store[key] = {writeback.poison, writeback.mask};
    ddr_report_queue[n].push_back(writeback.addr);
    ddr_report_evict[n].push_back(writeback.evict_cycle);
  end

  pick = ddr_report_hold[n] ? ddr_release_index(n) : 0;
  if (ddr_report_queue[n].size() != 0 && ddr_wbc_credits[n] > 0 && pick >= 0) begin
    writeback.addr = ddr_report_queue[n][pick];
    writeback.evict_cycle = ddr_report_evict[n][pick];
    ddr_report_queue[n].delete(pick);
    ddr_report_evict[n].delete(pick);
    writeback.cycle = cycle + 1;
    writeback.part = n;
    writeback_reports.push_back(writeback);
    ddr_wbc_credits[n] = ddr_wbc_credits[n] - 1;
    ddr_wbc_valid_next[n] = 1'b1;
    ddr_wbc_addr_next[n] = writeback.addr;
    key = memory_key(n, writeback.addr);
    writebacks_open[key] = writebacks_open[key] - 1;
    if (ddr_access_cycles.exists(key))
      foreach (ddr_access_cycles[key][i])
        bench_check(ddr_access_cycles[key][i] <= writeback.evict_cycle,
                    $sformatf("ddr%0d: a command of %h issued at cycle %0d, while the writeback read out at cycle %0d was not reported",
                              n, writeback.addr, ddr_access_cycles[key][i], writeback.evict_cycle));
    if (trace)
      $display("trace %0d: ddr%0d report %h", cycle, n, writeback.addr);
    last_activity = cycle;
  end
endfunction

// Readouts left without a writeback point at an EVICT or cmd_evict that
// the partition did not pair with a writeback
static function void models_final_check();
  foreach (readouts[bucket])
    bench_check(readouts[bucket].size() == 0,
                $sformatf("partition %0d set %0d: %0d lines read out for a writeback that never came",
                          bucket / 512, bucket % 512, readouts[bucket].size()));
  for (int n = 0; n < 4; n++)
    bench_check(ddr_work[n].size() == 0,
                $sformatf("ddr%0d: %0d writebacks never paired with a line read out of HBM", n, ddr_work[n].size()));
endfunction
