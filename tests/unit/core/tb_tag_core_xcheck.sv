// Four-state check of the tag core: no control output is unknown from the
// first edge after reset, through initialization and a few requests

`timescale 1ns / 1ps

module tb_tag_core_xcheck;

  import tag_pkg::*;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    rq_valid = 1'b0;
  logic [LINE_BITS-1:0]    rq_addr = '0;
  logic                    rq_write = 1'b0;
  logic                    sp_valid = 1'b0;
  logic                    sp_ready;
  logic [NUM_WAYS-1:0]     q_busy_ways = '0;
  logic [SET_BITS-1:0]     q_set;
  logic [3:0]              bist_fail;
  logic                    mb_free;
  logic [3:0]              pipe_count;
  logic                    init_busy;
  logic                    core_idle;
  logic                    dirty_any;
  logic                    vd_valid;
  logic                    vd_cmd_valid;
  logic                    vd_rsp_valid;
  logic                    vd_wb_valid;
  logic                    vd_ovw_valid;
  logic                    vd_trk_free_valid;
  logic                    vd_evt_valid;
  logic                    vd_stat_lookup;
  logic                    vd_stat_hit;
  logic                    vd_stat_miss;
  logic                    vd_stat_uncached;
  logic                    vd_op_done;
  int                      errors = 0;
  int                      checked = 0;
  string                   mode;

  always #0.5 clk = ~clk;

  tag_core dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .rq_valid          (rq_valid),
    .rq_addr           (rq_addr),
    .rq_write          (rq_write),
    .rq_id             (8'd0),
    .rq_port           (1'b0),
    .rq_poison         (1'b0),
    .rq_mask           (8'd0),
    .sp_valid          (sp_valid),
    .sp_kind           (3'd0),
    .sp_set            (9'd0),
    .sp_way            (2'd0),
    .sp_tag            (22'd0),
    .sp_cpl_kind       (2'd0),
    .sp_mask           (8'd0),
    .sp_overwritten    (1'b0),
    .sp_trk_idx        (6'd0),
    .sp_flip           (32'd0),
    .sp_ready          (sp_ready),
    .issue_allow       (1'b1),
    .special_allow     (1'b1),
    .q_busy_ways       (q_busy_ways),
    .q_set             (q_set),
    .rec_clear_valid   (1'b0),
    .rec_clear_bucket  (7'd0),
    .init_start        (1'b0),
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
    .vd_cmd_pch        (),
    .vd_cmd_op         (),
    .vd_cmd_addr       (),
    .vd_cmd_way        (),
    .vd_cmd_evict      (),
    .vd_cmd_poison     (),
    .vd_cmd_mask       (),
    .vd_cmd_cpl        (),
    .vd_trk_port       (),
    .vd_trk_id         (),
    .vd_trk_set        (),
    .vd_trk_way        (),
    .vd_trk_tag        (),
    .vd_trk_kind       (),
    .vd_trk_poison     (),
    .vd_trk_mask       (),
    .vd_rsp_valid      (vd_rsp_valid),
    .vd_rsp_port       (),
    .vd_rsp_id         (),
    .vd_rsp_hit        (),
    .vd_wb_valid       (vd_wb_valid),
    .vd_wb_addr        (),
    .vd_wb_poison      (),
    .vd_wb_mask        (),
    .vd_wb_record      (),
    .vd_wb_bucket      (),
    .vd_ovw_valid      (vd_ovw_valid),
    .vd_ovw_set        (),
    .vd_ovw_way        (),
    .vd_trk_free_valid (vd_trk_free_valid),
    .vd_trk_free_idx   (),
    .vd_evt_valid      (vd_evt_valid),
    .vd_evt_code       (),
    .vd_evt_addr       (),
    .vd_evt_way        (),
    .vd_stat_lookup    (vd_stat_lookup),
    .vd_stat_hit       (vd_stat_hit),
    .vd_stat_miss      (vd_stat_miss),
    .vd_stat_uncached  (vd_stat_uncached),
    .vd_op_done        (vd_op_done)
  );

  logic [24:0] control;

  assign control = {sp_ready, bist_fail, mb_free, pipe_count, init_busy, core_idle, dirty_any,
                    vd_valid, vd_cmd_valid, vd_rsp_valid, vd_wb_valid, vd_ovw_valid,
                    vd_trk_free_valid, vd_evt_valid, vd_stat_lookup, vd_stat_hit, vd_stat_miss,
                    vd_stat_uncached, vd_op_done};

  // +mode=broken leaves sp_valid unknown, which must show up in sp_ready
  always @(negedge clk) begin
    if (rst_n) begin
      checked++;
      if ($isunknown(control) && (errors < 10)) begin
        errors++;
        $display("ERROR at %0t: unknown control output %b", $time, control);
      end
    end
  end

  initial begin
    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "normal";
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (300) @(negedge clk);
    if (init_busy !== 1'b0) begin
      errors++;
      $display("ERROR: initialization still running");
    end
    if (mode == "broken") begin
      sp_valid = 1'bx;
    end
    for (int k = 0; k < 8; k++) begin
      rq_valid = 1'b1;
      rq_addr = {22'(k % 3), 9'(k)};
      rq_write = k[0];
      @(negedge clk);
    end
    rq_valid = 1'b0;
    repeat (40) @(negedge clk);
    if ((errors == 0) && (checked > 300)) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
