// Verdict stage T3. It takes the set from the verdict register when the
// operation one cycle older used the same set (or bucket), redoes the tag
// compare on that row, and then decides the operation: hit, allocation or
// uncached service for a lookup, the effect of a special operation, the
// victim, the new row and dirty bits, the table updates and the event. The
// verdict register holds the result for the periphery and as the newest
// forwarding source.

module tag_verdict
  import tag_pkg::*;
  import tag_core_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    init_clear,

  input  logic                    t2_valid,
  input  op_t                     t2_op,
  input  logic [NUM_WAYS-1:0][31:0] t2_word,
  input  logic [NUM_WAYS-1:0]     t2_ue,
  input  logic [NUM_WAYS-1:0]     t2_ce,
  input  logic [NUM_WAYS-1:0]     t2_dirty,
  input  record_t                 t2_record,
  input  qbucket_t                t2_qbucket,
  input  logic [NUM_WAYS-1:0]     t2_hit,
  input  logic [NUM_WAYS-1:0]     t2_busy,
  input  logic                    t2_key_match,
  input  logic [NUM_WAYS-1:0]     t2_way_key_match,
  input  logic                    t2_quarantined,
  input  logic                    t2_d1_set,
  input  logic                    t2_d1_bucket,

  input  logic                    clear_valid,
  input  logic [BUCKET_BITS-1:0]  clear_bucket,

  // Forwarding source and table writes
  output snapshot_t               vd_state,
  output logic                    vd_bank_q,
  output logic                    vd_row_write_q,
  output logic                    vd_dirty_write_q,
  output logic                    vd_record_write_q,
  output logic                    vd_flag_write_q,
  output logic                    vd_qbucket_write_q,
  output logic                    vd_miss_alloc_q,
  output logic                    vd_inject_q,
  output logic [1:0]              vd_way_q,

  // Verdict bundle
  output logic                    vd_cmd_valid_q,
  output logic                    vd_cmd_pch_q,
  output logic [2:0]              vd_cmd_op_q,
  output logic [LINE_BITS-1:0]    vd_cmd_addr_q,
  output logic [1:0]              vd_cmd_way_q,
  output logic                    vd_cmd_evict_q,
  output logic                    vd_cmd_poison_q,
  output logic [MASK_BITS-1:0]    vd_cmd_mask_q,
  output logic                    vd_cmd_cpl_q,
  output logic                    vd_trk_port_q,
  output logic [ID_BITS-1:0]      vd_trk_id_q,
  output logic [1:0]              vd_trk_kind_q,
  output logic                    vd_trk_poison_q,
  output logic [MASK_BITS-1:0]    vd_trk_mask_q,
  output logic                    vd_rsp_valid_q,
  output logic                    vd_rsp_hit_q,
  output logic                    vd_wb_valid_q,
  output logic [LINE_BITS-1:0]    vd_wb_addr_q,
  output logic                    vd_wb_poison_q,
  output logic [MASK_BITS-1:0]    vd_wb_mask_q,
  output logic                    vd_wb_record_q,
  output logic                    vd_ovw_valid_q,
  output logic                    vd_trk_free_valid_q,
  output logic [TRACKER_BITS-1:0] vd_trk_free_idx_q,
  output logic                    vd_evt_valid_q,
  output logic [3:0]              vd_evt_code_q,
  output logic [LINE_BITS-1:0]    vd_evt_addr_q,
  output logic [1:0]              vd_evt_way_q,
  output logic                    vd_stat_lookup_q,
  output logic                    vd_stat_hit_q,
  output logic                    vd_stat_miss_q,
  output logic                    vd_stat_uncached_q,
  output logic                    vd_op_done_q
);

  localparam int SET_HIGH = SET_BITS - BUCKET_BITS;

  function automatic logic [1:0] lowest(logic [NUM_WAYS-1:0] ways);
    logic [1:0] pick;
    pick = 2'd0;
    for (int w = NUM_WAYS - 1; w >= 0; w--) begin
      if (ways[w]) begin
        pick = 2'(w);
      end
    end
    return pick;
  endfunction

  // First candidate at or after the round-robin pointer
  function automatic logic [1:0] rotate_pick(logic [NUM_WAYS-1:0] ways, logic [1:0] start);
    logic [1:0] pick;
    logic [1:0] way;
    pick = start;
    for (int k = NUM_WAYS - 1; k >= 0; k--) begin
      way = start + 2'(k);
      if (ways[way]) begin
        pick = way;
      end
    end
    return pick;
  endfunction

  function automatic logic in_bucket(qbucket_t bucket_state, logic [SET_HIGH-1:0] set_high);
    return bucket_state.overflow |
           (bucket_state.slot0_valid & (bucket_state.slot0_set == set_high)) |
           (bucket_state.slot1_valid & (bucket_state.slot1_set == set_high));
  endfunction

  logic                      vd_valid_q;
  logic [SET_BITS-1:0]       vd_set_q;
  logic [NUM_WAYS-1:0][31:0] vd_word_q;
  logic [NUM_WAYS-1:0]       vd_ue_q;
  logic [NUM_WAYS-1:0]       vd_ce_q;
  logic [NUM_WAYS-1:0]       vd_dirty_q;
  record_t                   vd_record_q;
  qbucket_t                  vd_qbucket_q;
  logic                      vd_record_changed_q;
  logic [1:0]                round_robin_q;
  logic                      vd_clk;

  // Operation
  op_t                  op;
  logic [SET_BITS-1:0]  set;
  logic [TAG_BITS-1:0]  tag;
  logic [KEY_BITS-1:0]  key;
  logic                 is_lookup;
  logic                 is_poison_upd;
  logic                 is_flush;
  logic                 is_inval;
  logic                 is_qclear;
  logic                 is_inject;

  assign op = t2_op;
  assign set = op.line[SET_BITS-1:0];
  assign tag = op.line[LINE_BITS-1:SET_BITS];
  assign key = op.line[LINE_BITS-1:BUCKET_BITS];
  assign is_lookup = (op.kind == KIND_LOOKUP);
  assign is_poison_upd = (op.kind == SP_POISON_UPD);
  assign is_flush = (op.kind == SP_FLUSH_WAY);
  assign is_inval = (op.kind == SP_INVAL_WAY);
  assign is_qclear = (op.kind == SP_QCLEAR);
  assign is_inject = (op.kind == SP_INJECT);

  // Lookups and the way operations rewrite a row that holds a single-bit
  // error. QCLEAR and poison updates leave it for the next one.
  logic scrubber;

  assign scrubber = is_lookup | is_flush | is_inval | is_inject;

  // Distance-1 forwarding
  logic [NUM_WAYS-1:0][31:0] word;
  logic [NUM_WAYS-1:0]       ue;
  logic [NUM_WAYS-1:0]       dirty;
  logic [NUM_WAYS-1:0]       hit;
  logic [NUM_WAYS-1:0]       busy;
  logic [NUM_WAYS-1:0]       ce;
  record_t                   record;
  logic                      key_match;
  logic [NUM_WAYS-1:0]       way_key_match;
  qbucket_t                  qbucket;
  logic                      quarantined;

  always_comb begin
    logic [NUM_WAYS-1:0] vd_hit;
    logic [NUM_WAYS-1:0] vd_way_key_match;
    for (int w = 0; w < NUM_WAYS; w++) begin
      logic [31:0] vd_word;
      vd_word = vd_word_q[w];
      vd_hit[w] = ~vd_ue_q[w] & vd_word[WAY_VALID] & (vd_word[TAG_BITS-1:0] == tag);
      vd_way_key_match[w] = (vd_record_q.key == {vd_word[TAG_BITS-1:0], set[SET_BITS-1:BUCKET_BITS]});
    end

    if (t2_d1_set) begin
      word = vd_word_q;
      ue = vd_ue_q;
      dirty = vd_dirty_q;
      hit = vd_hit;
      busy = t2_busy;
      if (vd_miss_alloc_q) begin
        busy[vd_way_q] = 1'b1;
      end
      ce = vd_ce_q;
    end else begin
      word = t2_word;
      ue = t2_ue;
      dirty = t2_dirty;
      hit = t2_hit;
      busy = t2_busy;
      ce = t2_ce;
    end

    // A record changed by the distance-1 operation of another set belongs
    // to a line of that set, so it matches no way here.
    if (t2_d1_set) begin
      way_key_match = vd_way_key_match;
    end else if (t2_d1_bucket && vd_record_changed_q) begin
      way_key_match = '0;
    end else begin
      way_key_match = t2_way_key_match;
    end

    if (t2_d1_bucket) begin
      record = vd_record_q;
      key_match = (vd_record_q.key == key);
      qbucket = vd_qbucket_q;
      quarantined = in_bucket(vd_qbucket_q, set[SET_BITS-1:BUCKET_BITS]);
    end else begin
      record = t2_record;
      key_match = t2_key_match;
      qbucket = t2_qbucket;
      quarantined = t2_quarantined;
    end

    if (clear_valid && (clear_bucket == set[BUCKET_BITS-1:0]) && record.pinned) begin
      record.occupied = 1'b0;
      record.pinned = 1'b0;
    end
  end

  // Way attributes
  logic [NUM_WAYS-1:0]               way_valid;
  logic [NUM_WAYS-1:0]               way_poison;
  logic [NUM_WAYS-1:0][TAG_BITS-1:0] way_tag;
  logic [NUM_WAYS-1:0]               way_record;
  logic                              any_hit;
  logic [1:0]                        hit_way;
  logic                              hit_poison;
  logic                              line_record;
  logic                              ue_found;
  logic [1:0]                        ue_way;

  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      logic [31:0] way_word;
      way_word = word[w];
      way_valid[w] = way_word[WAY_VALID];
      way_poison[w] = way_word[WAY_POISON];
      way_tag[w] = way_word[TAG_BITS-1:0];
    end
  end

  assign way_record = way_key_match & {NUM_WAYS{record.occupied}};
  assign any_hit = |hit;
  assign hit_way = lowest(hit);
  assign hit_poison = |(hit & way_poison);
  assign line_record = record.occupied & key_match;
  assign ue_found = |ue;
  assign ue_way = lowest(ue);

  // Single-bit errors to scrub, apart from the way an INJECT names
  logic [NUM_WAYS-1:0] ce_scrub;
  logic                ce_found;
  logic [1:0]          ce_way;

  assign ce_scrub = ce & ~(is_inject ? (NUM_WAYS'(1) << op.way) : '0) & {NUM_WAYS{scrubber}};
  assign ce_found = |ce_scrub;
  assign ce_way = lowest(ce_scrub);

  // Poison known for the line
  logic                 base_poison;
  logic [MASK_BITS-1:0] base_mask;
  logic                 ue_poison;
  logic                 known_poison;
  logic [MASK_BITS-1:0] known_mask;

  always_comb begin
    if (any_hit) begin
      base_poison = hit_poison;
      if (!hit_poison) begin
        base_mask = '0;
      end else if (line_record) begin
        base_mask = record.mask;
      end else begin
        base_mask = '1;
      end
    end else begin
      base_poison = line_record;
      base_mask = line_record ? record.mask : '0;
    end
  end

  assign ue_poison = ue_found & ~any_hit;
  assign known_poison = (op.known_valid ? op.poison : base_poison) | ue_poison;
  assign known_mask = (op.known_valid ? op.mask : base_mask) | {MASK_BITS{ue_poison}};

  // Victim
  logic [NUM_WAYS-1:0] free_ways;
  logic [NUM_WAYS-1:0] valid_ways;
  logic                use_round_robin;
  logic                can_allocate;
  logic [1:0]          victim;
  logic                victim_dirty;
  logic                victim_poison;
  logic                victim_record;
  logic [TAG_BITS-1:0] victim_tag;

  assign free_ways = ~way_valid & ~ue & ~busy;
  assign valid_ways = way_valid & ~ue & ~busy;
  assign use_round_robin = ~|free_ways;
  assign can_allocate = |(free_ways | valid_ways);
  assign victim = use_round_robin ? rotate_pick(valid_ways, round_robin_q) : lowest(free_ways);
  assign victim_dirty = use_round_robin & dirty[victim];
  assign victim_poison = use_round_robin & way_poison[victim];
  assign victim_record = use_round_robin & way_record[victim];
  assign victim_tag = way_tag[victim];

  // Lookup outcome
  logic lookup_hit;
  logic lookup_alloc;
  logic lookup_uncached;
  logic write_hit;
  logic write_poison;

  assign lookup_hit = is_lookup & any_hit;
  assign lookup_alloc = is_lookup & ~any_hit & ~quarantined & ~ue_found & can_allocate;
  assign lookup_uncached = is_lookup & ~any_hit & ~lookup_alloc;
  assign write_hit = lookup_hit & op.write;
  assign write_poison = op.poison;

  // Special operations on one way. A poison update's tracker flag misses
  // the marks of the five operations issued just ahead of it. T1 and T2 have
  // added those of distances 2 to 5, and the distance-1 mark is added here.
  logic                overwritten;
  logic                poison_applies;
  logic                op_way_valid;
  logic                op_way_dirty;
  logic                firmware_evict;
  logic [TAG_BITS-1:0] op_way_tag;

  assign overwritten = op.overwritten | (t2_d1_set & vd_ovw_valid_q & (vd_cmd_way_q == op.way));
  assign poison_applies = is_poison_upd & (op.cpl_kind != CK_UNC) & ~overwritten & hit[op.way];
  assign op_way_valid = way_valid[op.way] & ~ue[op.way];
  assign op_way_dirty = dirty[op.way];
  assign op_way_tag = way_tag[op.way];
  assign firmware_evict = (is_flush | is_inval) & op_way_valid & op_way_dirty;

  // A dirty way whose tag is uncorrectable holds the only copy of a line that
  // nothing can name any more. INVAL_WAY leaves such a way as it is, so that
  // every later miss in the set still finds it and is answered poisoned.
  logic inval_clears;

  assign inval_clears = is_inval & ~(ue[op.way] & op_way_dirty);

  // New row and dirty bits
  logic [NUM_WAYS-1:0][31:0] new_word;
  logic [NUM_WAYS-1:0]       new_ue;
  logic [NUM_WAYS-1:0]       new_dirty;
  logic                      row_write;
  logic                      dirty_write;

  always_comb begin
    logic [31:0] changed;
    changed = '0;
    new_word = word;
    new_ue = ue;
    new_dirty = dirty;
    if (inval_clears) begin
      new_word[op.way] = '0;
      new_ue[op.way] = 1'b0;
      new_dirty[op.way] = 1'b0;
    end
    if (is_flush && op_way_valid) begin
      new_dirty[op.way] = 1'b0;
    end
    if (lookup_alloc) begin
      new_word[victim] = {8'd0, (op.write ? write_poison : line_record), 1'b1, tag};
      new_ue[victim] = 1'b0;
      new_dirty[victim] = op.write;
    end
    if (write_hit) begin
      changed = new_word[hit_way];
      changed[WAY_POISON] = write_poison;
      new_word[hit_way] = changed;
      new_dirty[hit_way] = 1'b1;
    end
    if (poison_applies) begin
      changed = new_word[op.way];
      changed[WAY_POISON] = 1'b1;
      new_word[op.way] = changed;
    end
  end

  assign row_write = lookup_alloc | (write_hit & (hit_poison != write_poison)) |
                     (poison_applies & ~way_poison[op.way]) | is_inval | is_inject | ce_found;
  assign dirty_write = write_hit | lookup_alloc | is_flush | is_inval;

  // Poison-pending record
  record_t new_record;
  logic    record_write;
  logic    flag_write;

  always_comb begin
    new_record = record;
    record_write = 1'b0;
    flag_write = 1'b0;
    if (op.write && (write_hit || lookup_alloc) && line_record) begin
      // A full-line write replaces its own line's poison
      if (write_poison) begin
        new_record.mask = op.mask;
        new_record.pinned = 1'b0;
        record_write = 1'b1;
        flag_write = 1'b1;
      end else begin
        new_record.occupied = 1'b0;
        new_record.pinned = 1'b0;
        flag_write = 1'b1;
      end
    end else if (lookup_alloc && line_record) begin
      new_record.pinned = 1'b0;
      flag_write = 1'b1;
    end else if (lookup_uncached && op.write && line_record) begin
      // DDR5 now holds the line's poison, so a later uncached read must not
      // take the old mask
      new_record.occupied = 1'b0;
      new_record.pinned = 1'b0;
      flag_write = 1'b1;
    end else if (lookup_alloc && victim_record && victim_dirty) begin
      new_record.pinned = 1'b1;
      flag_write = 1'b1;
    end else if (op.write && write_poison && (write_hit || lookup_alloc) &&
                 (!record.occupied || (lookup_alloc && victim_record))) begin
      new_record.occupied = 1'b1;
      new_record.pinned = 1'b0;
      new_record.key = key;
      new_record.mask = op.mask;
      record_write = 1'b1;
      flag_write = 1'b1;
    end else if (lookup_alloc && victim_record) begin
      new_record.occupied = 1'b0;
      new_record.pinned = 1'b0;
      flag_write = 1'b1;
    end else if (poison_applies && line_record) begin
      new_record.mask = op.mask;
      record_write = 1'b1;
    end else if (poison_applies && !record.occupied) begin
      new_record.occupied = 1'b1;
      new_record.pinned = 1'b0;
      new_record.key = key;
      new_record.mask = op.mask;
      record_write = 1'b1;
      flag_write = 1'b1;
    end else if (is_inval && op_way_valid && way_record[op.way]) begin
      new_record.occupied = op_way_dirty;
      new_record.pinned = op_way_dirty;
      flag_write = 1'b1;
    end
  end

  // Quarantine bucket
  qbucket_t new_qbucket;
  logic     qbucket_write;

  always_comb begin
    new_qbucket = qbucket;
    qbucket_write = 1'b0;
    if (is_qclear) begin
      new_qbucket = '0;
      qbucket_write = 1'b1;
    end else if (((is_lookup && ue_found) || is_poison_upd) && !quarantined) begin
      qbucket_write = 1'b1;
      if (!qbucket.slot0_valid) begin
        new_qbucket.slot0_valid = 1'b1;
        new_qbucket.slot0_set = set[SET_BITS-1:BUCKET_BITS];
      end else if (!qbucket.slot1_valid) begin
        new_qbucket.slot1_valid = 1'b1;
        new_qbucket.slot1_set = set[SET_BITS-1:BUCKET_BITS];
      end else begin
        new_qbucket.overflow = 1'b1;
      end
    end
  end

  // Command, tracker entry, response and writeback
  logic                 cmd_valid;
  logic [2:0]           cmd_op;
  logic [1:0]           cmd_way;
  logic                 wb_valid;
  logic [TAG_BITS-1:0]  wb_tag;
  logic                 wb_poison;
  logic                 wb_record;
  logic [MASK_BITS-1:0] wb_mask;

  always_comb begin
    if (lookup_hit) begin
      cmd_op = op.write ? OP_WR : OP_RD;
      cmd_way = hit_way;
    end else if (lookup_alloc) begin
      cmd_op = op.write ? OP_WR : OP_MISS;
      cmd_way = victim;
    end else if (lookup_uncached) begin
      cmd_op = op.write ? OP_UNC_WR : OP_UNC_RD;
      cmd_way = 2'd0;
    end else begin
      cmd_op = OP_EVICT;
      cmd_way = op.way;
    end
  end

  assign cmd_valid = is_lookup | firmware_evict;
  assign wb_valid = (lookup_alloc & victim_dirty) | firmware_evict;
  assign wb_tag = lookup_alloc ? victim_tag : op_way_tag;
  assign wb_poison = lookup_alloc ? victim_poison : way_poison[op.way];
  assign wb_record = lookup_alloc ? victim_record : (is_inval & way_record[op.way]);

  always_comb begin
    if (!wb_poison) begin
      wb_mask = '0;
    end else if ((lookup_alloc && victim_record) || (!lookup_alloc && way_record[op.way])) begin
      wb_mask = record.mask;
    end else begin
      wb_mask = '1;
    end
  end

  // Event, one per operation
  logic                 ue_event;
  logic                 poison_event;
  logic                 ce_event;
  logic [3:0]           evt_code;
  logic [LINE_BITS-1:0] evt_addr;
  logic [1:0]           evt_way;

  assign ue_event = is_lookup & ue_found;
  assign poison_event = is_poison_upd;
  assign ce_event = ce_found;

  always_comb begin
    if (ue_event) begin
      evt_code = EVT_TAG_UE;
      evt_addr = {{TAG_BITS{1'b0}}, set};
      evt_way = ue_way;
    end else if (poison_event) begin
      evt_code = EVT_DATA_POISON;
      evt_addr = op.line;
      evt_way = op.way;
    end else begin
      evt_code = EVT_TAG_CE;
      evt_addr = {way_tag[ce_way], set};
      evt_way = ce_way;
    end
  end

  // Verdict register: flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vd_valid_q <= 1'b0;
      vd_row_write_q <= 1'b0;
      vd_dirty_write_q <= 1'b0;
      vd_record_write_q <= 1'b0;
      vd_flag_write_q <= 1'b0;
      vd_qbucket_write_q <= 1'b0;
      vd_cmd_valid_q <= 1'b0;
      vd_rsp_valid_q <= 1'b0;
      vd_wb_valid_q <= 1'b0;
      vd_ovw_valid_q <= 1'b0;
      vd_trk_free_valid_q <= 1'b0;
      vd_evt_valid_q <= 1'b0;
      vd_stat_lookup_q <= 1'b0;
      vd_stat_hit_q <= 1'b0;
      vd_stat_miss_q <= 1'b0;
      vd_stat_uncached_q <= 1'b0;
      vd_op_done_q <= 1'b0;
    end else begin
      vd_valid_q <= t2_valid;
      vd_row_write_q <= t2_valid & row_write;
      vd_dirty_write_q <= t2_valid & dirty_write;
      vd_record_write_q <= t2_valid & record_write;
      vd_flag_write_q <= t2_valid & flag_write;
      vd_qbucket_write_q <= t2_valid & qbucket_write;
      vd_cmd_valid_q <= t2_valid & cmd_valid;
      vd_rsp_valid_q <= t2_valid & is_lookup & op.write;
      vd_wb_valid_q <= t2_valid & wb_valid;
      vd_ovw_valid_q <= t2_valid & (write_hit | lookup_alloc);
      vd_trk_free_valid_q <= t2_valid & is_poison_upd;
      vd_evt_valid_q <= t2_valid & (ue_event | poison_event | ce_event);
      vd_stat_lookup_q <= t2_valid & is_lookup;
      vd_stat_hit_q <= t2_valid & lookup_hit;
      vd_stat_miss_q <= t2_valid & lookup_alloc;
      vd_stat_uncached_q <= t2_valid & lookup_uncached;
      vd_op_done_q <= t2_valid & (is_flush | is_inval | is_qclear | is_inject);
    end
  end

  // Verdict register: flags that every reader takes only together with a
  // valid operation, so they need no reset.
  always_ff @(posedge clk) begin
    vd_miss_alloc_q <= t2_valid & lookup_alloc & ~op.write;
    vd_inject_q <= t2_valid & is_inject;
    vd_record_changed_q <= t2_valid & (record_write | flag_write);
  end

  // Verdict register: data, loaded only with an operation
  clock_gate u_gate (
    .clk         (clk),
    .enable      (t2_valid),
    .test_enable (test_mode),
    .gated_clk   (vd_clk)
  );

  always_ff @(posedge vd_clk) begin
    vd_set_q <= set;
    vd_word_q <= new_word;
    vd_ue_q <= new_ue;
    vd_ce_q <= row_write ? '0 : ce;
    vd_dirty_q <= new_dirty;
    vd_record_q <= new_record;
    vd_qbucket_q <= new_qbucket;
    vd_bank_q <= ^set;
    vd_way_q <= lookup_alloc ? victim : op.way;

    vd_cmd_pch_q <= ^set;
    vd_cmd_op_q <= cmd_op;
    vd_cmd_addr_q <= firmware_evict ? {op_way_tag, set} : op.line;
    vd_cmd_way_q <= cmd_way;
    vd_cmd_evict_q <= (lookup_alloc & victim_dirty) | firmware_evict;
    vd_cmd_poison_q <= is_lookup & op.write & write_poison;
    vd_cmd_mask_q <= (is_lookup & op.write) ? op.mask : '0;
    vd_cmd_cpl_q <= is_lookup & ~op.write;
    vd_trk_port_q <= op.port;
    vd_trk_id_q <= op.id;
    vd_trk_kind_q <= lookup_hit ? CK_RD : (lookup_alloc ? CK_MISS : CK_UNC);
    vd_trk_poison_q <= known_poison;
    vd_trk_mask_q <= known_mask;
    vd_rsp_hit_q <= any_hit;
    vd_wb_addr_q <= {wb_tag, set};
    vd_wb_poison_q <= wb_poison;
    vd_wb_mask_q <= wb_mask;
    vd_wb_record_q <= wb_poison & wb_record & (lookup_alloc | is_inval);
    vd_trk_free_idx_q <= op.trk_idx;
    vd_evt_code_q <= evt_code;
    vd_evt_addr_q <= evt_addr;
    vd_evt_way_q <= evt_way;
  end

  assign vd_state.valid = vd_valid_q;
  assign vd_state.set = vd_set_q;
  assign vd_state.mark = vd_ovw_valid_q;
  assign vd_state.mark_way = vd_cmd_way_q;
  assign vd_state.word = vd_word_q;
  assign vd_state.ue = vd_ue_q;
  assign vd_state.ce = vd_ce_q;
  assign vd_state.dirty = vd_dirty_q;
  assign vd_state.record = vd_record_q;
  assign vd_state.qbucket = vd_qbucket_q;

  // Round-robin pointer
  always_ff @(posedge clk) begin
    if (!rst_n || init_clear) begin
      round_robin_q <= '0;
    end else if (t2_valid && lookup_alloc && use_round_robin) begin
      round_robin_q <= victim + 2'd1;
    end
  end

endmodule
