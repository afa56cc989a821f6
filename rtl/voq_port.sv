// Port partition
module voq_port
  import voq_pkg::*;
  import port_pkg::*;
(
  input  logic         core_clk,
  input  logic         mac_clk,
  input  logic         core_rst_n,
  input  logic         mac_rst_n,

  input  logic         mac_valid,
  input  logic [5:0]   mac_queue,
  input  logic [255:0] mac_data,

  output logic         frm_valid,
  input  logic         frm_ready,
  output logic         frm_last,
  output logic [5:0]   frm_queue,
  output logic [2:0]   frm_cells,
  output logic [511:0] frm_data,

  input  logic         enq_valid,
  input  logic [5:0]   enq_queue,
  input  logic         deq_valid,
  input  logic [5:0]   deq_queue,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   deq_cells,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0]  backlog,

  input  logic         cfg_req_valid,
  input  logic         cfg_req_write,
  input  logic [9:0]   cfg_req_addr,
  input  logic [31:0]  cfg_req_wdata,
  output logic         cfg_rsp_valid,
  output logic [31:0]  cfg_rsp_rdata,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  logic                  core_reset_n;
  logic                  mac_reset_n;

  logic                  fifo_full;
  logic                  core_blocked;
  logic                  fifo_write;
  logic [ENTRY_BITS-1:0] write_entry;
  logic                  drop_toggle;

  logic                  fifo_ready;
  logic                  fifo_read;
  logic [ENTRY_BITS-1:0] read_entry;

  logic                  dequeue;
  logic [QUEUE_BITS-1:0] dequeue_index;
  logic [FLUSH_BITS-1:0] flush_cycles;
  logic                  threshold_write;
  logic [FILL_BITS-1:0]  threshold_value;
  logic [QUEUE_BITS-1:0] register_index;
  logic [COUNT_BITS:0]   register_headroom;
  logic [FILL_BITS-1:0]  register_threshold;

  logic                  frame_busy;
  logic                  op_valid;
  logic                  op_frame;
  logic [1:0]            op_slot;
  logic [2:0]            op_cells;
  logic [QUEUE_BITS-1:0] op_index;
  logic [CELL_BITS-1:0]  op_data;

  logic                  accepted;
  logic                  dropped_parity;
  logic                  dropped_class;
  logic                  dropped_threshold;
  logic                  frame_sent;
  logic                  flush_sent;

  // scan chains are inserted later
  assign scan_out = '0;

  // resets
  reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_reset_n)
  );

  reset_sync u_mac_reset (
    .clk         (mac_clk),
    .rst_n_async (mac_rst_n),
    .test_mode   (test_mode),
    .rst_n       (mac_reset_n)
  );

  // MAC side
  port_ingress u_ingress (
    .mac_clk      (mac_clk),
    .mac_reset_n  (mac_reset_n),
    .mac_valid    (mac_valid),
    .mac_queue    (mac_queue),
    .mac_data     (mac_data),
    .fifo_full    (fifo_full),
    .core_blocked (core_blocked),
    .fifo_write   (fifo_write),
    .fifo_entry   (write_entry),
    .drop_toggle  (drop_toggle)
  );

  cell_fifo u_fifo (
    .mac_clk      (mac_clk),
    .mac_reset_n  (mac_reset_n),
    .write        (fifo_write),
    .write_entry  (write_entry),
    .full         (fifo_full),
    .core_blocked (core_blocked),
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .read         (fifo_read),
    .read_ready   (fifo_ready),
    .read_entry   (read_entry)
  );

  // core side
  port_admit u_admit (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .fifo_ready         (fifo_ready),
    .fifo_read          (fifo_read),
    .fifo_entry         (read_entry),
    .dequeue            (dequeue),
    .dequeue_index      (dequeue_index),
    .flush_cycles       (flush_cycles),
    .threshold_write    (threshold_write),
    .threshold_value    (threshold_value),
    .register_index     (register_index),
    .register_headroom  (register_headroom),
    .register_threshold (register_threshold),
    .frame_busy         (frame_busy),
    .op_valid           (op_valid),
    .op_frame           (op_frame),
    .op_slot            (op_slot),
    .op_cells           (op_cells),
    .op_index           (op_index),
    .op_data            (op_data),
    .accepted           (accepted),
    .dropped_parity     (dropped_parity),
    .dropped_class      (dropped_class),
    .dropped_threshold  (dropped_threshold)
  );

  frame_pack u_pack (
    .clk        (core_clk),
    .reset_n    (core_reset_n),
    .op_valid   (op_valid),
    .op_frame   (op_frame),
    .op_slot    (op_slot),
    .op_cells   (op_cells),
    .op_index   (op_index),
    .op_data    (op_data),
    .frame_busy (frame_busy),
    .frm_valid  (frm_valid),
    .frm_ready  (frm_ready),
    .frm_last   (frm_last),
    .frm_queue  (frm_queue),
    .frm_cells  (frm_cells),
    .frm_data   (frm_data),
    .frame_sent (frame_sent),
    .flush_sent (flush_sent)
  );

  port_regs u_regs (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .enq_valid          (enq_valid),
    .enq_queue          (enq_queue),
    .deq_valid          (deq_valid),
    .deq_queue          (deq_queue),
    .backlog            (backlog),
    .cfg_req_valid      (cfg_req_valid),
    .cfg_req_write      (cfg_req_write),
    .cfg_req_addr       (cfg_req_addr),
    .cfg_req_wdata      (cfg_req_wdata),
    .cfg_rsp_valid      (cfg_rsp_valid),
    .cfg_rsp_rdata      (cfg_rsp_rdata),
    .dequeue            (dequeue),
    .dequeue_index      (dequeue_index),
    .flush_cycles       (flush_cycles),
    .threshold_write    (threshold_write),
    .threshold_value    (threshold_value),
    .register_index     (register_index),
    .register_headroom  (register_headroom),
    .register_threshold (register_threshold),
    .drop_toggle        (drop_toggle),
    .accepted           (accepted),
    .dropped_parity     (dropped_parity),
    .dropped_class      (dropped_class),
    .dropped_threshold  (dropped_threshold),
    .frame_sent         (frame_sent),
    .flush_sent         (flush_sent)
  );

endmodule
