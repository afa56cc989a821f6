// Two-entry index queue
module index_queue
  import voq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  push,
  input  logic [INDEX_BITS-1:0] push_index,
  input  logic                  pop,
  output logic [1:0]            count,
  output logic [INDEX_BITS-1:0] head
);

  logic [INDEX_BITS-1:0] second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
    end
  end

  // A push lands behind the entries that stay.
  always_ff @(posedge clk) begin
    if (pop) begin
      head <= count == 2'd2 ? second : push_index;
    end else if (push && count == 2'd0) begin
      head <= push_index;
    end
    if (push && count - 2'(pop) == 2'd1) begin
      second <= push_index;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(pop && count == 2'd0));
  assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && count == 2'd2));

endmodule
