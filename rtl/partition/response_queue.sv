// Response queue of one fabric port. Write responses come from the verdict
// and read responses from the completion path, and both can arrive in the
// same cycle, so the queue takes two entries per cycle: the verdict's first.
// Responses leave one per cycle while the partition holds a response credit.

module response_queue
  import tag_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 verdict_valid,
  input  logic [ID_BITS-1:0]   verdict_id,
  input  logic                 verdict_hit,

  input  logic                 completion_valid,
  input  logic [ID_BITS-1:0]   completion_id,
  input  logic                 completion_hit,
  input  logic                 completion_poison,
  input  logic [MASK_BITS-1:0] completion_mask,

  input  logic                 credit_return,
  output logic [3:0]           free_slots,
  output logic                 empty,

  output logic                 rsp_valid_q,
  output logic [ID_BITS-1:0]   rsp_id_q,
  output logic                 rsp_hit_q,
  output logic                 rsp_poison_q,
  output logic [MASK_BITS-1:0] rsp_mask_q
);

  localparam int unsigned DEPTH = 8;
  localparam int unsigned ENTRY_BITS = ID_BITS + 2 + MASK_BITS;

  logic [ENTRY_BITS-1:0] storage [DEPTH];
  logic [2:0]            write_pointer_q;
  logic [2:0]            read_pointer_q;
  logic [3:0]            count_q;
  logic [2:0]            credits_q;

  logic [ENTRY_BITS-1:0] verdict_entry;
  logic [ENTRY_BITS-1:0] completion_entry;
  logic [2:0]            completion_pointer;
  logic [1:0]            push_count;
  logic                  send;

  // Entries
  assign verdict_entry = {verdict_id, verdict_hit, 1'b0, {MASK_BITS{1'b0}}};
  assign completion_entry = {completion_id, completion_hit, completion_poison, completion_mask};
  assign completion_pointer = verdict_valid ? write_pointer_q + 3'd1 : write_pointer_q;
  assign push_count = {1'b0, verdict_valid} + {1'b0, completion_valid};

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (verdict_valid && write_pointer_q == 3'(i)) begin
        storage[i] <= verdict_entry;
      end else if (completion_valid && completion_pointer == 3'(i)) begin
        storage[i] <= completion_entry;
      end
    end
  end

  // Output with credits
  assign send = (count_q != 4'd0) && (credits_q != 3'd0);
  assign empty = (count_q == 4'd0);
  assign free_slots = 4'(DEPTH) - count_q + {3'd0, send};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      credits_q <= 3'(RSP_CREDITS);
      rsp_valid_q <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + {1'b0, push_count};
      read_pointer_q <= read_pointer_q + {2'd0, send};
      count_q <= count_q + {2'd0, push_count} - {3'd0, send};
      credits_q <= credits_q + {2'd0, credit_return} - {2'd0, send};
      rsp_valid_q <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      {rsp_id_q, rsp_hit_q, rsp_poison_q, rsp_mask_q} <= storage[read_pointer_q];
    end
  end

endmodule
