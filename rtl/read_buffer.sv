// Read buffer and fabric output
module read_buffer
  import voq_pkg::*;
  import port_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  write_a,
  input  logic                  write_b,
  input  logic [TAG_BITS-1:0]   write_tag,
  input  logic [BEAT_BITS-1:0]  write_data,

  output logic [TAG_BITS-1:0]   lookup_tag,
  input  logic [1:0]            lookup_port,
  input  logic [QUEUE_BITS-1:0] lookup_queue,
  input  logic [2:0]            lookup_cells,
  output logic                  free_valid,
  output logic [TAG_BITS-1:0]   free_tag,

  output logic                  fab_valid,
  input  logic                  fab_ready,
  output logic                  fab_last,
  output logic [BEAT_BITS-1:0]  fab_data,
  output logic [3:0]            fab_dest,
  output logic [1:0]            fab_class,
  output logic [1:0]            fab_port,
  output logic [2:0]            fab_cells
);

  localparam int SLOTS = 3;
  localparam int HALF = BEAT_BITS / 2;

  typedef struct packed {
    logic [TAG_BITS-1:0]   tag;
    logic [1:0]            port;
    logic [QUEUE_BITS-1:0] queue_index;
    logic [2:0]            cells;
    logic [BEAT_BITS-1:0]  data;
  } beat_t;

  // order queue
  logic [TAG_BITS-1:0]  order_list [TAGS];
  logic [TAG_BITS-1:0]  order_head;
  logic [TAG_BITS-1:0]  order_tail;
  logic [TAG_BITS:0]    order_count;
  logic [TAG_BITS-1:0]  head_tag;

  // pair reads
  logic                 phase_b;
  logic                 room;
  logic                 read_a;
  logic                 read_b;
  logic                 fetch_valid;
  logic                 fetch_last;
  logic [TAG_BITS-1:0]  fetch_tag;
  logic [1:0]           pair_write;
  logic [1:0]           pair_read;
  logic [1:0][1:0][HALF-1:0] pair_data;

  // output queue
  beat_t                slot [SLOTS];
  logic [SLOTS-1:0]     slot_last;
  beat_t                arrival;
  beat_t                slot_kept [SLOTS];
  beat_t                slot_moved [SLOTS];
  logic [1:0]           held;
  logic [1:0]           remain;
  logic [1:0]           held_next;
  logic                 take;
  logic                 front_last;
  logic                 paired;

  // list tags in return order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
    end else begin
      if (write_a) begin
        order_tail <= order_tail + 1'b1;
      end
      if (read_b) begin
        order_head <= order_head + 1'b1;
      end
      order_count <= order_count + (TAG_BITS + 1)'(write_a) - (TAG_BITS + 1)'(read_b);
    end
  end

  always_ff @(posedge clk) begin
    if (write_a) begin
      order_list[order_tail] <= write_tag;
    end
  end

  assign head_tag = order_list[order_head];

  // Read beat 0 and then beat 1 of the oldest frame, each in a cycle in
  // which the return side does not write that pair.
  assign room = 2'(held) + 2'(fetch_valid) < 2'(SLOTS);
  assign read_a = !phase_b && order_count != '0 && !write_a && room;
  assign read_b = phase_b && !write_b && room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_b <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      phase_b <= phase_b ? !read_b : read_a;
      fetch_valid <= read_a || read_b;
    end
  end

  always_ff @(posedge clk) begin
    fetch_last <= read_b;
    fetch_tag <= head_tag;
  end

  // Pair 0 (A) holds beat 0 and pair 1 (B) beat 1, each beat split over
  // two macros.
  assign pair_write = {write_b, write_a};
  assign pair_read = {read_b, read_a};

  for (genvar p = 0; p < 2; p++) begin : g_pair
    for (genvar h = 0; h < 2; h++) begin : g_half
      ram_64x256 u_ram (
        .clk   (clk),
        .enable(pair_write[p] || pair_read[p]),
        .write (pair_write[p]),
        .addr  (pair_write[p] ? write_tag : head_tag),
        .wdata (write_data[h*HALF +: HALF]),
        .rdata (pair_data[p][h])
      );
    end
  end

  // assemble the arriving beat
  assign lookup_tag = fetch_tag;
  assign arrival.tag = fetch_tag;
  assign arrival.port = lookup_port;
  assign arrival.queue_index = lookup_queue;
  assign arrival.cells = lookup_cells;
  assign arrival.data = pair_data[fetch_last];

  // queue the beats behind the port register
  assign take = fab_valid && fab_ready;
  assign remain = held - 2'(take);
  assign held_next = remain + 2'(fetch_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= held_next;
    end
  end

  // Form each slot's next beat with and without a take from flops, so that
  // fab_ready only selects between them.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_kept[i] = fetch_valid && 2'(i) == held ? arrival : slot[i];
      if (i + 1 < SLOTS && 2'(i + 1) < held) begin
        slot_moved[i] = slot[(i + 1) % SLOTS];
      end else if (fetch_valid && 2'(i + 1) == held) begin
        slot_moved[i] = arrival;
      end else begin
        slot_moved[i] = slot[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      slot[i] <= take ? slot_moved[i] : slot_kept[i];
    end
  end

  // Reset the last flags, so that fab_last is known from reset on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_last <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (take && i + 1 < SLOTS && 2'(i) < remain) begin
          slot_last[i] <= slot_last[i+1];
        end else if (fetch_valid && 2'(i) == remain) begin
          slot_last[i] <= fetch_last;
        end
      end
    end
  end

  // Present beat 0 only once beat 1 is queued or being read. A read of
  // pair B can wait behind a return's write, and beat 1 must follow beat 0
  // in the next cycle.
  always_comb begin
    if (remain == '0) begin
      front_last = fetch_last;
    end else if (take) begin
      front_last = slot_last[1];
    end else begin
      front_last = slot_last[0];
    end
  end

  assign paired = held_next > 2'd1 || read_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_valid <= 1'b0;
    end else begin
      fab_valid <= held_next != '0 && (front_last || paired);
    end
  end

  assign fab_last = slot_last[0];
  assign fab_data = slot[0].data;
  assign fab_dest = slot[0].queue_index[QUEUE_BITS-1:CLASS_BITS];
  assign fab_class = 2'(slot[0].queue_index[CLASS_BITS-1:0]);
  assign fab_port = slot[0].port;
  assign fab_cells = slot[0].cells;

  // free a data tag with its last beat
  assign free_valid = take && slot_last[0];
  assign free_tag = slot[0].tag;

  // Checks start with the first reset, because the start state is random.
  logic checking = 1'b0;

  always_ff @(posedge clk) checking <= checking || !rst_n;

  assert property (@(posedge clk) disable iff (!rst_n || !checking) !(write_a && order_count == (TAG_BITS + 1)'(TAGS)));
  assert property (@(posedge clk) disable iff (!rst_n || !checking) !(read_a && read_b));

endmodule
