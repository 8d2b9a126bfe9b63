// Tag core of the partition: merge buffer, issue select, the tag pipeline
// with its two banks and two tables, the dirty bits and initialization.
// Requests and special operations enter here and leave as one verdict per
// operation, straight from the verdict register, for the periphery to turn
// into commands, tracker entries, responses, writebacks and events.

module tag_core
  import tag_pkg::*;
  import tag_core_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // Request input register
  input  logic                    rq_valid,
  input  logic [LINE_BITS-1:0]    rq_addr,
  input  logic                    rq_write,
  input  logic [ID_BITS-1:0]      rq_id,
  input  logic                    rq_port,
  input  logic                    rq_poison,
  input  logic [MASK_BITS-1:0]    rq_mask,

  // Special operations
  input  logic                    sp_valid,
  input  logic [2:0]              sp_kind,
  input  logic [SET_BITS-1:0]     sp_set,
  input  logic [1:0]              sp_way,
  input  logic [TAG_BITS-1:0]     sp_tag,
  input  logic [1:0]              sp_cpl_kind,
  input  logic [MASK_BITS-1:0]    sp_mask,
  input  logic                    sp_overwritten,
  input  logic [TRACKER_BITS-1:0] sp_trk_idx,
  input  logic [31:0]             sp_flip,
  output logic                    sp_ready,

  input  logic                    issue_allow,
  input  logic                    special_allow,
  input  logic [NUM_WAYS-1:0]     q_busy_ways,
  output logic [SET_BITS-1:0]     q_set,
  input  logic                    rec_clear_valid,
  input  logic [BUCKET_BITS-1:0]  rec_clear_bucket,
  input  logic                    init_start,

  // Memory BIST
  input  logic                    bist_active,
  input  logic                    bist_valid,
  input  logic                    bist_write,
  input  logic [7:0]              bist_addr,
  input  logic                    bist_ones,
  input  logic [3:0]              bist_inject,
  output logic [3:0]              bist_fail,

  // Status
  output logic                    mb_free,
  output logic [3:0]              pipe_count,
  output logic                    init_busy,
  output logic                    core_idle,
  output logic                    dirty_any,

  // Verdict
  output logic                    vd_valid,
  output logic                    vd_cmd_valid,
  output logic                    vd_cmd_pch,
  output logic [2:0]              vd_cmd_op,
  output logic [LINE_BITS-1:0]    vd_cmd_addr,
  output logic [1:0]              vd_cmd_way,
  output logic                    vd_cmd_evict,
  output logic                    vd_cmd_poison,
  output logic [MASK_BITS-1:0]    vd_cmd_mask,
  output logic                    vd_cmd_cpl,
  output logic                    vd_trk_port,
  output logic [ID_BITS-1:0]      vd_trk_id,
  output logic [SET_BITS-1:0]     vd_trk_set,
  output logic [1:0]              vd_trk_way,
  output logic [TAG_BITS-1:0]     vd_trk_tag,
  output logic [1:0]              vd_trk_kind,
  output logic                    vd_trk_poison,
  output logic [MASK_BITS-1:0]    vd_trk_mask,
  output logic                    vd_rsp_valid,
  output logic                    vd_rsp_port,
  output logic [ID_BITS-1:0]      vd_rsp_id,
  output logic                    vd_rsp_hit,
  output logic                    vd_wb_valid,
  output logic [LINE_BITS-1:0]    vd_wb_addr,
  output logic                    vd_wb_poison,
  output logic [MASK_BITS-1:0]    vd_wb_mask,
  output logic                    vd_wb_record,
  output logic [BUCKET_BITS-1:0]  vd_wb_bucket,
  output logic                    vd_ovw_valid,
  output logic [SET_BITS-1:0]     vd_ovw_set,
  output logic [1:0]              vd_ovw_way,
  output logic                    vd_trk_free_valid,
  output logic [TRACKER_BITS-1:0] vd_trk_free_idx,
  output logic                    vd_evt_valid,
  output logic [3:0]              vd_evt_code,
  output logic [LINE_BITS-1:0]    vd_evt_addr,
  output logic [1:0]              vd_evt_way,
  output logic                    vd_stat_lookup,
  output logic                    vd_stat_hit,
  output logic                    vd_stat_miss,
  output logic                    vd_stat_uncached,
  output logic                    vd_op_done
);

  // Merge buffer
  logic                 pick_valid;
  logic [LINE_BITS-1:0] pick_line;
  logic                 pick_write;
  logic [ID_BITS-1:0]   pick_id;
  logic                 pick_port;
  logic                 pick_known_valid;
  logic                 pick_known_poison;
  logic [MASK_BITS-1:0] pick_known_mask;
  logic                 pick_bank;
  logic                 mb_take;
  logic                 mb_empty;
  logic [1:0]           bank_busy;

  merge_buffer #(
    .DEPTH (MB_DEPTH)
  ) u_merge_buffer (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .in_valid          (rq_valid),
    .in_line           (rq_addr),
    .in_write          (rq_write),
    .in_id             (rq_id),
    .in_port           (rq_port),
    .in_poison         (rq_poison),
    .in_mask           (rq_mask),
    .bank_busy         (bank_busy),
    .take              (mb_take),
    .pick_valid        (pick_valid),
    .pick_line         (pick_line),
    .pick_write        (pick_write),
    .pick_id           (pick_id),
    .pick_port         (pick_port),
    .pick_known_valid  (pick_known_valid),
    .pick_known_poison (pick_known_poison),
    .pick_known_mask   (pick_known_mask),
    .pick_bank         (pick_bank),
    .empty             (mb_empty)
  );

  // Issue
  logic        issue_valid;
  logic        iss_valid_q;
  logic        iss_bank_q;
  op_t         iss_op_q;
  logic [31:0] flip_q;
  logic        mb_free_q;

  issue_select u_issue (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .issue_allow       (issue_allow),
    .special_allow     (special_allow),
    .init_busy         (init_busy),
    .bank_busy         (bank_busy),
    .pick_valid        (pick_valid),
    .pick_line         (pick_line),
    .pick_write        (pick_write),
    .pick_id           (pick_id),
    .pick_port         (pick_port),
    .pick_known_valid  (pick_known_valid),
    .pick_known_poison (pick_known_poison),
    .pick_known_mask   (pick_known_mask),
    .pick_bank         (pick_bank),
    .mb_take           (mb_take),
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
    .issue_valid       (issue_valid),
    .iss_valid_q       (iss_valid_q),
    .iss_bank_q        (iss_bank_q),
    .iss_op_q          (iss_op_q),
    .flip_q            (flip_q),
    .mb_free_q         (mb_free_q)
  );

  logic [SET_BITS-1:0] iss_set;

  assign iss_set = iss_op_q.line[SET_BITS-1:0];

  // Initialization
  logic       pipeline_empty;
  logic       init_write;
  logic [7:0] init_row;
  logic       init_table_write;

  init_sequencer u_init (
    .clk            (clk),
    .rst_n          (rst_n),
    .init_start     (init_start),
    .pipeline_empty (pipeline_empty),
    .busy           (init_busy),
    .write_valid    (init_write),
    .write_row      (init_row),
    .table_write    (init_table_write)
  );

  // Verdict and write registers, declared here for the macro ports
  snapshot_t           vd_state;
  logic                vd_bank_q;
  logic                vd_row_write_q;
  logic                vd_dirty_write_q;
  logic                vd_record_write_q;
  logic                vd_flag_write_q;
  logic                vd_qbucket_write_q;
  logic                vd_miss_alloc_q;
  logic                vd_inject_q;
  logic [1:0]          vd_way_q;
  snapshot_t           wr_state;
  logic                wr_bank_write_q;
  logic                wr_bank_q;
  snapshot_t           hist_state;

  // Tag banks. The write register has the bank in the cycle it drives it,
  // and issue select keeps reads off that bank.
  logic [1:0]        bank_read;
  logic [1:0]        bank_write;
  logic [1:0][7:0]   bank_addr;
  logic [1:0][127:0] bank_rdata;
  logic [3:0]        macro_fail;

  for (genvar b = 0; b < 2; b++) begin : g_bank_port
    assign bank_busy[b] = vd_row_write_q & (vd_bank_q == 1'(b));
    assign bank_read[b] = iss_valid_q & (iss_bank_q == 1'(b));
    assign bank_write[b] = init_write | (wr_bank_write_q & (wr_bank_q == 1'(b)));

    always_comb begin
      if (init_write) begin
        bank_addr[b] = init_row;
      end else if (bank_write[b]) begin
        bank_addr[b] = wr_state.set[SET_BITS-1:1];
      end else begin
        bank_addr[b] = iss_set[SET_BITS-1:1];
      end
    end
  end

  mem_tag_bank u_bank0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .en          (bank_read[0] | bank_write[0]),
    .write       (bank_write[0]),
    .addr        (bank_addr[0]),
    .wdata       (wr_state.word),
    .rdata       (bank_rdata[0]),
    .bist_active (bist_active),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_ones   (bist_ones),
    .bist_inject (bist_inject[0]),
    .bist_fail   (macro_fail[0])
  );

  mem_tag_bank u_bank1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .en          (bank_read[1] | bank_write[1]),
    .write       (bank_write[1]),
    .addr        (bank_addr[1]),
    .wdata       (wr_state.word),
    .rdata       (bank_rdata[1]),
    .bist_active (bist_active),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_ones   (bist_ones),
    .bist_inject (bist_inject[1]),
    .bist_fail   (macro_fail[1])
  );

  // Poison-pending table: key and mask of one record per bucket
  logic [63:0] record_rdata;

  mem_table u_poison_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .read_en     (iss_valid_q),
    .read_addr   (iss_set[BUCKET_BITS-1:0]),
    .rdata       (record_rdata),
    .write_en    (vd_record_write_q),
    .write_addr  (vd_state.set[BUCKET_BITS-1:0]),
    .wdata       ({32'd0, vd_state.record.mask, vd_state.record.key}),
    .bist_active (bist_active),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_ones   (bist_ones),
    .bist_inject (bist_inject[2]),
    .bist_fail   (macro_fail[2])
  );

  // Quarantine table: two slots and the overflow bit per bucket
  logic [63:0] qbucket_rdata;

  mem_table u_quarantine_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .read_en     (iss_valid_q),
    .read_addr   (iss_set[BUCKET_BITS-1:0]),
    .rdata       (qbucket_rdata),
    .write_en    (init_table_write | vd_qbucket_write_q),
    .write_addr  (init_table_write ? init_row[BUCKET_BITS-1:0] : vd_state.set[BUCKET_BITS-1:0]),
    .wdata       (init_table_write ? 64'd0 : {57'd0, vd_state.qbucket}),
    .bist_active (bist_active),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_ones   (bist_ones),
    .bist_inject (bist_inject[3]),
    .bist_fail   (macro_fail[3])
  );

  assign bist_fail = macro_fail;

  // Occupancy and pin flags
  logic                   clear_valid_q;
  logic [BUCKET_BITS-1:0] clear_bucket_q;
  logic                   read_occupied_q;
  logic                   read_pinned_q;

  poison_table u_records (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (init_write),
    .update_valid     (vd_flag_write_q),
    .update_bucket    (vd_state.set[BUCKET_BITS-1:0]),
    .update_occupied  (vd_state.record.occupied),
    .update_pinned    (vd_state.record.pinned),
    .rec_clear_valid  (rec_clear_valid),
    .rec_clear_bucket (rec_clear_bucket),
    .clear_valid_q    (clear_valid_q),
    .clear_bucket_q   (clear_bucket_q),
    .read_bucket      (iss_set[BUCKET_BITS-1:0]),
    .read_occupied_q  (read_occupied_q),
    .read_pinned_q    (read_pinned_q)
  );

  // Dirty bits
  logic [NUM_WAYS-1:0] read_dirty_q;

  dirty_array u_dirty (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .clear        (init_write),
    .write_valid  (vd_dirty_write_q),
    .write_set    (vd_state.set),
    .write_dirty  (vd_state.dirty),
    .read_set     (iss_set),
    .read_dirty_q (read_dirty_q),
    .any_q        (dirty_any)
  );

  // T1 and T2
  logic                rd_valid_q;
  logic                t1_valid_q;
  logic                t2_valid_q;
  op_t                 t2_op_q;
  logic [NUM_WAYS-1:0][31:0] t2_word_q;
  logic [NUM_WAYS-1:0] t2_ue_q;
  logic [NUM_WAYS-1:0] t2_ce_q;
  logic [NUM_WAYS-1:0] t2_dirty_q;
  record_t             t2_record_q;
  qbucket_t            t2_qbucket_q;
  logic [NUM_WAYS-1:0] t2_hit_q;
  logic [NUM_WAYS-1:0] t2_busy_q;
  logic                t2_key_match_q;
  logic [NUM_WAYS-1:0] t2_way_key_match_q;
  logic                t2_quarantined_q;
  logic                t2_d1_set_q;
  logic                t2_d1_bucket_q;

  tag_lookup u_lookup (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .iss_valid          (iss_valid_q),
    .iss_op             (iss_op_q),
    .bank0_rdata        (bank_rdata[0]),
    .bank1_rdata        (bank_rdata[1]),
    .record_rdata       (record_rdata[31:0]),
    .qbucket_rdata      (qbucket_rdata[6:0]),
    .read_occupied      (read_occupied_q),
    .read_pinned        (read_pinned_q),
    .read_dirty         (read_dirty_q),
    .clear_valid        (clear_valid_q),
    .clear_bucket       (clear_bucket_q),
    .vd_state           (vd_state),
    .vd_miss_alloc      (vd_miss_alloc_q),
    .vd_way             (vd_way_q),
    .wr_state           (wr_state),
    .hist_state         (hist_state),
    .query_set          (q_set),
    .busy_ways          (q_busy_ways),
    .rd_valid_q         (rd_valid_q),
    .t1_valid_q         (t1_valid_q),
    .t2_valid_q         (t2_valid_q),
    .t2_op_q            (t2_op_q),
    .t2_word_q          (t2_word_q),
    .t2_ue_q            (t2_ue_q),
    .t2_ce_q            (t2_ce_q),
    .t2_dirty_q         (t2_dirty_q),
    .t2_record_q        (t2_record_q),
    .t2_qbucket_q       (t2_qbucket_q),
    .t2_hit_q           (t2_hit_q),
    .t2_busy_q          (t2_busy_q),
    .t2_key_match_q     (t2_key_match_q),
    .t2_way_key_match_q (t2_way_key_match_q),
    .t2_quarantined_q   (t2_quarantined_q),
    .t2_d1_set_q        (t2_d1_set_q),
    .t2_d1_bucket_q     (t2_d1_bucket_q)
  );

  // T3
  logic [2:0]           vd_cmd_op_q;
  logic [LINE_BITS-1:0] vd_cmd_addr_q;
  logic [1:0]           vd_cmd_way_q;
  logic                 vd_trk_port_q;
  logic [ID_BITS-1:0]   vd_trk_id_q;

  tag_verdict u_verdict (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .init_clear          (init_write),
    .t2_valid            (t2_valid_q),
    .t2_op               (t2_op_q),
    .t2_word             (t2_word_q),
    .t2_ue               (t2_ue_q),
    .t2_ce               (t2_ce_q),
    .t2_dirty            (t2_dirty_q),
    .t2_record           (t2_record_q),
    .t2_qbucket          (t2_qbucket_q),
    .t2_hit              (t2_hit_q),
    .t2_busy             (t2_busy_q),
    .t2_key_match        (t2_key_match_q),
    .t2_way_key_match    (t2_way_key_match_q),
    .t2_quarantined      (t2_quarantined_q),
    .t2_d1_set           (t2_d1_set_q),
    .t2_d1_bucket        (t2_d1_bucket_q),
    .clear_valid         (clear_valid_q),
    .clear_bucket        (clear_bucket_q),
    .vd_state            (vd_state),
    .vd_bank_q           (vd_bank_q),
    .vd_row_write_q      (vd_row_write_q),
    .vd_dirty_write_q    (vd_dirty_write_q),
    .vd_record_write_q   (vd_record_write_q),
    .vd_flag_write_q     (vd_flag_write_q),
    .vd_qbucket_write_q  (vd_qbucket_write_q),
    .vd_miss_alloc_q     (vd_miss_alloc_q),
    .vd_inject_q         (vd_inject_q),
    .vd_way_q            (vd_way_q),
    .vd_cmd_valid_q      (vd_cmd_valid),
    .vd_cmd_pch_q        (vd_cmd_pch),
    .vd_cmd_op_q         (vd_cmd_op_q),
    .vd_cmd_addr_q       (vd_cmd_addr_q),
    .vd_cmd_way_q        (vd_cmd_way_q),
    .vd_cmd_evict_q      (vd_cmd_evict),
    .vd_cmd_poison_q     (vd_cmd_poison),
    .vd_cmd_mask_q       (vd_cmd_mask),
    .vd_cmd_cpl_q        (vd_cmd_cpl),
    .vd_trk_port_q       (vd_trk_port_q),
    .vd_trk_id_q         (vd_trk_id_q),
    .vd_trk_kind_q       (vd_trk_kind),
    .vd_trk_poison_q     (vd_trk_poison),
    .vd_trk_mask_q       (vd_trk_mask),
    .vd_rsp_valid_q      (vd_rsp_valid),
    .vd_rsp_hit_q        (vd_rsp_hit),
    .vd_wb_valid_q       (vd_wb_valid),
    .vd_wb_addr_q        (vd_wb_addr),
    .vd_wb_poison_q      (vd_wb_poison),
    .vd_wb_mask_q        (vd_wb_mask),
    .vd_wb_record_q      (vd_wb_record),
    .vd_ovw_valid_q      (vd_ovw_valid),
    .vd_trk_free_valid_q (vd_trk_free_valid),
    .vd_trk_free_idx_q   (vd_trk_free_idx),
    .vd_evt_valid_q      (vd_evt_valid),
    .vd_evt_code_q       (vd_evt_code),
    .vd_evt_addr_q       (vd_evt_addr),
    .vd_evt_way_q        (vd_evt_way),
    .vd_stat_lookup_q    (vd_stat_lookup),
    .vd_stat_hit_q       (vd_stat_hit),
    .vd_stat_miss_q      (vd_stat_miss),
    .vd_stat_uncached_q  (vd_stat_uncached),
    .vd_op_done_q        (vd_op_done)
  );

  // Fields that repeat another register of the verdict
  assign vd_valid = vd_state.valid;
  assign vd_cmd_op = vd_cmd_op_q;
  assign vd_cmd_addr = vd_cmd_addr_q;
  assign vd_cmd_way = vd_cmd_way_q;
  assign vd_trk_port = vd_trk_port_q;
  assign vd_trk_id = vd_trk_id_q;
  assign vd_trk_set = vd_state.set;
  assign vd_trk_way = vd_cmd_way_q;
  assign vd_trk_tag = vd_cmd_addr_q[LINE_BITS-1:SET_BITS];
  assign vd_rsp_port = vd_trk_port_q;
  assign vd_rsp_id = vd_trk_id_q;
  assign vd_wb_bucket = vd_state.set[BUCKET_BITS-1:0];
  assign vd_ovw_set = vd_state.set;
  assign vd_ovw_way = vd_cmd_way_q;

  // Row encode, write and history registers
  row_write u_row_write (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .init_busy       (init_busy),
    .vd_state        (vd_state),
    .vd_row_write    (vd_row_write_q),
    .vd_bank         (vd_bank_q),
    .vd_inject       (vd_inject_q),
    .vd_way          (vd_way_q),
    .flip            (flip_q),
    .clear_valid     (clear_valid_q),
    .clear_bucket    (clear_bucket_q),
    .wr_state        (wr_state),
    .wr_bank_write_q (wr_bank_write_q),
    .wr_bank_q       (wr_bank_q),
    .hist_state      (hist_state)
  );

  // Status
  logic [3:0] pipe_count_q;
  logic       core_idle_q;

  assign pipeline_empty = ~iss_valid_q & ~rd_valid_q & ~t1_valid_q & ~t2_valid_q &
                          ~vd_state.valid & ~wr_bank_write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_count_q <= '0;
      core_idle_q <= 1'b0;
    end else begin
      pipe_count_q <= 4'(issue_valid) + 4'(iss_valid_q) + 4'(rd_valid_q) + 4'(t1_valid_q) + 4'(t2_valid_q);
      core_idle_q <= mb_empty & pipeline_empty;
    end
  end

  assign mb_free = mb_free_q;
  assign pipe_count = pipe_count_q;
  assign core_idle = core_idle_q;

endmodule
