// BIST against the partition RTL itself, to check the fail delay through
// its port registers. Included by tb_top.sv with REAL_PARTITION defined.

  task automatic test_bist_real;
    wait_ready();
    ahb_write(12'h004, 32'd0);
    repeat (50) @(negedge clk);

    bist_run(32'd0, 1'b1, 0, 0, 0);
    bist_run({8'd77, 2'd0, 1'b1, 5'd5, 16'd0}, 1'b0, 5, 5, 77);
    bist_run({8'd100, 2'd0, 1'b1, 5'd14, 16'd0}, 1'b0, 5, 14, 100);
    bist_run({8'd130, 2'd0, 1'b1, 5'd14, 16'd0}, 1'b1, 0, 0, 0);

    fork
      begin
        wait (dut.u_bist_controller.busy_q && dut.u_bist_controller.element_q == 3'd5);
        dut.u_partition2.u_core.u_bank1.u_macro.mem[200][77] = 1'b1;
      end
    join_none
    bist_run(32'd0, 1'b0, 1, 9, 200);

    fork
      begin
        wait (dut.u_bist_controller.busy_q && dut.u_bist_controller.element_q == 3'd3);
        dut.u_partition1.u_core.u_quarantine_table.u_macro.mem[50][1] = 1'b1;
      end
    join_none
    bist_run(32'd0, 1'b0, 1, 7, 50);

    // The cache works after the runs
    ahb_write(12'h004, 32'd1);
    wait_ready();
    send_request(0, 33'h1_2345_6781, 1'b1, 8'h11);
    send_request(1, 33'h1_2345_6781, 1'b0, 8'h22);
    repeat (100) @(negedge clk);
    check_eq(64'(accepted[0] + accepted[1]), 64'd2, "requests taken after BIST");
  endtask

  // BIST phase lengths, when asked
  longint bist_start_cycle;
  longint cycle_count;

  always @(posedge clk) begin
    cycle_count++;
    if ($test$plusargs("why")) begin
      if (dut.u_bist_controller.accept) begin
        bist_start_cycle = cycle_count;
      end
      if (dut.u_bist_controller.busy_q && dut.u_bist_controller.state_q == 3'd2
          && dut.u_bist_controller.wait_done) begin
        $display("BIST done %0d cycles after the accepting edge", cycle_count - bist_start_cycle + 1);
      end
      if (dut.u_bist_controller.event_taken) begin
        $display("BIST event logged %0d cycles after the accepting edge", cycle_count - bist_start_cycle + 1);
      end
    end
  end
