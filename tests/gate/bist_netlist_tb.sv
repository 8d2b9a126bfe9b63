// Memory BIST on the top netlist, started and read back over AHB as firmware does

`timescale 1ns/1ps

module bist_netlist_tb;

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_LOG_COUNT = 12'h020;
  localparam logic [11:0] REG_LOG_POP = 12'h024;
  localparam logic [11:0] REG_LOG_DATA_LO = 12'h028;
  localparam logic [11:0] REG_LOG_DATA_HI = 12'h02C;
  localparam logic [11:0] REG_BIST_CTRL = 12'h030;
  localparam logic [11:0] REG_BIST_STATUS = 12'h034;

  localparam int STATUS_INIT_BUSY = 0;
  localparam int STATUS_BIST_BUSY = 4;
  localparam int STATUS_IDLE = 6;
  localparam int BIST_BUSY = 0;
  localparam int BIST_DONE = 1;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        trst_n = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;

  `include "dut_ports.svh"

  assign ahb_hready = ahb_hreadyout;

  always #0.5 clk = ~clk;
  always #1.25 hclk = ~hclk;
  always #10 tck = ~tck;

  longint cycle = 0;
  always @(posedge clk) cycle++;

  // AHB-Lite master, one transfer at a time. Inputs change at the falling
  // edge of hclk and every response is read at a rising edge.
  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    do @(posedge hclk); while (ahb_hready !== 1'b1);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    rdata = ahb_hrdata;
    error = (ahb_hresp !== 1'b0);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    ahb_access(1'b0, addr, 32'h0, data, error);
    if (error) begin
      $display("bist_netlist error: ERROR response to a read of %h", addr);
      $finish;
    end
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_access(1'b1, addr, data, unused, error);
    if (error) begin
      $display("bist_netlist error: ERROR response to a write of %h", addr);
      $finish;
    end
  endtask

  // Polls a register until the masked bits read as expected
  task automatic wait_register(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] expected,
                               input string what, output logic [31:0] value);
    longint start = cycle;
    forever begin
      ahb_read(addr, value);
      if ((value & mask) === expected)
        return;
      if (cycle - start > 20000) begin
        $display("bist_netlist error: %s not seen after 20000 cycles (register %h reads %h)", what, addr, value);
        $finish;
      end
      repeat (40) @(posedge hclk);
    end
  endtask

  // Index of the BIST run under way, which arms the stuck cells of that run
  int run_index = -1;

  // High from the BIST start to DONE: the macros' operations are traced meanwhile
  bit trace_on = 1'b0;

  task automatic run_limit(input int index, output int limit);
    limit = 0;
    case (index)
      0: void'($value$plusargs("limit0=%d", limit));
      1: void'($value$plusargs("limit1=%d", limit));
      2: void'($value$plusargs("limit2=%d", limit));
      default: void'($value$plusargs("limit3=%d", limit));
    endcase
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] bist_status;
    logic [31:0] log_count;
    logic [31:0] log_low;
    logic [31:0] log_high;
    int runs = 1;
    int limit;
    longint start;
    void'($value$plusargs("runs=%d", runs));

    // Resets, released together away from the clock edges
    #50.3;
    rst_n = 1'b1;
    hresetn = 1'b1;
    trst_n = 1'b1;

    // The reset-time initialization, then the cache disabled and the block idle
    repeat (20) @(posedge hclk);
    wait_register(REG_STATUS, 32'h1 << STATUS_INIT_BUSY, 32'h0, "end of initialization", status);
    ahb_write(REG_CTRL, 32'h0);
    wait_register(REG_STATUS, 32'h1 << STATUS_IDLE, 32'h1 << STATUS_IDLE, "idle", status);

    // BIST runs one after another, each with its own fail limit and no INJECT
    for (int index = 0; index < runs; index++) begin
      run_limit(index, limit);
      run_index = index;
      start = cycle;
      trace_on = 1'b1;
      ahb_write(REG_BIST_CTRL, 32'h100 | 32'(limit[7:0]));
      wait_register(REG_BIST_STATUS, (32'h1 << BIST_BUSY) | (32'h1 << BIST_DONE), 32'h1 << BIST_DONE,
                    "BIST done", bist_status);
      trace_on = 1'b0;

      // The partitions initialize again and the BIST event is logged after that
      wait_register(REG_STATUS, (32'h1 << STATUS_INIT_BUSY) | (32'h1 << STATUS_BIST_BUSY), 32'h0,
                    "end of the initialization after BIST", status);
      wait_register(REG_LOG_COUNT, 32'h3ff, 32'h1, "the BIST event in the log", log_count);
      ahb_write(REG_LOG_POP, 32'h1);
      ahb_read(REG_LOG_DATA_LO, log_low);
      ahb_read(REG_LOG_DATA_HI, log_high);
      $display("bist_netlist run %0d status %h log_count %h log %h%h cycles %0d", index, bist_status, log_count,
               log_high, log_low, cycle - start);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #30000;
    $display("bist_netlist error: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
