// Table memory: one fakeregfile_128x64 with its BIST collar.
//
// Both macro clocks run on clk and writes always cover the full word. The
// functional ports drive the macro through the collar's port mux with no
// register of ours in between. A read loaded into the caller's registers at
// edge N is sampled by the macro at edge N+1, and rdata comes straight from
// the macro pins, valid one macro clock-to-output delay after edge N+1. A
// read of the address written at the same edge returns the old word. While
// bist_owned is high (one cycle after the caller raises bist_active) the
// functional ports are ignored.

module mem_table (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        read_en,
  input  logic [6:0]  read_addr,
  output logic [63:0] rdata,
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] wdata,

  input  logic        bist_active,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_ones,
  input  logic        bist_inject,
  output logic        bist_fail
);

  // bist_fail is high for the one cycle after edge 3, where edge 0 samples
  // the read op into the collar, edge 1 reads the macro, edge 2 registers
  // the read data and edge 3 registers the compare. BIST addresses 128 to
  // 255 are skipped.
  localparam int FAIL_DELAY = 3;

  logic        bist_owned;
  logic        bist_op_valid;
  logic        bist_op_write;
  logic [6:0]  bist_op_addr;
  logic [63:0] bist_op_wdata;
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic [63:0] macro_rdata;

  mem_bist_collar #(
    .WIDTH      (64),
    .DEPTH      (128),
    .ADDR_WIDTH (7)
  ) u_collar (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_active   (bist_active),
    .bist_valid    (bist_valid),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_ones     (bist_ones),
    .bist_inject   (bist_inject),
    .bist_fail     (bist_fail),
    .bist_owned    (bist_owned),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_op_addr  (bist_op_addr),
    .bist_op_wdata (bist_op_wdata),
    .macro_rdata   (macro_rdata)
  );

  // Port mux
  assign macro_wen = bist_owned ? (bist_op_valid & bist_op_write) : write_en;
  assign macro_waddr = bist_owned ? bist_op_addr : write_addr;
  assign macro_wdata = bist_owned ? bist_op_wdata : wdata;
  assign macro_ren = bist_owned ? (bist_op_valid & ~bist_op_write) : read_en;
  assign macro_raddr = bist_owned ? bist_op_addr : read_addr;

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (macro_rdata)
  );

  assign rdata = macro_rdata;

endmodule
