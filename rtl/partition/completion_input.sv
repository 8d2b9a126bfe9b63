// Completions from the two pseudo-channels, each queued in PCH_CPL_SLOTS
// entries whose credit goes back when an entry is popped. One completion a
// cycle is taken round-robin into a stage register, where its tracker entry
// answers the requester with the known poison ORed with the returned one.
// A clean completion frees its entry there, and a poisoned one keeps it and
// is queued as a poison update for the tag pipeline.

module completion_input
  import tag_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    pch0_cpl_valid,
  input  logic [TRACKER_BITS-1:0] pch0_cpl_tag,
  input  logic                    pch0_cpl_poison,
  input  logic [MASK_BITS-1:0]    pch0_cpl_mask,
  output logic                    pch0_cpl_credit_q,

  input  logic                    pch1_cpl_valid,
  input  logic [TRACKER_BITS-1:0] pch1_cpl_tag,
  input  logic                    pch1_cpl_poison,
  input  logic [MASK_BITS-1:0]    pch1_cpl_mask,
  output logic                    pch1_cpl_credit_q,

  input  logic                    response_room,
  output logic                    stage_valid_q,
  output logic                    idle,

  output logic [TRACKER_BITS-1:0] route_index,
  input  logic                    route_port,
  output logic [TRACKER_BITS-1:0] answer_index,
  input  logic [ID_BITS-1:0]      answer_id,
  input  logic [1:0]              answer_kind,
  input  logic                    answer_poison,
  input  logic [MASK_BITS-1:0]    answer_mask,
  input  logic [SET_BITS-1:0]     answer_set,
  input  logic [1:0]              answer_way,
  input  logic [TAG_BITS-1:0]     answer_tag,

  output logic                    response_valid,
  output logic                    response_port,
  output logic [ID_BITS-1:0]      response_id,
  output logic                    response_hit,
  output logic                    response_poison,
  output logic [MASK_BITS-1:0]    response_mask,

  output logic                    clean_free_valid,
  output logic [TRACKER_BITS-1:0] clean_free_index,

  output logic                    update_valid,
  output logic [TRACKER_BITS-1:0] update_index,
  output logic [MASK_BITS-1:0]    update_mask,
  output logic [SET_BITS-1:0]     update_set,
  output logic [1:0]              update_way,
  output logic [TAG_BITS-1:0]     update_tag,
  output logic [1:0]              update_kind,
  input  logic                    update_taken
);

  localparam int unsigned COMPLETION_BITS = TRACKER_BITS + 1 + MASK_BITS;
  localparam int unsigned UPDATE_DEPTH = 4;
  localparam int unsigned UPDATE_BITS = TRACKER_BITS + MASK_BITS + SET_BITS + 2 + TAG_BITS + 2;
  localparam int unsigned UPDATE_COUNT_BITS = $clog2(UPDATE_DEPTH + 1);

  logic [COMPLETION_BITS-1:0] head [2];
  logic [1:0]                 queue_empty;
  logic [1:0]                 pop;
  logic                       prefer_pch1_q;
  logic                       new_poison;
  logic                       select_pch1;
  logic                       accept;

  logic [COMPLETION_BITS-1:0] taken;
  logic                       stage_port_q;
  logic [TRACKER_BITS-1:0]    stage_tag_q;
  logic                       stage_poison_q;
  logic [MASK_BITS-1:0]       stage_mask_q;

  logic                       update_empty;
  logic [UPDATE_COUNT_BITS-1:0] update_count;
  logic                       update_room;

  // Completion queues
  fifo_sync #(
    .WIDTH(COMPLETION_BITS),
    .DEPTH(PCH_CPL_SLOTS)
  ) u_pch0_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (pch0_cpl_valid),
    .push_data({pch0_cpl_tag, pch0_cpl_poison, pch0_cpl_mask}),
    .pop      (pop[0]),
    .pop_data (head[0]),
    .full     (),
    .empty    (queue_empty[0]),
    .count    ()
  );

  fifo_sync #(
    .WIDTH(COMPLETION_BITS),
    .DEPTH(PCH_CPL_SLOTS)
  ) u_pch1_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (pch1_cpl_valid),
    .push_data({pch1_cpl_tag, pch1_cpl_poison, pch1_cpl_mask}),
    .pop      (pop[1]),
    .pop_data (head[1]),
    .full     (),
    .empty    (queue_empty[1]),
    .count    ()
  );

  // The stage register and the completion before it may both be poisoned,
  // so the update queue must have room for two.
  assign update_room = (update_count + UPDATE_COUNT_BITS'(stage_valid_q)) < UPDATE_COUNT_BITS'(UPDATE_DEPTH);

  // Round-robin take
  assign select_pch1 = queue_empty[0] | (~queue_empty[1] & prefer_pch1_q);
  assign accept = ~&queue_empty & response_room & update_room;
  assign pop[0] = accept & ~select_pch1;
  assign pop[1] = accept & select_pch1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_pch1_q <= 1'b0;
      stage_valid_q <= 1'b0;
      pch0_cpl_credit_q <= 1'b0;
      pch1_cpl_credit_q <= 1'b0;
    end else begin
      if (accept) begin
        prefer_pch1_q <= ~select_pch1;
      end
      stage_valid_q <= accept;
      pch0_cpl_credit_q <= pop[0];
      pch1_cpl_credit_q <= pop[1];
    end
  end

  // The response port is read from the tracker on the way into the stage
  // register, so that it does not follow the wide read in the next cycle.
  assign taken = head[select_pch1];
  assign route_index = taken[COMPLETION_BITS-1 -: TRACKER_BITS];

  always_ff @(posedge clk) begin
    if (accept) begin
      {stage_tag_q, stage_poison_q, stage_mask_q} <= taken;
      stage_port_q <= route_port;
    end
  end

  // Answer from the tracker entry
  assign answer_index = stage_tag_q;
  assign response_valid = stage_valid_q;
  assign response_port = stage_port_q;
  assign response_id = answer_id;
  assign response_hit = (answer_kind == CK_RD);
  assign response_poison = answer_poison | stage_poison_q;
  assign response_mask = answer_mask | (stage_poison_q ? stage_mask_q : '0);

  // Only poison that the partition did not know is an error of its own
  assign new_poison = stage_poison_q & (~answer_poison | (|(stage_mask_q & ~answer_mask)));

  assign clean_free_valid = stage_valid_q & ~new_poison;
  assign clean_free_index = stage_tag_q;

  // Poison updates waiting for the tag pipeline
  fifo_sync #(
    .WIDTH(UPDATE_BITS),
    .DEPTH(UPDATE_DEPTH)
  ) u_update_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (stage_valid_q & new_poison),
    .push_data({stage_tag_q, response_mask, answer_set, answer_way, answer_tag, answer_kind}),
    .pop      (update_taken),
    .pop_data ({update_index, update_mask, update_set, update_way, update_tag, update_kind}),
    .full     (),
    .empty    (update_empty),
    .count    (update_count)
  );

  assign update_valid = ~update_empty;
  assign idle = &queue_empty & ~stage_valid_q & update_empty;

endmodule
