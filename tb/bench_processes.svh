// Processes that run beside the test

// The fabric side is not reset by rst_n, but it takes no response while
// the core is in reset
assign fab_rsp_ready[0] = fab_rsp_ready_pin[0];
assign fab_rsp_ready[1] = fab_rsp_ready_pin[1];

initial begin
  ahb_hsel = 1'b0;
  ahb_haddr = '0;
  ahb_htrans = 2'b00;
  ahb_hwrite = 1'b0;
  ahb_hsize = 3'b010;
  ahb_hwdata = '0;
end

// While hresetn is asserted the slave must show hreadyout high
always @(hclk_fall)
  if (ahb_armed && !hresetn && !ahb_hreadyout)
    bench::bench_fail("ahb_hreadyout low while hresetn is asserted");

always @(negedge hresetn)
  if (ahb_armed) begin
    #(0.01);
    bench::bench_check(ahb_hreadyout === 1'b1, "ahb_hreadyout not high at once when hresetn asserts");
  end

// One transfer at a time. At each falling edge the server reads what the
// next rising edge will see, then drives the next values. The result says
// aborted when hresetn cuts the transfer short.
initial begin : ahb_server
  bit error_first;
  bit address_taken;
  string what;
  forever begin
    wait (ahb_request_pending);
    what = $sformatf("ahb %s %h", bench::access_name(ahb_request_write), ahb_request_addr);
    ahb_result_rdata = '0;
    ahb_result_error = 1'b0;
    ahb_result_waits = 0;
    ahb_result_aborted = 1'b0;
    error_first = 1'b0;
    address_taken = 1'b0;

    // Address phase, taken at the first rising edge with hready high
    @(hclk_fall);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = ahb_request_addr;
    ahb_hwrite = ahb_request_write;
    ahb_hsize = 3'b010;
    while (!address_taken && !ahb_result_aborted) begin
      if (!hresetn)
        ahb_result_aborted = 1'b1;
      else if (ahb_hready)
        address_taken = 1'b1;
      @(hclk_fall);
    end

    // Data phase
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = bench::random32() & 12'hFFF;
    ahb_hwrite = bench::random32() & 1;
    ahb_hwdata = ahb_request_write ? ahb_request_wdata : bench::random32();
    while (!ahb_result_aborted) begin
      if (!hresetn) begin
        ahb_result_aborted = 1'b1;
      end else if (ahb_hreadyout) begin
        ahb_result_rdata = ahb_hrdata;
        ahb_result_error = ahb_hresp;
        if (ahb_hresp)
          bench::bench_check(error_first, {what, ": ERROR without its first cycle"});
        else
          bench::bench_check(!error_first, {what, ": ERROR first cycle not followed by ERROR"});
        break;
      end else begin
        if (ahb_hresp)
          error_first = 1'b1;
        else
          bench::bench_check(!error_first, {what, ": hresp fell inside an ERROR response"});
        ahb_result_waits = ahb_result_waits + 1;
        if (ahb_result_waits > 400) begin
          bench::bench_fail({what, ": no response after 400 wait states"});
          break;
        end
        @(hclk_fall);
      end
    end
    if (ahb_result_aborted) begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
    end
    ahb_transfers = ahb_transfers + 1;
    ahb_request_pending = 1'b0;
  end
end

initial begin
  jtag_tms = 1'b1;
  jtag_tdi = 1'b0;
end

initial begin : tap_server
  bit tdo;
  forever begin
    wait (tap_request_pending);
    tap_result_data = '0;
    if (tap_request_kind == SCAN_STEP) begin
      @(tck_fall);
      jtag_tms = tap_request_data[0];
      jtag_tdi = tap_request_data[1];
      @(tck_rise);
      tap_result_data[0] = jtag_tdo;
    end else begin
      // From Run-Test/Idle through Capture and Shift, back to Run-Test/Idle
      int offset;
      offset = tap_request_kind == SCAN_IR ? 4 : 3;
      for (int i = 0; i < tap_request_length + offset + 2; i++) begin
        int shift_index;
        shift_index = i - offset;
        @(tck_fall);
        if (i == 0)
          jtag_tms = 1'b1;
        else if (tap_request_kind == SCAN_IR && i == 1)
          jtag_tms = 1'b1;
        else if (shift_index < 0)
          jtag_tms = 1'b0;
        else if (shift_index < tap_request_length)
          jtag_tms = shift_index == tap_request_length - 1;
        else
          jtag_tms = shift_index == tap_request_length;
        jtag_tdi = shift_index >= 0 && shift_index < tap_request_length ? tap_request_data[shift_index] : 1'b0;
        @(tck_rise);
        if (shift_index >= 0 && shift_index < tap_request_length)
          tap_result_data[shift_index] = jtag_tdo;
      end
    end
    tap_request_pending = 1'b0;
  end
end

// The neighbours share rst_n and lose everything at once
always @(negedge rst_n)
  if (core_armed) begin
    bench::models_reset();
    bench::fabric_drop_outstanding();
    for (int k = 0; k < 8; k++) begin
      pch_cmd_credit[k] = 1'b0;
      pch_cpl_valid[k] = 1'b0;
    end
    for (int n = 0; n < 4; n++) begin
      ddr_wb_credit[n] = 1'b0;
      ddr_wbc_valid[n] = 1'b0;
    end
    #(0.01);
    for (int p = 0; p < 2; p++)
      bench::bench_check(!fab_req_ready[p], $sformatf("fab%0d_req_ready not low at once when rst_n asserts", p));
    for (int k = 0; k < 8; k++)
      bench::bench_check(!pch_cpl_credit[k], $sformatf("pch%0d_cpl_credit not low at once when rst_n asserts", k));
    for (int n = 0; n < 4; n++)
      bench::bench_check(!ddr_wbc_credit[n], $sformatf("ddr%0d_wbc_credit not low at once when rst_n asserts", n));
  end

always @(core_sampled)
  for (int port = 0; port < 2; port++)
    if (background_percent[port] > 0 && quiet_waiters == 0 && fab_pending[port].size() < 2 &&
        bench::random_below(100) < background_percent[port]) begin
      int part;
      part = bench::random_below(4);
      if (background_partitions[part]) begin
        background_tag = background_tag + 1;
        void'(bench::issue(port, bench::line_address(part, 384 + bench::random_below(128), 22'h300000 + background_tag),
                    bench::random_below(100) < background_write_percent, 1'b0, 8'h00));
      end
    end
