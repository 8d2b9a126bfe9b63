// Read side of the tag pipeline, stages T1 and T2. T1 registers the row as
// read with its syndromes and the two table buckets. T2 corrects the ways
// and then takes the set from the younger-first forwarding sources that are
// known one cycle ahead of T3 (distances 2 to 4: the verdict register, the
// write register and the history register). It compares the tag with the
// row and precomputes everything T3 needs, except the distance-1 source.
// Both stages also collect the overwrite marks of the operations ahead of a
// poison update that its tracker flag cannot have seen yet.

module tag_lookup
  import tag_pkg::*;
  import tag_core_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  input  logic                   iss_valid,
  input  op_t                    iss_op,

  input  logic [127:0]           bank0_rdata,
  input  logic [127:0]           bank1_rdata,
  input  logic [31:0]            record_rdata,
  input  logic [6:0]             qbucket_rdata,
  input  logic                   read_occupied,
  input  logic                   read_pinned,
  input  logic [NUM_WAYS-1:0]    read_dirty,

  input  logic                   clear_valid,
  input  logic [BUCKET_BITS-1:0] clear_bucket,

  input  snapshot_t              vd_state,
  input  logic                   vd_miss_alloc,
  input  logic [1:0]             vd_way,
  input  snapshot_t              wr_state,
  input  snapshot_t              hist_state,

  output logic [SET_BITS-1:0]    query_set,
  input  logic [NUM_WAYS-1:0]    busy_ways,

  output logic                   rd_valid_q,
  output logic                   t1_valid_q,
  output logic                   t2_valid_q,
  output op_t                    t2_op_q,
  output logic [NUM_WAYS-1:0][31:0] t2_word_q,
  output logic [NUM_WAYS-1:0]    t2_ue_q,
  output logic [NUM_WAYS-1:0]    t2_ce_q,
  output logic [NUM_WAYS-1:0]    t2_dirty_q,
  output record_t                t2_record_q,
  output qbucket_t               t2_qbucket_q,
  output logic [NUM_WAYS-1:0]    t2_hit_q,
  output logic [NUM_WAYS-1:0]    t2_busy_q,
  output logic                   t2_key_match_q,
  output logic [NUM_WAYS-1:0]    t2_way_key_match_q,
  output logic                   t2_quarantined_q,
  output logic                   t2_d1_set_q,
  output logic                   t2_d1_bucket_q
);

  op_t                      rd_op_q;
  op_t                      t1_op_q;
  logic [NUM_WAYS-1:0][31:0] t1_word_q;
  logic [NUM_WAYS-1:0][7:0]  t1_syndrome_q;
  record_t                  t1_record_q;
  qbucket_t                 t1_qbucket_q;
  logic [NUM_WAYS-1:0]      t1_dirty_q;

  logic                     rd_clk;
  logic                     t1_clk;
  logic                     t2_clk;

  // Read stage: the macros sample the issue register at this edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_q <= 1'b0;
      t1_valid_q <= 1'b0;
      t2_valid_q <= 1'b0;
    end else begin
      rd_valid_q <= iss_valid;
      t1_valid_q <= rd_valid_q;
      t2_valid_q <= t1_valid_q;
    end
  end

  clock_gate u_rd_gate (
    .clk         (clk),
    .enable      (iss_valid),
    .test_enable (test_mode),
    .gated_clk   (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_op_q <= iss_op;
  end

  // T1: raw row, syndromes and buckets
  logic [SET_BITS-1:0]      rd_set;
  logic [127:0]             rd_row;
  logic [NUM_WAYS-1:0][7:0] rd_check;
  logic                     rd_cleared;

  assign rd_set = rd_op_q.line[SET_BITS-1:0];
  assign rd_row = (^rd_set) ? bank1_rdata : bank0_rdata;

  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_syndrome
    secded24_encode u_encode (
      .data  (rd_row[32*w +: 24]),
      .check (rd_check[w])
    );
  end

  assign rd_cleared = clear_valid & (clear_bucket == rd_set[BUCKET_BITS-1:0]) & read_pinned;

  // Overwrite mark at distance 5, from the history register
  logic rd_marked;

  assign rd_marked = hist_state.valid & hist_state.mark & (hist_state.set == rd_set) &
                     (hist_state.mark_way == rd_op_q.way);

  clock_gate u_t1_gate (
    .clk         (clk),
    .enable      (rd_valid_q),
    .test_enable (test_mode),
    .gated_clk   (t1_clk)
  );

  always_ff @(posedge t1_clk) begin
    t1_op_q <= rd_op_q;
    t1_op_q.overwritten <= rd_op_q.overwritten | rd_marked;
    for (int w = 0; w < NUM_WAYS; w++) begin
      t1_word_q[w] <= rd_row[32*w +: 32];
      t1_syndrome_q[w] <= rd_check[w] ^ rd_row[32*w+24 +: 8];
    end
    t1_record_q.occupied <= read_occupied & ~rd_cleared;
    t1_record_q.pinned <= read_pinned & ~rd_cleared;
    t1_record_q.key <= record_rdata[KEY_BITS-1:0];
    t1_record_q.mask <= record_rdata[KEY_BITS +: MASK_BITS];
    t1_qbucket_q <= qbucket_rdata;
    t1_dirty_q <= read_dirty;
  end

  // T2: correction. The data columns of the code are the encoder's outputs
  // for one-hot data, so the two can never disagree. INJECT keeps the named
  // way's stored word as read, so that its inversions add up, and it goes
  // down the pipeline like a UE way.
  logic [23:0][7:0]          column;
  logic [NUM_WAYS-1:0][31:0] read_word;
  logic [NUM_WAYS-1:0]       read_ce;
  logic [NUM_WAYS-1:0]       read_ue;

  for (genvar j = 0; j < 24; j++) begin : g_column
    localparam logic [23:0] ONE_HOT = 24'(1) << j;

    secded24_encode u_column (
      .data  (ONE_HOT),
      .check (column[j])
    );
  end

  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      logic [7:0]  syndrome;
      logic [23:0] data_hit;
      logic        check_hit;
      logic        single;
      logic [31:0] raw;
      logic        keep_raw;
      syndrome = t1_syndrome_q[w];
      raw = t1_word_q[w];
      keep_raw = (t1_op_q.kind == SP_INJECT) && (t1_op_q.way == 2'(w));
      for (int j = 0; j < 24; j++) begin
        data_hit[j] = (syndrome == column[j]);
      end
      check_hit = (syndrome != 8'd0) & ((syndrome & (syndrome - 8'd1)) == 8'd0);
      single = (|data_hit) | check_hit;
      read_ce[w] = single & ~keep_raw;
      read_ue[w] = ((syndrome != 8'd0) & ~single) | keep_raw;
      read_word[w] = keep_raw ? raw : {raw[31:24], raw[23:0] ^ data_hit};
    end
  end

  // T2: forwarding from distances 2 to 4, younger first
  logic [SET_BITS-1:0]    set;
  logic [BUCKET_BITS-1:0] bucket;
  logic                   vd_set_match;
  logic                   wr_set_match;
  logic                   hist_set_match;
  logic                   vd_bucket_match;
  logic                   wr_bucket_match;
  logic                   hist_bucket_match;
  logic [NUM_WAYS-1:0][31:0] row_word;
  logic [NUM_WAYS-1:0]       row_ue;
  logic [NUM_WAYS-1:0]       row_ce;
  logic [NUM_WAYS-1:0]       row_dirty;
  record_t                   record;
  qbucket_t                  qbucket;

  assign set = t1_op_q.line[SET_BITS-1:0];
  assign bucket = set[BUCKET_BITS-1:0];
  assign query_set = set;

  assign vd_set_match = vd_state.valid & (vd_state.set == set);
  assign wr_set_match = wr_state.valid & (wr_state.set == set);
  assign hist_set_match = hist_state.valid & (hist_state.set == set);
  assign vd_bucket_match = vd_state.valid & (vd_state.set[BUCKET_BITS-1:0] == bucket);
  assign wr_bucket_match = wr_state.valid & (wr_state.set[BUCKET_BITS-1:0] == bucket);
  assign hist_bucket_match = hist_state.valid & (hist_state.set[BUCKET_BITS-1:0] == bucket);

  always_comb begin
    if (vd_set_match) begin
      row_word = vd_state.word;
      row_ue = vd_state.ue;
      row_ce = vd_state.ce;
      row_dirty = vd_state.dirty;
    end else if (wr_set_match) begin
      row_word = wr_state.word;
      row_ue = wr_state.ue;
      row_ce = wr_state.ce;
      row_dirty = wr_state.dirty;
    end else if (hist_set_match) begin
      row_word = hist_state.word;
      row_ue = hist_state.ue;
      row_ce = hist_state.ce;
      row_dirty = hist_state.dirty;
    end else begin
      row_word = read_word;
      row_ue = read_ue;
      row_ce = read_ce;
      row_dirty = t1_dirty_q;
    end

    if (vd_bucket_match) begin
      record = vd_state.record;
      qbucket = vd_state.qbucket;
    end else if (wr_bucket_match) begin
      record = wr_state.record;
      qbucket = wr_state.qbucket;
    end else if (hist_bucket_match) begin
      record = hist_state.record;
      qbucket = hist_state.qbucket;
    end else begin
      record = t1_record_q;
      qbucket = t1_qbucket_q;
    end

    if (clear_valid && (clear_bucket == bucket) && record.pinned) begin
      record.occupied = 1'b0;
      record.pinned = 1'b0;
    end
  end

  // T2: compares on the forwarded row
  logic [TAG_BITS-1:0]       tag;
  logic [NUM_WAYS-1:0]       hit;
  logic [NUM_WAYS-1:0]       way_key_match;
  logic [NUM_WAYS-1:0]       busy;
  logic                      quarantined;
  logic                      d1_set;
  logic                      d1_bucket;

  assign tag = t1_op_q.line[LINE_BITS-1:SET_BITS];

  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      logic [31:0] way_word;
      way_word = row_word[w];
      hit[w] = ~row_ue[w] & way_word[WAY_VALID] & (way_word[TAG_BITS-1:0] == tag);
      way_key_match[w] = (record.key == {way_word[TAG_BITS-1:0], set[SET_BITS-1:BUCKET_BITS]});
    end
  end

  assign quarantined = qbucket.overflow |
                       (qbucket.slot0_valid & (qbucket.slot0_set == set[SET_BITS-1:BUCKET_BITS])) |
                       (qbucket.slot1_valid & (qbucket.slot1_set == set[SET_BITS-1:BUCKET_BITS]));

  // Allocations newer than the tracker's view: the verdict register here,
  // the distance-1 one in T3
  always_comb begin
    busy = busy_ways;
    if (vd_miss_alloc && vd_set_match) begin
      busy[vd_way] = 1'b1;
    end
  end

  // Overwrite marks at distances 2 to 4
  logic marked;

  assign marked = (vd_set_match & vd_state.mark & (vd_state.mark_way == t1_op_q.way)) |
                  (wr_set_match & wr_state.mark & (wr_state.mark_way == t1_op_q.way)) |
                  (hist_set_match & hist_state.mark & (hist_state.mark_way == t1_op_q.way));

  assign d1_set = t2_valid_q & (t2_op_q.line[SET_BITS-1:0] == set);
  assign d1_bucket = t2_valid_q & (t2_op_q.line[BUCKET_BITS-1:0] == bucket);

  clock_gate u_t2_gate (
    .clk         (clk),
    .enable      (t1_valid_q),
    .test_enable (test_mode),
    .gated_clk   (t2_clk)
  );

  always_ff @(posedge t2_clk) begin
    t2_op_q <= t1_op_q;
    t2_op_q.overwritten <= t1_op_q.overwritten | marked;
    t2_word_q <= row_word;
    t2_ue_q <= row_ue;
    t2_ce_q <= row_ce;
    t2_dirty_q <= row_dirty;
    t2_record_q <= record;
    t2_qbucket_q <= qbucket;
    t2_hit_q <= hit;
    t2_busy_q <= busy;
    t2_key_match_q <= (record.key == t1_op_q.line[LINE_BITS-1:BUCKET_BITS]);
    t2_way_key_match_q <= way_key_match;
    t2_quarantined_q <= quarantined;
    t2_d1_set_q <= d1_set;
    t2_d1_bucket_q <= d1_bucket;
  end

endmodule
