// Request counters over all partitions, read as CNT_*; they wrap

module stat_counters
  import tag_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [NUM_PARTITIONS-1:0] lookup,
  input  logic [NUM_PARTITIONS-1:0] hit,
  input  logic [NUM_PARTITIONS-1:0] miss,
  input  logic [NUM_PARTITIONS-1:0] uncached,
  input  logic [NUM_PARTITIONS-1:0] writeback,

  output logic [4:0][31:0]          count
);

  logic [4:0][NUM_PARTITIONS-1:0] pulses;

  assign pulses = {writeback, uncached, miss, hit, lookup};

  for (genvar counter = 0; counter < 5; counter++) begin : g_counter
    logic [2:0] increment;

    always_comb begin
      increment = '0;
      for (int part = 0; part < NUM_PARTITIONS; part++) begin
        increment = increment + {2'd0, pulses[counter][part]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[counter] <= '0;
      end else begin
        count[counter] <= count[counter] + {29'd0, increment};
      end
    end
  end

endmodule
