// Source side of a four-phase req/ack crossing. A start loads the payload
// into a holding register and raises req. When the synchronized ack is seen
// high we capture the response, pulse src_done and drop req, then wait for
// ack to fall before accepting the next start.
//
// Worst-case latency, with A the destination's action time (dst_clk cycles
// from dst_strobe to dst_done): src_done is set at most (4 + A) dst_clk plus
// 4 src_clk cycles after the edge that takes src_start, and src_busy falls at
// most 4 dst_clk plus 4 src_clk cycles after that. One dst_clk and one
// src_clk cycle of each figure cover a synchronizer first stage that misses
// its edge, so RTL simulation gives at most (3 + A) + 3 and 3 + 3.
//
// src_arst_n must stay low for at least A + 5 dst_clk cycles. A transfer cut
// by the reset then has time to finish on the destination side and drop ack
// before a new req can be raised.

module handshake_src #(
  parameter int WIDTH  = 32,
  parameter int WIDTH2 = 32
) (
  input  logic              src_clk,
  input  logic              src_arst_n,
  input  logic              src_start,
  input  logic [WIDTH-1:0]  src_payload,
  output logic              src_busy,
  output logic              src_done,
  output logic [WIDTH2-1:0] src_response,

  output logic              req,
  output logic [WIDTH-1:0]  req_payload,
  input  logic              ack,
  input  logic [WIDTH2-1:0] ack_response
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    REQUEST = 2'd1,
    RELEASE = 2'd2
  } state_t;

  state_t state;
  logic   req_q;
  logic   ack_stage1_q;
  logic   ack_stage2_q;
  logic   start_accepted;
  logic   ack_seen;

  assign start_accepted = src_start & (state == IDLE);
  assign ack_seen = (state == REQUEST) & ack_stage2_q;

  // The control flops below reset asynchronously, so the source domain's
  // reset (trst_n for the TAP) clears them without a running clock.

  // Ack synchronizer
  always_ff @(posedge src_clk or negedge src_arst_n) begin
    if (!src_arst_n) begin
      ack_stage1_q <= 1'b0;
      ack_stage2_q <= 1'b0;
    end else begin
      ack_stage1_q <= ack;
      ack_stage2_q <= ack_stage1_q;
    end
  end

  // Request state
  always_ff @(posedge src_clk or negedge src_arst_n) begin
    if (!src_arst_n) begin
      state <= IDLE;
      req_q <= 1'b0;
      src_done <= 1'b0;
    end else begin
      src_done <= ack_seen;
      case (state)
        IDLE: begin
          if (src_start) begin
            state <= REQUEST;
            req_q <= 1'b1;
          end
        end
        REQUEST: begin
          if (ack_stage2_q) begin
            state <= RELEASE;
            req_q <= 1'b0;
          end
        end
        default: begin
          // RELEASE, and the unused encoding
          if (!ack_stage2_q) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The holding register has no reset. A transfer cut short by a source
  // reset is then either done with its own payload or dropped, never done
  // with a reset value.
  always_ff @(posedge src_clk) begin
    if (start_accepted) begin
      req_payload <= src_payload;
    end
  end

  always_ff @(posedge src_clk) begin
    if (ack_seen) begin
      src_response <= ack_response;
    end
  end

  assign req = req_q;
  assign src_busy = (state != IDLE);

endmodule
