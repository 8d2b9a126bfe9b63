// Destination side of a four-phase req/ack crossing. When the synchronized
// req is seen high we pulse dst_strobe, wait for dst_done, capture the
// response and raise ack. ack falls once req is seen low again.

module handshake_dst #(
  parameter int WIDTH  = 32,
  parameter int WIDTH2 = 32
) (
  input  logic              dst_clk,
  input  logic              dst_rst_n,
  output logic              dst_strobe,
  output logic [WIDTH-1:0]  dst_payload,
  input  logic              dst_done,
  input  logic [WIDTH2-1:0] dst_response,

  input  logic              req,
  input  logic [WIDTH-1:0]  req_payload,
  output logic              ack,
  output logic [WIDTH2-1:0] ack_response
);

  typedef enum logic [1:0] {
    IDLE        = 2'd0,
    ACTION      = 2'd1,
    ACKNOWLEDGE = 2'd2
  } state_t;

  state_t state;
  logic   req_synced;
  logic   ack_q;
  logic   finished;

  sync_2ff #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (req),
    .q     (req_synced)
  );

  // The source holds its payload from req rising until it sees ack, so the
  // payload is stable from dst_strobe until we return to IDLE.
  assign dst_strobe = (state == IDLE) & req_synced;
  assign dst_payload = req_payload;
  assign finished = (dst_strobe | (state == ACTION)) & dst_done;

  // Acknowledge state
  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      state <= IDLE;
      ack_q <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (finished) begin
            state <= ACKNOWLEDGE;
            ack_q <= 1'b1;
          end else if (dst_strobe) begin
            state <= ACTION;
          end
        end
        ACTION: begin
          if (finished) begin
            state <= ACKNOWLEDGE;
            ack_q <= 1'b1;
          end
        end
        default: begin
          // ACKNOWLEDGE, and the unused encoding
          if (!req_synced) begin
            state <= IDLE;
            ack_q <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge dst_clk) begin
    if (finished) begin
      ack_response <= dst_response;
    end
  end

  assign ack = ack_q;

endmodule
