// Row encode and the two older forwarding sources. The write register takes
// every verdict's set one edge after the verdict register, re-encoded except
// for UE ways, which keep their raw word. It drives the bank write when the
// verdict asked for one, and the history register keeps it one cycle more.

module row_write
  import tag_pkg::*;
  import tag_core_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   init_busy,

  input  snapshot_t              vd_state,
  input  logic                   vd_row_write,
  input  logic                   vd_bank,
  input  logic                   vd_inject,
  input  logic [1:0]             vd_way,
  input  logic [31:0]            flip,

  input  logic                   clear_valid,
  input  logic [BUCKET_BITS-1:0] clear_bucket,

  output snapshot_t              wr_state,
  output logic                   wr_bank_write_q,
  output logic                   wr_bank_q,
  output snapshot_t              hist_state
);

  logic [NUM_WAYS-1:0][31:0] vd_word;
  logic [NUM_WAYS-1:0]       vd_ue;
  logic [NUM_WAYS-1:0][7:0]  check;
  logic [NUM_WAYS-1:0][31:0] encoded;
  record_t                   vd_record;
  record_t                   wr_record;

  assign vd_word = vd_state.word;
  assign vd_ue = vd_state.ue;

  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_encode
    secded24_encode u_encode (
      .data  (vd_word[w][23:0]),
      .check (check[w])
    );
  end

  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      logic [31:0] word;
      word = vd_word[w];
      if (!vd_ue[w]) begin
        word[31:24] = check[w];
      end
      if (vd_inject && (vd_way == 2'(w))) begin
        word = word ^ flip;
      end
      encoded[w] = word;
    end
  end

  // Pinned records cleared by a writeback report at this edge
  always_comb begin
    vd_record = vd_state.record;
    if (clear_valid && (clear_bucket == vd_state.set[BUCKET_BITS-1:0]) && vd_record.pinned) begin
      vd_record.occupied = 1'b0;
      vd_record.pinned = 1'b0;
    end
    wr_record = wr_state.record;
    if (clear_valid && (clear_bucket == wr_state.set[BUCKET_BITS-1:0]) && wr_record.pinned) begin
      wr_record.occupied = 1'b0;
      wr_record.pinned = 1'b0;
    end
  end

  logic                      wr_valid_q;
  logic [SET_BITS-1:0]       wr_set_q;
  logic                      wr_mark_q;
  logic [1:0]                wr_mark_way_q;
  logic [NUM_WAYS-1:0][31:0] wr_word_q;
  logic [NUM_WAYS-1:0]       wr_ue_q;
  logic [NUM_WAYS-1:0]       wr_ce_q;
  logic [NUM_WAYS-1:0]       wr_dirty_q;
  record_t                   wr_record_q;
  qbucket_t                  wr_qbucket_q;
  logic                      wr_clk;

  logic                      hist_valid_q;
  logic [SET_BITS-1:0]       hist_set_q;
  logic                      hist_mark_q;
  logic [1:0]                hist_mark_way_q;
  logic [NUM_WAYS-1:0][31:0] hist_word_q;
  logic [NUM_WAYS-1:0]       hist_ue_q;
  logic [NUM_WAYS-1:0]       hist_ce_q;
  logic [NUM_WAYS-1:0]       hist_dirty_q;
  record_t                   hist_record_q;
  qbucket_t                  hist_qbucket_q;
  logic                      hist_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid_q <= 1'b0;
      wr_bank_write_q <= 1'b0;
      hist_valid_q <= 1'b0;
    end else begin
      wr_valid_q <= vd_state.valid;
      wr_bank_write_q <= vd_row_write;
      hist_valid_q <= wr_valid_q;
    end
  end

  // Write register. Initialization loads it with zeros, which it then
  // writes to every row.
  clock_gate u_wr_gate (
    .clk         (clk),
    .enable      (vd_state.valid | init_busy),
    .test_enable (test_mode),
    .gated_clk   (wr_clk)
  );

  always_ff @(posedge wr_clk) begin
    wr_set_q <= vd_state.set;
    wr_mark_q <= vd_state.mark;
    wr_mark_way_q <= vd_state.mark_way;
    wr_word_q <= init_busy ? '0 : encoded;
    wr_ue_q <= vd_state.ue;
    wr_ce_q <= vd_state.ce;
    wr_dirty_q <= vd_state.dirty;
    wr_record_q <= vd_record;
    wr_qbucket_q <= vd_state.qbucket;
    wr_bank_q <= vd_bank;
  end

  // History register
  clock_gate u_hist_gate (
    .clk         (clk),
    .enable      (wr_valid_q),
    .test_enable (test_mode),
    .gated_clk   (hist_clk)
  );

  always_ff @(posedge hist_clk) begin
    hist_set_q <= wr_set_q;
    hist_mark_q <= wr_mark_q;
    hist_mark_way_q <= wr_mark_way_q;
    hist_word_q <= wr_word_q;
    hist_ue_q <= wr_ue_q;
    hist_ce_q <= wr_ce_q;
    hist_dirty_q <= wr_dirty_q;
    hist_record_q <= wr_record;
    hist_qbucket_q <= wr_qbucket_q;
  end

  assign wr_state.valid = wr_valid_q;
  assign wr_state.set = wr_set_q;
  assign wr_state.mark = wr_mark_q;
  assign wr_state.mark_way = wr_mark_way_q;
  assign wr_state.word = wr_word_q;
  assign wr_state.ue = wr_ue_q;
  assign wr_state.ce = wr_ce_q;
  assign wr_state.dirty = wr_dirty_q;
  assign wr_state.record = wr_record_q;
  assign wr_state.qbucket = wr_qbucket_q;

  assign hist_state.valid = hist_valid_q;
  assign hist_state.set = hist_set_q;
  assign hist_state.mark = hist_mark_q;
  assign hist_state.mark_way = hist_mark_way_q;
  assign hist_state.word = hist_word_q;
  assign hist_state.ue = hist_ue_q;
  assign hist_state.ce = hist_ce_q;
  assign hist_state.dirty = hist_dirty_q;
  assign hist_state.record = hist_record_q;
  assign hist_state.qbucket = hist_qbucket_q;

endmodule
