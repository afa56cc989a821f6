// Register bus router
module reg_router (
  input  logic             core_clk,
  input  logic             core_rst_n_sync,

  input  logic             reg_req_toggle,
  input  logic             reg_req_write,
  input  logic [13:0]      reg_req_addr,
  input  logic [31:0]      reg_req_wdata,
  input  logic [3:0]       reg_req_strobe,
  output logic             reg_rsp_toggle,
  output logic [31:0]      reg_rsp_rdata,
  output logic [1:0]       reg_rsp_resp,

  output logic             top_req_valid,
  output logic             top_req_write,
  output logic [7:0]       top_req_addr,
  output logic [31:0]      top_req_wdata,
  output logic [3:0]       top_req_strobe,
  input  logic             top_rsp_valid,
  input  logic [31:0]      top_rsp_rdata,

  output logic             tail_req_valid,
  output logic             tail_req_write,
  output logic [7:0]       tail_req_addr,
  output logic [31:0]      tail_req_wdata,
  input  logic             tail_rsp_valid,
  input  logic [31:0]      tail_rsp_rdata,

  output logic             head_req_valid,
  output logic             head_req_write,
  output logic [7:0]       head_req_addr,
  output logic [31:0]      head_req_wdata,
  input  logic             head_rsp_valid,
  input  logic [31:0]      head_rsp_rdata,

  output logic [3:0]       part_req_valid,
  output logic             part_req_write,
  output logic [9:0]       part_req_addr,
  output logic [31:0]      part_req_wdata,
  input  logic [3:0]       part_rsp_valid,
  input  logic [3:0][31:0] part_rsp_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  // Targets: top registers, TAIL, HEAD, partitions 0 to 3
  localparam int TARGETS = 7;
  localparam int TOP = 0;
  localparam int TAIL = 1;
  localparam int HEAD = 2;
  localparam int PART = 3;

  logic                         seen;
  logic                         start;
  logic                         in_top;
  logic [TARGETS-1:0]           select;
  logic                         unmapped;
  logic                         partial;
  logic [TARGETS-1:0]           pending;
  logic                         merging;
  logic [TARGETS-1:0]           rsp_valid;
  logic [TARGETS-1:0][31:0]     rsp_rdata;
  logic                         rsp_hit;
  logic [31:0]                  rsp_data;
  logic [31:0]                  byte_mask;
  logic                         finish;
  logic                         local_answer;
  logic                         merge_done;
  logic                         request_write;
  logic [9:0]                   request_addr;
  logic [31:0]                  request_wdata;
  logic [3:0]                   request_strobe;
  logic [TARGETS-1:0]           request_valid;

  // Detect a new request. The request fields come straight from cfg_clk
  // flops that were loaded at or before the toggle and hold until the
  // response, so they are used here without a copy.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      seen <= 1'b0;
    end else begin
      seen <= reg_req_toggle;
    end
  end

  assign start = reg_req_toggle != seen;

  // Decode the word address
  assign in_top = reg_req_addr[13:10] == 4'd0;
  assign select[TOP] = in_top && reg_req_addr[9:8] == 2'd0;
  assign select[TAIL] = in_top && reg_req_addr[9:8] == 2'd1;
  assign select[HEAD] = in_top && reg_req_addr[9:8] == 2'd2;
  for (genvar k = 0; k < 4; k++) begin : g_select
    assign select[PART+k] = reg_req_addr[13:10] == 4'(k + 1);
  end
  assign unmapped = reg_req_addr[13:10] > 4'd4;

  // A partition has no byte strobes, so a partial write to it is done as a
  // read, a merge and a full write. Its registers change only by software,
  // so nothing can slip in between.
  assign partial = reg_req_write && reg_req_strobe != 4'hF && select[TARGETS-1:PART] != '0;

  // Collect the responses
  assign rsp_valid = {part_rsp_valid, head_rsp_valid, tail_rsp_valid, top_rsp_valid};
  assign rsp_rdata = {part_rsp_rdata, head_rsp_rdata, tail_rsp_rdata, top_rsp_rdata};
  assign rsp_hit = (rsp_valid & pending) != '0;

  always_comb begin
    rsp_data = '0;
    for (int i = 0; i < TARGETS; i++) begin
      rsp_data = rsp_data | (pending[i] ? rsp_rdata[i] : '0);
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_mask
    assign byte_mask[8*b +: 8] = {8{reg_req_strobe[b]}};
  end

  assign merge_done = rsp_hit && merging;
  assign finish = rsp_hit && !merging;

  // Answer an address without a target here. The top range above HEAD reads
  // 0 with OKAY, because only addresses above the partitions are undecoded.
  assign local_answer = start && select == '0;

  // Track the outstanding target
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      pending <= '0;
      merging <= 1'b0;
      request_valid <= '0;
    end else begin
      request_valid <= '0;
      if (start) begin
        pending <= select;
        merging <= partial;
        request_valid <= select;
      end else if (merge_done) begin
        merging <= 1'b0;
        request_valid <= pending;
      end else if (finish) begin
        pending <= '0;
      end
    end
  end

  // Load the request fields
  always_ff @(posedge core_clk) begin
    if (start) begin
      request_write <= reg_req_write && !partial;
      request_addr <= reg_req_addr[9:0];
      request_wdata <= reg_req_wdata;
      request_strobe <= reg_req_strobe;
    end else if (merge_done) begin
      request_write <= 1'b1;
      request_wdata <= (rsp_data & ~byte_mask) | (reg_req_wdata & byte_mask);
    end
  end

  // Return the response by toggling. The reset value reads as a finished
  // access with SLVERR, for an access that the slave still waits on when the
  // core side enters reset.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      reg_rsp_toggle <= 1'b0;
      reg_rsp_resp <= RESP_SLVERR;
    end else if (finish || local_answer) begin
      reg_rsp_toggle <= !reg_rsp_toggle;
      reg_rsp_resp <= local_answer && unmapped ? RESP_DECERR : RESP_OKAY;
    end
  end

  always_ff @(posedge core_clk) begin
    if (finish || local_answer) begin
      reg_rsp_rdata <= finish ? rsp_data : '0;
    end
  end

  // Drive the targets
  assign top_req_valid = request_valid[TOP];
  assign top_req_write = request_write;
  assign top_req_addr = request_addr[7:0];
  assign top_req_wdata = request_wdata;
  assign top_req_strobe = request_strobe;

  assign tail_req_valid = request_valid[TAIL];
  assign tail_req_write = request_write;
  assign tail_req_addr = request_addr[7:0];
  assign tail_req_wdata = request_wdata;

  assign head_req_valid = request_valid[HEAD];
  assign head_req_write = request_write;
  assign head_req_addr = request_addr[7:0];
  assign head_req_wdata = request_wdata;

  assign part_req_valid = request_valid[TARGETS-1:PART];
  assign part_req_write = request_write;
  assign part_req_addr = request_addr;
  assign part_req_wdata = request_wdata;

endmodule
