// Ring macro model for the enable proof

// Both copies of the free cache read one free word, the harness input
// word, in every cycle in which their macro is enabled. The mutant's macro
// is enabled in every cycle, so it also reads that word while the
// original's macro is idle, which stands for whatever word an idle read
// returns. The proof equates the two copies' reads only because both
// macros hold the same words, which the assertion of the harness keeps.
module fakeram7_2048x39 (
  input  logic        clk,
  input  logic        ce_in,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [38:0] rd_out
);

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= free_cache_enable.word;
    end
  end

endmodule
