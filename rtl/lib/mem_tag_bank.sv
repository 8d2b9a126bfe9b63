// Tag bank: one fakeram_256x128 with its BIST collar.
//
// The functional ports drive the macro through the collar's port mux with no
// register of ours in between. A read loaded into the caller's registers at
// edge N is sampled by the macro at edge N+1, and rdata comes straight from
// the macro pins, valid one macro clock-to-output delay after edge N+1. It
// holds until the next read. While bist_owned is high (one cycle after the
// caller raises bist_active) the functional ports are ignored.

module mem_tag_bank (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         en,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,

  input  logic         bist_active,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic         bist_ones,
  input  logic         bist_inject,
  output logic         bist_fail
);

  // bist_fail is high for the one cycle after edge 3, where edge 0 samples
  // the read op into the collar, edge 1 reads the macro, edge 2 registers
  // the read data and edge 3 registers the compare.
  localparam int FAIL_DELAY = 3;

  logic         bist_owned;
  logic         bist_op_valid;
  logic         bist_op_write;
  logic [7:0]   bist_op_addr;
  logic [127:0] bist_op_wdata;
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;

  mem_bist_collar #(
    .WIDTH      (128),
    .DEPTH      (256),
    .ADDR_WIDTH (8)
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
  assign macro_ce = bist_owned ? bist_op_valid : en;
  assign macro_we = bist_owned ? bist_op_write : write;
  assign macro_addr = bist_owned ? bist_op_addr : addr;
  assign macro_wdata = bist_owned ? bist_op_wdata : wdata;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  assign rdata = macro_rdata;

endmodule
