// Partition X check bench
`timescale 1ns/1ps
module port_bench;

  localparam int RESET_CYCLES = 32;
  localparam int CHECK_CYCLES = 400;

  logic         core_clk = 1'b0;
  logic         mac_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         mac_rst_n = 1'b0;
  logic         released = 1'b0;

  logic         frm_valid;
  logic         frm_last;
  logic [5:0]   frm_queue;
  logic [2:0]   frm_cells;
  logic [511:0] frm_data;
  logic [63:0]  backlog;
  logic         cfg_rsp_valid;
  logic [31:0]  cfg_rsp_rdata;
  logic [3:0]   scan_out;

  // clocks, mac_clk out of phase with core_clk
  always #0.44445 core_clk = ~core_clk;

  initial begin
    #0.31;
    forever #1.28 mac_clk = ~mac_clk;
  end

  // Valid inputs are held low and ready inputs high, and every data input
  // is X, so that a control output that depends on idle data shows up.
  voq_port dut (
    .core_clk      (core_clk),
    .mac_clk       (mac_clk),
    .core_rst_n    (core_rst_n),
    .mac_rst_n     (mac_rst_n),
    .mac_valid     (1'b0),
    .mac_queue     ({6{1'bx}}),
    .mac_data      ({256{1'bx}}),
    .frm_valid     (frm_valid),
    .frm_ready     (1'b1),
    .frm_last      (frm_last),
    .frm_queue     (frm_queue),
    .frm_cells     (frm_cells),
    .frm_data      (frm_data),
    .enq_valid     (1'b0),
    .enq_queue     ({6{1'bx}}),
    .deq_valid     (1'b0),
    .deq_queue     ({6{1'bx}}),
    .deq_cells     ({3{1'bx}}),
    .backlog       (backlog),
    .cfg_req_valid (1'b0),
    .cfg_req_write (1'bx),
    .cfg_req_addr  ({10{1'bx}}),
    .cfg_req_wdata ({32{1'bx}}),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_rdata (cfg_rsp_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ({4{1'bx}}),
    .scan_out      (scan_out)
  );

  // control outputs
  wire [66:0] control = {frm_valid, frm_last, cfg_rsp_valid, backlog};
  string control_names [67];

  initial begin
    control_names[66] = "frm_valid";
    control_names[65] = "frm_last";
    control_names[64] = "cfg_rsp_valid";
    for (int q = 0; q < 64; q++) begin
      control_names[q] = $sformatf("backlog[%0d]", q);
    end
  end

  // data outputs, reported only
  wire [552:0] data = {frm_queue, frm_cells, frm_data, cfg_rsp_rdata};

  `include "check.svh"

  // hold both resets for the core reset's minimum length, 32 core cycles
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    mac_rst_n = 1'b1;
    released = 1'b1;
    $display("four_state: resets released at %0.3f ns", $realtime);
  end

endmodule
