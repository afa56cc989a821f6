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

  logic [INDEX_BITS-1:0] entry [DEPTH];
  logic [COUNT_BITS-1:0] kept;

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

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (push && kept == COUNT_BITS'(slot)) begin
        entry[slot] <= push_index;
      end else if (pop && slot + 1 < DEPTH) begin
        entry[slot] <= entry[(slot + 1) % DEPTH];
      end
    end
  end

  assign head = entry[0];

  assert property (@(posedge clk) disable iff (!rst_n) !(pop && count == '0));
  assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && count == COUNT_BITS'(DEPTH)));

endmodule
