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

endmodule
