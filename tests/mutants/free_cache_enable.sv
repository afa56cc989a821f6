// Ring macro enable proof, one copy of the free cache

module free_cache_enable
  import voq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [31:0]           buffer_frames,
  input  logic [7:0]            low_mark,
  input  logic [7:0]            high_mark,
  output logic                  alloc_valid,
  output logic [INDEX_BITS-1:0] alloc_index,
  input  logic                  alloc_pop,
  input  logic                  push_valid,
  input  logic [INDEX_BITS-1:0] push_index,
  output logic                  spill_valid,
  output logic [INDEX_BITS-1:0] spill_index,
  output logic [INDEX_BITS-1:0] spill_link,
  input  logic                  spill_grant,
  output logic [BEAT_BITS-1:0]  spill_data,
  input  logic                  spill_written,
  output logic                  fill_req_valid,
  output logic [INDEX_BITS-1:0] fill_req_addr,
  output logic [1:0]            fill_req_id,
  input  logic                  fill_issue,
  input  logic                  fill_rsp_valid,
  input  logic [1:0]            fill_rsp_id,
  input  logic [BEAT_BITS-1:0]  fill_rsp_data,
  input  logic [META_BITS-1:0]  fill_rsp_meta,
  output logic [7:0][8:0]       ring_count,
  output logic                  fill_frame,
  output logic                  ecc_corrected,
  output logic                  ecc_failed,
  input  logic [38:0]           word
);

`ifdef MUTANT
  free_cache_mutant u_unit (.*);
`else
  free_cache u_unit (.*);

  // The mutant's macro writes whenever the write pin is high, so check
  // that the original's write pin is high only with its enable. The write
  // register resets with the enable, so this holds in every cycle after
  // the first.
  always_comb begin
    assert (!u_unit.macro_write || u_unit.macro_enable);
  end
`endif

endmodule
