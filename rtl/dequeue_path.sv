// Dequeue path
module dequeue_path
  import voq_pkg::*;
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
  input  logic [31:0]                       head_req_wdata,
  output logic                              head_rsp_valid,
  output logic [31:0]                       head_rsp_rdata
);

endmodule
