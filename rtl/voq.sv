// embroider-voq top
module voq
  import voq_pkg::*;
(
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         mac_clk0,
  input  logic         mac_clk1,
  input  logic         mac_clk2,
  input  logic         mac_clk3,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         mac_rst_n0,
  input  logic         mac_rst_n1,
  input  logic         mac_rst_n2,
  input  logic         mac_rst_n3,

  input  logic         mac0_valid,
  input  logic [5:0]   mac0_queue,
  input  logic [255:0] mac0_data,
  input  logic         mac1_valid,
  input  logic [5:0]   mac1_queue,
  input  logic [255:0] mac1_data,
  input  logic         mac2_valid,
  input  logic [5:0]   mac2_queue,
  input  logic [255:0] mac2_data,
  input  logic         mac3_valid,
  input  logic [5:0]   mac3_queue,
  input  logic [255:0] mac3_data,

  output logic         mem_wr_valid,
  input  logic         mem_wr_ready,
  output logic [31:0]  mem_wr_addr,
  output logic         mem_wr_last,
  output logic [511:0] mem_wr_data,
  output logic [63:0]  mem_wr_meta,

  output logic         mem_rd_valid,
  input  logic         mem_rd_ready,
  output logic [31:0]  mem_rd_addr,
  output logic [5:0]   mem_rd_tag,
  input  logic         mem_rsp_valid,
  input  logic [5:0]   mem_rsp_tag,
  input  logic         mem_rsp_last,
  input  logic [511:0] mem_rsp_data,
  input  logic [63:0]  mem_rsp_meta,

  output logic         fab_valid,
  input  logic         fab_ready,
  output logic         fab_last,
  output logic [511:0] fab_data,
  output logic [3:0]   fab_dest,
  output logic [1:0]   fab_class,
  output logic [1:0]   fab_port,
  output logic [2:0]   fab_cells,
  input  logic         fab_credit_valid,
  input  logic [3:0]   fab_credit_dest,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  logic                     core_reset_n;

  logic [PORTS-1:0]         mac_clk;
  logic [PORTS-1:0]         mac_rst_n;
  logic [PORTS-1:0]         mac_valid;
  logic [PORTS-1:0][5:0]    mac_queue;
  logic [PORTS-1:0][255:0]  mac_data;

  logic [PORTS-1:0]         frm_valid;
  logic [PORTS-1:0]         frm_ready;
  logic [PORTS-1:0]         frm_last;
  logic [PORTS-1:0][5:0]    frm_queue;
  logic [PORTS-1:0][2:0]    frm_cells;
  logic [PORTS-1:0][511:0]  frm_data;
  logic [PORTS-1:0]         enq_valid;
  logic [PORTS-1:0][5:0]    enq_queue;
  logic [PORTS-1:0]         deq_valid;
  logic [PORTS-1:0][5:0]    deq_queue;
  logic [PORTS-1:0][2:0]    deq_cells;
  logic [PORTS-1:0][63:0]   backlog;

  logic                     push_valid;
  logic [31:0]              push_index;
  logic [7:0][8:0]          ring_count;
  logic                     fill_req_valid;
  logic [31:0]              fill_req_addr;
  logic [1:0]               fill_req_id;
  logic                     fill_issue;
  logic                     fill_rsp_valid;
  logic [1:0]               fill_rsp_id;
  logic [511:0]             fill_rsp_data;
  logic [63:0]              fill_rsp_meta;
  logic                     init_valid;
  logic [7:0]               init_word;
  logic [31:0]              init_index;
  logic                     init_done;

  logic                     reg_req_toggle;
  logic                     reg_req_write;
  logic [13:0]              reg_req_addr;
  logic [31:0]              reg_req_wdata;
  logic [3:0]               reg_req_strobe;
  logic                     reg_rsp_toggle;
  logic [31:0]              reg_rsp_rdata;
  logic [1:0]               reg_rsp_resp;

  logic                     top_req_valid;
  logic                     top_req_write;
  logic [7:0]               top_req_addr;
  logic [31:0]              top_req_wdata;
  logic [3:0]               top_req_strobe;
  logic                     top_rsp_valid;
  logic [31:0]              top_rsp_rdata;
  logic                     tail_req_valid;
  logic                     tail_req_write;
  logic [7:0]               tail_req_addr;
  logic [31:0]              tail_req_wdata;
  logic                     tail_rsp_valid;
  logic [31:0]              tail_rsp_rdata;
  logic                     head_req_valid;
  logic                     head_req_write;
  logic [7:0]               head_req_addr;
  logic [31:0]              head_req_wdata;
  logic                     head_rsp_valid;
  logic [31:0]              head_rsp_rdata;
  logic [PORTS-1:0]         part_req_valid;
  logic                     part_req_write;
  logic [9:0]               part_req_addr;
  logic [31:0]              part_req_wdata;
  logic [PORTS-1:0]         part_rsp_valid;
  logic [PORTS-1:0][31:0]   part_rsp_rdata;
  logic [PORTS-1:0]         stage_req_valid;
  logic [PORTS-1:0]         stage_req_write;
  logic [PORTS-1:0][9:0]    stage_req_addr;
  logic [PORTS-1:0][31:0]   stage_req_wdata;
  logic [PORTS-1:0]         stage_rsp_valid;
  logic [PORTS-1:0][31:0]   stage_rsp_rdata;

  logic                     frame_written;
  logic                     frame_read;
  logic                     spill_frame;
  logic                     fill_frame;
  logic                     ecc_corrected;
  logic                     ecc_failed;
  logic [DESTS-1:0][CREDIT_BITS-1:0] credit_count;
  logic [31:0]              buffer_frames;
  logic [1:0][3:0]          class_weight;
  logic [7:0]               ring_low_mark;
  logic [7:0]               ring_high_mark;
  logic                     credit_write;
  logic [3:0]               credit_write_dest;
  logic [CREDIT_BITS-1:0]   credit_write_value;

  // gather the MAC ports
  assign mac_clk   = {mac_clk3, mac_clk2, mac_clk1, mac_clk0};
  assign mac_rst_n = {mac_rst_n3, mac_rst_n2, mac_rst_n1, mac_rst_n0};
  assign mac_valid = {mac3_valid, mac2_valid, mac1_valid, mac0_valid};
  assign mac_queue = {mac3_queue, mac2_queue, mac1_queue, mac0_queue};
  assign mac_data  = {mac3_data, mac2_data, mac1_data, mac0_data};

  // top chains are inserted later
  assign scan_out[23:16] = '0;

  // core reset
  reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_reset_n)
  );

  // port partitions, placed as four copies of one hardened block
  voq_port u_port0 (
    .core_clk      (core_clk),
    .mac_clk       (mac_clk[0]),
    .core_rst_n    (core_rst_n),
    .mac_rst_n     (mac_rst_n[0]),
    .mac_valid     (mac_valid[0]),
    .mac_queue     (mac_queue[0]),
    .mac_data      (mac_data[0]),
    .frm_valid     (frm_valid[0]),
    .frm_ready     (frm_ready[0]),
    .frm_last      (frm_last[0]),
    .frm_queue     (frm_queue[0]),
    .frm_cells     (frm_cells[0]),
    .frm_data      (frm_data[0]),
    .enq_valid     (enq_valid[0]),
    .enq_queue     (enq_queue[0]),
    .deq_valid     (deq_valid[0]),
    .deq_queue     (deq_queue[0]),
    .deq_cells     (deq_cells[0]),
    .backlog       (backlog[0]),
    .cfg_req_valid (stage_req_valid[0]),
    .cfg_req_write (stage_req_write[0]),
    .cfg_req_addr  (stage_req_addr[0]),
    .cfg_req_wdata (stage_req_wdata[0]),
    .cfg_rsp_valid (stage_rsp_valid[0]),
    .cfg_rsp_rdata (stage_rsp_rdata[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  voq_port u_port1 (
    .core_clk      (core_clk),
    .mac_clk       (mac_clk[1]),
    .core_rst_n    (core_rst_n),
    .mac_rst_n     (mac_rst_n[1]),
    .mac_valid     (mac_valid[1]),
    .mac_queue     (mac_queue[1]),
    .mac_data      (mac_data[1]),
    .frm_valid     (frm_valid[1]),
    .frm_ready     (frm_ready[1]),
    .frm_last      (frm_last[1]),
    .frm_queue     (frm_queue[1]),
    .frm_cells     (frm_cells[1]),
    .frm_data      (frm_data[1]),
    .enq_valid     (enq_valid[1]),
    .enq_queue     (enq_queue[1]),
    .deq_valid     (deq_valid[1]),
    .deq_queue     (deq_queue[1]),
    .deq_cells     (deq_cells[1]),
    .backlog       (backlog[1]),
    .cfg_req_valid (stage_req_valid[1]),
    .cfg_req_write (stage_req_write[1]),
    .cfg_req_addr  (stage_req_addr[1]),
    .cfg_req_wdata (stage_req_wdata[1]),
    .cfg_rsp_valid (stage_rsp_valid[1]),
    .cfg_rsp_rdata (stage_rsp_rdata[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  voq_port u_port2 (
    .core_clk      (core_clk),
    .mac_clk       (mac_clk[2]),
    .core_rst_n    (core_rst_n),
    .mac_rst_n     (mac_rst_n[2]),
    .mac_valid     (mac_valid[2]),
    .mac_queue     (mac_queue[2]),
    .mac_data      (mac_data[2]),
    .frm_valid     (frm_valid[2]),
    .frm_ready     (frm_ready[2]),
    .frm_last      (frm_last[2]),
    .frm_queue     (frm_queue[2]),
    .frm_cells     (frm_cells[2]),
    .frm_data      (frm_data[2]),
    .enq_valid     (enq_valid[2]),
    .enq_queue     (enq_queue[2]),
    .deq_valid     (deq_valid[2]),
    .deq_queue     (deq_queue[2]),
    .deq_cells     (deq_cells[2]),
    .backlog       (backlog[2]),
    .cfg_req_valid (stage_req_valid[2]),
    .cfg_req_write (stage_req_write[2]),
    .cfg_req_addr  (stage_req_addr[2]),
    .cfg_req_wdata (stage_req_wdata[2]),
    .cfg_rsp_valid (stage_rsp_valid[2]),
    .cfg_rsp_rdata (stage_rsp_rdata[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  voq_port u_port3 (
    .core_clk      (core_clk),
    .mac_clk       (mac_clk[3]),
    .core_rst_n    (core_rst_n),
    .mac_rst_n     (mac_rst_n[3]),
    .mac_valid     (mac_valid[3]),
    .mac_queue     (mac_queue[3]),
    .mac_data      (mac_data[3]),
    .frm_valid     (frm_valid[3]),
    .frm_ready     (frm_ready[3]),
    .frm_last      (frm_last[3]),
    .frm_queue     (frm_queue[3]),
    .frm_cells     (frm_cells[3]),
    .frm_data      (frm_data[3]),
    .enq_valid     (enq_valid[3]),
    .enq_queue     (enq_queue[3]),
    .deq_valid     (deq_valid[3]),
    .deq_queue     (deq_queue[3]),
    .deq_cells     (deq_cells[3]),
    .backlog       (backlog[3]),
    .cfg_req_valid (stage_req_valid[3]),
    .cfg_req_write (stage_req_write[3]),
    .cfg_req_addr  (stage_req_addr[3]),
    .cfg_req_wdata (stage_req_wdata[3]),
    .cfg_rsp_valid (stage_rsp_valid[3]),
    .cfg_rsp_rdata (stage_rsp_rdata[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // Register the bus beside each partition. Flat timing of the routed top
  // missed setup by 226.8 ps at SS from the router into partition 3, about
  // 300 um away, since the top used more than the 600 ps that the
  // partition leaves outside its cfg_req pins. Each stage is placed at its
  // partition's pins, and the router waits for the response.
  reg_stage u_port_stage0 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .bus_req_valid (part_req_valid[0]),
    .bus_req_write (part_req_write),
    .bus_req_addr  (part_req_addr),
    .bus_req_wdata (part_req_wdata),
    .bus_rsp_valid (part_rsp_valid[0]),
    .bus_rsp_rdata (part_rsp_rdata[0]),
    .cfg_req_valid (stage_req_valid[0]),
    .cfg_req_write (stage_req_write[0]),
    .cfg_req_addr  (stage_req_addr[0]),
    .cfg_req_wdata (stage_req_wdata[0]),
    .cfg_rsp_valid (stage_rsp_valid[0]),
    .cfg_rsp_rdata (stage_rsp_rdata[0])
  );

  reg_stage u_port_stage1 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .bus_req_valid (part_req_valid[1]),
    .bus_req_write (part_req_write),
    .bus_req_addr  (part_req_addr),
    .bus_req_wdata (part_req_wdata),
    .bus_rsp_valid (part_rsp_valid[1]),
    .bus_rsp_rdata (part_rsp_rdata[1]),
    .cfg_req_valid (stage_req_valid[1]),
    .cfg_req_write (stage_req_write[1]),
    .cfg_req_addr  (stage_req_addr[1]),
    .cfg_req_wdata (stage_req_wdata[1]),
    .cfg_rsp_valid (stage_rsp_valid[1]),
    .cfg_rsp_rdata (stage_rsp_rdata[1])
  );

  reg_stage u_port_stage2 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .bus_req_valid (part_req_valid[2]),
    .bus_req_write (part_req_write),
    .bus_req_addr  (part_req_addr),
    .bus_req_wdata (part_req_wdata),
    .bus_rsp_valid (part_rsp_valid[2]),
    .bus_rsp_rdata (part_rsp_rdata[2]),
    .cfg_req_valid (stage_req_valid[2]),
    .cfg_req_write (stage_req_write[2]),
    .cfg_req_addr  (stage_req_addr[2]),
    .cfg_req_wdata (stage_req_wdata[2]),
    .cfg_rsp_valid (stage_rsp_valid[2]),
    .cfg_rsp_rdata (stage_rsp_rdata[2])
  );

  reg_stage u_port_stage3 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .bus_req_valid (part_req_valid[3]),
    .bus_req_write (part_req_write),
    .bus_req_addr  (part_req_addr),
    .bus_req_wdata (part_req_wdata),
    .bus_rsp_valid (part_rsp_valid[3]),
    .bus_rsp_rdata (part_rsp_rdata[3]),
    .cfg_req_valid (stage_req_valid[3]),
    .cfg_req_write (stage_req_write[3]),
    .cfg_req_addr  (stage_req_addr[3]),
    .cfg_req_wdata (stage_req_wdata[3]),
    .cfg_rsp_valid (stage_rsp_valid[3]),
    .cfg_rsp_rdata (stage_rsp_rdata[3])
  );

  // enqueue side
  enqueue_path u_enqueue (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .frm_valid      (frm_valid),
    .frm_last       (frm_last),
    .frm_queue      (frm_queue),
    .frm_cells      (frm_cells),
    .frm_data       (frm_data),
    .frm_ready      (frm_ready),
    .enq_valid      (enq_valid),
    .enq_queue      (enq_queue),
    .mem_wr_valid   (mem_wr_valid),
    .mem_wr_ready   (mem_wr_ready),
    .mem_wr_addr    (mem_wr_addr),
    .mem_wr_last    (mem_wr_last),
    .mem_wr_data    (mem_wr_data),
    .mem_wr_meta    (mem_wr_meta),
    .push_valid     (push_valid),
    .push_index     (push_index),
    .ring_count     (ring_count),
    .fill_req_valid (fill_req_valid),
    .fill_req_addr  (fill_req_addr),
    .fill_req_id    (fill_req_id),
    .fill_issue     (fill_issue),
    .fill_rsp_valid (fill_rsp_valid),
    .fill_rsp_id    (fill_rsp_id),
    .fill_rsp_data  (fill_rsp_data),
    .fill_rsp_meta  (fill_rsp_meta),
    .init_valid     (init_valid),
    .init_word      (init_word),
    .init_index     (init_index),
    .init_done      (init_done),
    .buffer_frames  (buffer_frames),
    .ring_low_mark  (ring_low_mark),
    .ring_high_mark (ring_high_mark),
    .frame_written  (frame_written),
    .spill_frame    (spill_frame),
    .fill_frame     (fill_frame),
    .ecc_corrected  (ecc_corrected),
    .ecc_failed     (ecc_failed),
    .tail_req_valid (tail_req_valid),
    .tail_req_write (tail_req_write),
    .tail_req_addr  (tail_req_addr),
    .tail_req_wdata (tail_req_wdata),
    .tail_rsp_valid (tail_rsp_valid),
    .tail_rsp_rdata (tail_rsp_rdata)
  );

  // dequeue side
  dequeue_path u_dequeue (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .backlog            (backlog),
    .deq_valid          (deq_valid),
    .deq_queue          (deq_queue),
    .deq_cells          (deq_cells),
    .mem_rd_valid       (mem_rd_valid),
    .mem_rd_ready       (mem_rd_ready),
    .mem_rd_addr        (mem_rd_addr),
    .mem_rd_tag         (mem_rd_tag),
    .mem_rsp_valid      (mem_rsp_valid),
    .mem_rsp_tag        (mem_rsp_tag),
    .mem_rsp_last       (mem_rsp_last),
    .mem_rsp_data       (mem_rsp_data),
    .mem_rsp_meta       (mem_rsp_meta),
    .fab_valid          (fab_valid),
    .fab_ready          (fab_ready),
    .fab_last           (fab_last),
    .fab_data           (fab_data),
    .fab_dest           (fab_dest),
    .fab_class          (fab_class),
    .fab_port           (fab_port),
    .fab_cells          (fab_cells),
    .fab_credit_valid   (fab_credit_valid),
    .fab_credit_dest    (fab_credit_dest),
    .push_valid         (push_valid),
    .push_index         (push_index),
    .ring_count         (ring_count),
    .fill_req_valid     (fill_req_valid),
    .fill_req_addr      (fill_req_addr),
    .fill_req_id        (fill_req_id),
    .fill_issue         (fill_issue),
    .fill_rsp_valid     (fill_rsp_valid),
    .fill_rsp_id        (fill_rsp_id),
    .fill_rsp_data      (fill_rsp_data),
    .fill_rsp_meta      (fill_rsp_meta),
    .init_valid         (init_valid),
    .init_word          (init_word),
    .init_index         (init_index),
    .init_done          (init_done),
    .class_weight       (class_weight),
    .credit_write       (credit_write),
    .credit_write_dest  (credit_write_dest),
    .credit_write_value (credit_write_value),
    .credit_count       (credit_count),
    .frame_read         (frame_read),
    .head_req_valid     (head_req_valid),
    .head_req_write     (head_req_write),
    .head_req_addr      (head_req_addr),
    .head_req_wdata     (head_req_wdata),
    .head_rsp_valid     (head_rsp_valid),
    .head_rsp_rdata     (head_rsp_rdata)
  );

  // register access
  axi_lite_slave u_axi (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .test_mode       (test_mode),
    .core_rst_n_sync (core_reset_n),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .reg_req_toggle  (reg_req_toggle),
    .reg_req_write   (reg_req_write),
    .reg_req_addr    (reg_req_addr),
    .reg_req_wdata   (reg_req_wdata),
    .reg_req_strobe  (reg_req_strobe),
    .reg_rsp_toggle  (reg_rsp_toggle),
    .reg_rsp_rdata   (reg_rsp_rdata),
    .reg_rsp_resp    (reg_rsp_resp)
  );

  reg_router u_router (
    .core_clk        (core_clk),
    .core_rst_n_sync (core_reset_n),
    .reg_req_toggle  (reg_req_toggle),
    .reg_req_write   (reg_req_write),
    .reg_req_addr    (reg_req_addr),
    .reg_req_wdata   (reg_req_wdata),
    .reg_req_strobe  (reg_req_strobe),
    .reg_rsp_toggle  (reg_rsp_toggle),
    .reg_rsp_rdata   (reg_rsp_rdata),
    .reg_rsp_resp    (reg_rsp_resp),
    .top_req_valid   (top_req_valid),
    .top_req_write   (top_req_write),
    .top_req_addr    (top_req_addr),
    .top_req_wdata   (top_req_wdata),
    .top_req_strobe  (top_req_strobe),
    .top_rsp_valid   (top_rsp_valid),
    .top_rsp_rdata   (top_rsp_rdata),
    .tail_req_valid  (tail_req_valid),
    .tail_req_write  (tail_req_write),
    .tail_req_addr   (tail_req_addr),
    .tail_req_wdata  (tail_req_wdata),
    .tail_rsp_valid  (tail_rsp_valid),
    .tail_rsp_rdata  (tail_rsp_rdata),
    .head_req_valid  (head_req_valid),
    .head_req_write  (head_req_write),
    .head_req_addr   (head_req_addr),
    .head_req_wdata  (head_req_wdata),
    .head_rsp_valid  (head_rsp_valid),
    .head_rsp_rdata  (head_rsp_rdata),
    .part_req_valid  (part_req_valid),
    .part_req_write  (part_req_write),
    .part_req_addr   (part_req_addr),
    .part_req_wdata  (part_req_wdata),
    .part_rsp_valid  (part_rsp_valid),
    .part_rsp_rdata  (part_rsp_rdata)
  );

  top_regs u_regs (
    .core_clk           (core_clk),
    .core_rst_n_sync    (core_reset_n),
    .req_valid          (top_req_valid),
    .req_write          (top_req_write),
    .req_addr           (top_req_addr),
    .req_wdata          (top_req_wdata),
    .req_strobe         (top_req_strobe),
    .rsp_valid          (top_rsp_valid),
    .rsp_rdata          (top_rsp_rdata),
    .init_done          (init_done),
    .frame_written      (frame_written),
    .frame_read         (frame_read),
    .spill_frame        (spill_frame),
    .fill_frame         (fill_frame),
    .ecc_corrected      (ecc_corrected),
    .ecc_failed         (ecc_failed),
    .credit_count       (credit_count),
    .buffer_frames      (buffer_frames),
    .class_weight       (class_weight),
    .ring_low_mark      (ring_low_mark),
    .ring_high_mark     (ring_high_mark),
    .credit_write       (credit_write),
    .credit_write_dest  (credit_write_dest),
    .credit_write_value (credit_write_value)
  );

  // Check the controller's take of beat 1 in the cycle after beat 0. A core
  // reset can cut a frame between its beats, so the check rests from the
  // fall of core_rst_n until the core side runs again. Checks start with the
  // first reset, because the start state is random.
  logic checking = 1'b0;

  always_ff @(posedge core_clk) checking <= checking || !core_reset_n;

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !core_reset_n || !checking)
    !(mem_wr_valid && mem_wr_last) || mem_wr_ready);

endmodule
