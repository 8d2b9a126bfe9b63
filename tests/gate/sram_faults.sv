// Stuck-at cells for the gate-level BIST runs: wrappers around the SRAM models
//
// A fault is given as +faultN=<first>:<last>:<bit>:<value>:<run>:<names> (N
// from 0 to 3), where <names> is a comma-separated list of names that must
// all appear in the instance path of the macro, for example
// +fault0=53:53:40:1:0:u_partition1,u_poison_table.u_macro. While the
// testbench's run_index equals <run>, every write to an address from first
// to last stores <value> in <bit>, which is how a stuck cell looks from the
// ports once it has been written.

`timescale 1ns/1ps

module sram_fault #(
  parameter int WIDTH = 64,
  parameter int ADDR_WIDTH = 8
) (
  input  logic [ADDR_WIDTH-1:0] addr,
  input  logic [WIDTH-1:0]      data,
  input  logic [WIDTH-1:0]      mask,
  output logic [WIDTH-1:0]      stuck_data,
  output logic [WIDTH-1:0]      stuck_mask
);

  localparam int SLOTS = 4;

  bit armed [SLOTS];
  int first [SLOTS];
  int last [SLOTS];
  int bit_index [SLOTS];
  int value [SLOTS];
  int run [SLOTS];

  function automatic bit contains(input string text, input string part);
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit path_matches(input string path, input string names);
    int start = 0;
    for (int index = 0; index <= names.len(); index++) begin
      if (index == names.len() || names.substr(index, index) == ",") begin
        if (index > start && !contains(path, names.substr(start, index - 1)))
          return 1'b0;
        start = index + 1;
      end
    end
    return 1'b1;
  endfunction

  task automatic plusarg(input int slot, output bit found, output string spec);
    case (slot)
      0: found = $value$plusargs("fault0=%s", spec);
      1: found = $value$plusargs("fault1=%s", spec);
      2: found = $value$plusargs("fault2=%s", spec);
      default: found = $value$plusargs("fault3=%s", spec);
    endcase
  endtask

  initial begin : arm
    string path;
    string spec;
    string names;
    bit found;
    path = $sformatf("%m");
    for (int slot = 0; slot < SLOTS; slot++) begin
      armed[slot] = 1'b0;
      plusarg(slot, found, spec);
      if (found) begin
        if ($sscanf(spec, "%d:%d:%d:%d:%d:%s", first[slot], last[slot], bit_index[slot], value[slot], run[slot],
                    names) != 6) begin
          $display("fault %0d not understood: %s", slot, spec);
        end else if (path_matches(path, names)) begin
          if (bit_index[slot] < 0 || bit_index[slot] >= WIDTH) begin
            $display("fault %0d bit %0d outside the word of %m", slot, bit_index[slot]);
          end else begin
            armed[slot] = 1'b1;
            $display("fault %0d armed at %s addresses %0d to %0d bit %0d stuck at %0d in run %0d",
                     slot, path, first[slot], last[slot], bit_index[slot], value[slot], run[slot]);
          end
        end
      end
    end
  end

  always @(addr or data or mask or bist_netlist_tb.run_index) begin
    stuck_data = data;
    stuck_mask = mask;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (armed[slot] && bist_netlist_tb.run_index == run[slot] && int'(addr) >= first[slot]
          && int'(addr) <= last[slot]) begin
        stuck_data[bit_index[slot]] = value[slot][0];
        stuck_mask[bit_index[slot]] = 1'b1;
      end
    end
  end

endmodule

// Operation trace of one macro during a BIST run, for the March C- check
//
// While the testbench's trace_on is 1 (from the BIST start to DONE), every read
// and write that reaches the macro's pins is counted for its address. March C-
// gives each address ten operations in this order: w0; r0, w1; r1, w0; r0, w1;
// r1, w0; r0, that is write, read, write, read and so on, with the written word
// alternating between the background and its inverse. When trace_on falls, one
// line gives the macro's depth, its operations, how many addresses had exactly
// this sequence as their first ten, and the first address that did not. The
// operations after an address's first ten (the initialization that follows the
// run, up to the poll that sees DONE) are counted apart, and so are strange
// cycles: an unknown address or strobe, or a read and a write together.
module sram_march_trace #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 256
) (
  input  logic                     clk,
  input  logic                     write,
  input  logic [$clog2(DEPTH)-1:0] write_addr,
  input  logic [WIDTH-1:0]         data,
  input  logic [WIDTH-1:0]         mask,
  input  logic                     read,
  input  logic [$clog2(DEPTH)-1:0] read_addr
);

  int unsigned count [DEPTH];
  bit bad [DEPTH];
  logic [WIDTH-1:0] background [DEPTH];
  int unsigned operations;
  int unsigned strange;

  task automatic clear();
    operations = 0;
    strange = 0;
    for (int index = 0; index < DEPTH; index++) begin
      count[index] = 0;
      bad[index] = 1'b0;
    end
  endtask

  initial clear();

  // Operation k (from 0) of an address: even ones write, odd ones read; write k
  // stores the background for k = 0, 4, 8 and its inverse for k = 2, 6. A write
  // must cover the whole word.
  task automatic take(input bit is_write, input logic [$clog2(DEPTH)-1:0] addr);
    int unsigned k;
    operations++;
    if ($isunknown(addr)) begin
      strange++;
      return;
    end
    k = count[addr];
    if (k < 10) begin
      if ((k % 2 == 0) != is_write) begin
        bad[addr] = 1'b1;
      end else if (is_write) begin
        if (mask !== '1)
          bad[addr] = 1'b1;
        else if (k == 0)
          background[addr] = data;
        else if (data !== ((k % 4 == 0) ? background[addr] : ~background[addr]))
          bad[addr] = 1'b1;
      end
    end
    count[addr] = k + 1;
  endtask

  // March C- puts one operation a cycle on a macro. The strobes are sampled at
  // the falling edge, where they stand still for the rising edge that the
  // macro acts on: at the rising edge itself the netlist's flops change them in
  // the same time step.
  always @(negedge clk) begin
    if (bist_netlist_tb.trace_on === 1'b1) begin
      if (write === 1'b1 && read === 1'b1) begin
        operations += 2;
        strange++;
      end else if (write === 1'b1) begin
        take(1'b1, write_addr);
      end else if (read === 1'b1) begin
        take(1'b0, read_addr);
      end else if ($isunknown(write) || $isunknown(read)) begin
        // (not $isunknown({write, read}): Icarus 13 finds two known zeros unknown there)
        strange++;
      end
    end
  end

  always @(posedge bist_netlist_tb.trace_on) clear();

  always @(negedge bist_netlist_tb.trace_on) begin : report
    int good;
    int first_bad;
    int unsigned march;
    good = 0;
    first_bad = -1;
    march = 0;
    for (int index = 0; index < DEPTH; index++) begin
      march += (count[index] < 10) ? count[index] : 10;
      if (count[index] >= 10 && !bad[index])
        good++;
      else if (first_bad < 0)
        first_bad = index;
    end
    $display("march %m run %0d depth %0d march %0d further %0d addresses %0d first_bad %0d strange %0d",
             bist_netlist_tb.run_index, DEPTH, march, operations - march, good, first_bad, strange);
    if (first_bad >= 0)
      $display("march %m address %0d: %0d operations", first_bad, count[first_bad]);
  end

endmodule

module fakeram_256x128_fault (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] stuck_data;
  logic [127:0] unused_mask;

  sram_fault #(.WIDTH(128), .ADDR_WIDTH(8)) fault (
    .addr       (addr_in),
    .data       (wd_in),
    .mask       ('1),
    .stuck_data (stuck_data),
    .stuck_mask (unused_mask)
  );

  fakeram_256x128 model (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (stuck_data),
    .rd_out  (rd_out)
  );

  sram_march_trace #(.WIDTH(128), .DEPTH(256)) trace (
    .clk        (clk),
    .write      (ce_in & we_in),
    .write_addr (addr_in),
    .data       (wd_in),
    .mask       ('1),
    .read       (ce_in & ~we_in),
    .read_addr  (addr_in)
  );

endmodule

module fakeram_256x64_fault (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] stuck_data;
  logic [63:0] unused_mask;

  sram_fault #(.WIDTH(64), .ADDR_WIDTH(8)) fault (
    .addr       (addr_in),
    .data       (wd_in),
    .mask       ('1),
    .stuck_data (stuck_data),
    .stuck_mask (unused_mask)
  );

  fakeram_256x64 model (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (stuck_data),
    .rd_out  (rd_out)
  );

  sram_march_trace #(.WIDTH(64), .DEPTH(256)) trace (
    .clk        (clk),
    .write      (ce_in & we_in),
    .write_addr (addr_in),
    .data       (wd_in),
    .mask       ('1),
    .read       (ce_in & ~we_in),
    .read_addr  (addr_in)
  );

endmodule

module fakeregfile_128x64_fault (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] stuck_data;
  logic [63:0] stuck_mask;

  sram_fault #(.WIDTH(64), .ADDR_WIDTH(7)) fault (
    .addr       (waddr_in),
    .data       (wdata_in),
    .mask       (wmask_in),
    .stuck_data (stuck_data),
    .stuck_mask (stuck_mask)
  );

  fakeregfile_128x64 model (
    .wclk      (wclk),
    .wen_in    (wen_in),
    .waddr_in  (waddr_in),
    .wdata_in  (stuck_data),
    .wmask_in  (stuck_mask),
    .rclk      (rclk),
    .ren_in    (ren_in),
    .raddr_in  (raddr_in),
    .rdata_out (rdata_out)
  );

  // The two ports share one clock in the design
  sram_march_trace #(.WIDTH(64), .DEPTH(128)) trace (
    .clk        (wclk),
    .write      (wen_in),
    .write_addr (waddr_in),
    .data       (wdata_in),
    .mask       (wmask_in),
    .read       (ren_in),
    .read_addr  (raddr_in)
  );

endmodule
