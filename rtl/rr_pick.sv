// Round-robin pick
module rr_pick #(
  parameter int WIDTH = 4
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] after,
  output logic             found,
  output logic [WIDTH-1:0] choice,
  output logic [WIDTH-1:0] next_after
);

  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] upper_below;
  logic [WIDTH-1:0] all_below;
  logic [WIDTH-1:0] choice_below;

  // Requests in the positions of after come first. After holds the
  // positions above the last choice, so a cleared mask starts at 0.
  assign upper = request & after;

  assign upper_below[0] = 1'b0;
  assign all_below[0] = 1'b0;
  assign choice_below[0] = 1'b0;

  for (genvar i = 1; i < WIDTH; i++) begin : g_below
    assign upper_below[i] = upper_below[i-1] | upper[i-1];
    assign all_below[i] = all_below[i-1] | request[i-1];
    assign choice_below[i] = choice_below[i-1] | choice[i-1];
  end

  assign found = |request;
  assign choice = |upper ? upper & ~upper_below : request & ~all_below;
  assign next_after = choice_below;

endmodule
