// Testbench for clock_gate
`timescale 1ns/1ps

module tb_clock_gate;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;

  int          errors = 0;
  bit          break_check;
  bit          async_phase = 1'b0;
  logic [31:0] random_state = 32'h0bad_cafe;

  always #0.5 clk = ~clk;

  clock_gate u_dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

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

  // Data launched by clk flops at the same edge as the gated edge must not
  // reach the gated flops until the next gated edge
  logic [15:0] data_q = '0;
  logic [15:0] sample_q = '0;
  int          gated_count = 0;
  int          expected_count = 0;
  logic [15:0] expected_sample = '0;

  always @(posedge clk) begin
    data_q <= data_q + 16'd1;
  end

  always @(posedge gated_clk) begin
    gated_count <= gated_count + 1;
    sample_q <= data_q;
  end

  // Reference: the enable seen just before the rising edge
  always @(posedge clk) begin
    if (enable | test_enable) begin
      expected_count <= expected_count + 1;
      expected_sample <= data_q;
    end
  end

  always @(negedge clk) begin
    if (gated_count != expected_count) begin
      report_error($sformatf("%0d gated edges, expected %0d", gated_count, expected_count));
    end
    if (sample_q !== expected_sample) begin
      report_error($sformatf("gated flop sampled %0d, expected %0d", sample_q, expected_sample));
    end
  end

  // Every gated pulse must be a whole clk pulse
  realtime clk_rise_time = 0;
  realtime clk_fall_time = 0;

  always @(posedge clk) begin
    clk_rise_time = $realtime;
  end

  always @(negedge clk) begin
    clk_fall_time = $realtime;
  end

  always @(posedge gated_clk) begin
    #0;
    if (clk !== 1'b1 || $realtime != clk_rise_time) begin
      report_error("gated_clk rose away from a clk rising edge");
    end
  end

  always @(negedge gated_clk) begin
    #0;
    if ($realtime != clk_fall_time) begin
      report_error("gated_clk fell away from a clk falling edge");
    end
  end

  // Synchronous enables, as from flops on clk
  always @(posedge clk) begin
    if (!async_phase) begin
      enable <= next_random() % 3 != 0;
      test_enable <= next_random() % 8 == 0;
    end
  end

  initial begin
    break_check = $test$plusargs("break");

    repeat (2000) @(posedge clk);

    // Enables that change at any point of the cycle, high phase included.
    // Changes land 0.25 ns from an edge, so the reference never races them.
    @(negedge clk);
    async_phase = 1'b1;
    @(posedge clk);
    #0.25;
    for (int n = 0; n < 4000; n++) begin
      enable = next_random() % 2;
      if (n % 7 == 0) begin
        test_enable = next_random() % 4 == 0;
      end
      #(0.5 * (1 + next_random() % 3));
    end
    enable = 1'b0;
    test_enable = 1'b0;

    repeat (4) @(posedge clk);
    @(negedge clk);
    #0.1;
    if (gated_count != expected_count + (break_check ? 1 : 0)) begin
      report_error($sformatf("final count %0d, expected %0d", gated_count, expected_count));
    end

    if (errors == 0) begin
      $display("PASS tb_clock_gate: %0d gated edges", gated_count);
      $finish;
    end else begin
      $display("FAIL tb_clock_gate: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
