// One-hot select
module onehot_select #(
  parameter int ENTRIES = 4,
  parameter int WIDTH = 32
) (
  input  logic [ENTRIES-1:0]             select,
  input  logic [ENTRIES-1:0][WIDTH-1:0]  data,
  output logic [WIDTH-1:0]               result
);

  // The select comes in as a port, so synthesis keeps its decode out of
  // every bit and builds each bit as a plain AND-OR tree.
  always_comb begin
    result = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      result |= data[entry] & {WIDTH{select[entry]}};
    end
  end

endmodule
