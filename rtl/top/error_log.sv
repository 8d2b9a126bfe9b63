// Error event log: 512 entries of 64 bits in two SRAMs, even entries in one
// and odd entries in the other.
//
// Events from the four partitions wait in credit-managed queues and are
// written one a cycle, round-robin, with a sequence number. A pop reads the
// oldest entry into the data register and takes priority over a write for
// that cycle. An event that finds the log full is dropped and counted as
// lost, as are the events that the partitions report they dropped.

module error_log
  import tag_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  input  logic [NUM_PARTITIONS-1:0]                evt_valid,
  input  logic [NUM_PARTITIONS-1:0][3:0]           evt_code,
  input  logic [NUM_PARTITIONS-1:0][LINE_BITS-1:0] evt_addr,
  input  logic [NUM_PARTITIONS-1:0][1:0]           evt_way,
  output logic [NUM_PARTITIONS-1:0]                evt_credit,
  input  logic [NUM_PARTITIONS-1:0]                lost_pulse,

  input  logic                                     bist_event_valid,
  input  logic [7:0]                               bist_event_count,
  input  logic                                     bist_event_pass,
  output logic                                     bist_event_taken,

  input  logic                                     hold,
  input  logic                                     clear,
  input  logic                                     pop,

  output logic [9:0]                               log_count,
  output logic [15:0]                              lost_count,
  output logic [63:0]                              log_data,

  input  logic                                     bist_active,
  input  logic                                     bist_valid,
  input  logic                                     bist_write,
  input  logic [7:0]                               bist_addr,
  input  logic                                     bist_ones,
  input  logic [1:0]                               bist_inject,
  output logic [1:0]                               bist_fail
);

  localparam int EVENT_BITS = 4 + LINE_BITS + 2;
  localparam logic [9:0] LOG_ENTRIES = 10'd512;

  logic [NUM_PARTITIONS-1:0]                 queue_pop;
  logic [NUM_PARTITIONS-1:0]                 queue_empty;
  logic [NUM_PARTITIONS-1:0][EVENT_BITS-1:0] queue_head;

  logic        pop_request_q;
  logic [1:0]  last_q;
  logic [1:0]  pick;
  logic        any_waiting;
  logic        log_full;
  logic        take_bist;
  logic        take_event;
  logic        write_entry;
  logic        drop_event;
  logic        read_entry;
  logic [63:0] entry;

  logic [8:0]  write_pointer_q;
  logic [8:0]  read_pointer_q;
  logic [9:0]  count_q;
  logic [24:0] sequence_q;
  logic [15:0] lost_q;

  logic [1:0]  bank_enable_q;
  logic        bank_write_q;
  logic [7:0]  bank_addr_q;
  logic [63:0] bank_wdata_q;
  logic [63:0] even_rdata;
  logic [63:0] odd_rdata;
  logic        read_issued_q;
  logic        read_bank_q;
  logic        capture_q;
  logic        capture_bank_q;
  logic [63:0] data_q;

  logic [2:0]  lost_increment;
  logic [16:0] lost_sum;

  // Event queues
  for (genvar part = 0; part < NUM_PARTITIONS; part++) begin : g_queue
    fifo_sync #(
      .WIDTH (EVENT_BITS),
      .DEPTH (EVT_CREDITS)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (evt_valid[part]),
      .push_data ({evt_code[part], evt_way[part], evt_addr[part]}),
      .pop       (queue_pop[part]),
      .pop_data  (queue_head[part]),
      .full      (),
      .empty     (queue_empty[part]),
      .count     ()
    );
  end

  // Round-robin over the partitions
  always_comb begin : p_pick
    logic [1:0] candidate;
    pick = last_q;
    any_waiting = 1'b0;
    for (int step = 1; step <= NUM_PARTITIONS; step++) begin
      candidate = last_q + 2'(step);
      if (!any_waiting && !queue_empty[candidate]) begin
        pick = candidate;
        any_waiting = 1'b1;
      end
    end
  end

  // One log access a cycle: pop, then the BIST event, then the partitions
  assign log_full = (count_q == LOG_ENTRIES);
  assign read_entry = pop_request_q & (count_q != '0);
  assign take_bist = ~pop_request_q & ~hold & bist_event_valid;
  assign take_event = ~pop_request_q & ~hold & ~bist_event_valid & any_waiting;
  assign write_entry = take_bist | (take_event & ~log_full);
  assign drop_event = take_event & log_full;

  always_comb begin
    queue_pop = '0;
    queue_pop[pick] = take_event;
  end

  assign bist_event_taken = take_bist;

  // Entry: sequence, code, partition, way, address
  always_comb begin
    if (take_bist) begin
      entry = {sequence_q, EVT_BIST, 2'd0, 2'd0, 22'd0, bist_event_pass, bist_event_count};
    end else begin
      entry = {sequence_q, queue_head[pick][EVENT_BITS-1:EVENT_BITS-4], pick,
               queue_head[pick][LINE_BITS+1:0]};
    end
  end

  // Pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_request_q <= 1'b0;
      last_q <= '0;
      evt_credit <= '0;
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      sequence_q <= '0;
    end else begin
      pop_request_q <= pop & ~hold;
      evt_credit <= queue_pop;
      if (take_event) begin
        last_q <= pick;
      end
      if (clear) begin
        write_pointer_q <= '0;
        read_pointer_q <= '0;
        count_q <= '0;
        sequence_q <= '0;
      end else if (write_entry) begin
        write_pointer_q <= write_pointer_q + 9'd1;
        count_q <= count_q + 10'd1;
        sequence_q <= sequence_q + 25'd1;
      end else if (read_entry) begin
        read_pointer_q <= read_pointer_q + 9'd1;
        count_q <= count_q - 10'd1;
      end
    end
  end

  // Lost events, saturating
  always_comb begin
    lost_increment = {2'd0, drop_event};
    for (int part = 0; part < NUM_PARTITIONS; part++) begin
      lost_increment = lost_increment + {2'd0, lost_pulse[part]};
    end
  end

  assign lost_sum = {1'b0, lost_q} + {14'd0, lost_increment};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_q <= '0;
    end else if (lost_sum[16]) begin
      lost_q <= 16'hffff;
    end else begin
      lost_q <= lost_sum[15:0];
    end
  end

  // SRAM port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable_q <= '0;
      read_issued_q <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      bank_enable_q[0] <= (write_entry & ~write_pointer_q[0]) | (read_entry & ~read_pointer_q[0]);
      bank_enable_q[1] <= (write_entry & write_pointer_q[0]) | (read_entry & read_pointer_q[0]);
      read_issued_q <= read_entry;
      capture_q <= read_issued_q;
    end
  end

  always_ff @(posedge clk) begin
    bank_write_q <= write_entry;
    bank_addr_q <= write_entry ? write_pointer_q[8:1] : read_pointer_q[8:1];
    bank_wdata_q <= entry;
    read_bank_q <= read_pointer_q[0];
    capture_bank_q <= read_bank_q;
  end

  mem_log_bank u_log_bank_even (
    .clk         (clk),
    .rst_n       (rst_n),
    .en          (bank_enable_q[0]),
    .write       (bank_write_q),
    .addr        (bank_addr_q),
    .wdata       (bank_wdata_q),
    .rdata       (even_rdata),
    .bist_active (bist_active),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_ones   (bist_ones),
    .bist_inject (bist_inject[0]),
    .bist_fail   (bist_fail[0])
  );

  mem_log_bank u_log_bank_odd (
    .clk         (clk),
    .rst_n       (rst_n),
    .en          (bank_enable_q[1]),
    .write       (bank_write_q),
    .addr        (bank_addr_q),
    .wdata       (bank_wdata_q),
    .rdata       (odd_rdata),
    .bist_active (bist_active),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_ones   (bist_ones),
    .bist_inject (bist_inject[1]),
    .bist_fail   (bist_fail[1])
  );

  // Popped entry, or zero for a pop of an empty log
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_q <= '0;
    end else if (pop_request_q & (count_q == '0)) begin
      data_q <= '0;
    end else if (capture_q) begin
      data_q <= capture_bank_q ? odd_rdata : even_rdata;
    end
  end

  assign log_count = count_q;
  assign lost_count = lost_q;
  assign log_data = data_q;

endmodule
