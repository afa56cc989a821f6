// Enqueue path
module enqueue_path
  import voq_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [PORTS-1:0]                 frm_valid,
  input  logic [PORTS-1:0]                 frm_last,
  input  logic [PORTS-1:0][5:0]            frm_queue,
  input  logic [PORTS-1:0][2:0]            frm_cells,
  input  logic [PORTS-1:0][BEAT_BITS-1:0]  frm_data,
  output logic [PORTS-1:0]                 frm_ready,
  output logic [PORTS-1:0]                 enq_valid,
  output logic [PORTS-1:0][5:0]            enq_queue,

  output logic                             mem_wr_valid,
  input  logic                             mem_wr_ready,
  output logic [INDEX_BITS-1:0]            mem_wr_addr,
  output logic                             mem_wr_last,
  output logic [BEAT_BITS-1:0]             mem_wr_data,
  output logic [META_BITS-1:0]             mem_wr_meta,

  input  logic                             push_valid,
  input  logic [INDEX_BITS-1:0]            push_index,
  output logic [7:0][8:0]                  ring_count,

  output logic                             fill_req_valid,
  output logic [INDEX_BITS-1:0]            fill_req_addr,
  output logic [1:0]                       fill_req_id,
  input  logic                             fill_issue,
  input  logic                             fill_rsp_valid,
  input  logic [1:0]                       fill_rsp_id,
  input  logic [BEAT_BITS-1:0]             fill_rsp_data,
  input  logic [META_BITS-1:0]             fill_rsp_meta,

  output logic                             init_valid,
  output logic [7:0]                       init_word,
  output logic [INDEX_BITS-1:0]            init_index,
  output logic                             init_done,

  input  logic [31:0]                      buffer_frames,
  input  logic [7:0]                       ring_low_mark,
  input  logic [7:0]                       ring_high_mark,

  output logic                             frame_written,
  output logic                             spill_frame,
  output logic                             fill_frame,
  output logic                             ecc_corrected,
  output logic                             ecc_failed,

  input  logic                             tail_req_valid,
  input  logic                             tail_req_write,
  input  logic [7:0]                       tail_req_addr,
  input  logic [31:0]                      tail_req_wdata,
  output logic                             tail_rsp_valid,
  output logic [31:0]                      tail_rsp_rdata
);

  logic                  alloc_valid;
  logic [INDEX_BITS-1:0] alloc_index;
  logic                  alloc_pop;
  logic                  spill_valid;
  logic [INDEX_BITS-1:0] spill_index;
  logic [INDEX_BITS-1:0] spill_link;
  logic                  spill_grant;
  logic [BEAT_BITS-1:0]  spill_data;
  logic                  spill_written;
  logic                  tail_hold;
  logic                  tail_read;
  logic [7:0]            tail_read_word;
  logic [INDEX_BITS-1:0] tail_index;
  logic                  tail_write;
  logic [7:0]            tail_write_word;
  logic [INDEX_BITS-1:0] tail_write_index;
  logic [7:0]            query_word;
  logic [INDEX_BITS-1:0] query_index;

  // The register bus never writes a tail word.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]           unused_wdata;
  assign unused_wdata = tail_req_wdata;
  /* verilator lint_on UNUSEDSIGNAL */

  write_arbiter u_write_arbiter (
    .clk              (clk),
    .rst_n            (rst_n),
    .init_done        (init_done),
    .frm_valid        (frm_valid),
    .frm_last         (frm_last),
    .frm_queue        (frm_queue),
    .frm_cells        (frm_cells),
    .frm_data         (frm_data),
    .frm_ready        (frm_ready),
    .enq_valid        (enq_valid),
    .enq_queue        (enq_queue),
    .mem_wr_valid     (mem_wr_valid),
    .mem_wr_ready     (mem_wr_ready),
    .mem_wr_addr      (mem_wr_addr),
    .mem_wr_last      (mem_wr_last),
    .mem_wr_data      (mem_wr_data),
    .mem_wr_meta      (mem_wr_meta),
    .alloc_valid      (alloc_valid),
    .alloc_index      (alloc_index),
    .alloc_pop        (alloc_pop),
    .spill_valid      (spill_valid),
    .spill_index      (spill_index),
    .spill_link       (spill_link),
    .spill_grant      (spill_grant),
    .spill_data       (spill_data),
    .spill_written    (spill_written),
    .tail_hold        (tail_hold),
    .tail_read        (tail_read),
    .tail_read_word   (tail_read_word),
    .tail_index       (tail_index),
    .tail_write       (tail_write),
    .tail_write_word  (tail_write_word),
    .tail_write_index (tail_write_index),
    .frame_written    (frame_written),
    .spill_frame      (spill_frame)
  );

  tail_state u_tail_state (
    .clk         (clk),
    .rst_n       (rst_n),
    .init_valid  (init_valid),
    .init_word   (init_word),
    .init_index  (init_index),
    .init_done   (init_done),
    .query_word  (query_word),
    .query_index (query_index),
    .read_valid  (tail_read),
    .read_word   (tail_read_word),
    .read_index  (tail_index),
    .write_valid (tail_write),
    .write_word  (tail_write_word),
    .write_index (tail_write_index),
    .hold        (tail_hold),
    .req_valid   (tail_req_valid),
    .req_write   (tail_req_write),
    .req_addr    (tail_req_addr),
    .rsp_valid   (tail_rsp_valid),
    .rsp_rdata   (tail_rsp_rdata)
  );

  free_cache u_free_cache (
    .clk            (clk),
    .rst_n          (rst_n),
    .buffer_frames  (buffer_frames),
    .low_mark       (ring_low_mark),
    .high_mark      (ring_high_mark),
    .alloc_valid    (alloc_valid),
    .alloc_index    (alloc_index),
    .alloc_pop      (alloc_pop),
    .push_valid     (push_valid),
    .push_index     (push_index),
    .spill_valid    (spill_valid),
    .spill_index    (spill_index),
    .spill_link     (spill_link),
    .spill_grant    (spill_grant),
    .spill_data     (spill_data),
    .spill_written  (spill_written),
    .fill_req_valid (fill_req_valid),
    .fill_req_addr  (fill_req_addr),
    .fill_req_id    (fill_req_id),
    .fill_issue     (fill_issue),
    .fill_rsp_valid (fill_rsp_valid),
    .fill_rsp_id    (fill_rsp_id),
    .fill_rsp_data  (fill_rsp_data),
    .fill_rsp_meta  (fill_rsp_meta),
    .ring_count     (ring_count),
    .fill_frame     (fill_frame),
    .ecc_corrected  (ecc_corrected),
    .ecc_failed     (ecc_failed)
  );

  init_pass u_init_pass (
    .clk         (clk),
    .rst_n       (rst_n),
    .init_valid  (init_valid),
    .init_word   (init_word),
    .init_index  (init_index),
    .init_done   (init_done),
    .query_word  (query_word),
    .query_index (query_index)
  );

endmodule
