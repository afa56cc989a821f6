// Simulation model of fakeram7_2048x39
module fakeram7_2048x39 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  logic [38:0] mem [2048];

  // A write replaces the word. A read gives the word in the next cycle,
  // the old one when the same cycle writes it.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
