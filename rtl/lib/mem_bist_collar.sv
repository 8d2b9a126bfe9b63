// Memory BIST collar shared by the memory wrappers. It registers the BIST op
// once, presents it to the macro through the wrapper's port mux, registers
// the macro's read data once and registers the compare result as bist_fail.
// Functional ports never pass through these registers.

module mem_bist_collar #(
  parameter int WIDTH      = 128,
  parameter int DEPTH      = 256,
  parameter int ADDR_WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  bist_active,
  input  logic                  bist_valid,
  input  logic                  bist_write,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_ones,
  input  logic                  bist_inject,
  output logic                  bist_fail,

  output logic                  bist_owned,
  output logic                  bist_op_valid,
  output logic                  bist_op_write,
  output logic [ADDR_WIDTH-1:0] bist_op_addr,
  output logic [WIDTH-1:0]      bist_op_wdata,
  input  logic [WIDTH-1:0]      macro_rdata
);

  logic             in_range;
  logic             op_ones_q;
  logic             op_inject_q;
  logic             read_issued_q;
  logic             read_ones_q;
  logic             check_q;
  logic             check_ones_q;
  logic [WIDTH-1:0] read_data_q;
  logic [WIDTH-1:0] expected;

  // Ops past the macro's depth are dropped, so they never fail
  assign in_range = {24'd0, bist_addr} < DEPTH;

  // Edge 0: op input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_owned <= 1'b0;
      bist_op_valid <= 1'b0;
    end else begin
      bist_owned <= bist_active;
      bist_op_valid <= bist_active & bist_valid & in_range;
    end
  end

  always_ff @(posedge clk) begin
    bist_op_write <= bist_write;
    bist_op_addr <= bist_addr[ADDR_WIDTH-1:0];
    op_ones_q <= bist_ones;
    op_inject_q <= bist_inject;
  end

  // Injected fault flips bit 0 of the written word
  assign bist_op_wdata = {WIDTH{op_ones_q}} ^ {{(WIDTH-1){1'b0}}, op_inject_q};

  // Edge 1: macro samples the op
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued_q <= 1'b0;
    end else begin
      read_issued_q <= bist_op_valid & ~bist_op_write;
    end
  end

  always_ff @(posedge clk) begin
    read_ones_q <= op_ones_q;
  end

  // Edge 2: read data register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
    end else begin
      check_q <= read_issued_q;
    end
  end

  always_ff @(posedge clk) begin
    check_ones_q <= read_ones_q;
    if (read_issued_q) begin
      read_data_q <= macro_rdata;
    end
  end

  // Edge 3: compare result
  assign expected = {WIDTH{check_ones_q}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= check_q & (read_data_q != expected);
    end
  end

endmodule
