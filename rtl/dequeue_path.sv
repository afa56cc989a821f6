// Dequeue path
module dequeue_path
  import voq_pkg::*;
  import port_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [PORTS-1:0][63:0]            backlog,
  output logic [PORTS-1:0]                  deq_valid,
  output logic [PORTS-1:0][5:0]             deq_queue,
  output logic [PORTS-1:0][2:0]             deq_cells,

  output logic                              mem_rd_valid,
  input  logic                              mem_rd_ready,
  output logic [INDEX_BITS-1:0]             mem_rd_addr,
  output logic [TAG_BITS-1:0]               mem_rd_tag,
  input  logic                              mem_rsp_valid,
  input  logic [TAG_BITS-1:0]               mem_rsp_tag,
  input  logic                              mem_rsp_last,
  input  logic [BEAT_BITS-1:0]              mem_rsp_data,
  input  logic [META_BITS-1:0]              mem_rsp_meta,

  output logic                              fab_valid,
  input  logic                              fab_ready,
  output logic                              fab_last,
  output logic [BEAT_BITS-1:0]              fab_data,
  output logic [3:0]                        fab_dest,
  output logic [1:0]                        fab_class,
  output logic [1:0]                        fab_port,
  output logic [2:0]                        fab_cells,
  input  logic                              fab_credit_valid,
  input  logic [3:0]                        fab_credit_dest,

  output logic                              push_valid,
  output logic [INDEX_BITS-1:0]             push_index,
  input  logic [7:0][8:0]                   ring_count,
  input  logic                              fill_req_valid,
  input  logic [INDEX_BITS-1:0]             fill_req_addr,
  input  logic [1:0]                        fill_req_id,
  output logic                              fill_issue,
  output logic                              fill_rsp_valid,
  output logic [1:0]                        fill_rsp_id,
  output logic [BEAT_BITS-1:0]              fill_rsp_data,
  output logic [META_BITS-1:0]              fill_rsp_meta,

  input  logic                              init_valid,
  input  logic [7:0]                        init_word,
  input  logic [INDEX_BITS-1:0]             init_index,
  input  logic                              init_done,

  input  logic [1:0][3:0]                   class_weight,
  input  logic                              credit_write,
  input  logic [3:0]                        credit_write_dest,
  input  logic [CREDIT_BITS-1:0]            credit_write_value,
  output logic [DESTS-1:0][CREDIT_BITS-1:0] credit_count,
  output logic                              frame_read,

  input  logic                              head_req_valid,
  input  logic                              head_req_write,
  input  logic [7:0]                        head_req_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                       head_req_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                              head_rsp_valid,
  output logic [31:0]                       head_rsp_rdata
);

  logic [CLASSES-1:0][3:0]   weight;
  logic                      allow;
  logic                      grant;
  logic [1:0]                taken_port;
  logic [QUEUE_BITS-1:0]     taken_queue;
  logic                      release_valid;
  logic [1:0]                release_port;
  logic [QUEUE_BITS-1:0]     release_queue;
  logic                      write_a;
  logic                      write_b;
  logic [TAG_BITS-1:0]       write_tag;
  logic [BEAT_BITS-1:0]      write_data;
  logic [TAG_BITS-1:0]       lookup_tag;
  logic [1:0]                lookup_port;
  logic [QUEUE_BITS-1:0]     lookup_queue;
  logic [2:0]                lookup_cells;
  logic                      free_valid;
  logic [TAG_BITS-1:0]       free_tag;

  // Classes beyond the two weights of CLASS_WEIGHT reuse them in turn.
  for (genvar c = 0; c < CLASSES; c++) begin : g_weight
    assign weight[c] = class_weight[c % 2];
  end

  deq_sched u_deq_sched (
    .clk               (clk),
    .rst_n             (rst_n),
    .backlog           (backlog),
    .init_done         (init_done),
    .weight            (weight),
    .credit_valid      (fab_credit_valid),
    .credit_dest       (fab_credit_dest),
    .credit_write      (credit_write),
    .credit_write_dest (credit_write_dest),
    .credit_write_value(credit_write_value),
    .credit_count      (credit_count),
    .allow             (allow),
    .grant             (grant),
    .taken_port        (taken_port),
    .taken_queue       (taken_queue),
    .release_valid     (release_valid),
    .release_port      (release_port),
    .release_queue     (release_queue)
  );

  head_state u_head_state (
    .clk           (clk),
    .rst_n         (rst_n),
    .init_valid    (init_valid),
    .init_word     (init_word),
    .init_index    (init_index),
    .init_done     (init_done),
    .grant         (grant),
    .taken_port    (taken_port),
    .taken_queue   (taken_queue),
    .allow         (allow),
    .fill_req_valid(fill_req_valid),
    .fill_req_addr (fill_req_addr),
    .fill_req_id   (fill_req_id),
    .fill_issue    (fill_issue),
    .mem_rd_valid  (mem_rd_valid),
    .mem_rd_ready  (mem_rd_ready),
    .mem_rd_addr   (mem_rd_addr),
    .mem_rd_tag    (mem_rd_tag),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_tag   (mem_rsp_tag),
    .mem_rsp_last  (mem_rsp_last),
    .mem_rsp_data  (mem_rsp_data),
    .mem_rsp_meta  (mem_rsp_meta),
    .ring_count    (ring_count),
    .push_valid    (push_valid),
    .push_index    (push_index),
    .fill_rsp_valid(fill_rsp_valid),
    .fill_rsp_id   (fill_rsp_id),
    .fill_rsp_data (fill_rsp_data),
    .fill_rsp_meta (fill_rsp_meta),
    .deq_valid     (deq_valid),
    .deq_queue     (deq_queue),
    .deq_cells     (deq_cells),
    .release_valid (release_valid),
    .release_port  (release_port),
    .release_queue (release_queue),
    .write_a       (write_a),
    .write_b       (write_b),
    .write_tag     (write_tag),
    .write_data    (write_data),
    .lookup_tag    (lookup_tag),
    .lookup_port   (lookup_port),
    .lookup_queue  (lookup_queue),
    .lookup_cells  (lookup_cells),
    .free_valid    (free_valid),
    .free_tag      (free_tag),
    .head_req_valid(head_req_valid),
    .head_req_write(head_req_write),
    .head_req_addr (head_req_addr),
    .head_rsp_valid(head_rsp_valid),
    .head_rsp_rdata(head_rsp_rdata)
  );

  read_buffer u_read_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_a     (write_a),
    .write_b     (write_b),
    .write_tag   (write_tag),
    .write_data  (write_data),
    .lookup_tag  (lookup_tag),
    .lookup_port (lookup_port),
    .lookup_queue(lookup_queue),
    .lookup_cells(lookup_cells),
    .free_valid  (free_valid),
    .free_tag    (free_tag),
    .fab_valid   (fab_valid),
    .fab_ready   (fab_ready),
    .fab_last    (fab_last),
    .fab_data    (fab_data),
    .fab_dest    (fab_dest),
    .fab_class   (fab_class),
    .fab_port    (fab_port),
    .fab_cells   (fab_cells)
  );

  assign frame_read = free_valid;

endmodule
