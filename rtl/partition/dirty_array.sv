// Dirty bits of the 512 sets, four per set, each set's word behind its own
// clock gate. The verdict writes at most one word a cycle.

module dirty_array
  import tag_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                clear,

  input  logic                write_valid,
  input  logic [SET_BITS-1:0] write_set,
  input  logic [NUM_WAYS-1:0] write_dirty,

  input  logic [SET_BITS-1:0] read_set,
  output logic [NUM_WAYS-1:0] read_dirty_q,
  output logic                any_q
);

  logic [NUM_WAYS-1:0] dirty [NUM_SETS];
  logic [NUM_SETS-1:0] word_any;
  logic [NUM_SETS-1:0] write_select;
  logic                wipe;
  logic [NUM_WAYS-1:0] write_word;

  // Reset and clear open every clock gate and put zeros on the shared data
  // input. Resetting through the data input costs one gate per bit rather
  // than one per flop.
  assign wipe = ~rst_n | clear;
  assign write_word = wipe ? '0 : write_dirty;
  assign write_select = write_valid ? (NUM_SETS'(1) << write_set) : '0;

  for (genvar s = 0; s < NUM_SETS; s++) begin : g_set
    logic                set_clk;
    logic [NUM_WAYS-1:0] dirty_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (wipe | write_select[s]),
      .test_enable (test_mode),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk) begin
      dirty_q <= write_word;
    end

    assign dirty[s] = dirty_q;
    assign word_any[s] = |dirty_q;
  end

  // Lookup sample, taken at the edge where the tag bank reads
  logic [NUM_SETS-1:0] read_select;
  logic [NUM_WAYS-1:0] read_word;

  assign read_select = NUM_SETS'(1) << read_set;

  always_comb begin
    read_word = '0;
    for (int s = 0; s < NUM_SETS; s++) begin
      read_word = read_word | ({NUM_WAYS{read_select[s]}} & dirty[s]);
    end
  end

  always_ff @(posedge clk) begin
    read_dirty_q <= read_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_q <= 1'b0;
    end else begin
      any_q <= |word_any;
    end
  end

endmodule
