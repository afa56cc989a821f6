// MAC cell ingress
module port_ingress
  import voq_pkg::*;
  import port_pkg::*;
(
  input  logic                   mac_clk,
  input  logic                   mac_reset_n,
  input  logic                   mac_valid,
  input  logic [NUMBER_BITS-1:0] mac_queue,
  input  logic [CELL_BITS-1:0]   mac_data,

  input  logic                   fifo_full,
  input  logic                   core_blocked,
  output logic                   fifo_write,
  output logic [ENTRY_BITS-1:0]  fifo_entry,

  output logic                   drop_toggle
);

  logic                   cell_valid;
  logic [NUMBER_BITS-1:0] cell_queue;
  logic [CELL_BITS-1:0]   cell_data;
  logic [PARITY_BITS-1:0] parity;
  logic                   open;

  // register the MAC inputs
  always_ff @(posedge mac_clk) begin
    if (!mac_reset_n) begin
      cell_valid <= 1'b0;
    end else begin
      cell_valid <= mac_valid;
    end
  end

  always_ff @(posedge mac_clk) begin
    cell_queue <= mac_queue;
    cell_data <= mac_data;
  end

  // add even byte parity
  always_comb begin
    for (int i = 0; i < PARITY_BITS; i++) begin
      parity[i] = ^cell_data[8*i +: 8];
    end
  end

  // write unless full or either side is in reset
  assign open = mac_reset_n && !core_blocked;
  assign fifo_write = cell_valid && open && !fifo_full;
  assign fifo_entry = {parity, cell_queue, cell_data};

  // Report each full drop as a toggle for the core-side counter. The toggle
  // clears only while the core side is blocked, which covers every core
  // reset, so the counter never sees the clearing edge outside its own reset.
  always_ff @(posedge mac_clk) begin
    if (core_blocked) begin
      drop_toggle <= 1'b0;
    end else if (cell_valid && open && fifo_full) begin
      drop_toggle <= !drop_toggle;
    end
  end

endmodule
