// Unit bench of tag_core with a small stand-in for the periphery and an
// in-order reference model that checks every verdict

`timescale 1ns / 1ps

module tb_tag_core;

  import tag_pkg::*;

  // Clock, reset and cycle count
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Design under test
  logic                    rq_valid = 1'b0;
  logic [LINE_BITS-1:0]    rq_addr = '0;
  logic                    rq_write = 1'b0;
  logic [ID_BITS-1:0]      rq_id = '0;
  logic                    rq_port = 1'b0;
  logic                    rq_poison = 1'b0;
  logic [MASK_BITS-1:0]    rq_mask = '0;
  logic                    sp_valid = 1'b0;
  logic [2:0]              sp_kind = '0;
  logic [SET_BITS-1:0]     sp_set = '0;
  logic [1:0]              sp_way = '0;
  logic [TAG_BITS-1:0]     sp_tag = '0;
  logic [1:0]              sp_cpl_kind = '0;
  logic [MASK_BITS-1:0]    sp_mask = '0;
  logic                    sp_overwritten = 1'b0;
  logic [TRACKER_BITS-1:0] sp_trk_idx = '0;
  logic [31:0]             sp_flip = '0;
  logic                    sp_ready;
  logic                    issue_allow = 1'b1;
  logic [NUM_WAYS-1:0]     q_busy_ways;
  logic [SET_BITS-1:0]     q_set;
  logic                    rec_clear_valid = 1'b0;
  logic [BUCKET_BITS-1:0]  rec_clear_bucket = '0;
  logic                    init_start = 1'b0;
  logic [3:0]              bist_fail;
  logic                    mb_free;
  logic [3:0]              pipe_count;
  logic                    init_busy;
  logic                    core_idle;
  logic                    dirty_any;
  logic                    vd_valid;
  logic                    vd_cmd_valid;
  logic                    vd_cmd_pch;
  logic [2:0]              vd_cmd_op;
  logic [LINE_BITS-1:0]    vd_cmd_addr;
  logic [1:0]              vd_cmd_way;
  logic                    vd_cmd_evict;
  logic                    vd_cmd_poison;
  logic [MASK_BITS-1:0]    vd_cmd_mask;
  logic                    vd_cmd_cpl;
  logic                    vd_trk_port;
  logic [ID_BITS-1:0]      vd_trk_id;
  logic [SET_BITS-1:0]     vd_trk_set;
  logic [1:0]              vd_trk_way;
  logic [TAG_BITS-1:0]     vd_trk_tag;
  logic [1:0]              vd_trk_kind;
  logic                    vd_trk_poison;
  logic [MASK_BITS-1:0]    vd_trk_mask;
  logic                    vd_rsp_valid;
  logic                    vd_rsp_port;
  logic [ID_BITS-1:0]      vd_rsp_id;
  logic                    vd_rsp_hit;
  logic                    vd_wb_valid;
  logic [LINE_BITS-1:0]    vd_wb_addr;
  logic                    vd_wb_poison;
  logic [MASK_BITS-1:0]    vd_wb_mask;
  logic                    vd_wb_record;
  logic [BUCKET_BITS-1:0]  vd_wb_bucket;
  logic                    vd_ovw_valid;
  logic [SET_BITS-1:0]     vd_ovw_set;
  logic [1:0]              vd_ovw_way;
  logic                    vd_trk_free_valid;
  logic [TRACKER_BITS-1:0] vd_trk_free_idx;
  logic                    vd_evt_valid;
  logic [3:0]              vd_evt_code;
  logic [LINE_BITS-1:0]    vd_evt_addr;
  logic [1:0]              vd_evt_way;
  logic                    vd_stat_lookup;
  logic                    vd_stat_hit;
  logic                    vd_stat_miss;
  logic                    vd_stat_uncached;
  logic                    vd_op_done;

  tag_core dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .rq_valid          (rq_valid),
    .rq_addr           (rq_addr),
    .rq_write          (rq_write),
    .rq_id             (rq_id),
    .rq_port           (rq_port),
    .rq_poison         (rq_poison),
    .rq_mask           (rq_mask),
    .sp_valid          (sp_valid),
    .sp_kind           (sp_kind),
    .sp_set            (sp_set),
    .sp_way            (sp_way),
    .sp_tag            (sp_tag),
    .sp_cpl_kind       (sp_cpl_kind),
    .sp_mask           (sp_mask),
    .sp_overwritten    (sp_overwritten),
    .sp_trk_idx        (sp_trk_idx),
    .sp_flip           (sp_flip),
    .sp_ready          (sp_ready),
    .issue_allow       (issue_allow),
    .special_allow     (issue_allow),
    .q_busy_ways       (q_busy_ways),
    .q_set             (q_set),
    .rec_clear_valid   (rec_clear_valid),
    .rec_clear_bucket  (rec_clear_bucket),
    .init_start        (init_start),
    .bist_active       (1'b0),
    .bist_valid        (1'b0),
    .bist_write        (1'b0),
    .bist_addr         (8'd0),
    .bist_ones         (1'b0),
    .bist_inject       (4'd0),
    .bist_fail         (bist_fail),
    .mb_free           (mb_free),
    .pipe_count        (pipe_count),
    .init_busy         (init_busy),
    .core_idle         (core_idle),
    .dirty_any         (dirty_any),
    .vd_valid          (vd_valid),
    .vd_cmd_valid      (vd_cmd_valid),
    .vd_cmd_pch        (vd_cmd_pch),
    .vd_cmd_op         (vd_cmd_op),
    .vd_cmd_addr       (vd_cmd_addr),
    .vd_cmd_way        (vd_cmd_way),
    .vd_cmd_evict      (vd_cmd_evict),
    .vd_cmd_poison     (vd_cmd_poison),
    .vd_cmd_mask       (vd_cmd_mask),
    .vd_cmd_cpl        (vd_cmd_cpl),
    .vd_trk_port       (vd_trk_port),
    .vd_trk_id         (vd_trk_id),
    .vd_trk_set        (vd_trk_set),
    .vd_trk_way        (vd_trk_way),
    .vd_trk_tag        (vd_trk_tag),
    .vd_trk_kind       (vd_trk_kind),
    .vd_trk_poison     (vd_trk_poison),
    .vd_trk_mask       (vd_trk_mask),
    .vd_rsp_valid      (vd_rsp_valid),
    .vd_rsp_port       (vd_rsp_port),
    .vd_rsp_id         (vd_rsp_id),
    .vd_rsp_hit        (vd_rsp_hit),
    .vd_wb_valid       (vd_wb_valid),
    .vd_wb_addr        (vd_wb_addr),
    .vd_wb_poison      (vd_wb_poison),
    .vd_wb_mask        (vd_wb_mask),
    .vd_wb_record      (vd_wb_record),
    .vd_wb_bucket      (vd_wb_bucket),
    .vd_ovw_valid      (vd_ovw_valid),
    .vd_ovw_set        (vd_ovw_set),
    .vd_ovw_way        (vd_ovw_way),
    .vd_trk_free_valid (vd_trk_free_valid),
    .vd_trk_free_idx   (vd_trk_free_idx),
    .vd_evt_valid      (vd_evt_valid),
    .vd_evt_code       (vd_evt_code),
    .vd_evt_addr       (vd_evt_addr),
    .vd_evt_way        (vd_evt_way),
    .vd_stat_lookup    (vd_stat_lookup),
    .vd_stat_hit       (vd_stat_hit),
    .vd_stat_miss      (vd_stat_miss),
    .vd_stat_uncached  (vd_stat_uncached),
    .vd_op_done        (vd_op_done)
  );

  // Run control
  string test_name;
  int    seed;
  int    errors = 0;
  int    verdicts = 0;
  int    skew_round_robin = 0;
  int    counted_hits = 0;
  int    counted_misses = 0;
  int    counted_uncached = 0;
  int    counted_ce = 0;
  int    counted_ue = 0;
  int    counted_poison_updates = 0;
  int    counted_writebacks = 0;
  int    counted_pins = 0;
  int    counted_clears = 0;
  int    counted_forwards = 0;
  int    counted_late_marks = 0;
  int    peak_entries = 0;
  int    shortest_latency = 1000;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // SEC-DED code of a way, written from the code's rule (three rotation
  // classes of weight-3 columns), apart from the design's table
  function automatic logic [7:0] code_column(int j);
    logic [7:0] bases [3];
    logic [7:0] base;
    bases[0] = 8'b00000111;
    bases[1] = 8'b00001011;
    bases[2] = 8'b00010101;
    base = bases[j / 8];
    return 8'((base << (j % 8)) | (base >> (8 - (j % 8))));
  endfunction

  function automatic logic [7:0] code_check(logic [23:0] data);
    logic [7:0] check;
    check = '0;
    for (int j = 0; j < 24; j++) begin
      if (data[j]) begin
        check = check ^ code_column(j);
      end
    end
    return check;
  endfunction

  function automatic logic [31:0] code_word(logic [23:0] data);
    return {code_check(data), data};
  endfunction

  task automatic code_decode(input logic [31:0] word, output logic [23:0] data,
                             output logic ce, output logic ue);
    logic [7:0] syndrome;
    syndrome = code_check(word[23:0]) ^ word[31:24];
    data = word[23:0];
    ce = 1'b0;
    ue = 1'b0;
    if (syndrome != 8'd0) begin
      ue = 1'b1;
      for (int j = 0; j < 24; j++) begin
        if (syndrome == code_column(j)) begin
          data[j] = ~data[j];
          ce = 1'b1;
          ue = 1'b0;
        end
      end
      for (int r = 0; r < 8; r++) begin
        if (syndrome == 8'(1 << r)) begin
          ce = 1'b1;
          ue = 1'b0;
        end
      end
    end
  endtask

  // Reference state, as left by every verdict so far in pipeline order
  logic [31:0]          m_word [NUM_SETS][NUM_WAYS];
  logic                 m_dirty [NUM_SETS][NUM_WAYS];
  logic                 m_occupied [128];
  logic                 m_pinned [128];
  logic [23:0]          m_key [128];
  logic [7:0]           m_mask [128];
  logic                 m_overflow [128];
  logic                 m_slot_valid [128][2];
  logic [1:0]           m_slot_set [128][2];
  logic [1:0]           m_round_robin;
  int                   m_last_edge [NUM_SETS];

  task automatic model_reset();
    for (int s = 0; s < NUM_SETS; s++) begin
      for (int w = 0; w < NUM_WAYS; w++) begin
        m_word[s][w] = '0;
        m_dirty[s][w] = 1'b0;
      end
      m_last_edge[s] = -100;
    end
    for (int b = 0; b < 128; b++) begin
      m_occupied[b] = 1'b0;
      m_pinned[b] = 1'b0;
      m_key[b] = '0;
      m_mask[b] = '0;
      m_overflow[b] = 1'b0;
      m_slot_valid[b][0] = 1'b0;
      m_slot_valid[b][1] = 1'b0;
      m_slot_set[b][0] = '0;
      m_slot_set[b][1] = '0;
    end
    m_round_robin = 2'(skew_round_robin);
  endtask

  // Requests, indexed by sequence number
  localparam int MAX_REQUESTS = 4096;
  logic [LINE_BITS-1:0] r_line [MAX_REQUESTS];
  logic                 r_write [MAX_REQUESTS];
  logic                 r_poison [MAX_REQUESTS];
  logic [7:0]           r_mask [MAX_REQUESTS];
  logic                 r_port [MAX_REQUESTS];
  int                   r_insert [MAX_REQUESTS];
  int                   r_issue [MAX_REQUESTS];
  int                   r_previous [MAX_REQUESTS];
  logic                 r_known_valid [MAX_REQUESTS];
  logic                 r_known_poison [MAX_REQUESTS];
  logic [7:0]           r_known_mask [MAX_REQUESTS];
  int                   request_count = 0;
  int                   id_owner [256];
  int                   last_of_line [int];
  int                   credits = MB_DEPTH;

  // Stand-in tracker: 64 entries, index = cmd_tag
  logic                 t_valid [64];
  logic [1:0]           t_kind [64];
  logic [SET_BITS-1:0]  t_set [64];
  logic [1:0]           t_way [64];
  logic [TAG_BITS-1:0]  t_tag [64];
  logic                 t_overwritten [64];
  logic                 m_overwritten [64];
  logic                 t_waiting [64];
  int                   t_due [64];
  int                   t_alloc_edge [64];
  int                   t_free_edge [64];
  int                   fill_delay_min = 20;
  int                   fill_delay_span = 40;
  int                   poison_percent = 0;

  // Pending writeback reports and special operations
  int                   wb_due [$];
  logic [6:0]           wb_bucket [$];
  logic                 wb_record [$];
  int                   clear_edge [$];
  logic [6:0]           clear_bucket_list [$];

  typedef struct {
    logic [2:0]  kind;
    logic [8:0]  set;
    logic [1:0]  way;
    logic [21:0] tag;
    logic [1:0]  cpl_kind;
    logic [7:0]  mask;
    logic [5:0]  trk_idx;
    logic [31:0] flip;
  } special_t;

  special_t             sp_queue [$];
  special_t             sp_issued [$];
  logic                 sp_issued_overwritten [$];

  // Busy ways answer, as the periphery's tracker gives it
  always_comb begin
    q_busy_ways = '0;
    for (int i = 0; i < 64; i++) begin
      if (t_valid[i] && (t_kind[i] == CK_MISS) && (t_set[i] == q_set)) begin
        q_busy_ways[t_way[i]] = 1'b1;
      end
    end
  end

  // Sending requests
  task automatic send_request(input logic [LINE_BITS-1:0] line, input logic write,
                              input logic poison, input logic [7:0] mask);
    int     n;
    int     id;
    while (credits == 0) begin
      @(negedge clk);
    end
    n = request_count;
    request_count++;
    id = n % 256;
    if (id_owner[id] >= 0) begin
      fail($sformatf("request id %0d reused while request %0d is outstanding", id, id_owner[id]));
    end
    id_owner[id] = n;
    r_line[n] = line;
    r_write[n] = write;
    r_poison[n] = write & poison;
    r_mask[n] = (write & poison) ? mask : 8'd0;
    r_port[n] = 1'($urandom_range(0, 1));
    r_insert[n] = cycle + 1;
    r_issue[n] = -1;
    r_previous[n] = last_of_line.exists(int'(line)) ? last_of_line[int'(line)] : -1;
    last_of_line[int'(line)] = n;
    rq_valid = 1'b1;
    rq_addr = line;
    rq_write = write;
    rq_id = 8'(id);
    rq_port = r_port[n];
    rq_poison = poison;
    rq_mask = mask;
    credits--;
    @(negedge clk);
    rq_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
    end
  endtask

  task automatic queue_special(input special_t op);
    sp_queue.push_back(op);
  endtask

  function automatic logic [LINE_BITS-1:0] line_of(int tag, int set);
    return {22'(tag), 9'(set)};
  endfunction

  // Reference verdict and check, one operation
  logic [1:0] expect_way_last;
  logic [2:0] expect_op_last;
  int         last_mark_edge = -100;
  int         last_special_edge = -100;
  int         update_mark_distance;
  int         lookup_special_distance;

  task automatic check_verdict(input int edge_number);
    bit         is_lookup;
    int         n;
    special_t   op;
    logic       issued_overwritten;
    logic [LINE_BITS-1:0] line;
    logic [8:0] set;
    logic [6:0] bucket;
    logic [1:0] set_high;
    logic [21:0] tag;
    logic [23:0] key;
    logic       write;
    logic       write_poison;
    logic [7:0] write_mask;
    logic       known_valid;
    logic       known_poison;
    logic [7:0] known_mask;
    logic [23:0] data [NUM_WAYS];
    logic       ce [NUM_WAYS];
    logic       ue [NUM_WAYS];
    logic       way_valid [NUM_WAYS];
    logic       hit [NUM_WAYS];
    logic       busy [NUM_WAYS];
    logic       way_record [NUM_WAYS];
    logic       any_hit;
    logic       any_ce;
    logic       any_ue;
    int         hit_way;
    int         ce_way;
    int         ue_way;
    logic       line_record;
    logic       quarantined;
    logic       hit_poison;
    logic       base_poison;
    logic [7:0] base_mask;
    logic       exp_known_poison;
    logic [7:0] exp_known_mask;
    int         victim;
    logic       use_rr;
    logic       can_allocate;
    logic       victim_dirty;
    logic       victim_poison;
    logic       victim_record;
    logic       lk_hit;
    logic       lk_alloc;
    logic       lk_unc;
    logic       e_cmd_valid;
    logic [2:0] e_cmd_op;
    logic [1:0] e_cmd_way;
    logic [30:0] e_cmd_addr;
    logic       e_cmd_evict;
    logic       e_cmd_cpl;
    logic       e_wb_valid;
    logic [30:0] e_wb_addr;
    logic       e_wb_poison;
    logic [7:0] e_wb_mask;
    logic       e_wb_record;
    logic       e_evt_valid;
    logic [3:0] e_evt_code;
    logic [30:0] e_evt_addr;
    logic [1:0] e_evt_way;
    logic       e_ovw;
    logic [1:0] e_trk_kind;
    logic       poison_applies;
    logic       row_changed;
    logic       scrubber;
    logic [21:0] ce_tag;

    // Writeback reports that take effect before this verdict
    while ((clear_edge.size() > 0) && (clear_edge[0] <= edge_number)) begin
      logic [6:0] cleared;
      cleared = clear_bucket_list.pop_front();
      void'(clear_edge.pop_front());
      if (m_pinned[cleared]) begin
        counted_clears++;
        m_occupied[cleared] = 1'b0;
        m_pinned[cleared] = 1'b0;
      end
    end

    is_lookup = vd_stat_lookup;
    write = 1'b0;
    write_poison = 1'b0;
    write_mask = '0;
    known_valid = 1'b0;
    known_poison = 1'b0;
    known_mask = '0;
    n = -1;
    if (is_lookup) begin
      int id;
      id = vd_cmd_cpl ? int'(vd_trk_id) : int'(vd_rsp_id);
      n = id_owner[id];
      if (n < 0) begin
        fail($sformatf("verdict for unknown id %0d", id));
        return;
      end
      line = r_line[n];
      write = r_write[n];
      write_poison = r_poison[n];
      write_mask = r_mask[n];
      r_issue[n] = edge_number - 4;
      if (edge_number - r_insert[n] < 5) begin
        fail($sformatf("verdict %0d edges after insertion, fewer than 5", edge_number - r_insert[n]));
      end
      if (edge_number - r_insert[n] < shortest_latency) begin
        shortest_latency = edge_number - r_insert[n];
      end
      // Merge-buffer poison: the line's previous request, if still waiting
      if ((r_previous[n] >= 0) && (r_issue[r_previous[n]] >= r_insert[n])) begin
        int p;
        p = r_previous[n];
        if (r_write[p]) begin
          known_valid = 1'b1;
          known_poison = r_poison[p];
          known_mask = r_mask[p];
        end else begin
          known_valid = r_known_valid[p];
          known_poison = r_known_poison[p];
          known_mask = r_known_mask[p];
        end
      end
      r_known_valid[n] = known_valid;
      r_known_poison[n] = known_poison;
      r_known_mask[n] = known_mask;
      if (write) begin
        id_owner[id] = -1;
      end
    end else begin
      if (sp_issued.size() == 0) begin
        fail("verdict of a special operation that was never issued");
        return;
      end
      op = sp_issued.pop_front();
      issued_overwritten = sp_issued_overwritten.pop_front();
      line = {op.tag, op.set};
    end

    set = line[8:0];
    bucket = set[6:0];
    set_high = set[8:7];
    tag = line[30:9];
    key = line[30:7];

    if (is_lookup) begin
      lookup_special_distance = edge_number - last_special_edge;
    end else begin
      last_special_edge = edge_number;
    end

    // Row as stored, decoded
    any_ce = 1'b0;
    any_ue = 1'b0;
    ce_way = -1;
    ue_way = -1;
    scrubber = is_lookup || (op.kind == SP_FLUSH_WAY) || (op.kind == SP_INVAL_WAY) ||
               (op.kind == SP_INJECT);
    for (int w = 0; w < NUM_WAYS; w++) begin
      code_decode(m_word[set][w], data[w], ce[w], ue[w]);
      if (!is_lookup && (op.kind == SP_INJECT) && (op.way == 2'(w))) begin
        ce[w] = 1'b0;
        ue[w] = 1'b1;
      end
      if (!scrubber) begin
        ce[w] = 1'b0;
      end
      way_valid[w] = data[w][22] & ~ue[w];
      hit[w] = way_valid[w] & (data[w][21:0] == tag);
      way_record[w] = m_occupied[bucket] & (m_key[bucket] == {data[w][21:0], set_high});
      busy[w] = 1'b0;
      if (ce[w] && (ce_way < 0)) begin
        ce_way = w;
      end
      if (ue[w] && (ue_way < 0)) begin
        ue_way = w;
      end
      any_ce = any_ce | ce[w];
      any_ue = any_ue | ue[w];
    end
    for (int i = 0; i < 64; i++) begin
      if ((t_alloc_edge[i] >= 0) && (t_kind[i] == CK_MISS) && (t_set[i] == set) &&
          (t_alloc_edge[i] < edge_number) &&
          ((t_free_edge[i] < 0) || (t_free_edge[i] > edge_number - 1))) begin
        busy[t_way[i]] = 1'b1;
      end
    end
    ce_tag = (ce_way >= 0) ? data[ce_way][21:0] : '0;
    if (edge_number - m_last_edge[set] <= 4) begin
      counted_forwards++;
    end
    m_last_edge[set] = edge_number;
    any_hit = 1'b0;
    hit_way = 0;
    hit_poison = 1'b0;
    for (int w = NUM_WAYS - 1; w >= 0; w--) begin
      if (hit[w]) begin
        any_hit = 1'b1;
        hit_way = w;
      end
    end
    if (any_hit) begin
      hit_poison = data[hit_way][23];
    end
    line_record = m_occupied[bucket] & (m_key[bucket] == key);
    quarantined = m_overflow[bucket] |
                  (m_slot_valid[bucket][0] & (m_slot_set[bucket][0] == set_high)) |
                  (m_slot_valid[bucket][1] & (m_slot_set[bucket][1] == set_high));

    // Known poison
    if (any_hit) begin
      base_poison = hit_poison;
      base_mask = !hit_poison ? 8'h00 : (line_record ? m_mask[bucket] : 8'hFF);
    end else begin
      base_poison = line_record;
      base_mask = line_record ? m_mask[bucket] : 8'h00;
    end
    exp_known_poison = known_valid ? known_poison : base_poison;
    exp_known_mask = known_valid ? known_mask : base_mask;
    if (any_ue && !any_hit) begin
      exp_known_poison = 1'b1;
      exp_known_mask = 8'hFF;
    end

    // Victim
    victim = -1;
    for (int w = NUM_WAYS - 1; w >= 0; w--) begin
      if (!way_valid[w] && !ue[w] && !busy[w]) begin
        victim = w;
      end
    end
    use_rr = (victim < 0);
    can_allocate = 1'b1;
    if (use_rr) begin
      can_allocate = 1'b0;
      for (int k = NUM_WAYS - 1; k >= 0; k--) begin
        int w;
        w = (int'(m_round_robin) + k) % NUM_WAYS;
        if (way_valid[w] && !busy[w]) begin
          victim = w;
          can_allocate = 1'b1;
        end
      end
    end
    if (victim < 0) begin
      victim = 0;
    end
    victim_dirty = use_rr & can_allocate & m_dirty[set][victim];
    victim_poison = use_rr & can_allocate & data[victim][23];
    victim_record = use_rr & can_allocate & way_record[victim];

    lk_hit = is_lookup & any_hit;
    lk_alloc = is_lookup & !any_hit & !quarantined & !any_ue & can_allocate;
    lk_unc = is_lookup & !any_hit & !lk_alloc;

    // Expected outputs
    e_cmd_valid = 1'b0;
    e_cmd_op = OP_EVICT;
    e_cmd_way = '0;
    e_cmd_addr = line;
    e_cmd_evict = 1'b0;
    e_cmd_cpl = 1'b0;
    e_wb_valid = 1'b0;
    e_wb_addr = '0;
    e_wb_poison = 1'b0;
    e_wb_mask = '0;
    e_wb_record = 1'b0;
    e_ovw = 1'b0;
    e_trk_kind = CK_UNC;
    poison_applies = 1'b0;
    row_changed = any_ce;

    if (is_lookup) begin
      e_cmd_valid = 1'b1;
      e_cmd_cpl = !write;
      if (lk_hit) begin
        e_cmd_op = write ? OP_WR : OP_RD;
        e_cmd_way = 2'(hit_way);
        e_trk_kind = CK_RD;
        counted_hits++;
      end else if (lk_alloc) begin
        e_cmd_op = write ? OP_WR : OP_MISS;
        e_cmd_way = 2'(victim);
        e_cmd_evict = victim_dirty;
        e_trk_kind = CK_MISS;
        counted_misses++;
      end else begin
        e_cmd_op = write ? OP_UNC_WR : OP_UNC_RD;
        counted_uncached++;
      end
      if (lk_hit && write) begin
        e_ovw = 1'b1;
        if (data[hit_way][23] != write_poison) begin
          row_changed = 1'b1;
        end
        data[hit_way][23] = write_poison;
        m_dirty[set][hit_way] = 1'b1;
      end
      if (lk_alloc) begin
        e_ovw = 1'b1;
        row_changed = 1'b1;
        if (victim_dirty) begin
          e_wb_valid = 1'b1;
          e_wb_addr = {data[victim][21:0], set};
          e_wb_poison = victim_poison;
          e_wb_mask = !victim_poison ? 8'h00 : (victim_record ? m_mask[bucket] : 8'hFF);
          e_wb_record = victim_record;
        end
        data[victim] = {write ? write_poison : line_record, 1'b1, tag};
        ue[victim] = 1'b0;
        m_dirty[set][victim] = write;
        if (use_rr) begin
          m_round_robin = 2'(victim + 1);
        end
      end

      // Record
      if (write && (lk_hit || lk_alloc) && line_record) begin
        if (write_poison) begin
          m_mask[bucket] = write_mask;
          m_pinned[bucket] = 1'b0;
        end else begin
          m_occupied[bucket] = 1'b0;
          m_pinned[bucket] = 1'b0;
        end
      end else if (lk_alloc && line_record) begin
        m_pinned[bucket] = 1'b0;
      end else if (lk_unc && write && line_record) begin
        m_occupied[bucket] = 1'b0;
        m_pinned[bucket] = 1'b0;
      end else if (lk_alloc && victim_record && victim_dirty) begin
        counted_pins++;
        m_pinned[bucket] = 1'b1;
      end else if (write && write_poison && (lk_hit || lk_alloc) &&
                   (!m_occupied[bucket] || (lk_alloc && victim_record))) begin
        m_occupied[bucket] = 1'b1;
        m_pinned[bucket] = 1'b0;
        m_key[bucket] = key;
        m_mask[bucket] = write_mask;
      end else if (lk_alloc && victim_record) begin
        m_occupied[bucket] = 1'b0;
        m_pinned[bucket] = 1'b0;
      end
    end else begin
      case (op.kind)
        SP_POISON_UPD: begin
          counted_poison_updates++;
          update_mark_distance = edge_number - last_mark_edge;
          if (m_overwritten[op.trk_idx] && !issued_overwritten) begin
            counted_late_marks++;
          end
          poison_applies = (op.cpl_kind != CK_UNC) && !m_overwritten[op.trk_idx] && hit[op.way];
          if (poison_applies) begin
            if (!data[op.way][23]) begin
              row_changed = 1'b1;
            end
            data[op.way][23] = 1'b1;
            if (line_record) begin
              m_mask[bucket] = op.mask;
            end else if (!m_occupied[bucket]) begin
              m_occupied[bucket] = 1'b1;
              m_pinned[bucket] = 1'b0;
              m_key[bucket] = key;
              m_mask[bucket] = op.mask;
            end
          end
        end
        SP_FLUSH_WAY, SP_INVAL_WAY: begin
          if (way_valid[op.way] && m_dirty[set][op.way]) begin
            e_cmd_valid = 1'b1;
            e_cmd_op = OP_EVICT;
            e_cmd_way = op.way;
            e_cmd_addr = {data[op.way][21:0], set};
            e_cmd_evict = 1'b1;
            e_wb_valid = 1'b1;
            e_wb_addr = {data[op.way][21:0], set};
            e_wb_poison = data[op.way][23];
            e_wb_mask = !data[op.way][23] ? 8'h00 : (way_record[op.way] ? m_mask[bucket] : 8'hFF);
            e_wb_record = (op.kind == SP_INVAL_WAY) && way_record[op.way] && data[op.way][23];
          end
          if ((op.kind == SP_INVAL_WAY) && way_valid[op.way] && way_record[op.way]) begin
            m_occupied[bucket] = m_dirty[set][op.way];
            m_pinned[bucket] = m_dirty[set][op.way];
          end
          // A dirty way whose tag is uncorrectable stays as it is
          if ((op.kind == SP_INVAL_WAY) && !(ue[op.way] && m_dirty[set][op.way])) begin
            data[op.way] = '0;
            ue[op.way] = 1'b0;
            m_dirty[set][op.way] = 1'b0;
          end
          if (op.kind == SP_INVAL_WAY) begin
            row_changed = 1'b1;
          end
          if (way_valid[op.way]) begin
            m_dirty[set][op.way] = 1'b0;
          end
        end
        SP_QCLEAR: begin
          m_overflow[bucket] = 1'b0;
          m_slot_valid[bucket][0] = 1'b0;
          m_slot_valid[bucket][1] = 1'b0;
        end
        SP_INJECT: begin
          row_changed = 1'b1;
        end
        default: begin
          fail($sformatf("unknown special kind %0d", op.kind));
        end
      endcase
    end

    // Quarantine
    if ((is_lookup && any_ue) || (!is_lookup && (op.kind == SP_POISON_UPD))) begin
      if (!quarantined) begin
        if (!m_slot_valid[bucket][0]) begin
          m_slot_valid[bucket][0] = 1'b1;
          m_slot_set[bucket][0] = set_high;
        end else if (!m_slot_valid[bucket][1]) begin
          m_slot_valid[bucket][1] = 1'b1;
          m_slot_set[bucket][1] = set_high;
        end else begin
          m_overflow[bucket] = 1'b1;
        end
      end
    end

    // Event
    e_evt_valid = 1'b1;
    if (is_lookup && any_ue) begin
      e_evt_code = EVT_TAG_UE;
      e_evt_addr = {22'd0, set};
      e_evt_way = 2'(ue_way);
      counted_ue++;
    end else if (!is_lookup && (op.kind == SP_POISON_UPD)) begin
      e_evt_code = EVT_DATA_POISON;
      e_evt_addr = line;
      e_evt_way = op.way;
    end else if (any_ce) begin
      e_evt_code = EVT_TAG_CE;
      e_evt_addr = {ce_tag, set};
      e_evt_way = 2'(ce_way);
      counted_ce++;
    end else begin
      e_evt_valid = 1'b0;
      e_evt_code = '0;
      e_evt_addr = '0;
      e_evt_way = '0;
    end

    // New row
    if (row_changed) begin
      for (int w = 0; w < NUM_WAYS; w++) begin
        m_word[set][w] = ue[w] ? m_word[set][w] : code_word(data[w]);
      end
      // INJECT marked its way as UE above, so the raw word stays
      if (!is_lookup && (op.kind == SP_INJECT)) begin
        m_word[set][op.way] = m_word[set][op.way] ^ op.flip;
      end
    end

    // Overwrite marks reach every entry allocated before this verdict
    if (e_ovw) begin
      last_mark_edge = edge_number;
      for (int i = 0; i < 64; i++) begin
        if (t_valid[i] && (t_set[i] == set) && (t_way[i] == e_cmd_way)) begin
          m_overwritten[i] = 1'b1;
        end
      end
    end

    // Compare
    if (vd_cmd_valid !== e_cmd_valid) begin
      fail($sformatf("cmd_valid %0b, expected %0b (line %h)", vd_cmd_valid, e_cmd_valid, line));
    end else if (e_cmd_valid) begin
      if (vd_cmd_op !== e_cmd_op) begin
        fail($sformatf("cmd_op %0d, expected %0d (line %h)", vd_cmd_op, e_cmd_op, line));
      end
      if (vd_cmd_way !== e_cmd_way) begin
        fail($sformatf("cmd_way %0d, expected %0d (line %h, op %0d)", vd_cmd_way, e_cmd_way, line, e_cmd_op));
      end
      if (vd_cmd_addr !== e_cmd_addr) begin
        fail($sformatf("cmd_addr %h, expected %h", vd_cmd_addr, e_cmd_addr));
      end
      if (vd_cmd_evict !== e_cmd_evict) begin
        fail($sformatf("cmd_evict %0b, expected %0b (line %h)", vd_cmd_evict, e_cmd_evict, line));
      end
      if (vd_cmd_cpl !== e_cmd_cpl) begin
        fail($sformatf("cmd_cpl %0b, expected %0b", vd_cmd_cpl, e_cmd_cpl));
      end
      if (vd_cmd_pch !== ^set) begin
        fail("cmd_pch is not the set parity");
      end
      if (is_lookup && write && ((vd_cmd_poison !== write_poison) || (vd_cmd_mask !== write_mask))) begin
        fail($sformatf("cmd poison %0b/%h, expected %0b/%h", vd_cmd_poison, vd_cmd_mask, write_poison, write_mask));
      end
      if (e_cmd_cpl) begin
        if (vd_trk_kind !== e_trk_kind) begin
          fail($sformatf("trk_kind %0d, expected %0d", vd_trk_kind, e_trk_kind));
        end
        if ((vd_trk_poison !== exp_known_poison) || (vd_trk_mask !== exp_known_mask)) begin
          fail($sformatf("known poison %0b/%h, expected %0b/%h (line %h)", vd_trk_poison, vd_trk_mask,
                         exp_known_poison, exp_known_mask, line));
        end
        if ((vd_trk_set !== set) || (vd_trk_tag !== tag) || (vd_trk_port !== r_port[n])) begin
          fail("tracker fields differ from the request");
        end
      end
    end
    if (vd_rsp_valid !== (is_lookup & write)) begin
      fail("rsp_valid wrong");
    end else if (vd_rsp_valid && ((vd_rsp_hit !== any_hit) || (vd_rsp_port !== r_port[n]))) begin
      fail($sformatf("rsp_hit %0b, expected %0b", vd_rsp_hit, any_hit));
    end
    if (vd_wb_valid !== e_wb_valid) begin
      fail($sformatf("wb_valid %0b, expected %0b (line %h)", vd_wb_valid, e_wb_valid, line));
    end else if (e_wb_valid) begin
      counted_writebacks++;
      if ((vd_wb_addr !== e_wb_addr) || (vd_wb_poison !== e_wb_poison) || (vd_wb_mask !== e_wb_mask)) begin
        fail($sformatf("writeback %h %0b %h, expected %h %0b %h", vd_wb_addr, vd_wb_poison, vd_wb_mask,
                       e_wb_addr, e_wb_poison, e_wb_mask));
      end
      if (vd_wb_record !== e_wb_record) begin
        fail($sformatf("wb_record %0b, expected %0b", vd_wb_record, e_wb_record));
      end
      if (vd_wb_bucket !== bucket) begin
        fail("wb_bucket wrong");
      end
    end
    if (vd_ovw_valid !== e_ovw) begin
      fail($sformatf("ovw_valid %0b, expected %0b", vd_ovw_valid, e_ovw));
    end else if (e_ovw && ((vd_ovw_set !== set) || (vd_ovw_way !== e_cmd_way))) begin
      fail("overwrite mark names the wrong way");
    end
    if (vd_evt_valid !== e_evt_valid) begin
      fail($sformatf("evt_valid %0b, expected %0b (line %h)", vd_evt_valid, e_evt_valid, line));
    end else if (e_evt_valid && ((vd_evt_code !== e_evt_code) || (vd_evt_addr !== e_evt_addr) ||
                                 (vd_evt_way !== e_evt_way))) begin
      fail($sformatf("event %0d %h %0d, expected %0d %h %0d", vd_evt_code, vd_evt_addr, vd_evt_way,
                     e_evt_code, e_evt_addr, e_evt_way));
    end
    if ((vd_stat_hit !== lk_hit) || (vd_stat_miss !== lk_alloc) || (vd_stat_uncached !== lk_unc)) begin
      fail("stat pulses wrong");
    end
    if (vd_trk_free_valid !== (!is_lookup && (op.kind == SP_POISON_UPD))) begin
      fail("trk_free_valid wrong");
    end
    if (vd_op_done !== (!is_lookup && (op.kind != SP_POISON_UPD))) begin
      fail("op_done wrong");
    end
    expect_way_last = e_cmd_way;
    expect_op_last = e_cmd_op;
  endtask

  // Periphery stand-in, acting between edges
  int   issue_allow_percent = 100;
  int   writeback_delay = -1;
  int   last_writeback_cycle = 0;
  logic sp_taken = 1'b0;
  logic sp_taken_overwritten = 1'b0;
  logic pending_alloc = 1'b0;
  logic [1:0] pending_kind;
  logic [SET_BITS-1:0] pending_set;
  logic [1:0] pending_way;
  logic [TAG_BITS-1:0] pending_tag;
  int   pending_edge;
  logic pending_free = 1'b0;
  logic [5:0] pending_free_idx;
  logic pending_mark = 1'b0;
  logic [SET_BITS-1:0] pending_mark_set;
  logic [1:0] pending_mark_way;

  always @(negedge clk) begin
    if (rst_n) begin
      // Merge-buffer credits
      if (mb_free) begin
        credits++;
      end
      if (pipe_count > 4'd5) begin
        fail($sformatf("pipe_count %0d", pipe_count));
      end
      if (MB_DEPTH - credits > peak_entries) begin
        peak_entries = MB_DEPTH - credits;
      end

      // Special operation taken at the edge just passed
      if (sp_taken) begin
        sp_issued.push_back(sp_queue.pop_front());
        sp_issued_overwritten.push_back(sp_taken_overwritten);
      end

      // Tracker writes of the previous verdict, its overwrite mark before its
      // new entry
      if (pending_mark) begin
        for (int i = 0; i < 64; i++) begin
          if (t_valid[i] && (t_set[i] == pending_mark_set) && (t_way[i] == pending_mark_way)) begin
            t_overwritten[i] = 1'b1;
          end
        end
        pending_mark = 1'b0;
      end
      if (pending_alloc) begin
        int slot;
        slot = -1;
        for (int i = 63; i >= 0; i--) begin
          if (!t_valid[i] && (t_free_edge[i] < cycle - 4)) begin
            slot = i;
          end
        end
        if (slot < 0) begin
          fail("stand-in tracker full");
        end else begin
          t_valid[slot] = 1'b1;
          t_kind[slot] = pending_kind;
          t_set[slot] = pending_set;
          t_way[slot] = pending_way;
          t_tag[slot] = pending_tag;
          t_overwritten[slot] = 1'b0;
          m_overwritten[slot] = 1'b0;
          t_waiting[slot] = 1'b0;
          t_due[slot] = cycle + fill_delay_min + $urandom_range(0, fill_delay_span);
          t_alloc_edge[slot] = pending_edge;
          t_free_edge[slot] = -1;
        end
        pending_alloc = 1'b0;
      end
      if (pending_free) begin
        t_valid[pending_free_idx] = 1'b0;
        t_free_edge[pending_free_idx] = cycle + 1;
        pending_free = 1'b0;
      end

      // Verdict loaded at the edge just passed
      if (vd_valid) begin
        verdicts++;
        check_verdict(cycle);
        // The periphery writes its tracker at the edge after the verdict
        // register, so these become visible one cycle later
        if (vd_ovw_valid) begin
          pending_mark = 1'b1;
          pending_mark_set = vd_ovw_set;
          pending_mark_way = vd_ovw_way;
        end
        if (vd_cmd_valid && vd_cmd_cpl) begin
          pending_alloc = 1'b1;
          pending_kind = vd_trk_kind;
          pending_set = vd_trk_set;
          pending_way = vd_trk_way;
          pending_tag = vd_trk_tag;
          pending_edge = cycle;
          id_owner[vd_trk_id] = -1;
        end
        if (vd_trk_free_valid) begin
          pending_free = 1'b1;
          pending_free_idx = vd_trk_free_idx;
        end
        if (vd_wb_valid) begin
          last_writeback_cycle = cycle;
          wb_due.push_back(cycle + ((writeback_delay >= 0) ? writeback_delay : (10 + $urandom_range(0, 30))));
          wb_bucket.push_back(vd_wb_bucket);
          wb_record.push_back(vd_wb_record);
        end
      end

      // Completions: clean ones free at once, poisoned ones go back in
      for (int i = 0; i < 64; i++) begin
        if (t_valid[i] && !t_waiting[i] && (cycle >= t_due[i])) begin
          if ($urandom_range(0, 99) < poison_percent) begin
            special_t update;
            update.kind = SP_POISON_UPD;
            update.set = t_set[i];
            update.way = t_way[i];
            update.tag = t_tag[i];
            update.cpl_kind = t_kind[i];
            update.mask = 8'(1 << $urandom_range(0, 7));
            update.trk_idx = 6'(i);
            update.flip = '0;
            t_waiting[i] = 1'b1;
            queue_special(update);
          end else begin
            t_valid[i] = 1'b0;
            t_free_edge[i] = cycle + 1;
          end
          break;
        end
      end

      // Writeback reports
      rec_clear_valid = 1'b0;
      if ((wb_due.size() > 0) && (cycle >= wb_due[0])) begin
        logic [6:0] done_bucket;
        logic       done_record;
        void'(wb_due.pop_front());
        done_bucket = wb_bucket.pop_front();
        done_record = wb_record.pop_front();
        if (done_record) begin
          rec_clear_valid = 1'b1;
          rec_clear_bucket = done_bucket;
          clear_edge.push_back(cycle + 2);
          clear_bucket_list.push_back(done_bucket);
        end
      end

      // Special operation at the head of the queue
      sp_valid = (sp_queue.size() > 0);
      if (sp_valid) begin
        sp_kind = sp_queue[0].kind;
        sp_set = sp_queue[0].set;
        sp_way = sp_queue[0].way;
        sp_tag = sp_queue[0].tag;
        sp_cpl_kind = sp_queue[0].cpl_kind;
        sp_mask = sp_queue[0].mask;
        sp_overwritten = t_overwritten[sp_queue[0].trk_idx];
        sp_trk_idx = sp_queue[0].trk_idx;
        sp_flip = sp_queue[0].flip;
      end

      issue_allow = ($urandom_range(0, 99) < issue_allow_percent);
    end
  end

  // Lookups that read a table at the edge it is written
  int table_collisions_quarantine = 0;
  int table_collisions_record = 0;

  always @(posedge clk) begin
    if (dut.u_quarantine_table.read_en && dut.u_quarantine_table.write_en &&
        (dut.u_quarantine_table.read_addr == dut.u_quarantine_table.write_addr)) begin
      table_collisions_quarantine <= table_collisions_quarantine + 1;
    end
    if (dut.u_poison_table.read_en && dut.u_poison_table.write_en &&
        (dut.u_poison_table.read_addr == dut.u_poison_table.write_addr)) begin
      table_collisions_record <= table_collisions_record + 1;
    end
  end

  always @(posedge clk) begin
    sp_taken <= sp_valid & sp_ready;
    sp_taken_overwritten <= sp_overwritten;
  end

  // Directed flows
  function automatic bit tracker_empty();
    for (int i = 0; i < 64; i++) begin
      if (t_valid[i]) begin
        return 1'b0;
      end
    end
    return (wb_due.size() == 0);
  endfunction

  task automatic wait_drain();
    int guard;
    guard = 0;
    while (!(core_idle && (credits == MB_DEPTH) && (sp_queue.size() == 0) && tracker_empty()) &&
           (guard < 5000)) begin
      @(negedge clk);
      guard++;
    end
    if (guard == 5000) begin
      fail("drain timed out");
    end
    idle(4);
  endtask

  task automatic expect_last(input string what, input logic [2:0] op, input int way);
    if ((expect_op_last !== op) || ((way >= 0) && (expect_way_last !== 2'(way)))) begin
      fail($sformatf("%s: last verdict op %0d way %0d, wanted op %0d way %0d", what, expect_op_last,
                     expect_way_last, op, way));
    end
  endtask

  // Drain the pipeline but leave tracker entries outstanding
  task automatic wait_core();
    int guard;
    guard = 0;
    while (!(core_idle && (credits == MB_DEPTH) && (sp_queue.size() == 0) && !pending_alloc &&
             !pending_mark) && (guard < 5000)) begin
      @(negedge clk);
      guard++;
    end
    if (guard == 5000) begin
      fail("pipeline drain timed out");
    end
    idle(4);
  endtask

  function automatic special_t special(input logic [2:0] kind, input int set, input int way);
    special_t op;
    op = '{kind: kind, set: 9'(set), way: 2'(way), tag: '0, cpl_kind: '0, mask: '0, trk_idx: '0,
           flip: '0};
    return op;
  endfunction

  // An uncached write clears the record of its own line, and leaves the
  // record of another line in the bucket
  task automatic uncached_write_record();
    special_t op;

    send_request(line_of(3, 140), 1'b1, 1'b1, 8'h0C);
    wait_drain();
    expect_last("poisoned write miss", OP_WR, 0);
    op = special(SP_INJECT, 140, 0);
    op.flip = 32'h0008_0080;
    queue_special(op);
    wait_drain();
    send_request(line_of(3, 140), 1'b1, 1'b0, 8'd0);
    wait_drain();
    expect_last("clean write beside its own UE way", OP_UNC_WR, -1);
    queue_special(special(SP_INVAL_WAY, 140, 0));
    wait_drain();
    send_request(line_of(3, 140), 1'b0, 1'b0, 8'd0);
    wait_drain();
    expect_last("read of the line the uncached write cleared", OP_UNC_RD, -1);

    queue_special(special(SP_QCLEAR, 140, 0));
    wait_drain();
    send_request(line_of(4, 12), 1'b1, 1'b1, 8'h30);
    wait_drain();
    expect_last("poisoned write of another line of the bucket", OP_WR, 0);
    op = special(SP_INJECT, 140, 0);
    op.flip = 32'h0000_0003;
    queue_special(op);
    wait_drain();
    send_request(line_of(3, 140), 1'b1, 1'b0, 8'd0);
    wait_drain();
    expect_last("uncached write beside another line's record", OP_UNC_WR, -1);
    send_request(line_of(4, 12), 1'b0, 1'b0, 8'd0);
    wait_drain();
    expect_last("read of the line that keeps its record", OP_RD, 0);
  endtask

  // Operations that write only a table, followed by a lookup of the same
  // bucket at distances 1 to 7. The lookup at distance 4 reads the table
  // macro at the edge the table is written, and must still see the write.
  task automatic table_write_edge();
    special_t op;
    bit       seen_quarantine [8];
    bit       seen_release [8];
    bit       seen_record [8];
    int       quarantine_collisions;
    int       record_collisions;

    for (int d = 0; d < 8; d++) begin
      seen_quarantine[d] = 1'b0;
      seen_release[d] = 1'b0;
      seen_record[d] = 1'b0;
    end

    // Quarantine from an uncached completion, and QCLEAR
    quarantine_collisions = table_collisions_quarantine;
    for (int k = 0; k < 7; k++) begin
      op = special(SP_POISON_UPD, 160, 0);
      op.tag = 22'(50 + k);
      op.cpl_kind = CK_UNC;
      op.mask = 8'h01;
      op.trk_idx = 6'd63;
      queue_special(op);
      idle(k);
      send_request(line_of(50 + k, 160), 1'b0, 1'b0, 8'd0);
      wait_drain();
      expect_last("read behind a quarantine", OP_UNC_RD, -1);
      if ((lookup_special_distance >= 1) && (lookup_special_distance <= 7)) begin
        seen_quarantine[lookup_special_distance] = 1'b1;
      end

      queue_special(special(SP_QCLEAR, 160, 0));
      idle(k);
      send_request(line_of(60 + k, 160), 1'b0, 1'b0, 8'd0);
      wait_drain();
      expect_last("read behind a QCLEAR", OP_MISS, -1);
      if ((lookup_special_distance >= 1) && (lookup_special_distance <= 7)) begin
        seen_release[lookup_special_distance] = 1'b1;
      end
    end
    quarantine_collisions = table_collisions_quarantine - quarantine_collisions;

    // A poison update of a way already poisoned writes only the record
    send_request(line_of(70, 161), 1'b1, 1'b1, 8'h01);
    wait_drain();
    record_collisions = table_collisions_record;
    for (int k = 0; k < 7; k++) begin
      op = special(SP_POISON_UPD, 161, 0);
      op.tag = 22'd70;
      op.cpl_kind = CK_RD;
      op.mask = 8'(8'h80 | (1 << k));
      op.trk_idx = 6'd62;
      queue_special(op);
      idle(k);
      send_request(line_of(70, 161), 1'b0, 1'b0, 8'd0);
      wait_drain();
      expect_last("read behind a record update", OP_RD, 0);
      if ((lookup_special_distance >= 1) && (lookup_special_distance <= 7)) begin
        seen_record[lookup_special_distance] = 1'b1;
      end
    end
    record_collisions = table_collisions_record - record_collisions;

    for (int d = 1; d <= 6; d++) begin
      if (!seen_quarantine[d] || !seen_release[d] || !seen_record[d]) begin
        fail($sformatf("no lookup at distance %0d behind a table-only write", d));
      end
    end
    if ((quarantine_collisions == 0) || (record_collisions == 0)) begin
      fail("no lookup read a table at the edge it was written");
    end
  endtask

  // A write hit to the way of a poison update, issued 0 to 7 cycles ahead of
  // it. The tracker flag the update is issued with misses the marks of the
  // last five cycles, and the update must still leave the way clean.
  task automatic late_overwrite();
    special_t op;
    bit       seen [8];
    int       newest;

    for (int d = 0; d < 8; d++) begin
      seen[d] = 1'b0;
    end
    send_request(line_of(9, 170), 1'b1, 1'b0, 8'd0);
    wait_drain();
    fill_delay_min = 100000;
    for (int k = 0; k < 8; k++) begin
      send_request(line_of(9, 170), 1'b0, 1'b0, 8'd0);
      wait_core();
      expect_last("read hit that waits for its completion", OP_RD, 0);
      newest = -1;
      for (int i = 0; i < 64; i++) begin
        if (t_valid[i] && !t_waiting[i] && (t_set[i] == 9'd170) &&
            ((newest < 0) || (t_alloc_edge[i] > t_alloc_edge[newest]))) begin
          newest = i;
        end
      end
      if (newest < 0) begin
        fail("no tracker entry for the read hit");
        break;
      end
      t_waiting[newest] = 1'b1;
      op = special(SP_POISON_UPD, 170, 0);
      op.tag = 22'd9;
      op.cpl_kind = CK_RD;
      op.mask = 8'h04;
      op.trk_idx = 6'(newest);
      send_request(line_of(9, 170), 1'b1, 1'b0, 8'd0);
      idle(k);
      queue_special(op);
      wait_core();
      if ((update_mark_distance >= 1) && (update_mark_distance <= 7)) begin
        seen[update_mark_distance] = 1'b1;
      end
      send_request(line_of(9, 170), 1'b0, 1'b0, 8'd0);
      wait_core();
      expect_last("read after a poison update and a write hit", OP_RD, 0);
    end
    for (int d = 1; d <= 6; d++) begin
      if (!seen[d]) begin
        fail($sformatf("no poison update %0d cycles behind a write hit", d));
      end
    end

    // Let the reads left waiting complete
    fill_delay_min = 20;
    for (int i = 0; i < 64; i++) begin
      if (t_valid[i] && !t_waiting[i]) begin
        t_due[i] = cycle;
      end
    end
    wait_drain();
  endtask

  task automatic directed();
    special_t op;
    int       ue_before;
    int       ce_before;

    // Read miss, fill, read hit
    send_request(line_of(5, 3), 1'b0, 1'b0, 8'd0);
    wait_drain();
    expect_last("read miss", OP_MISS, 0);
    idle(80);
    send_request(line_of(5, 3), 1'b0, 1'b0, 8'd0);
    wait_drain();
    expect_last("read hit", OP_RD, 0);

    // Write hit, then fill the set with dirty lines and miss on it
    send_request(line_of(5, 3), 1'b1, 1'b0, 8'd0);
    wait_drain();
    expect_last("write hit", OP_WR, 0);
    for (int t = 6; t < 9; t++) begin
      send_request(line_of(t, 3), 1'b1, 1'b0, 8'd0);
    end
    wait_drain();
    send_request(line_of(9, 3), 1'b1, 1'b1, 8'h22);
    wait_drain();
    expect_last("write miss with dirty victim", OP_WR, 0);

    // Back-to-back lookups of one line at distances 1 to 4
    for (int d = 1; d <= 4; d++) begin
      send_request(line_of(40 + d, 64 + d), 1'b0, 1'b0, 8'd0);
      idle(d - 1);
      send_request(line_of(40 + d, 64 + d), 1'b0, 1'b0, 8'd0);
      wait_drain();
      expect_last($sformatf("read after miss at distance %0d", d), OP_RD, 0);
    end

    // Misses to one set at distances 1 to 4 take different ways
    for (int d = 1; d <= 4; d++) begin
      send_request(line_of(100, 200 + d), 1'b1, 1'b0, 8'd0);
      idle(d - 1);
      send_request(line_of(101, 200 + d), 1'b1, 1'b0, 8'd0);
      wait_drain();
      expect_last($sformatf("second write miss at distance %0d", d), OP_WR, 1);
    end

    // A victim never takes a way whose fill is outstanding, even when the
    // miss that allocated it is one or two cycles older
    for (int d = 1; d <= 2; d++) begin
      int fill_set;
      int pointer_set;
      fill_set = 28 + 2 * d;
      pointer_set = fill_set + 1;
      for (int t = 1; t <= 3; t++) begin
        send_request(line_of(t, fill_set), 1'b1, 1'b0, 8'd0);
      end
      for (int t = 1; t <= 4; t++) begin
        send_request(line_of(t, pointer_set), 1'b1, 1'b0, 8'd0);
      end
      wait_drain();
      // Move the shared pointer to way 3
      while (m_round_robin != 2'd3) begin
        send_request(line_of(10 + int'(m_round_robin), pointer_set), 1'b1, 1'b0, 8'd0);
        wait_drain();
      end
      send_request(line_of(20, fill_set), 1'b0, 1'b0, 8'd0);
      idle(d - 1);
      send_request(line_of(21, fill_set), 1'b0, 1'b0, 8'd0);
      wait_drain();
      expect_last($sformatf("miss behind a fill at distance %0d", d), OP_MISS, 0);
    end

    // A writeback report that clears a pinned record while operations on
    // the same bucket are in every stage: a read sits at each stage at the
    // clearing edge, and a poisoned write follows it 1 to 4 cycles behind
    writeback_delay = 20;
    for (int offset = -4; offset <= 3; offset++) begin
      for (int d = 1; d <= 4; d++) begin
        int bucket;
        int target;
        bucket = 96 + 4 * (offset + 4) + (d - 1);
        send_request(line_of(1, bucket), 1'b1, 1'b1, 8'h11);
        wait_drain();
        op = '{kind: SP_INVAL_WAY, set: 9'(bucket), way: 2'd0, tag: '0, cpl_kind: '0, mask: '0,
               trk_idx: '0, flip: '0};
        queue_special(op);
        target = cycle + 50;
        while ((last_writeback_cycle < cycle - 3) && (cycle < target)) begin
          @(negedge clk);
        end
        if (cycle >= target) begin
          fail("no writeback from the invalidation");
        end
        // Report driven at negedge R, applied at edge R + 2, and a request
        // sent at negedge N takes its verdict at edge N + 6
        target = last_writeback_cycle + writeback_delay + 2 + offset - 6;
        while (cycle < target) begin
          @(negedge clk);
        end
        send_request(line_of(3, bucket + 256), 1'b0, 1'b0, 8'd0);
        idle(d - 1);
        send_request(line_of(5, bucket + 128), 1'b1, 1'b1, 8'h42);
        wait_drain();
        send_request(line_of(5, bucket + 128), 1'b0, 1'b0, 8'd0);
        wait_drain();
      end
    end
    writeback_delay = -1;

    // A poisoned write read back behind it in the merge buffer
    issue_allow_percent = 0;
    send_request(line_of(7, 300), 1'b1, 1'b1, 8'h81);
    send_request(line_of(7, 300), 1'b0, 1'b0, 8'd0);
    idle(3);
    issue_allow_percent = 100;
    wait_drain();

    // Single-bit error: corrected, scrubbed and logged
    op = '{kind: SP_INJECT, set: 9'd3, way: 2'd1, tag: '0, cpl_kind: '0, mask: '0,
           trk_idx: '0, flip: 32'h0000_0100};
    queue_special(op);
    wait_drain();
    send_request(line_of(6, 3), 1'b0, 1'b0, 8'd0);
    wait_drain();
    if (counted_ce != 1) begin
      fail($sformatf("expected one TAG_CE, saw %0d", counted_ce));
    end

    // Double-bit error: quarantine, uncached and poisoned
    op.flip = 32'h0000_0003;
    op.way = 2'd2;
    queue_special(op);
    wait_drain();
    send_request(line_of(77, 3), 1'b0, 1'b0, 8'd0);
    wait_drain();
    expect_last("read of a set with a UE way", OP_UNC_RD, -1);
    if (counted_ue != 1) begin
      fail($sformatf("expected one TAG_UE, saw %0d", counted_ue));
    end

    // Flush, invalidate and release. Way 2 is dirty, so it stays uncorrectable.
    op = '{kind: SP_FLUSH_WAY, set: 9'd3, way: 2'd3, tag: '0, cpl_kind: '0, mask: '0,
           trk_idx: '0, flip: '0};
    queue_special(op);
    op.kind = SP_INVAL_WAY;
    op.way = 2'd2;
    queue_special(op);
    op.kind = SP_QCLEAR;
    queue_special(op);
    wait_drain();
    send_request(line_of(77, 3), 1'b0, 1'b0, 8'd0);
    wait_drain();
    expect_last("read after invalidating a dirty UE way and release", OP_UNC_RD, -1);

    // Two injections into one way add up to an uncorrectable error
    op = '{kind: SP_INJECT, set: 9'd20, way: 2'd0, tag: '0, cpl_kind: '0, mask: '0,
           trk_idx: '0, flip: 32'h0000_0020};
    queue_special(op);
    op.flip = 32'h0000_0200;
    queue_special(op);
    wait_drain();
    ue_before = counted_ue;
    send_request(line_of(1, 20), 1'b0, 1'b0, 8'd0);
    wait_drain();
    expect_last("read after two injections", OP_UNC_RD, 0);
    if (counted_ue != ue_before + 1) begin
      fail("two injections into one way did not read as uncorrectable");
    end

    // A QCLEAR leaves a single-bit error for the lookup right behind it
    send_request(line_of(2, 21), 1'b1, 1'b0, 8'd0);
    wait_drain();
    op = '{kind: SP_INJECT, set: 9'd21, way: 2'd0, tag: '0, cpl_kind: '0, mask: '0,
           trk_idx: '0, flip: 32'h0000_0008};
    queue_special(op);
    wait_drain();
    ce_before = counted_ce;
    issue_allow_percent = 0;
    idle(2);
    send_request(line_of(2, 21), 1'b0, 1'b0, 8'd0);
    op.kind = SP_QCLEAR;
    queue_special(op);
    idle(3);
    issue_allow_percent = 100;
    wait_drain();
    expect_last("read right behind QCLEAR", OP_RD, 0);
    if (counted_ce != ce_before + 1) begin
      fail("the error left by QCLEAR was not scrubbed by the next lookup");
    end

    // Initialization again: every set empty, every table and dirty bit clear
    if (!dirty_any) begin
      fail("dirty_any low with dirty lines present");
    end
    init_start = 1'b1;
    @(negedge clk);
    init_start = 1'b0;
    @(negedge clk);
    if (!init_busy) begin
      fail("init_start did not start initialization");
    end
    while (init_busy) begin
      @(negedge clk);
    end
    model_reset();
    idle(2);
    if (dirty_any) begin
      fail("dirty_any still high after initialization");
    end
    send_request(line_of(6, 3), 1'b0, 1'b0, 8'd0);
    wait_drain();
    expect_last("read after initialization", OP_MISS, 0);

    uncached_write_record();
    table_write_edge();
    late_overwrite();
  endtask

  // Random traffic on a few sets that share buckets and banks. The first
  // half runs without error injection. A way that is already corrupted, or
  // was injected in the last 40 steps, gets no further injection: a dirty
  // uncorrectable way is kept for good, and more than two inverted bits
  // could decode as a single-bit error.
  task automatic random_traffic(input int count);
    int sets [6];
    int last_inject [NUM_SETS][NUM_WAYS];
    logic [23:0] stored_data;
    logic stored_ce;
    logic stored_ue;
    for (int s = 0; s < NUM_SETS; s++) begin
      for (int w = 0; w < NUM_WAYS; w++) begin
        last_inject[s][w] = -1000;
      end
    end
    sets[0] = 10;
    sets[1] = 138;
    sets[2] = 266;
    sets[3] = 11;
    sets[4] = 12;
    sets[5] = 394;
    poison_percent = 15;
    issue_allow_percent = 85;
    fill_delay_min = 8;
    fill_delay_span = 40;
    for (int k = 0; k < count; k++) begin
      int choice;
      int set;
      choice = $urandom_range(0, 99);
      set = sets[$urandom_range(0, 5)];
      if ((k >= count / 2) && (choice < 2)) begin
        special_t op;
        op.kind = SP_INJECT;
        op.set = 9'(set);
        op.way = 2'($urandom_range(0, 3));
        op.tag = '0;
        op.cpl_kind = '0;
        op.mask = '0;
        op.trk_idx = '0;
        op.flip = 32'(1 << $urandom_range(0, 31));
        if ($urandom_range(0, 3) == 0) begin
          op.flip = op.flip | 32'(1 << $urandom_range(0, 31));
        end
        code_decode(m_word[set][op.way], stored_data, stored_ce, stored_ue);
        if (!stored_ce && !stored_ue && (k - last_inject[set][op.way] > 40)) begin
          last_inject[set][op.way] = k;
          queue_special(op);
        end
      end else if (choice < 5) begin
        special_t op;
        op.kind = 3'($urandom_range(SP_FLUSH_WAY, SP_QCLEAR));
        op.set = 9'(set);
        op.way = 2'($urandom_range(0, 3));
        op.tag = '0;
        op.cpl_kind = '0;
        op.mask = '0;
        op.trk_idx = '0;
        op.flip = '0;
        queue_special(op);
      end else begin
        logic write;
        write = ($urandom_range(0, 1) == 1);
        send_request(line_of($urandom_range(1, 7), set), write, ($urandom_range(0, 3) == 0),
                     8'($urandom_range(1, 255)));
      end
      if ($urandom_range(0, 2) == 0) begin
        idle($urandom_range(1, 4));
      end
      // Phases of scarce issue slots fill the merge buffer
      if ((k % 250) == 0) begin
        issue_allow_percent = (($urandom_range(0, 2) == 0) ? 25 : 85);
      end
    end
    issue_allow_percent = 100;
    wait_drain();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "directed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("skew_round_robin=%d", skew_round_robin)) begin
      skew_round_robin = 0;
    end
    void'($urandom(seed));
    for (int i = 0; i < 256; i++) begin
      id_owner[i] = -1;
    end
    for (int i = 0; i < 64; i++) begin
      t_valid[i] = 1'b0;
      t_overwritten[i] = 1'b0;
      m_overwritten[i] = 1'b0;
      t_alloc_edge[i] = -1;
      t_free_edge[i] = -100;
    end
    model_reset();

    repeat (5) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    @(negedge clk);
    if (!init_busy) begin
      fail("initialization did not start after reset");
    end
    while (init_busy) begin
      @(negedge clk);
    end

    if (test_name == "directed") begin
      directed();
    end else if (test_name == "random") begin
      random_traffic(3000);
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end

    $display("verdicts %0d: hits %0d, misses %0d, uncached %0d, CE %0d, UE %0d, poison updates %0d, writebacks %0d, pins %0d, report clears %0d, same-set within 4 %0d, marks behind the tracker %0d, peak entries %0d",
             verdicts, counted_hits, counted_misses, counted_uncached, counted_ce, counted_ue,
             counted_poison_updates, counted_writebacks, counted_pins, counted_clears, counted_forwards,
             counted_late_marks, peak_entries);
    // Merge-buffer entry at E+4 and verdict register at E+9
    if (shortest_latency != 5) begin
      fail($sformatf("unloaded verdict came %0d edges after insertion, not 5", shortest_latency));
    end
    if (!core_idle) begin
      fail("core not idle at the end");
    end
    if ((errors == 0) && (verdicts > 0)) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("FAIL (watchdog)");
    $finish;
  end

endmodule
