// Issue select: one operation a cycle into the tag pipeline. A special
// operation goes first when its bank is free, otherwise the merge buffer's
// oldest entry whose bank is free. Nothing issues while initialization runs,
// while the periphery withholds issue_allow, or in the four cycles after an
// INJECT, whose row no younger operation may take by forwarding.

module issue_select
  import tag_pkg::*;
  import tag_core_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  input  logic                    issue_allow,
  input  logic                    special_allow,
  input  logic                    init_busy,
  input  logic [1:0]              bank_busy,

  input  logic                    pick_valid,
  input  logic [LINE_BITS-1:0]    pick_line,
  input  logic                    pick_write,
  input  logic [ID_BITS-1:0]      pick_id,
  input  logic                    pick_port,
  input  logic                    pick_known_valid,
  input  logic                    pick_known_poison,
  input  logic [MASK_BITS-1:0]    pick_known_mask,
  input  logic                    pick_bank,
  output logic                    mb_take,

  input  logic                    sp_valid,
  input  logic [2:0]              sp_kind,
  input  logic [SET_BITS-1:0]     sp_set,
  input  logic [1:0]              sp_way,
  input  logic [TAG_BITS-1:0]     sp_tag,
  input  logic [1:0]              sp_cpl_kind,
  input  logic [MASK_BITS-1:0]    sp_mask,
  input  logic                    sp_overwritten,
  input  logic [TRACKER_BITS-1:0] sp_trk_idx,
  input  logic [31:0]             sp_flip,
  output logic                    sp_ready,

  output logic                    issue_valid,
  output logic                    iss_valid_q,
  output logic                    iss_bank_q,
  output op_t                     iss_op_q,
  output logic [31:0]             flip_q,
  output logic                    mb_free_q
);

  logic       can_issue;
  logic       sp_bank;
  logic       sp_take;
  logic [2:0] inject_hold_q;
  logic       iss_clk;
  op_t        issue_op;

  // Special operations take no tracker entry, so they issue on their own
  // permission; a poison update must never wait for the entry it frees.
  assign can_issue = issue_allow & ~init_busy & (inject_hold_q == 3'd0);
  assign sp_bank = ^sp_set;
  assign sp_ready = special_allow & ~init_busy & (inject_hold_q == 3'd0) & ~bank_busy[sp_bank];
  assign sp_take = sp_valid & sp_ready;
  assign mb_take = can_issue & ~sp_take & pick_valid;
  assign issue_valid = sp_take | mb_take;

  always_comb begin
    if (sp_take) begin
      issue_op.kind = sp_kind;
      issue_op.line = {sp_tag, sp_set};
      issue_op.write = 1'b0;
      issue_op.id = '0;
      issue_op.port = 1'b0;
      issue_op.known_valid = 1'b0;
      issue_op.poison = 1'b0;
      issue_op.mask = sp_mask;
      issue_op.way = sp_way;
      issue_op.cpl_kind = sp_cpl_kind;
      issue_op.overwritten = sp_overwritten;
      issue_op.trk_idx = sp_trk_idx;
    end else begin
      issue_op.kind = KIND_LOOKUP;
      issue_op.line = pick_line;
      issue_op.write = pick_write;
      issue_op.id = pick_id;
      issue_op.port = pick_port;
      issue_op.known_valid = pick_known_valid;
      issue_op.poison = pick_known_poison;
      issue_op.mask = pick_known_mask;
      issue_op.way = '0;
      issue_op.cpl_kind = '0;
      issue_op.overwritten = 1'b0;
      issue_op.trk_idx = '0;
    end
  end

  // Issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_valid_q <= 1'b0;
      mb_free_q <= 1'b0;
    end else begin
      iss_valid_q <= issue_valid;
      mb_free_q <= mb_take;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (test_mode),
    .gated_clk   (iss_clk)
  );

  always_ff @(posedge iss_clk) begin
    iss_op_q <= issue_op;
    iss_bank_q <= sp_take ? sp_bank : pick_bank;
  end

  // INJECT hold. The INJECT's row is encoded at the fifth edge after its
  // issue, which is the earliest edge a later INJECT can replace flip_q.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_hold_q <= '0;
    end else if (sp_take && (sp_kind == SP_INJECT)) begin
      inject_hold_q <= 3'd4;
    end else if (inject_hold_q != 3'd0) begin
      inject_hold_q <= inject_hold_q - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (sp_take && (sp_kind == SP_INJECT)) begin
      flip_q <= sp_flip;
    end
  end

endmodule
