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
  input  logic [FILL_BITS-1:0]   threshold_value,
  input  logic [QUEUE_BITS-1:0]  register_index,
  output logic [COUNT_BITS:0]    register_headroom,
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

  // Headroom is the threshold less the fill count, signed. One bit more
  // than the fill count keeps it exact over every legal count.
  localparam int ROOM_BITS = COUNT_BITS + 1;
  localparam logic [FILL_BITS-1:0] THRESHOLD_RESET = FILL_BITS'(1024);
  localparam logic [ROOM_BITS-1:0] ROOM_RESET = ROOM_BITS'(THRESHOLD_RESET);

  function automatic logic signed [ROOM_BITS-1:0] slots(input logic signed [3:0] count);
    return ROOM_BITS'(count);
  endfunction

  // read pipeline
  logic                          fetched;
  logic                          read_valid;
  logic [ENTRY_BITS-1:0]         read_entry;
  logic [PARITY_BITS-1:0]        byte_error;
  logic [NUMBER_BITS-1:0]        read_queue;
  logic                          read_eligible;
  logic                          cell_valid;
  logic                          cell_eligible;
  logic                          cell_parity_ok;
  logic                          cell_class_ok;
  logic [CELL_BITS-1:0]          cell_data;
  logic                          advance;

  // queue state
  logic signed [ROOM_BITS-1:0]   headroom [QUEUES_PER_PORT];
  logic [QUEUES_PER_PORT-1:0]    room;
  logic [FILL_BITS-1:0]          threshold [QUEUES_PER_PORT];
  logic [1:0]                    slot [QUEUES_PER_PORT];
  logic [QUEUES_PER_PORT-1:0]    slot_full;
  logic [STAMP_BITS-1:0]         stamp [QUEUES_PER_PORT];
  logic [STAMP_BITS-1:0]         now;

  // admit stage
  logic                          cell_valid_next;
  logic [QUEUE_BITS-1:0]         candidate_next;
  logic [QUEUE_BITS-1:0]         index_next;
  logic [QUEUE_BITS-1:0]         index;
  logic [QUEUES_PER_PORT-1:0]    selected;
  logic                          busy;
  logic                          loading_copy;
  logic                          busy_before;
  logic                          full_now;
  logic                          stall;
  logic                          cell_go;
  logic                          flush_go;
  logic                          update;
  logic [1:0]                    slot_now;
  logic [1:0]                    slot_next;
  logic                          full_next;
  logic                          room_now;
  logic signed [ROOM_BITS-1:0]   headroom_now;
  logic                          accept;
  logic                          grow;
  logic [2:0]                    used;
  logic signed [ROOM_BITS-1:0]   keep_step;
  logic signed [ROOM_BITS-1:0]   keep_value;
  logic signed [ROOM_BITS-1:0]   grow_value;
  logic signed [ROOM_BITS-1:0]   admit_value;
  logic signed [ROOM_BITS-1:0]   compare_base;
  logic                          grow_room;
  logic                          admit_room;

  // threshold writes
  logic                          pending_valid;
  logic [QUEUES_PER_PORT-1:0]    pending_selected;
  logic [QUEUE_BITS-1:0]         pending_index;
  logic [FILL_BITS-1:0]          pending_value;
  logic signed [ROOM_BITS-1:0]   pending_headroom;
  logic                          pending_here;
  logic                          pending_dequeued;
  logic signed [ROOM_BITS-1:0]   pending_base;
  logic                          apply_valid;
  logic [QUEUE_BITS-1:0]         apply_index;
  logic [QUEUES_PER_PORT-1:0]    apply_selected;
  logic                          apply_here;
  logic [FILL_BITS-1:0]          apply_value;
  logic signed [ROOM_BITS-1:0]   apply_change;
  logic signed [ROOM_BITS-1:0]   apply_change_dequeued;
  logic signed [ROOM_BITS-1:0]   apply_base;
  logic signed [ROOM_BITS-1:0]   apply_sum;
  logic signed [ROOM_BITS-1:0]   apply_sum_dequeued;
  logic                          apply_dequeue;
  logic signed [ROOM_BITS-1:0]   apply_headroom;
  logic                          apply_room;

  // dequeue events
  logic [QUEUES_PER_PORT-1:0]    dequeue_selected;
  logic                          dequeue_next;
  logic                          dequeue_here;
  logic signed [ROOM_BITS-1:0]   dequeue_value [QUEUES_PER_PORT];
  logic [QUEUES_PER_PORT-1:0]    dequeue_room;
  logic signed [ROOM_BITS-1:0]   queue_headroom [QUEUES_PER_PORT];
  logic [QUEUES_PER_PORT-1:0]    queue_room;
  logic signed [ROOM_BITS-1:0]   other_headroom [QUEUES_PER_PORT];
  logic [QUEUES_PER_PORT-1:0]    other_room;
  logic                          apply_next;
  logic [QUEUE_BITS-1:0]         read_index;
  logic                          from_read;
  logic                          hold;
  logic                          same_next;

  // flush sweep
  logic [QUEUE_BITS-1:0]         sweep_index;
  logic                          visit_valid;
  logic [QUEUE_BITS-1:0]         visit_index;
  logic [STAMP_BITS-1:0]         visit_time;
  logic [STAMP_BITS-1:0]         visit_stamp;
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
    end else if (advance) begin
      fetched <= fifo_read;
      read_valid <= fetched;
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

  assign read_eligible = read_valid && !(|byte_error) && class_valid(read_queue);

  always_ff @(posedge clk) begin
    if (advance) begin
      cell_parity_ok <= !(|byte_error);
      cell_class_ok <= class_valid(read_queue);
      cell_data <= read_entry[CELL_BITS-1:0];
    end
  end

  // The admit stage's queue is registered, with a one-hot copy, so that the
  // state reads start from flops rather than from a select behind
  // cell_valid.
  assign cell_valid_next = reset_n && (advance ? read_valid : cell_valid);
  assign candidate_next = candidate_valid ? candidate_index : visit_index;

  always_comb begin
    if (!cell_valid_next) begin
      index_next = candidate_next;
    end else if (advance) begin
      index_next = queue_index(read_queue);
    end else begin
      index_next = index;
    end
  end

  always_ff @(posedge clk) begin
    cell_valid <= cell_valid_next;
    cell_eligible <= reset_n && (advance ? read_eligible : cell_eligible);
    index <= index_next;
    apply_here <= reset_n && pending_valid && pending_index == index_next;
    for (int q = 0; q < QUEUES_PER_PORT; q++) begin
      selected[q] <= index_next == QUEUE_BITS'(q);
    end
  end

  // The next queue's state is read a cycle ahead into flops, so that the
  // fill loop starts at the adders and the stall at a flop. A queue that
  // stays in the admit stage takes the loop's own result, which is also
  // what its registers receive in a cycle without an update. Any other
  // queue takes the value that its register receives from a threshold write
  // or a dequeue, and its slot as it is. The threshold write's sum arrives
  // late, so it is chosen after the select by a compare of queue indexes.
  always_comb begin
    for (int q = 0; q < QUEUES_PER_PORT; q++) begin
      if (dequeue_selected[q]) begin
        queue_headroom[q] = dequeue_value[q];
        queue_room[q] = dequeue_room[q];
      end else begin
        queue_headroom[q] = headroom[q];
        queue_room[q] = room[q];
      end
      if (apply_selected[q]) begin
        other_headroom[q] = apply_headroom;
        other_room[q] = apply_room;
      end else begin
        other_headroom[q] = queue_headroom[q];
        other_room[q] = queue_room[q];
      end
    end
  end

  assign read_index = queue_index(read_queue);
  assign from_read = advance && read_valid;
  assign hold = !advance && cell_valid;

  always_comb begin
    if (from_read) begin
      same_next = read_index == index;
      apply_next = apply_valid && apply_index == read_index;
    end else if (hold) begin
      same_next = 1'b1;
      apply_next = 1'b0;
    end else begin
      same_next = candidate_next == index;
      apply_next = apply_valid && apply_index == candidate_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      headroom_now <= ROOM_RESET;
      room_now <= 1'b1;
      slot_now <= '0;
      full_now <= 1'b0;
    end else if (same_next) begin
      headroom_now <= admit_value;
      room_now <= admit_room;
      slot_now <= slot_next;
      full_now <= full_next;
    end else if (from_read) begin
      headroom_now <= apply_next ? apply_headroom : queue_headroom[read_index];
      room_now <= apply_next ? apply_room : queue_room[read_index];
      slot_now <= slot[read_index];
      full_now <= slot_full[read_index];
    end else begin
      headroom_now <= apply_next ? apply_headroom : queue_headroom[candidate_next];
      room_now <= apply_next ? apply_room : queue_room[candidate_next];
      slot_now <= slot[candidate_next];
      full_now <= slot_full[candidate_next];
    end
  end

  // Keep the frame output's busy state in local flops, because the beat
  // register stands at the east pins and the stall enables the whole read
  // pipeline. A frame loads in the cycle after its operation, and a first
  // beat that waited in the last cycle is taken as still waiting. That costs
  // one cycle between frames and never lets a frame start early.
  always_ff @(posedge clk) begin
    loading_copy <= reset_n && op_valid && op_frame;
    busy_before <= reset_n && frame_busy;
  end

  // choose the operation
  assign busy = loading_copy || busy_before || (op_valid && op_frame);
  assign stall = cell_eligible && full_now && busy;
  assign cell_go = cell_valid && !stall;
  assign flush_go = !cell_valid && candidate_valid && !busy;
  assign update = cell_go || flush_go;
  assign accept = cell_go && cell_eligible && room_now;
  assign grow = accept || flush_go;

  // Fill loop: the accept decision reads one flag, and the flag's next
  // value is found by comparing the headroom with small constants beside
  // the adders. A threshold change and a dequeue of the same queue come
  // from flops, so they only pick the step that the adders take.
  // A cell in the stage uses one slot, and only a flush grows an empty
  // stage, so the slot count is chosen by cell_valid, not by the late
  // flush_go.
  assign used = cell_valid ? 3'd1 : 3'd4 - 3'(slot_now);

  always_comb begin
    case ({apply_here, dequeue_here})
      2'b11: keep_step = apply_change_dequeued;
      2'b10: keep_step = apply_change;
      2'b01: keep_step = slots(4);
      default: keep_step = '0;
    endcase
  end

  assign keep_value = headroom_now + keep_step;
  assign grow_value = headroom_now + keep_step - ROOM_BITS'(used);
  assign admit_value = grow ? grow_value : keep_value;

  assign compare_base = apply_here ? apply_sum : headroom_now;

  always_comb begin
    case ({dequeue_here, used})
      {1'b0, 3'd1}: grow_room = compare_base > slots(1);
      {1'b0, 3'd2}: grow_room = compare_base > slots(2);
      {1'b0, 3'd3}: grow_room = compare_base > slots(3);
      {1'b0, 3'd4}: grow_room = compare_base > slots(4);
      {1'b1, 3'd1}: grow_room = compare_base > slots(-3);
      {1'b1, 3'd2}: grow_room = compare_base > slots(-2);
      {1'b1, 3'd3}: grow_room = compare_base > slots(-1);
      default: grow_room = compare_base > slots(0);
    endcase
  end

  always_comb begin
    if (grow) begin
      admit_room = grow_room;
    end else if (dequeue_here) begin
      admit_room = compare_base > slots(-4);
    end else begin
      admit_room = compare_base > slots(0);
    end
  end

  // Register the addressed queue's threshold and headroom in two halves
  // of the select. The register index comes from u_regs and fans out to
  // every entry. The low index bits pick one queue in each group of eight
  // into a group register, and the next cycle picks the group by the
  // registered index, so that register_headroom and register_threshold
  // carry the same values in the same cycle as one register after the
  // whole select. The routed partition missed setup by 62 ps at SS on the
  // whole select into one register (run record voq_port route 11), and by
  // 115 ps when the select also crossed back to u_regs in the same cycle.
  // The selected threshold is also the old value of a threshold write.
  localparam int GROUP_BITS = 2;
  localparam int GROUPS = 1 << GROUP_BITS;
  localparam int MEMBER_BITS = QUEUE_BITS - GROUP_BITS;

  logic signed [ROOM_BITS-1:0] group_headroom [GROUPS];
  logic [FILL_BITS-1:0]        group_threshold [GROUPS];

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_headroom[g] <= headroom[{GROUP_BITS'(g), register_index[MEMBER_BITS-1:0]}];
      group_threshold[g] <= threshold[{GROUP_BITS'(g), register_index[MEMBER_BITS-1:0]}];
    end
  end

  assign register_headroom = group_headroom[pending_index[QUEUE_BITS-1:MEMBER_BITS]];
  assign register_threshold = group_threshold[pending_index[QUEUE_BITS-1:MEMBER_BITS]];

  // Take a threshold write in three steps: read the old threshold, read
  // the headroom as it is written in the next cycle, then apply the
  // threshold and the headroom change together. The queue is kept as a
  // one-hot flop word beside the arrays, so the later steps start from
  // flops. A request never follows the last one's response sooner, so the
  // steps of two writes never overlap.
  always_ff @(posedge clk) begin
    pending_valid <= reset_n && threshold_write;
    pending_index <= register_index;
    pending_value <= threshold_value;
    pending_here <= reset_n && threshold_write && register_index == index_next;
    for (int q = 0; q < QUEUES_PER_PORT; q++) begin
      pending_selected[q] <= reset_n && threshold_write && register_index == QUEUE_BITS'(q);
    end
  end

  always_comb begin
    pending_headroom = '0;
    for (int q = 0; q < QUEUES_PER_PORT; q++) begin
      pending_headroom |= pending_selected[q] ? headroom[q] : '0;
    end
  end

  assign pending_dequeued = |(pending_selected & dequeue_selected);

  always_comb begin
    if (update && pending_here) begin
      pending_base = admit_value;
    end else if (pending_dequeued) begin
      pending_base = pending_headroom + slots(4);
    end else begin
      pending_base = pending_headroom;
    end
  end

  always_ff @(posedge clk) begin
    apply_valid <= reset_n && pending_valid;
    apply_index <= pending_index;
    apply_value <= pending_value;
    apply_base <= pending_base;
    apply_change <= ROOM_BITS'(pending_value) - ROOM_BITS'(register_threshold);
    apply_change_dequeued <= ROOM_BITS'(pending_value) - ROOM_BITS'(register_threshold) + ROOM_BITS'(4);
    for (int q = 0; q < QUEUES_PER_PORT; q++) begin
      apply_selected[q] <= reset_n && pending_selected[q];
    end
  end

  // Checks start with the first reset, because the start state is random.
  logic checking = 1'b0;

  always_ff @(posedge clk) checking <= checking || !reset_n;

  assert property (@(posedge clk) disable iff (!reset_n || !checking) !threshold_write || !pending_valid && !apply_valid);

  assign apply_sum = apply_base + apply_change;
  assign apply_sum_dequeued = apply_base + apply_change_dequeued;
  assign apply_dequeue = |(apply_selected & dequeue_selected);
  assign apply_headroom = apply_dequeue ? apply_sum_dequeued : apply_sum;
  assign apply_room = apply_dequeue ? apply_sum > slots(-4) : apply_sum > slots(0);

  // Register each dequeue once more beside the arrays as a one-hot word. Its
  // index crosses the partition from the east pins, and the registered word
  // lets it reach the fill loop from flops.
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES_PER_PORT; q++) begin
      dequeue_selected[q] <= reset_n && dequeue && dequeue_index == QUEUE_BITS'(q);
    end
  end

  // Register whether the dequeue meets the admit stage's next queue, so
  // that the fill loop takes it from a flop.
  always_comb begin
    if (from_read) begin
      dequeue_next = dequeue && dequeue_index == read_index;
    end else if (hold) begin
      dequeue_next = dequeue && dequeue_index == index;
    end else begin
      dequeue_next = dequeue && dequeue_index == candidate_next;
    end
  end

  always_ff @(posedge clk) begin
    dequeue_here <= reset_n && dequeue_next;
  end

  always_comb begin
    for (int q = 0; q < QUEUES_PER_PORT; q++) begin
      dequeue_value[q] = headroom[q] + slots(4);
      dequeue_room[q] = headroom[q] > slots(-4);
    end
  end

  // write back the headroom and its flag
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES_PER_PORT; q++) begin
      if (!reset_n) begin
        headroom[q] <= ROOM_RESET;
        room[q] <= 1'b1;
      end else if (update && selected[q]) begin
        headroom[q] <= admit_value;
        room[q] <= admit_room;
      end else begin
        headroom[q] <= other_headroom[q];
        room[q] <= other_room[q];
      end
    end
  end

  // write thresholds
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES_PER_PORT; q++) begin
      if (!reset_n) begin
        threshold[q] <= THRESHOLD_RESET;
      end else if (apply_selected[q]) begin
        threshold[q] <= apply_value;
      end
    end
  end


  // advance the partial frame
  always_comb begin
    if (flush_go) begin
      slot_next = '0;
      full_next = 1'b0;
    end else if (accept) begin
      slot_next = slot_now + 1'b1;
      full_next = slot_now == 2'd2;
    end else begin
      slot_next = slot_now;
      full_next = full_now;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES_PER_PORT; q++) begin
      if (!reset_n) begin
        slot[q] <= '0;
        slot_full[q] <= 1'b0;
      end else if (update && selected[q]) begin
        slot[q] <= slot_next;
        slot_full[q] <= full_next;
      end
    end
  end

  // Stamps need no reset, because a stamp is read only while its slot is
  // not zero.
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES_PER_PORT; q++) begin
      if (accept && selected[q]) begin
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

  // Sweep one queue a cycle for an expired partial frame, in two stages so
  // that the stamp read and the age compare take a cycle each. A queue
  // that a cell joins while it is looked at is passed over. A candidate
  // waits for a cycle with no cell and is dropped when a cell joins its
  // queue first.
  always_ff @(posedge clk) begin
    if (!candidate_valid) begin
      visit_index <= sweep_index;
      visit_time <= now;
      visit_stamp <= stamp[sweep_index];
      visit_partial <= slot[sweep_index] != 2'd0 && !(accept && index == sweep_index);
      candidate_index <= visit_index;
    end
  end

  assign expired = visit_valid && visit_partial && visit_time - visit_stamp >= STAMP_BITS'(flush_cycles);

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
      op_valid <= grow;
    end
  end

  always_ff @(posedge clk) begin
    op_frame <= flush_go || full_now;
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
      dropped_threshold <= cell_go && cell_eligible && !room_now;
    end
  end

endmodule
