`timescale 1ns/1ps

// Top-level testbench of hbm_tag_ctrl
module hbm_tag_ctrl_tb;

  // Clock phases, chosen so that no two domains share edges
  localparam real CLK_PHASE_NS = 0.37;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real HCLK_PHASE_NS = 0.913;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam real TCK_PHASE_NS = 3.271;

  // Clocks and resets
  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;
  logic tck;
  logic trst_n;

  // Fabric ports
  logic        fab_req_valid  [2];
  logic        fab_req_ready  [2];
  logic [32:0] fab_req_addr   [2];
  logic        fab_req_write  [2];
  logic [7:0]  fab_req_id     [2];
  logic        fab_req_poison [2];
  logic [7:0]  fab_req_mask   [2];
  logic        fab_rsp_valid  [2];
  logic        fab_rsp_ready  [2];
  logic [7:0]  fab_rsp_id     [2];
  logic        fab_rsp_hit    [2];
  logic        fab_rsp_poison [2];
  logic [7:0]  fab_rsp_mask   [2];

  // Pseudo-channel ports
  logic        pch_cmd_valid  [8];
  logic [2:0]  pch_cmd_op     [8];
  logic [30:0] pch_cmd_addr   [8];
  logic [1:0]  pch_cmd_way    [8];
  logic        pch_cmd_evict  [8];
  logic [5:0]  pch_cmd_tag    [8];
  logic        pch_cmd_poison [8];
  logic [7:0]  pch_cmd_mask   [8];
  logic        pch_cmd_cpl    [8];
  logic        pch_cmd_credit [8];
  logic        pch_cpl_valid  [8];
  logic [5:0]  pch_cpl_tag    [8];
  logic        pch_cpl_poison [8];
  logic [7:0]  pch_cpl_mask   [8];
  logic        pch_cpl_credit [8];

  // DDR5 writeback ports
  logic        ddr_wb_valid   [4];
  logic [30:0] ddr_wb_addr    [4];
  logic        ddr_wb_poison  [4];
  logic [7:0]  ddr_wb_mask    [4];
  logic        ddr_wb_credit  [4];
  logic        ddr_wbc_valid  [4];
  logic [30:0] ddr_wbc_addr   [4];
  logic        ddr_wbc_credit [4];

  // AHB-Lite
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  // TAP and scan
  logic        jtag_tms;
  logic        jtag_tdi;
  logic        jtag_tdo;
  logic        scan_en;
  logic        test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  // Pins of the design's inputs. Verilator does not re-evaluate the design
  // after a bench class method writes a variable, so module-level processes
  // copy the driven values onto these pins once the class has set them.
  logic rst_n_pin;
  logic hresetn_pin;
  logic trst_n_pin;
  logic fab_req_valid_pin [2];
  logic [32:0] fab_req_addr_pin [2];
  logic fab_req_write_pin [2];
  logic [7:0] fab_req_id_pin [2];
  logic fab_req_poison_pin [2];
  logic [7:0] fab_req_mask_pin [2];
  logic fab_rsp_ready_pin [2];
  logic pch_cmd_credit_pin [8];
  logic pch_cpl_valid_pin [8];
  logic [5:0] pch_cpl_tag_pin [8];
  logic pch_cpl_poison_pin [8];
  logic [7:0] pch_cpl_mask_pin [8];
  logic ddr_wb_credit_pin [4];
  logic ddr_wbc_valid_pin [4];
  logic [30:0] ddr_wbc_addr_pin [4];
  event reset_drive;

  // Single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  assign scan_en = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in = '0;

  // Design inputs from the bench's core-cycle step and from its resets
  always @(core_sampled) begin
    fab_req_valid_pin = fab_req_valid;
    fab_req_addr_pin = fab_req_addr;
    fab_req_write_pin = fab_req_write;
    fab_req_id_pin = fab_req_id;
    fab_req_poison_pin = fab_req_poison;
    fab_req_mask_pin = fab_req_mask;
    pch_cmd_credit_pin = pch_cmd_credit;
    pch_cpl_valid_pin = pch_cpl_valid;
    pch_cpl_tag_pin = pch_cpl_tag;
    pch_cpl_poison_pin = pch_cpl_poison;
    pch_cpl_mask_pin = pch_cpl_mask;
    ddr_wb_credit_pin = ddr_wb_credit;
    ddr_wbc_valid_pin = ddr_wbc_valid;
    ddr_wbc_addr_pin = ddr_wbc_addr;
    for (int p = 0; p < 2; p++)
      fab_rsp_ready_pin[p] = fab_rsp_ready_drive[p] & rst_n;
  end

  always @(reset_drive) begin
    rst_n_pin = rst_n;
    hresetn_pin = hresetn;
    trst_n_pin = trst_n;
    for (int p = 0; p < 2; p++)
      fab_rsp_ready_pin[p] = fab_rsp_ready_drive[p] & rst_n;
  end

  hbm_tag_ctrl dut (
    .clk(clk),
    .rst_n(rst_n_pin),
    .hclk(hclk),
    .hresetn(hresetn_pin),
    .tck(tck),
    .trst_n(trst_n_pin),
    .fab0_req_valid(fab_req_valid_pin[0]),
    .fab0_req_ready(fab_req_ready[0]),
    .fab0_req_addr(fab_req_addr_pin[0]),
    .fab0_req_write(fab_req_write_pin[0]),
    .fab0_req_id(fab_req_id_pin[0]),
    .fab0_req_poison(fab_req_poison_pin[0]),
    .fab0_req_mask(fab_req_mask_pin[0]),
    .fab0_rsp_valid(fab_rsp_valid[0]),
    .fab0_rsp_ready(fab_rsp_ready_pin[0]),
    .fab0_rsp_id(fab_rsp_id[0]),
    .fab0_rsp_hit(fab_rsp_hit[0]),
    .fab0_rsp_poison(fab_rsp_poison[0]),
    .fab0_rsp_mask(fab_rsp_mask[0]),
    .fab1_req_valid(fab_req_valid_pin[1]),
    .fab1_req_ready(fab_req_ready[1]),
    .fab1_req_addr(fab_req_addr_pin[1]),
    .fab1_req_write(fab_req_write_pin[1]),
    .fab1_req_id(fab_req_id_pin[1]),
    .fab1_req_poison(fab_req_poison_pin[1]),
    .fab1_req_mask(fab_req_mask_pin[1]),
    .fab1_rsp_valid(fab_rsp_valid[1]),
    .fab1_rsp_ready(fab_rsp_ready_pin[1]),
    .fab1_rsp_id(fab_rsp_id[1]),
    .fab1_rsp_hit(fab_rsp_hit[1]),
    .fab1_rsp_poison(fab_rsp_poison[1]),
    .fab1_rsp_mask(fab_rsp_mask[1]),
    .pch0_cmd_valid(pch_cmd_valid[0]),
    .pch0_cmd_op(pch_cmd_op[0]),
    .pch0_cmd_addr(pch_cmd_addr[0]),
    .pch0_cmd_way(pch_cmd_way[0]),
    .pch0_cmd_evict(pch_cmd_evict[0]),
    .pch0_cmd_tag(pch_cmd_tag[0]),
    .pch0_cmd_poison(pch_cmd_poison[0]),
    .pch0_cmd_mask(pch_cmd_mask[0]),
    .pch0_cmd_cpl(pch_cmd_cpl[0]),
    .pch0_cmd_credit(pch_cmd_credit_pin[0]),
    .pch0_cpl_valid(pch_cpl_valid_pin[0]),
    .pch0_cpl_tag(pch_cpl_tag_pin[0]),
    .pch0_cpl_poison(pch_cpl_poison_pin[0]),
    .pch0_cpl_mask(pch_cpl_mask_pin[0]),
    .pch0_cpl_credit(pch_cpl_credit[0]),
    .pch1_cmd_valid(pch_cmd_valid[1]),
    .pch1_cmd_op(pch_cmd_op[1]),
    .pch1_cmd_addr(pch_cmd_addr[1]),
    .pch1_cmd_way(pch_cmd_way[1]),
    .pch1_cmd_evict(pch_cmd_evict[1]),
    .pch1_cmd_tag(pch_cmd_tag[1]),
    .pch1_cmd_poison(pch_cmd_poison[1]),
    .pch1_cmd_mask(pch_cmd_mask[1]),
    .pch1_cmd_cpl(pch_cmd_cpl[1]),
    .pch1_cmd_credit(pch_cmd_credit_pin[1]),
    .pch1_cpl_valid(pch_cpl_valid_pin[1]),
    .pch1_cpl_tag(pch_cpl_tag_pin[1]),
    .pch1_cpl_poison(pch_cpl_poison_pin[1]),
    .pch1_cpl_mask(pch_cpl_mask_pin[1]),
    .pch1_cpl_credit(pch_cpl_credit[1]),
    .pch2_cmd_valid(pch_cmd_valid[2]),
    .pch2_cmd_op(pch_cmd_op[2]),
    .pch2_cmd_addr(pch_cmd_addr[2]),
    .pch2_cmd_way(pch_cmd_way[2]),
    .pch2_cmd_evict(pch_cmd_evict[2]),
    .pch2_cmd_tag(pch_cmd_tag[2]),
    .pch2_cmd_poison(pch_cmd_poison[2]),
    .pch2_cmd_mask(pch_cmd_mask[2]),
    .pch2_cmd_cpl(pch_cmd_cpl[2]),
    .pch2_cmd_credit(pch_cmd_credit_pin[2]),
    .pch2_cpl_valid(pch_cpl_valid_pin[2]),
    .pch2_cpl_tag(pch_cpl_tag_pin[2]),
    .pch2_cpl_poison(pch_cpl_poison_pin[2]),
    .pch2_cpl_mask(pch_cpl_mask_pin[2]),
    .pch2_cpl_credit(pch_cpl_credit[2]),
    .pch3_cmd_valid(pch_cmd_valid[3]),
    .pch3_cmd_op(pch_cmd_op[3]),
    .pch3_cmd_addr(pch_cmd_addr[3]),
    .pch3_cmd_way(pch_cmd_way[3]),
    .pch3_cmd_evict(pch_cmd_evict[3]),
    .pch3_cmd_tag(pch_cmd_tag[3]),
    .pch3_cmd_poison(pch_cmd_poison[3]),
    .pch3_cmd_mask(pch_cmd_mask[3]),
    .pch3_cmd_cpl(pch_cmd_cpl[3]),
    .pch3_cmd_credit(pch_cmd_credit_pin[3]),
    .pch3_cpl_valid(pch_cpl_valid_pin[3]),
    .pch3_cpl_tag(pch_cpl_tag_pin[3]),
    .pch3_cpl_poison(pch_cpl_poison_pin[3]),
    .pch3_cpl_mask(pch_cpl_mask_pin[3]),
    .pch3_cpl_credit(pch_cpl_credit[3]),
    .pch4_cmd_valid(pch_cmd_valid[4]),
    .pch4_cmd_op(pch_cmd_op[4]),
    .pch4_cmd_addr(pch_cmd_addr[4]),
    .pch4_cmd_way(pch_cmd_way[4]),
    .pch4_cmd_evict(pch_cmd_evict[4]),
    .pch4_cmd_tag(pch_cmd_tag[4]),
    .pch4_cmd_poison(pch_cmd_poison[4]),
    .pch4_cmd_mask(pch_cmd_mask[4]),
    .pch4_cmd_cpl(pch_cmd_cpl[4]),
    .pch4_cmd_credit(pch_cmd_credit_pin[4]),
    .pch4_cpl_valid(pch_cpl_valid_pin[4]),
    .pch4_cpl_tag(pch_cpl_tag_pin[4]),
    .pch4_cpl_poison(pch_cpl_poison_pin[4]),
    .pch4_cpl_mask(pch_cpl_mask_pin[4]),
    .pch4_cpl_credit(pch_cpl_credit[4]),
    .pch5_cmd_valid(pch_cmd_valid[5]),
    .pch5_cmd_op(pch_cmd_op[5]),
    .pch5_cmd_addr(pch_cmd_addr[5]),
    .pch5_cmd_way(pch_cmd_way[5]),
    .pch5_cmd_evict(pch_cmd_evict[5]),
    .pch5_cmd_tag(pch_cmd_tag[5]),
    .pch5_cmd_poison(pch_cmd_poison[5]),
    .pch5_cmd_mask(pch_cmd_mask[5]),
    .pch5_cmd_cpl(pch_cmd_cpl[5]),
    .pch5_cmd_credit(pch_cmd_credit_pin[5]),
    .pch5_cpl_valid(pch_cpl_valid_pin[5]),
    .pch5_cpl_tag(pch_cpl_tag_pin[5]),
    .pch5_cpl_poison(pch_cpl_poison_pin[5]),
    .pch5_cpl_mask(pch_cpl_mask_pin[5]),
    .pch5_cpl_credit(pch_cpl_credit[5]),
    .pch6_cmd_valid(pch_cmd_valid[6]),
    .pch6_cmd_op(pch_cmd_op[6]),
    .pch6_cmd_addr(pch_cmd_addr[6]),
    .pch6_cmd_way(pch_cmd_way[6]),
    .pch6_cmd_evict(pch_cmd_evict[6]),
    .pch6_cmd_tag(pch_cmd_tag[6]),
    .pch6_cmd_poison(pch_cmd_poison[6]),
    .pch6_cmd_mask(pch_cmd_mask[6]),
    .pch6_cmd_cpl(pch_cmd_cpl[6]),
    .pch6_cmd_credit(pch_cmd_credit_pin[6]),
    .pch6_cpl_valid(pch_cpl_valid_pin[6]),
    .pch6_cpl_tag(pch_cpl_tag_pin[6]),
    .pch6_cpl_poison(pch_cpl_poison_pin[6]),
    .pch6_cpl_mask(pch_cpl_mask_pin[6]),
    .pch6_cpl_credit(pch_cpl_credit[6]),
    .pch7_cmd_valid(pch_cmd_valid[7]),
    .pch7_cmd_op(pch_cmd_op[7]),
    .pch7_cmd_addr(pch_cmd_addr[7]),
    .pch7_cmd_way(pch_cmd_way[7]),
    .pch7_cmd_evict(pch_cmd_evict[7]),
    .pch7_cmd_tag(pch_cmd_tag[7]),
    .pch7_cmd_poison(pch_cmd_poison[7]),
    .pch7_cmd_mask(pch_cmd_mask[7]),
    .pch7_cmd_cpl(pch_cmd_cpl[7]),
    .pch7_cmd_credit(pch_cmd_credit_pin[7]),
    .pch7_cpl_valid(pch_cpl_valid_pin[7]),
    .pch7_cpl_tag(pch_cpl_tag_pin[7]),
    .pch7_cpl_poison(pch_cpl_poison_pin[7]),
    .pch7_cpl_mask(pch_cpl_mask_pin[7]),
    .pch7_cpl_credit(pch_cpl_credit[7]),
    .ddr0_wb_valid(ddr_wb_valid[0]),
    .ddr0_wb_addr(ddr_wb_addr[0]),
    .ddr0_wb_poison(ddr_wb_poison[0]),
    .ddr0_wb_mask(ddr_wb_mask[0]),
    .ddr0_wb_credit(ddr_wb_credit_pin[0]),
    .ddr0_wbc_valid(ddr_wbc_valid_pin[0]),
    .ddr0_wbc_addr(ddr_wbc_addr_pin[0]),
    .ddr0_wbc_credit(ddr_wbc_credit[0]),
    .ddr1_wb_valid(ddr_wb_valid[1]),
    .ddr1_wb_addr(ddr_wb_addr[1]),
    .ddr1_wb_poison(ddr_wb_poison[1]),
    .ddr1_wb_mask(ddr_wb_mask[1]),
    .ddr1_wb_credit(ddr_wb_credit_pin[1]),
    .ddr1_wbc_valid(ddr_wbc_valid_pin[1]),
    .ddr1_wbc_addr(ddr_wbc_addr_pin[1]),
    .ddr1_wbc_credit(ddr_wbc_credit[1]),
    .ddr2_wb_valid(ddr_wb_valid[2]),
    .ddr2_wb_addr(ddr_wb_addr[2]),
    .ddr2_wb_poison(ddr_wb_poison[2]),
    .ddr2_wb_mask(ddr_wb_mask[2]),
    .ddr2_wb_credit(ddr_wb_credit_pin[2]),
    .ddr2_wbc_valid(ddr_wbc_valid_pin[2]),
    .ddr2_wbc_addr(ddr_wbc_addr_pin[2]),
    .ddr2_wbc_credit(ddr_wbc_credit[2]),
    .ddr3_wb_valid(ddr_wb_valid[3]),
    .ddr3_wb_addr(ddr_wb_addr[3]),
    .ddr3_wb_poison(ddr_wb_poison[3]),
    .ddr3_wb_mask(ddr_wb_mask[3]),
    .ddr3_wb_credit(ddr_wb_credit_pin[3]),
    .ddr3_wbc_valid(ddr_wbc_valid_pin[3]),
    .ddr3_wbc_addr(ddr_wbc_addr_pin[3]),
    .ddr3_wbc_credit(ddr_wbc_credit[3]),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "bench_state.svh"

  // Bench procedures live in a class, so that each call stays a call
  class bench;
    `include "bench_common.svh"
    `include "neighbour_models.svh"
    `include "fabric_agent.svh"
    `include "ahb_master.svh"
    `include "jtag_driver.svh"
    `include "bench_helpers.svh"
    `include "test_traffic.svh"
    `include "test_reference.svh"
    `include "test_pipeline.svh"
    `include "test_poison.svh"
    `include "test_errors.svh"
    `include "test_firmware.svh"
    `include "test_registers.svh"
    `include "test_bist.svh"
    `include "test_resets.svh"
    `include "test_buckets.svh"
    `include "test_updates.svh"
    `include "test_ahb_transfers.svh"
    `include "test_tap_reset.svh"
    `include "test_backpressure.svh"
    `include "test_bist_during_op.svh"
    `include "test_bist_op_order.svh"
    `include "test_writeback_order.svh"
  endclass

  `include "bench_processes.svh"
  `include "reset_release_check.svh"

  // Core clock. The bench samples and drives at the falling edge, so every
  // value it reads there is the one the next rising edge will see.
  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    #(CLK_PHASE_NS);
    forever begin
      clk = 1'b1;
      -> core_edge;
      #(period_ns * 0.5);
      clk = 1'b0;
      cycle = cycle + 1;
      bench::core_step();
      bench::core_drive();
      -> core_sampled;
      #(period_ns * 0.5);
    end
  end

  // AHB clock
  initial begin : ahb_clock
    hclk = 1'b0;
    #(HCLK_PHASE_NS);
    forever begin
      hclk = 1'b1;
      -> hclk_edge;
      #(HCLK_PERIOD_NS * 0.5);
      hclk = 1'b0;
      -> hclk_fall;
      #(HCLK_PERIOD_NS * 0.5);
    end
  end

  // TAP clock, stopped while tck_enable is low. TDO only changes on the
  // falling edge, so it is read at the rising edge itself.
  initial begin : tap_clock
    tck = 1'b0;
    #(TCK_PHASE_NS);
    forever begin
      if (tck_enable) begin
        tck = 1'b1;
        tck_rises = tck_rises + 1;
        -> tck_rise;
        #(TCK_PERIOD_NS * 0.5);
        tck = 1'b0;
        -> tck_fall;
        #(TCK_PERIOD_NS * 0.5);
      end else begin
        #(TCK_PERIOD_NS);
      end
    end
  end

  // Watchdog
  initial begin : watchdog
    #(1.0);
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    bench::bench_fail($sformatf("watchdog: run %s still busy after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL run stopped by the watchdog");
    $finish;
  end

  // Run. +test takes one name, or several joined by commas, which run one
  // after another in this simulation, each from its own power-on reset.
  initial begin : run
    string list;
    string names [$];
    int start;
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    rst_n_pin = 1'b0;
    hresetn_pin = 1'b0;
    trst_n_pin = 1'b0;
    if (!$value$plusargs("test=%s", list))
      list = "workload";
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed))
      prng_state = 32'h9E37_79B9 ^ seed;
    @(core_sampled);

    // Watchdog at about three times the cycles each run needs
    foreach (names[i])
      case (names[i])
        "workload", "hit", "pipeline", "poison", "buckets", "ahb_transfers", "tap_reset", "backpressure",
        "bist_during_op", "writeback_order":
          watchdog_ns += 20_000.0 * period_ns;
        "errors", "resets", "updates": watchdog_ns += 30_000.0 * period_ns;
        "firmware": watchdog_ns += 40_000.0 * period_ns;
        "registers": watchdog_ns += 60_000.0 * period_ns;
        "bist": watchdog_ns += 80_000.0 * period_ns;
        "bist_op_order": watchdog_ns += 160_000.0 * period_ns;
        default: watchdog_ns += 80_000.0 * period_ns;
      endcase

    foreach (names[i]) begin
      test_name = names[i];
      if (i > 0)
        bench::end_of_test();
      bench::power_on_reset();

      case (test_name)
        "workload":       bench::run_workload();
        "hit":            bench::run_hit();
        "reference":      bench::run_reference();
        "pipeline":       bench::run_pipeline();
        "poison":         bench::run_poison();
        "errors":         bench::run_errors();
        "firmware":       bench::run_firmware();
        "registers":      bench::run_registers();
        "bist":           bench::run_bist();
        "resets":         bench::run_resets();
        "buckets":        bench::run_buckets();
        "updates":        bench::run_updates();
        "ahb_transfers":  bench::run_ahb_transfers();
        "tap_reset":      bench::run_tap_reset();
        "backpressure":   bench::run_backpressure();
        "bist_during_op": bench::run_bist_during_op();
        "bist_op_order":  bench::run_bist_op_order();
        "writeback_order": bench::run_writeback_order();
        default:          bench::bench_fail($sformatf("unknown test %s", test_name));
      endcase
    end

    test_name = list;
    bench::finish_run();
  end

endmodule
