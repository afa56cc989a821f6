// Cell admission and tail drop
module port_admit
  import voq_pkg::*;
  import port_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic                   fifo_ready,
  output logic                   fifo_read,
  input  logic [ENTRY_BITS-1:0]  fifo_entry,

  input  logic                   dequeue,
  input  logic [QUEUE_BITS-1:0]  dequeue_index,

  input  logic [FLUSH_BITS-1:0]  flush_cycles,
  input  logic                   threshold_write,
  input  logic [QUEUE_BITS-1:0]  threshold_index,
  input  logic [FILL_BITS-1:0]   threshold_value,
  input  logic [QUEUE_BITS-1:0]  register_index,
  output logic [COUNT_BITS-1:0]  register_fill,
  output logic [FILL_BITS-1:0]   register_threshold,

  input  logic                   frame_busy,
  output logic                   op_valid,
  output logic                   op_frame,
  output logic [1:0]             op_slot,
  output logic [2:0]             op_cells,
  output logic [QUEUE_BITS-1:0]  op_index,
  output logic [CELL_BITS-1:0]   op_data,

  output logic                   accepted,
  output logic                   dropped_parity,
  output logic                   dropped_class,
  output logic                   dropped_threshold
);

  localparam logic [FILL_BITS-1:0] THRESHOLD_RESET = FILL_BITS'(1024);

  // read pipeline
  logic                          fetched;
  logic                          read_valid;
  logic [ENTRY_BITS-1:0]         read_entry;
  logic [PARITY_BITS-1:0]        byte_error;
  logic [NUMBER_BITS-1:0]        read_queue;
  logic                          cell_valid;
  logic                          cell_parity_ok;
  logic                          cell_class_ok;
  logic [QUEUE_BITS-1:0]         cell_index;
  logic [CELL_BITS-1:0]          cell_data;
  logic                          advance;

  // queue state
  logic [COUNT_BITS-1:0]         fill [QUEUES_PER_PORT];
  logic [FILL_BITS-1:0]          threshold [QUEUES_PER_PORT];
  logic [1:0]                    slot [QUEUES_PER_PORT];
  logic [STAMP_BITS-1:0]         stamp [QUEUES_PER_PORT];
  logic [STAMP_BITS-1:0]         now;

  // admit stage
  logic                          busy;
  logic                          eligible;
  logic                          stall;
  logic                          cell_go;
  logic                          flush_go;
  logic                          update;
  logic [QUEUE_BITS-1:0]         index;
  logic [1:0]                    slot_now;
  logic [COUNT_BITS-1:0]         fill_now;
  logic                          below;
  logic                          accept;
  logic                          dequeue_here;
  logic [COUNT_BITS-1:0]         keep_step;
  logic [COUNT_BITS-1:0]         grow_step;
  logic [COUNT_BITS-1:0]         keep_value;
  logic [COUNT_BITS-1:0]         grow_value;
  logic [COUNT_BITS-1:0]         fill_value;
  logic [COUNT_BITS-1:0]         dequeue_value;

  // flush sweep
  logic [QUEUE_BITS-1:0]         sweep_index;
  logic                          visit_valid;
  logic [QUEUE_BITS-1:0]         visit_index;
  logic [STAMP_BITS-1:0]         visit_age;
  logic                          visit_partial;
  logic                          expired;
  logic                          candidate_valid;
  logic [QUEUE_BITS-1:0]         candidate_index;

  // Stop the whole read pipeline while a cell that completes a frame waits
  // for the frame output. The FIFO macro holds its read data meanwhile.
  assign advance = !stall;
  assign fifo_read = fifo_ready && advance;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetched <= 1'b0;
      read_valid <= 1'b0;
      cell_valid <= 1'b0;
    end else if (advance) begin
      fetched <= fifo_read;
      read_valid <= fetched;
      cell_valid <= read_valid;
    end
  end

  // register the FIFO read data
  always_ff @(posedge clk) begin
    if (advance) begin
      read_entry <= fifo_entry;
    end
  end

  // check parity and class
  assign read_queue = read_entry[CELL_BITS +: NUMBER_BITS];

  always_comb begin
    for (int i = 0; i < PARITY_BITS; i++) begin
      byte_error[i] = ^{read_entry[8*i +: 8], read_entry[CELL_BITS + NUMBER_BITS + i]};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      cell_parity_ok <= !(|byte_error);
      cell_class_ok <= class_valid(read_queue);
      cell_index <= queue_index(read_queue);
      cell_data <= read_entry[CELL_BITS-1:0];
    end
  end

  // choose the operation
  assign busy = frame_busy || (op_valid && op_frame);
  assign eligible = cell_valid && cell_parity_ok && cell_class_ok;
  assign index = cell_valid ? cell_index : candidate_index;
  assign slot_now = slot[index];
  assign stall = eligible && slot_now == 2'd3 && busy;
  assign cell_go = cell_valid && !stall;
  assign flush_go = !cell_valid && candidate_valid && !busy;
  assign update = cell_go || flush_go;

  // Fill loop: compare, add and write back in one cycle. Both sums are
  // formed beside the compare, and a dequeue of the same queue is folded
  // into their steps.
  assign fill_now = fill[index];
  assign below = fill_now < COUNT_BITS'(threshold[index]);
  assign accept = cell_go && eligible && below;
  assign dequeue_here = dequeue && dequeue_index == index;
  assign keep_step = dequeue_here ? -COUNT_BITS'(4) : '0;
  assign grow_step = (flush_go ? COUNT_BITS'(3'd4 - 3'(slot_now)) : COUNT_BITS'(1)) + keep_step;
  assign keep_value = fill_now + keep_step;
  assign grow_value = fill_now + grow_step;
  assign fill_value = (accept || flush_go) ? grow_value : keep_value;
  assign dequeue_value = fill[dequeue_index] - COUNT_BITS'(4);

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES_PER_PORT; q++) begin
      if (!reset_n) begin
        fill[q] <= '0;
      end else if (update && index == QUEUE_BITS'(q)) begin
        fill[q] <= fill_value;
      end else if (dequeue && dequeue_index == QUEUE_BITS'(q)) begin
        fill[q] <= dequeue_value;
      end
    end
  end

  // advance the partial frame
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES_PER_PORT; q++) begin
      if (!reset_n) begin
        slot[q] <= '0;
      end else if (flush_go && index == QUEUE_BITS'(q)) begin
        slot[q] <= '0;
      end else if (accept && index == QUEUE_BITS'(q)) begin
        slot[q] <= slot_now + 1'b1;
      end
    end
  end

  // Stamps need no reset, because a stamp is read only while its slot is
  // not zero.
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES_PER_PORT; q++) begin
      if (accept && index == QUEUE_BITS'(q)) begin
        stamp[q] <= now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // write thresholds
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES_PER_PORT; q++) begin
      if (!reset_n) begin
        threshold[q] <= THRESHOLD_RESET;
      end else if (threshold_write && threshold_index == QUEUE_BITS'(q)) begin
        threshold[q] <= threshold_value;
      end
    end
  end

  assign register_fill = fill[register_index];
  assign register_threshold = threshold[register_index];

  // Sweep one queue a cycle for an expired partial frame, in two stages so
  // that the stamp read and the age compare take a cycle each. A queue
  // that a cell joins while it is looked at is passed over. A candidate
  // waits for a cycle with no cell and is dropped when a cell joins its
  // queue first.
  always_ff @(posedge clk) begin
    if (!candidate_valid) begin
      visit_index <= sweep_index;
      visit_age <= now - stamp[sweep_index];
      visit_partial <= slot[sweep_index] != 2'd0 && !(accept && index == sweep_index);
      candidate_index <= visit_index;
    end
  end

  assign expired = visit_valid && visit_partial && visit_age >= STAMP_BITS'(flush_cycles);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      visit_valid <= 1'b0;
      candidate_valid <= 1'b0;
      sweep_index <= '0;
    end else if (candidate_valid) begin
      visit_valid <= 1'b0;
      if (flush_go || (accept && index == candidate_index)) begin
        candidate_valid <= 1'b0;
      end
    end else begin
      visit_valid <= 1'b1;
      candidate_valid <= expired && !(accept && index == visit_index);
      sweep_index <= sweep_index + 1'b1;
    end
  end

  // register the operation for the banks
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= accept || flush_go;
    end
  end

  always_ff @(posedge clk) begin
    op_frame <= flush_go || slot_now == 2'd3;
    op_slot <= slot_now;
    op_cells <= flush_go ? {1'b0, slot_now} : 3'd4;
    op_index <= index;
    op_data <= cell_data;
  end

  // report events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accepted <= 1'b0;
      dropped_parity <= 1'b0;
      dropped_class <= 1'b0;
      dropped_threshold <= 1'b0;
    end else begin
      accepted <= accept;
      dropped_parity <= cell_go && !cell_parity_ok;
      dropped_class <= cell_go && cell_parity_ok && !cell_class_ok;
      dropped_threshold <= cell_go && eligible && !below;
    end
  end

endmodule
