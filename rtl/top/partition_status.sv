// Input registers for the partitions' status ports, with their reductions

module partition_status
  import tag_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [NUM_PARTITIONS-1:0]        stat_init_busy,
  input  logic [NUM_PARTITIONS-1:0]        stat_op_busy,
  input  logic [NUM_PARTITIONS-1:0]        stat_idle,
  input  logic [NUM_PARTITIONS-1:0]        stat_dirty_any,
  input  logic [NUM_PARTITIONS-1:0]        stat_fill_pending,
  input  logic [NUM_PARTITIONS-1:0]        stat_wb_pending,
  input  logic [NUM_PARTITIONS-1:0][3:0]   stat_pch0_credits,
  input  logic [NUM_PARTITIONS-1:0][3:0]   stat_pch1_credits,
  input  logic [NUM_PARTITIONS-1:0][3:0]   stat_ddr_credits,
  input  logic [NUM_PARTITIONS-1:0]        stat_lookup,
  input  logic [NUM_PARTITIONS-1:0]        stat_hit,
  input  logic [NUM_PARTITIONS-1:0]        stat_miss,
  input  logic [NUM_PARTITIONS-1:0]        stat_uncached,
  input  logic [NUM_PARTITIONS-1:0]        stat_writeback,
  input  logic [NUM_PARTITIONS-1:0]        stat_evt_lost,

  output logic                             init_busy,
  output logic                             op_busy,
  output logic                             partitions_idle,
  output logic                             dirty_any,
  output logic                             fill_pending,
  output logic                             wb_pending,
  output logic [31:0]                      pch_credits,
  output logic [15:0]                      ddr_credits,
  output logic [NUM_PARTITIONS-1:0]        lookup,
  output logic [NUM_PARTITIONS-1:0]        hit,
  output logic [NUM_PARTITIONS-1:0]        miss,
  output logic [NUM_PARTITIONS-1:0]        uncached,
  output logic [NUM_PARTITIONS-1:0]        writeback,
  output logic [NUM_PARTITIONS-1:0]        evt_lost
);

  logic [NUM_PARTITIONS-1:0] init_busy_q;
  logic [NUM_PARTITIONS-1:0] op_busy_q;
  logic [NUM_PARTITIONS-1:0] idle_q;
  logic [NUM_PARTITIONS-1:0] dirty_q;
  logic [NUM_PARTITIONS-1:0] fill_q;
  logic [NUM_PARTITIONS-1:0] wb_q;

  // Flags start busy, so nothing is taken for idle before the partitions speak
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy_q <= '1;
      op_busy_q <= '0;
      idle_q <= '0;
      dirty_q <= '0;
      fill_q <= '0;
      wb_q <= '0;
      lookup <= '0;
      hit <= '0;
      miss <= '0;
      uncached <= '0;
      writeback <= '0;
      evt_lost <= '0;
    end else begin
      init_busy_q <= stat_init_busy;
      op_busy_q <= stat_op_busy;
      idle_q <= stat_idle;
      dirty_q <= stat_dirty_any;
      fill_q <= stat_fill_pending;
      wb_q <= stat_wb_pending;
      lookup <= stat_lookup;
      hit <= stat_hit;
      miss <= stat_miss;
      uncached <= stat_uncached;
      writeback <= stat_writeback;
      evt_lost <= stat_evt_lost;
    end
  end

  // Credit counts are read by firmware only
  always_ff @(posedge clk) begin
    for (int part = 0; part < NUM_PARTITIONS; part++) begin
      pch_credits[8*part +: 4] <= stat_pch0_credits[part];
      pch_credits[8*part+4 +: 4] <= stat_pch1_credits[part];
      ddr_credits[4*part +: 4] <= stat_ddr_credits[part];
    end
  end

  assign init_busy = |init_busy_q;
  assign op_busy = |op_busy_q;
  assign partitions_idle = &idle_q;
  assign dirty_any = |dirty_q;
  assign fill_pending = |fill_q;
  assign wb_pending = |wb_q;

endmodule
