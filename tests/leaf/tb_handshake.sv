// Testbench for handshake_src and handshake_dst over random clock ratios
`timescale 1ns/1ps

module tb_handshake;

  localparam int WIDTH = 16;
  localparam int WIDTH2 = 12;
  localparam int MAX_ACTION = 3;
  localparam int CONFIGS = 14;
  localparam int TRANSFERS = 40;

  // Clocks, with periods changed per configuration
  logic    src_clk = 1'b0;
  logic    dst_clk = 1'b0;
  realtime src_period = 1.0;
  realtime dst_period = 1.0;
  bit      src_clock_on = 1'b1;

  always begin
    #(src_period / 2);
    if (src_clock_on) begin
      src_clk = ~src_clk;
    end
  end

  always begin
    #(dst_period / 2);
    dst_clk = ~dst_clk;
  end

  logic              src_arst_n = 1'b0;
  logic              src_start = 1'b0;
  logic [WIDTH-1:0]  src_payload = '0;
  logic              src_busy;
  logic              src_done;
  logic [WIDTH2-1:0] src_response;
  logic              dst_rst_n = 1'b0;
  logic              dst_strobe;
  logic [WIDTH-1:0]  dst_payload;
  logic              dst_done = 1'b0;
  logic [WIDTH2-1:0] dst_response = '0;
  logic              req;
  logic [WIDTH-1:0]  req_payload;
  logic              ack;
  logic [WIDTH2-1:0] ack_response;

  handshake_src #(
    .WIDTH  (WIDTH),
    .WIDTH2 (WIDTH2)
  ) u_src (
    .src_clk      (src_clk),
    .src_arst_n   (src_arst_n),
    .src_start    (src_start),
    .src_payload  (src_payload),
    .src_busy     (src_busy),
    .src_done     (src_done),
    .src_response (src_response),
    .req          (req),
    .req_payload  (req_payload),
    .ack          (ack),
    .ack_response (ack_response)
  );

  handshake_dst #(
    .WIDTH  (WIDTH),
    .WIDTH2 (WIDTH2)
  ) u_dst (
    .dst_clk      (dst_clk),
    .dst_rst_n    (dst_rst_n),
    .dst_strobe   (dst_strobe),
    .dst_payload  (dst_payload),
    .dst_done     (dst_done),
    .dst_response (dst_response),
    .req          (req),
    .req_payload  (req_payload),
    .ack          (ack),
    .ack_response (ack_response)
  );

  int          errors = 0;
  bit          break_check;
  logic [31:0] random_state = 32'h3c6e_f372;
  logic [31:0] dst_random_state = 32'ha54f_f53a;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [31:0] dst_random();
    dst_random_state = dst_random_state ^ (dst_random_state << 13);
    dst_random_state = dst_random_state ^ (dst_random_state >> 17);
    dst_random_state = dst_random_state ^ (dst_random_state << 5);
    return dst_random_state;
  endfunction

  function automatic logic [WIDTH2-1:0] respond(input logic [WIDTH-1:0] payload);
    return payload[WIDTH2-1:0] ^ 12'ha5c;
  endfunction

  task automatic report_error(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // Accepted transfers, in order. A transfer cut by a source reset may be
  // dropped, so it is marked droppable.
  logic [WIDTH-1:0] started [0:1023];
  bit               droppable [0:1023];
  int               started_count = 0;
  int               strobe_index = 0;
  int               strobe_count = 0;
  int               done_count = 0;
  int               sequence_number = 0;

  // Source driver. phase 0: idle, 1: waiting for src_done, 2: waiting for
  // src_busy to fall.
  bit      driving = 1'b0;
  int      phase = 0;
  realtime start_time;
  realtime edge_time;
  int      current_action = 0;
  real     worst_done_share = 0.0;
  real     worst_idle_share = 0.0;
  bit      response_flipped = 1'b0;

  always @(posedge src_clk) begin
    real done_bound;
    real idle_bound;
    real low_bound;
    logic [WIDTH2-1:0] expected_response;
    edge_time = $realtime;
    #0.01;
    src_start = 1'b0;
    if (src_arst_n) begin
      if (src_done) begin
        expected_response = respond(started[started_count - 1]);
        if (break_check && !response_flipped) begin
          expected_response = ~expected_response;
          response_flipped = 1'b1;
        end
        if (phase != 1) report_error("src_done with no transfer in flight");
        if (src_response !== expected_response) report_error($sformatf("response %h, expected %h", src_response, expected_response));
        done_bound = (3 + current_action) * dst_period + 3 * src_period;
        low_bound = (2 + current_action) * dst_period + 2 * src_period;
        if (edge_time - start_time > done_bound) report_error($sformatf("src_done after %0.2f ns, bound %0.2f ns", edge_time - start_time, done_bound));
        if (edge_time - start_time <= low_bound) report_error($sformatf("src_done after %0.2f ns, too early", edge_time - start_time));
        if ((edge_time - start_time) / done_bound > worst_done_share) worst_done_share = (edge_time - start_time) / done_bound;
        done_count++;
        phase = 2;
      end else if (phase == 2 && !src_busy) begin
        idle_bound = (6 + current_action) * dst_period + 6 * src_period;
        if (edge_time - start_time > idle_bound) report_error($sformatf("src_busy fell after %0.2f ns, bound %0.2f ns", edge_time - start_time, idle_bound));
        if ((edge_time - start_time) / idle_bound > worst_idle_share) worst_idle_share = (edge_time - start_time) / idle_bound;
        phase = 0;
      end
      if (driving && phase == 0 && !src_busy && next_random() % 3 == 0) begin
        sequence_number++;
        src_start = 1'b1;
        src_payload = {4'ha, sequence_number[11:0]};
        started[started_count] = src_payload;
        droppable[started_count] = 1'b0;
        started_count++;
        start_time = edge_time + src_period;
        phase = 1;
      end else if (src_busy && next_random() % 4 == 0) begin
        // Ignored: the source is busy
        src_start = 1'b1;
        src_payload = {4'h5, next_random()};
      end
    end
  end

  // Destination responder, with dst_done from the strobe cycle to three
  // cycles later and stray dst_done pulses between transfers
  int                action_wait = 0;
  logic [WIDTH2-1:0] pending_response;

  always @(posedge dst_clk) begin
    #0.01;
    dst_done = 1'b0;
    if (action_wait > 0) begin
      action_wait--;
      if (action_wait == 0) begin
        dst_done = 1'b1;
        dst_response = pending_response;
      end
    end else if (dst_strobe) begin
      while (strobe_index < started_count && started[strobe_index] != dst_payload && droppable[strobe_index]) begin
        strobe_index++;
      end
      if (strobe_index < started_count && started[strobe_index] == dst_payload) begin
        strobe_index++;
      end else begin
        report_error($sformatf("unexpected strobe with payload %h", dst_payload));
      end
      strobe_count++;
      current_action = dst_random() % (MAX_ACTION + 1);
      pending_response = respond(dst_payload);
      if (current_action == 0) begin
        dst_done = 1'b1;
        dst_response = pending_response;
      end else begin
        action_wait = current_action;
      end
    end else if (dst_random() % 8 == 0) begin
      dst_done = 1'b1;
      dst_response = dst_random();
    end
  end

  // Source reset in the middle of a transfer, with the source clock stopped
  // on some of them. It is held for (MAX_ACTION + 5) dst_clk cycles, long
  // enough for the destination to finish and drop ack.
  task automatic source_reset(input bit stop_clock);
    realtime delay;
    int      span;
    int      draw;
    wait (phase == 1);
    driving = 1'b0;
    span = int'(100.0 * (4 * dst_period + 4 * src_period));
    draw = next_random() % span;
    delay = 0.013 + 0.01 * draw;
    #(delay);
    if (stop_clock) begin
      src_clock_on = 1'b0;
    end
    src_arst_n = 1'b0;
    src_start = 1'b0;
    #0.002;
    if (req !== 1'b0 || src_busy !== 1'b0 || src_done !== 1'b0) report_error("source not cleared by src_arst_n");
    if (phase == 1) begin
      droppable[started_count - 1] = 1'b1;
    end
    phase = 0;
    delay = (MAX_ACTION + 5) * dst_period + 0.01 * (next_random() % 100);
    #(delay);
    src_clock_on = 1'b1;
    delay = 0.013 + 0.01 * (next_random() % 100);
    #(delay);
    src_arst_n = 1'b1;
    driving = 1'b1;
  endtask

  int expected_strobes;
  int target;

  initial begin
    break_check = $test$plusargs("break");

    for (int c = 0; c < CONFIGS; c++) begin
      // Fixed extremes first, then random periods from 0.8 to 20.7 ns
      if (c == 0) begin
        src_period = 1.0;
        dst_period = 1.0;
      end else if (c == 1) begin
        src_period = 20.0;
        dst_period = 0.8;
      end else if (c == 2) begin
        src_period = 0.8;
        dst_period = 20.0;
      end else begin
        src_period = 0.8 + 0.1 * (next_random() % 200);
        dst_period = 0.8 + 0.1 * (next_random() % 200);
      end

      // Both sides reset at the start of every configuration
      driving = 1'b0;
      wait (phase == 0);
      #(3 * (src_period + dst_period));
      src_arst_n = 1'b0;
      dst_rst_n = 1'b0;
      #(3 * (src_period + dst_period));
      src_arst_n = 1'b1;
      dst_rst_n = 1'b1;
      #(2 * (src_period + dst_period));

      driving = 1'b1;
      target = done_count + TRANSFERS;
      if (c % 3 == 1) begin
        for (int n = 0; n < 6; n++) begin
          source_reset(n % 2);
        end
        target = done_count + TRANSFERS;
      end
      wait (done_count >= target);
      driving = 1'b0;
      wait (phase == 0);
      #(10 * (src_period + dst_period));
      $display("periods src %0.1f ns, dst %0.1f ns: %0d transfers done", src_period, dst_period, done_count);
    end

    // Every accepted transfer that was not cut by a reset was strobed once
    expected_strobes = 0;
    for (int n = 0; n < started_count; n++) begin
      expected_strobes += droppable[n] ? 0 : 1;
    end
    if (done_count != expected_strobes) report_error($sformatf("%0d src_done pulses for %0d transfers", done_count, expected_strobes));
    if (strobe_count < expected_strobes || strobe_count > started_count) report_error($sformatf("%0d strobes for %0d transfers", strobe_count, started_count));
    $display("%0d transfers cut by a source reset, %0d of them strobed", started_count - expected_strobes, strobe_count - expected_strobes);
    $display("worst src_done latency %0.0f%% of its bound, worst busy time %0.0f%% of its bound", 100.0 * worst_done_share, 100.0 * worst_idle_share);

    if (errors == 0) begin
      $display("PASS tb_handshake: %0d transfers", done_count);
      $finish;
    end else begin
      $display("FAIL tb_handshake: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
