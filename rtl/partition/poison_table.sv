// Occupancy and pin flags of the poison-pending records. The records
// themselves live in the table macro, one per bucket. A writeback report
// clears a pinned record one edge after it arrives, and the pipeline applies
// the same clear to every copy of the bucket it holds at that edge.

module poison_table
  import tag_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,

  input  logic                   update_valid,
  input  logic [BUCKET_BITS-1:0] update_bucket,
  input  logic                   update_occupied,
  input  logic                   update_pinned,

  input  logic                   rec_clear_valid,
  input  logic [BUCKET_BITS-1:0] rec_clear_bucket,
  output logic                   clear_valid_q,
  output logic [BUCKET_BITS-1:0] clear_bucket_q,

  input  logic [BUCKET_BITS-1:0] read_bucket,
  output logic                   read_occupied_q,
  output logic                   read_pinned_q
);

  localparam int BUCKETS = 1 << BUCKET_BITS;

  logic [BUCKETS-1:0] occupied_q;
  logic [BUCKETS-1:0] pinned_q;
  logic [BUCKETS-1:0] occupied_next;
  logic [BUCKETS-1:0] pinned_next;
  logic               read_cleared;

  // Writeback report register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid_q <= 1'b0;
    end else begin
      clear_valid_q <= rec_clear_valid;
    end
  end

  always_ff @(posedge clk) begin
    clear_bucket_q <= rec_clear_bucket;
  end

  // The verdict's own update comes first, then the clear of a pinned record
  logic [BUCKETS-1:0] update_select;
  logic [BUCKETS-1:0] clear_select;
  logic [BUCKETS-1:0] cleared;

  assign update_select = update_valid ? (BUCKETS'(1) << update_bucket) : '0;
  assign clear_select = clear_valid_q ? (BUCKETS'(1) << clear_bucket_q) : '0;
  assign occupied_next = (occupied_q & ~update_select) | (update_select & {BUCKETS{update_occupied}});
  assign pinned_next = (pinned_q & ~update_select) | (update_select & {BUCKETS{update_pinned}});
  assign cleared = clear_select & pinned_next;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      occupied_q <= '0;
      pinned_q <= '0;
    end else begin
      occupied_q <= occupied_next & ~cleared;
      pinned_q <= pinned_next & ~cleared;
    end
  end

  // Lookup sample, taken at the edge where the table macro reads
  assign read_cleared = clear_valid_q & (clear_bucket_q == read_bucket) & pinned_q[read_bucket];

  always_ff @(posedge clk) begin
    read_occupied_q <= occupied_q[read_bucket] & ~read_cleared;
    read_pinned_q <= pinned_q[read_bucket] & ~read_cleared;
  end

endmodule
