// Run watchdog
module watchdog
  import voq_tb_pkg::*;
(
  input logic core_clk
);

  longint limit_cycles;

  initial limit_cycles = 200000;

  always @(posedge core_clk) begin
    if (core_cycle > limit_cycles) begin
      $display("%0t ERROR watchdog: no end after %0d core cycles", $time, limit_cycles);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
