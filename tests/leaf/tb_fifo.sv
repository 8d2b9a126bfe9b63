// Testbench for fifo_sync at several depths
`timescale 1ns/1ps

module fifo_harness #(
  parameter int          DEPTH = 4,
  parameter logic [31:0] SEED  = 32'h1
) (
  input  logic clk,
  input  logic rst_n,
  input  bit   break_check,
  output int   errors,
  output int   pops
);

  localparam int WIDTH = 12;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic                   push = 1'b0;
  logic [WIDTH-1:0]       push_data = '0;
  logic                   pop = 1'b0;
  logic [WIDTH-1:0]       pop_data;
  logic                   full;
  logic                   empty;
  logic [COUNT_WIDTH-1:0] count;

  fifo_sync #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_data (push_data),
    .pop       (pop),
    .pop_data  (pop_data),
    .full      (full),
    .empty     (empty),
    .count     (count)
  );

  logic [31:0]      random_state = SEED;
  logic [WIDTH-1:0] model [0:DEPTH-1];
  int               model_head = 0;
  int               model_count = 0;
  int               cycle = 0;
  int               push_bias = 2;
  int               full_cycles = 0;

  initial begin
    errors = 0;
    pops = 0;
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
      $display("ERROR depth %0d cycle %0d: %s", DEPTH, cycle, message);
    end
  endtask

  // Model update on the edge, from the inputs and flags count_before it
  always @(posedge clk) begin
    int count_before;
    count_before = model_count;
    cycle = cycle + 1;
    if (!rst_n) begin
      model_head = 0;
      model_count = 0;
    end else begin
      if (pop && count_before > 0) begin
        model_head = (model_head + 1) % DEPTH;
        model_count = model_count - 1;
        pops++;
      end
      if (push && count_before < DEPTH) begin
        model[(model_head + model_count) % DEPTH] = push_data;
        model_count = model_count + 1;
      end
    end
  end

  // Stimulus, with the push rate swept so the FIFO runs full and empty
  always @(posedge clk) begin
    #0.1;
    if (cycle % 200 == 0) begin
      push_bias = next_random() % 5;
    end
    push = rst_n & ((next_random() % 4) < push_bias);
    push_data = next_random();
    pop = rst_n & ((next_random() % 4) < 2);
  end

  always @(negedge clk) begin
    int expected_count;
    expected_count = model_count;
    if (break_check && cycle == 300) begin
      expected_count = expected_count + 1;
    end
    if (rst_n) begin
      full_cycles += full;
      if (count !== COUNT_WIDTH'(expected_count)) report_error($sformatf("count %0d, expected %0d", count, expected_count));
      if (full !== (model_count == DEPTH)) report_error("full flag");
      if (empty !== (model_count == 0)) report_error("empty flag");
      if (model_count > 0 && pop_data !== model[model_head]) report_error($sformatf("head %h, expected %h", pop_data, model[model_head]));
    end
  end

endmodule

module tb_fifo;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  bit   break_check;
  int   errors_1;
  int   errors_4;
  int   errors_5;
  int   errors_16;
  int   pops_1;
  int   pops_4;
  int   pops_5;
  int   pops_16;

  always #0.5 clk = ~clk;

  fifo_harness #(.DEPTH (1), .SEED (32'h0000_1111)) u_depth_1 (.clk (clk), .rst_n (rst_n), .break_check (1'b0), .errors (errors_1), .pops (pops_1));
  fifo_harness #(.DEPTH (4), .SEED (32'h0002_2222)) u_depth_4 (.clk (clk), .rst_n (rst_n), .break_check (1'b0), .errors (errors_4), .pops (pops_4));
  fifo_harness #(.DEPTH (5), .SEED (32'h0033_3333)) u_depth_5 (.clk (clk), .rst_n (rst_n), .break_check (break_check), .errors (errors_5), .pops (pops_5));
  fifo_harness #(.DEPTH (16), .SEED (32'h0444_4444)) u_depth_16 (.clk (clk), .rst_n (rst_n), .break_check (1'b0), .errors (errors_16), .pops (pops_16));

  int errors;

  initial begin
    break_check = $test$plusargs("break");
    repeat (3) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    repeat (3000) @(posedge clk);

    // Reset with entries inside
    #0.2;
    rst_n = 1'b0;
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    repeat (3000) @(posedge clk);
    @(negedge clk);
    #0.1;

    errors = errors_1 + errors_4 + errors_5 + errors_16;
    // Each FIFO must have moved data and run full
    if (pops_1 < 100 || pops_4 < 100 || pops_5 < 100 || pops_16 < 100) errors++;
    if (u_depth_1.full_cycles == 0 || u_depth_4.full_cycles == 0 || u_depth_5.full_cycles == 0 || u_depth_16.full_cycles == 0) errors++;

    if (errors == 0) begin
      $display("PASS tb_fifo: %0d, %0d, %0d and %0d pops", pops_1, pops_4, pops_5, pops_16);
      $finish;
    end else begin
      $display("FAIL tb_fifo: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
