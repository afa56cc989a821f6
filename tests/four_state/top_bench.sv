// Top X check bench
`timescale 1ns/1ps
module top_bench;

  localparam int RESET_CYCLES = 32;
  localparam int CHECK_CYCLES = 400;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic [3:0]   mac_clk = '0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic [3:0]   mac_rst_n = '0;
  logic         released = 1'b0;

  logic         mem_wr_valid;
  logic [31:0]  mem_wr_addr;
  logic         mem_wr_last;
  logic [511:0] mem_wr_data;
  logic [63:0]  mem_wr_meta;
  logic         mem_rd_valid;
  logic [31:0]  mem_rd_addr;
  logic [5:0]   mem_rd_tag;
  logic         fab_valid;
  logic         fab_last;
  logic [511:0] fab_data;
  logic [3:0]   fab_dest;
  logic [1:0]   fab_class;
  logic [1:0]   fab_port;
  logic [2:0]   fab_cells;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic [23:0]  scan_out;

  // clocks, cfg_clk at half rate with rising edges aligned
  always #0.44445 core_clk = ~core_clk;

  always @(posedge core_clk) begin
    cfg_clk <= ~cfg_clk;
  end

  // four MAC clocks, each with its own phase
  for (genvar k = 0; k < 4; k++) begin : g_mac
    initial begin
      #(0.31 + 0.53 * k);
      forever #1.28 mac_clk[k] = ~mac_clk[k];
    end
  end

  // Valid inputs are held low and ready inputs high, and every data input
  // is X, so that a control output that depends on idle data shows up.
  voq dut (
    .core_clk         (core_clk),
    .cfg_clk          (cfg_clk),
    .mac_clk0         (mac_clk[0]),
    .mac_clk1         (mac_clk[1]),
    .mac_clk2         (mac_clk[2]),
    .mac_clk3         (mac_clk[3]),
    .core_rst_n       (core_rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .mac_rst_n0       (mac_rst_n[0]),
    .mac_rst_n1       (mac_rst_n[1]),
    .mac_rst_n2       (mac_rst_n[2]),
    .mac_rst_n3       (mac_rst_n[3]),
    .mac0_valid       (1'b0),
    .mac0_queue       ({6{1'bx}}),
    .mac0_data        ({256{1'bx}}),
    .mac1_valid       (1'b0),
    .mac1_queue       ({6{1'bx}}),
    .mac1_data        ({256{1'bx}}),
    .mac2_valid       (1'b0),
    .mac2_queue       ({6{1'bx}}),
    .mac2_data        ({256{1'bx}}),
    .mac3_valid       (1'b0),
    .mac3_queue       ({6{1'bx}}),
    .mac3_data        ({256{1'bx}}),
    .mem_wr_valid     (mem_wr_valid),
    .mem_wr_ready     (1'b1),
    .mem_wr_addr      (mem_wr_addr),
    .mem_wr_last      (mem_wr_last),
    .mem_wr_data      (mem_wr_data),
    .mem_wr_meta      (mem_wr_meta),
    .mem_rd_valid     (mem_rd_valid),
    .mem_rd_ready     (1'b1),
    .mem_rd_addr      (mem_rd_addr),
    .mem_rd_tag       (mem_rd_tag),
    .mem_rsp_valid    (1'b0),
    .mem_rsp_tag      ({6{1'bx}}),
    .mem_rsp_last     (1'bx),
    .mem_rsp_data     ({512{1'bx}}),
    .mem_rsp_meta     ({64{1'bx}}),
    .fab_valid        (fab_valid),
    .fab_ready        (1'b1),
    .fab_last         (fab_last),
    .fab_data         (fab_data),
    .fab_dest         (fab_dest),
    .fab_class        (fab_class),
    .fab_port         (fab_port),
    .fab_cells        (fab_cells),
    .fab_credit_valid (1'b0),
    .fab_credit_dest  ({4{1'bx}}),
    .axi_awvalid      (1'b0),
    .axi_awready      (axi_awready),
    .axi_awaddr       ({16{1'bx}}),
    .axi_wvalid       (1'b0),
    .axi_wready       (axi_wready),
    .axi_wdata        ({32{1'bx}}),
    .axi_wstrb        ({4{1'bx}}),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (1'b1),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (1'b0),
    .axi_arready      (axi_arready),
    .axi_araddr       ({16{1'bx}}),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (1'b1),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ({24{1'bx}}),
    .scan_out         (scan_out)
  );

  // control outputs
  wire [9:0] control = {mem_wr_valid, mem_wr_last, mem_rd_valid, fab_valid, fab_last,
                        axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid};
  string control_names [10] = '{"axi_rvalid", "axi_arready", "axi_bvalid", "axi_wready", "axi_awready",
                                "fab_last", "fab_valid", "mem_rd_valid", "mem_wr_last", "mem_wr_valid"};

  // data outputs, reported only
  wire [1204:0] data = {mem_wr_addr, mem_wr_data, mem_wr_meta, mem_rd_addr, mem_rd_tag,
                        fab_data, fab_dest, fab_class, fab_port, fab_cells,
                        axi_bresp, axi_rdata, axi_rresp};

  `include "check.svh"

  // hold every reset for the core reset's minimum length, 32 core cycles
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    mac_rst_n = '1;
    released = 1'b1;
    $display("four_state: resets released at %0.3f ns", $realtime);
  end

endmodule
