// Register bus stage
module reg_stage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bus_req_valid,
  input  logic        bus_req_write,
  input  logic [9:0]  bus_req_addr,
  input  logic [31:0] bus_req_wdata,
  output logic        bus_rsp_valid,
  output logic [31:0] bus_rsp_rdata,

  output logic        cfg_req_valid,
  output logic        cfg_req_write,
  output logic [9:0]  cfg_req_addr,
  output logic [31:0] cfg_req_wdata,
  input  logic        cfg_rsp_valid,
  input  logic [31:0] cfg_rsp_rdata
);

  // register the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req_valid <= 1'b0;
    end else begin
      cfg_req_valid <= bus_req_valid;
    end
  end

  // The fields load only with this partition's own request. Copies that
  // loaded in every cycle would have equal inputs, and synthesis would
  // merge the four stages into one far from three of the partitions.
  always_ff @(posedge clk) begin
    if (bus_req_valid) begin
      cfg_req_write <= bus_req_write;
      cfg_req_addr <= bus_req_addr;
      cfg_req_wdata <= bus_req_wdata;
    end
  end

  // register the response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_rsp_valid <= 1'b0;
    end else begin
      bus_rsp_valid <= cfg_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_rsp_valid) begin
      bus_rsp_rdata <= cfg_rsp_rdata;
    end
  end

endmodule
