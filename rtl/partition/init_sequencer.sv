// Initialization after reset and on init_start: once the pipeline has
// drained, write all 256 rows of both tag banks and the first 128 rows of
// the quarantine table with zeros, one row a cycle. The occupancy, pin and
// dirty flops and the round-robin pointer are held clear meanwhile.

module init_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       init_start,
  input  logic       pipeline_empty,
  output logic       busy,
  output logic       write_valid,
  output logic [7:0] write_row,
  output logic       table_write
);

  // Bit 0 is the busy flag and bit 1 the write flag
  typedef enum logic [1:0] {
    IDLE  = 2'b00,
    DRAIN = 2'b01,
    WRITE = 2'b11
  } state_t;

  state_t     state_q;
  logic [7:0] row_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= DRAIN;
      row_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (init_start) begin
            state_q <= DRAIN;
          end
        end
        DRAIN: begin
          row_q <= '0;
          if (pipeline_empty) begin
            state_q <= WRITE;
          end
        end
        WRITE: begin
          row_q <= row_q + 8'd1;
          if (row_q == 8'hFF) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign busy = state_q[0];
  assign write_valid = state_q[1];
  assign write_row = row_q;
  assign table_write = write_valid & ~row_q[7];

endmodule
