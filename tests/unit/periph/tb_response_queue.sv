// Unit bench of one response queue

`timescale 1ns / 1ps

module tb_response_queue;
  import tag_pkg::*;

  logic clk = 1'b0;
  logic rst_n;

  always #0.5 clk = ~clk;

  logic                 verdict_valid;
  logic [ID_BITS-1:0]   verdict_id;
  logic                 verdict_hit;
  logic                 completion_valid;
  logic [ID_BITS-1:0]   completion_id;
  logic                 completion_hit;
  logic                 completion_poison;
  logic [MASK_BITS-1:0] completion_mask;
  logic                 credit_return;
  logic [3:0]           free_slots;
  logic                 empty;
  logic                 rsp_valid_q;
  logic [ID_BITS-1:0]   rsp_id_q;
  logic                 rsp_hit_q;
  logic                 rsp_poison_q;
  logic [MASK_BITS-1:0] rsp_mask_q;

  response_queue dut (.*);

  int          errors;
  bit          corrupt;
  logic [17:0] expected [$];
  int          outstanding;
  int          received;
  int          credit_due [$];
  bit          hold_credits;
  int          cycle;

  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Top side: check each response, return its credit a few cycles later
  always @(negedge clk) begin
    cycle++;
    if (rst_n) begin
      if (rsp_valid_q) begin
        logic [17:0] seen;
        seen = {rsp_id_q, rsp_hit_q, rsp_poison_q, rsp_mask_q};
        received++;
        outstanding++;
        if (outstanding > RSP_CREDITS) begin
          fail("response sent without a credit");
        end
        if (expected.size() == 0) begin
          fail("response without a push");
        end else if (seen != expected.pop_front()) begin
          fail($sformatf("response %05x out of order or changed", seen));
        end
        credit_due.push_back(cycle + 2);
      end
      credit_return = 1'b0;
      if (!hold_credits && credit_due.size() != 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        outstanding--;
        credit_return = 1'b1;
      end
    end
  end

  task automatic push(input bit from_verdict, input bit from_completion, input int n);
    verdict_valid = from_verdict;
    verdict_id = 8'(n);
    verdict_hit = n[0];
    completion_valid = from_completion;
    completion_id = 8'(n + 128);
    completion_hit = n[1];
    completion_poison = n[2];
    completion_mask = 8'(n * 3);
    if (from_verdict) begin
      expected.push_back({8'(n), n[0], 1'b0, 8'h00});
    end
    if (from_completion) begin
      expected.push_back({8'(n + 128), corrupt ? ~n[1] : n[1], n[2], 8'(n * 3)});
    end
  endtask

  initial begin
    corrupt = $test$plusargs("corrupt");
    errors = 0;
    cycle = 0;
    outstanding = 0;
    received = 0;
    hold_credits = 1'b1;
    verdict_valid = 1'b0;
    completion_valid = 1'b0;
    credit_return = 1'b0;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Four double pushes with the credits held: RSP_CREDITS go out, the rest wait
    for (int n = 0; n < 4; n++) begin
      push(1'b1, 1'b1, n);
      @(negedge clk);
    end
    verdict_valid = 1'b0;
    completion_valid = 1'b0;
    repeat (10) @(negedge clk);
    if (received != RSP_CREDITS || free_slots != 4'(RSP_CREDITS)) begin
      fail($sformatf("%0d responses sent and %0d slots free with the credits held", received, free_slots));
    end

    // Release the credits, then random single and double pushes
    hold_credits = 1'b0;
    for (int n = 4; n < 200; n++) begin
      bit from_verdict;
      bit from_completion;
      from_verdict = 1'($urandom_range(1));
      from_completion = 1'($urandom_range(1));
      if (free_slots < 4'd3) begin
        from_verdict = 1'b0;
        from_completion = 1'b0;
      end
      push(from_verdict, from_completion, n);
      @(negedge clk);
    end
    verdict_valid = 1'b0;
    completion_valid = 1'b0;
    repeat (40) @(negedge clk);
    if (expected.size() != 0 || !empty || free_slots != 4'd8) begin
      fail($sformatf("%0d responses never sent", expected.size()));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
