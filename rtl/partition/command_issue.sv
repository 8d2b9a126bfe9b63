// Command issue for one pseudo-channel. A verdict's command goes straight to
// the north register when the queue is empty and a credit is held, and is
// queued otherwise. A MISS, UNC_RD or UNC_WR keeps the writeback tracker
// entries that held its line at its verdict and waits at the head until they
// are all reported. It must not wait for younger writebacks of the line,
// because their data is read out by commands queued behind it.

module command_issue
  import tag_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  input  logic                          cmd_valid,
  input  logic [2:0]                    cmd_op,
  input  logic [LINE_BITS-1:0]          cmd_addr,
  input  logic [1:0]                    cmd_way,
  input  logic                          cmd_evict,
  input  logic [TRACKER_BITS-1:0]       cmd_tag,
  input  logic                          cmd_poison,
  input  logic [MASK_BITS-1:0]          cmd_mask,
  input  logic                          cmd_cpl,

  input  logic [WB_TRACKER_ENTRIES-1:0] writeback_match,
  input  logic [WB_TRACKER_ENTRIES-1:0] writeback_freed,

  input  logic                          credit_return,
  output logic [3:0]                    credits_q,
  output logic [3:0]                    free_slots,
  output logic                          empty,

  output logic                          pch_cmd_valid_q,
  output logic [2:0]                    pch_cmd_op_q,
  output logic [LINE_BITS-1:0]          pch_cmd_addr_q,
  output logic [1:0]                    pch_cmd_way_q,
  output logic                          pch_cmd_evict_q,
  output logic [TRACKER_BITS-1:0]       pch_cmd_tag_q,
  output logic                          pch_cmd_poison_q,
  output logic [MASK_BITS-1:0]          pch_cmd_mask_q,
  output logic                          pch_cmd_cpl_q
);

  localparam int unsigned DEPTH = 8;
  localparam int unsigned COMMAND_BITS = 3 + LINE_BITS + 2 + 1 + TRACKER_BITS + 1 + MASK_BITS + 1;

  logic [COMMAND_BITS-1:0]       command_storage [DEPTH];
  logic [WB_TRACKER_ENTRIES-1:0] hold_storage [DEPTH];
  logic [2:0]                    write_pointer_q;
  logic [2:0]                    read_pointer_q;
  logic [3:0]                    count_q;

  logic [COMMAND_BITS-1:0]       new_command;
  logic [DEPTH-1:0]              head_select;
  logic [COMMAND_BITS-1:0]       head_command;
  logic [WB_TRACKER_ENTRIES-1:0] head_hold;
  logic [WB_TRACKER_ENTRIES-1:0] new_hold;
  logic                          new_held;
  logic                          waits_for_writeback;
  logic                          head_valid;
  logic                          head_held;
  logic                          credit_held;
  logic                          send_head;
  logic                          bypass;
  logic                          push;
  logic                          send;
  logic [DEPTH-1:0]              slot_write;
  logic                          load_data;

  assign new_command = {cmd_op, cmd_addr, cmd_way, cmd_evict, cmd_tag, cmd_poison, cmd_mask, cmd_cpl};

  // Queue head
  assign head_select = DEPTH'(1) << read_pointer_q;

  always_comb begin
    head_command = '0;
    head_hold = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_command = head_command | (head_select[i] ? command_storage[i] : '0);
      head_hold = head_hold | (head_select[i] ? hold_storage[i] : '0);
    end
  end

  // Writeback hold of the incoming command
  assign waits_for_writeback = (cmd_op == OP_MISS) || (cmd_op == OP_UNC_RD) || (cmd_op == OP_UNC_WR);
  assign new_hold = waits_for_writeback ? writeback_match : '0;
  assign new_held = |new_hold;

  // Head, bypass and push
  assign head_valid = (count_q != 4'd0);
  assign head_held = |(head_hold & ~writeback_freed);
  assign credit_held = (credits_q != 4'd0);
  assign send_head = head_valid & ~head_held & credit_held;
  assign bypass = cmd_valid & ~head_valid & ~new_held & credit_held;
  assign push = cmd_valid & ~bypass;
  assign send = send_head | bypass;

  assign empty = ~head_valid;
  assign free_slots = 4'(DEPTH) - count_q;

  // Every command is written into the slot at the write pointer, which is
  // free, and the pointer moves only if it was not bypassed. This keeps the
  // writeback compare out of the slot enables and the north data select.
  assign slot_write = cmd_valid ? (DEPTH'(1) << write_pointer_q) : '0;

  // Queue storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                    entry_clk;
    logic [COMMAND_BITS-1:0] command_q;

    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (slot_write[i]),
      .test_enable(test_mode),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      command_q <= new_command;
    end

    assign command_storage[i] = command_q;
  end

  // A freed tracker entry can be allocated again to a younger writeback, so
  // its bit is cleared in every queued command.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (slot_write[i]) begin
        hold_storage[i] <= new_hold;
      end else begin
        hold_storage[i] <= hold_storage[i] & ~writeback_freed;
      end
    end
  end

  // Pointers and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      credits_q <= 4'(PCH_CMD_CREDITS);
      pch_cmd_valid_q <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + {2'd0, push};
      read_pointer_q <= read_pointer_q + {2'd0, send_head};
      count_q <= count_q + {3'd0, push} - {3'd0, send_head};
      credits_q <= credits_q + {3'd0, credit_return} - {3'd0, send};
      pch_cmd_valid_q <= send;
    end
  end

  // North command register. The data follows the queue head, or the incoming
  // command when the queue is empty, and only the valid bit waits for the
  // credit and writeback checks.
  assign load_data = head_valid | cmd_valid;

  always_ff @(posedge clk) begin
    if (load_data) begin
      {pch_cmd_op_q, pch_cmd_addr_q, pch_cmd_way_q, pch_cmd_evict_q, pch_cmd_tag_q,
       pch_cmd_poison_q, pch_cmd_mask_q, pch_cmd_cpl_q} <= head_valid ? head_command : new_command;
    end
  end

endmodule
