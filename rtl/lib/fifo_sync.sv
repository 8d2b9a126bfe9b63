// Flop-based synchronous FIFO. pop_data shows the head entry combinationally
// (first-word fall-through) and is valid while empty is low. A push while
// full and a pop while empty are ignored, and a push while full is dropped
// even if a pop comes in the same cycle.

module fifo_sync #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           pop_data,
  output logic                       full,
  output logic                       empty,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(DEPTH - 1);

  logic [WIDTH-1:0]         storage [0:DEPTH-1];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic                     push_accepted;
  logic                     pop_accepted;

  assign full = (count == ($clog2(DEPTH+1))'(DEPTH));
  assign empty = (count == '0);
  assign push_accepted = push & ~full;
  assign pop_accepted = pop & ~empty;

  // Storage, no reset
  always_ff @(posedge clk) begin
    if (push_accepted) begin
      storage[write_pointer] <= push_data;
    end
  end

  assign pop_data = storage[read_pointer];

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push_accepted) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (pop_accepted) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      if (push_accepted & ~pop_accepted) begin
        count <= count + 1'b1;
      end else if (pop_accepted & ~push_accepted) begin
        count <= count - 1'b1;
      end
    end
  end

endmodule
