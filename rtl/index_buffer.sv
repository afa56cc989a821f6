// Free-index buffer
module index_buffer
  import voq_pkg::*;
#(
  parameter int RING_BITS = 3,
  localparam int SLOTS = BEAT_BITS / INDEX_BITS,
  localparam int SLOT_BITS = $clog2(SLOTS),
  localparam int COUNT_BITS = SLOT_BITS + 1,
  localparam int HIGH_BITS = INDEX_BITS - RING_BITS
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Every index of a buffer is of the buffer's ring, so only the bits above
  // the ring are kept, and the ring bits of a loaded frame are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  load,
  input  logic [BEAT_BITS-1:0]  load_data,
  input  logic                  reserve,
  input  logic                  land,
  input  logic                  land_keep,
  input  logic [INDEX_BITS-1:0] land_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  take,
  input  logic                  clear,
  input  logic [RING_BITS-1:0]  ring,

  output logic [COUNT_BITS-1:0] count,
  output logic                  nonempty,
  output logic                  settled,
  output logic                  room,
  output logic [INDEX_BITS-1:0] top,
  output logic [BEAT_BITS-1:0]  data
);

  logic [1:0]                   pending;
  logic [SLOTS-1:0]             write_slot;
  logic [SLOTS-1:0]             keep_slot;
  logic [SLOTS-1:0]             top_slot;
  logic [SLOTS-1:0][HIGH_BITS-1:0] load_high;
  logic [SLOTS-1:0][HIGH_BITS-1:0] slot_high;
  logic [HIGH_BITS-1:0]         top_high;

  // count and landings in flight
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
      pending <= '0;
    end else if (load) begin
      count <= COUNT_BITS'(SLOTS);
      pending <= '0;
    end else begin
      pending <= pending + 2'(reserve) - 2'(land);
      if (land && land_keep) begin
        count <= count + 1'b1;
      end else if (take) begin
        count <= count - 1'b1;
      end
    end
  end

  // Keep the empty and settled states in flops, so that the free cache's
  // decisions do not decode the count.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      nonempty <= 1'b0;
      settled <= 1'b1;
    end else if (load) begin
      nonempty <= 1'b1;
      settled <= 1'b1;
    end else begin
      if (land && land_keep) begin
        nonempty <= 1'b1;
      end else if (take) begin
        nonempty <= count != COUNT_BITS'(1);
      end
      if (reserve && !land) begin
        settled <= 1'b0;
      end else if (land && !reserve) begin
        settled <= pending == 2'd1;
      end
    end
  end

  // Keep the room for one more reservation in a flop. A landing that is
  // dropped for an ECC failure gives its place back.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      room <= 1'b1;
    end else if (load) begin
      room <= 1'b0;
    end else if (reserve && !(land && !land_keep)) begin
      room <= (COUNT_BITS + 1)'(count) + (COUNT_BITS + 1)'(pending) < (COUNT_BITS + 1)'(SLOTS - 1);
    end else if (!reserve && (take || (land && !land_keep))) begin
      room <= 1'b1;
    end
  end

  // A landing index goes on top of the stack. A landing dropped for an ECC
  // failure still writes the slot above the top, which no read sees, so the
  // late ECC decode stays out of the slot selects.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      load_high[slot] = load_data[slot*INDEX_BITS+RING_BITS+:HIGH_BITS];
      data[slot*INDEX_BITS+:INDEX_BITS] = {slot_high[slot], ring};
      write_slot[slot] = land && !load && count == COUNT_BITS'(slot);
      keep_slot[slot] = !load && !write_slot[slot];
      top_slot[slot] = count == COUNT_BITS'(slot + 1);
    end
  end

  index_store #(
    .ENTRIES (SLOTS),
    .WIDTH   (HIGH_BITS)
  ) u_store (
    .clk        (clk),
    .load       ({SLOTS{load}}),
    .load_data  (load_high),
    .write      (write_slot),
    .write_data (land_index[INDEX_BITS-1:RING_BITS]),
    .keep       (keep_slot),
    .data       (slot_high)
  );

  onehot_select #(
    .ENTRIES (SLOTS),
    .WIDTH   (HIGH_BITS)
  ) u_top (
    .select (top_slot),
    .data   (slot_high),
    .result (top_high)
  );

  assign top = {top_high, ring};

  // Checks start with the first reset, because the start state is random.
  logic checking = 1'b0;

  always_ff @(posedge clk) checking <= checking || !rst_n;

  // one index a cycle
  assert property (@(posedge clk) disable iff (!checking) !(land && land_keep && take));
  assert property (@(posedge clk) disable iff (!checking) !(reserve && take));
  assert property (@(posedge clk) disable iff (!rst_n || !checking) !(reserve && !land && pending == 2'd3));
  assert property (@(posedge clk) disable iff (!rst_n || !checking) nonempty == (count != '0));
  assert property (@(posedge clk) disable iff (!rst_n || !checking) settled == (pending == '0));
  assert property (@(posedge clk) disable iff (!rst_n || !checking)
    room == ((COUNT_BITS + 1)'(count) + (COUNT_BITS + 1)'(pending) < (COUNT_BITS + 1)'(SLOTS)));

endmodule
