// Index queue
module index_queue
  import voq_pkg::*;
#(
  parameter int DEPTH = 2,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  push,
  input  logic [INDEX_BITS-1:0] push_index,
  input  logic                  pop,
  output logic [COUNT_BITS-1:0] count,
  output logic [INDEX_BITS-1:0] head
);

  logic [DEPTH-1:0][INDEX_BITS-1:0] entry;
  logic [DEPTH-1:0][INDEX_BITS-1:0] entry_above;
  logic [COUNT_BITS-1:0]            kept;
  logic [DEPTH-1:0]                 shift;
  logic [DEPTH-1:0]                 write;
  logic [DEPTH-1:0]                 keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // A pop shifts the entries down, and a push lands behind the entries that
  // stay.
  assign kept = count - COUNT_BITS'(pop);

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      entry_above[slot] = entry[(slot + 1) % DEPTH];
      write[slot] = push && kept == COUNT_BITS'(slot);
      shift[slot] = pop && slot + 1 < DEPTH && !write[slot];
      keep[slot] = !write[slot] && !shift[slot];
    end
  end

  index_store #(
    .ENTRIES (DEPTH),
    .WIDTH   (INDEX_BITS)
  ) u_entries (
    .clk        (clk),
    .load       (shift),
    .load_data  (entry_above),
    .write      (write),
    .write_data (push_index),
    .keep       (keep),
    .data       (entry)
  );

  assign head = entry[0];

  // Checks start with the first reset, because the start state is random.
  logic checking = 1'b0;

  always_ff @(posedge clk) checking <= checking || !rst_n;

  assert property (@(posedge clk) disable iff (!rst_n || !checking) !(pop && count == '0));
  assert property (@(posedge clk) disable iff (!rst_n || !checking) !(push && !pop && count == COUNT_BITS'(DEPTH)));

endmodule
