// Completion credits stay low across the release of rst_n. The top's timing
// constraints treat the path from the core reset synchronizer to these ports as
// false on the strength of this check.
int unsigned credit_quiet_cycles;

always @(negedge clk) begin
  if (!rst_n_pin) begin
    credit_quiet_cycles = 8;
  end else if (credit_quiet_cycles != 0) begin
    credit_quiet_cycles = credit_quiet_cycles - 1;
  end
  if (core_armed && (!rst_n_pin || credit_quiet_cycles != 0)) begin
    for (int k = 0; k < 8; k++) begin
      if (pch_cpl_credit[k] !== 1'b0)
        $display("BENCH FAIL pch%0d_cpl_credit is %b within eight cycles of the release of rst_n", k, pch_cpl_credit[k]);
    end
    for (int n = 0; n < 4; n++) begin
      if (ddr_wbc_credit[n] !== 1'b0)
        $display("BENCH FAIL ddr%0d_wbc_credit is %b within eight cycles of the release of rst_n", n, ddr_wbc_credit[n]);
    end
  end
end
