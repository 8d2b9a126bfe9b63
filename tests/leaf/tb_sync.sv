// Testbench for sync_2ff and reset_sync
`timescale 1ns/1ps

module tb_sync;

  logic clk = 1'b0;
  bit   clock_running = 1'b1;
  int   errors = 0;
  bit   break_check;
  logic [31:0] random_state = 32'h7f4a_7c15;

  always begin
    #0.5;
    if (clock_running) begin
      clk = ~clk;
    end
  end

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic report_error(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // sync_2ff
  logic       sync_rst_n = 1'b0;
  logic [3:0] sync_d = '0;
  logic [3:0] sync_q;
  logic [3:0] d_history [0:2];

  sync_2ff #(
    .WIDTH (4)
  ) u_sync (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .d     (sync_d),
    .q     (sync_q)
  );

  // reset_sync
  logic arst_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n;

  reset_sync u_reset (
    .clk       (clk),
    .arst_n    (arst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  int release_edges;
  int expected_edges;

  initial begin
    break_check = $test$plusargs("break");
    expected_edges = break_check ? 1 : 2;

    // Synchronous reset of both stages
    sync_d = 4'hf;
    repeat (3) @(posedge clk);
    #0.1;
    if (u_sync.stage1_q !== 4'h0 || u_sync.stage2_q !== 4'h0 || sync_q !== 4'h0) begin
      report_error("sync_2ff not cleared by rst_n");
    end
    sync_rst_n = 1'b1;

    // q follows d two edges later, through stage1_q and stage2_q
    d_history[0] = sync_d;
    d_history[1] = 4'h0;
    d_history[2] = 4'h0;
    for (int n = 0; n < 500; n++) begin
      @(posedge clk);
      #0.1;
      d_history[2] = d_history[1];
      d_history[1] = d_history[0];
      if (u_sync.stage1_q !== d_history[1]) report_error("stage1_q is not d delayed by one edge");
      if (sync_q !== d_history[2]) report_error("q is not d delayed by two edges");
      sync_d = next_random();
      d_history[0] = sync_d;
    end

    // Reset release takes two rising edges, assertion needs none
    for (int n = 0; n < 50; n++) begin
      #(0.053 + 0.01 * (next_random() % 90));
      arst_n = 1'b1;
      release_edges = 0;
      while (rst_n !== 1'b1 && release_edges < 5) begin
        @(posedge clk);
        #0.01;
        release_edges++;
      end
      if (release_edges != expected_edges) begin
        report_error($sformatf("rst_n released after %0d edges", release_edges));
      end
      #(0.053 + 0.01 * (next_random() % 200));
      arst_n = 1'b0;
      #0.01;
      if (rst_n !== 1'b0) report_error("rst_n not asserted with arst_n");
    end

    // Assertion with the clock stopped
    arst_n = 1'b1;
    repeat (3) @(posedge clk);
    #0.1;
    clock_running = 1'b0;
    #2;
    if (rst_n !== 1'b1) report_error("rst_n not released before the clock stop");
    arst_n = 1'b0;
    #0.01;
    if (rst_n !== 1'b0) report_error("rst_n not asserted with the clock stopped");
    #2;
    clock_running = 1'b1;

    // Test mode passes arst_n straight through
    test_mode = 1'b1;
    for (int n = 0; n < 100; n++) begin
      arst_n = next_random() % 2;
      #(0.01 + 0.01 * (next_random() % 70));
      if (rst_n !== arst_n) report_error("test_mode bypass does not follow arst_n");
    end

    if (errors == 0) begin
      $display("PASS tb_sync");
      $finish;
    end else begin
      $display("FAIL tb_sync: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
