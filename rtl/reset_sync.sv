// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic sync;
  logic hold1;
  logic hold2;

  // assert at once, release on a clock edge
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // Two plain stages make the assertion synchronous too. Without them an
  // assertion just before an edge lets part of a register hold and part
  // advance.
  always_ff @(posedge clk) begin
    hold1 <= sync;
    hold2 <= hold1;
  end

  assign rst_n = test_mode ? rst_n_async : hold2;

endmodule
