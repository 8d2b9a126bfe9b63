// Error events towards the top's log. Lookups never wait for a slot here, so
// an event that finds the queue full is dropped and reported as lost.

module event_queue
  import tag_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 event_valid,
  input  logic [3:0]           event_code,
  input  logic [LINE_BITS-1:0] event_addr,
  input  logic [1:0]           event_way,
  output logic                 event_lost,
  output logic                 empty,

  input  logic                 credit_return,
  output logic                 evt_valid_q,
  output logic [3:0]           evt_code_q,
  output logic [LINE_BITS-1:0] evt_addr_q,
  output logic [1:0]           evt_way_q
);

  localparam int unsigned DEPTH = 4;
  localparam int unsigned ENTRY_BITS = 4 + LINE_BITS + 2;

  logic [ENTRY_BITS-1:0] head;
  logic                  full;
  logic [2:0]            credits_q;
  logic                  send;

  fifo_sync #(
    .WIDTH(ENTRY_BITS),
    .DEPTH(DEPTH)
  ) u_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (event_valid),
    .push_data({event_code, event_addr, event_way}),
    .pop      (send),
    .pop_data (head),
    .full     (full),
    .empty    (empty),
    .count    ()
  );

  assign event_lost = event_valid & full;
  assign send = ~empty & (credits_q != 3'd0);

  // Credits and output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= 3'(EVT_CREDITS);
      evt_valid_q <= 1'b0;
    end else begin
      credits_q <= credits_q + {2'd0, credit_return} - {2'd0, send};
      evt_valid_q <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      {evt_code_q, evt_addr_q, evt_way_q} <= head;
    end
  end

endmodule
