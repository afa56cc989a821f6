// Round-robin pick
module rotate_pick #(
  parameter int WIDTH = 8,
  localparam int POSITION_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]         request,
  input  logic [POSITION_BITS-1:0] first,
  output logic                     found,
  output logic [POSITION_BITS-1:0] index
);

  // Scan from the far end so that the request nearest to first wins.
  always_comb begin
    found = 1'b0;
    index = first;
    for (int step = WIDTH - 1; step >= 0; step--) begin
      if (request[(int'(first) + step) % WIDTH]) begin
        found = 1'b1;
        index = POSITION_BITS'((int'(first) + step) % WIDTH);
      end
    end
  end

endmodule
