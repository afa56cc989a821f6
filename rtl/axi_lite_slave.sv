// AXI4-Lite slave
module axi_lite_slave (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        test_mode,
  input  logic        core_rst_n_sync,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  // The low two address bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        reg_req_toggle,
  output logic        reg_req_write,
  output logic [13:0] reg_req_addr,
  output logic [31:0] reg_req_wdata,
  output logic [3:0]  reg_req_strobe,
  input  logic        reg_rsp_toggle,
  input  logic [31:0] reg_rsp_rdata,
  input  logic [1:0]  reg_rsp_resp
);

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    READ_OPEN,
    WRITE_OPEN,
    BUS_WAIT,
    RESPOND
  } state_t;

  state_t     state;
  logic       cfg_rst_n_sync;
  logic       core_in_reset;
  logic       last_write;
  logic       bus_idle;
  logic       may_accept;
  logic       write_waiting;
  logic       choose_write;
  logic       open_read;
  logic       open_write;
  logic       read_taken;
  logic       write_taken;
  logic       issue;
  logic       refuse;
  logic       send;
  logic       bus_done;
  logic       answer;
  logic [1:0] answer_resp;
  logic       response_taken;

  // Synchronize the handshake reset
  reset_sync u_cfg_reset (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .test_mode   (test_mode),
    .rst_n       (cfg_rst_n_sync)
  );

  // Bring the core reset across in one flop. The two clocks are timed
  // together, so no synchronizer is needed. The flop follows the core side by
  // one or two core cycles. An access under way when the core side enters
  // reset ends through the router's reset value (toggle 0, SLVERR), because
  // the request toggle is cleared here as well.
  always_ff @(posedge cfg_clk) begin
    core_in_reset <= !core_rst_n_sync;
  end

  // Choose the next access
  assign bus_idle = reg_req_toggle == reg_rsp_toggle;
  assign may_accept = bus_idle || core_in_reset;
  assign write_waiting = axi_awvalid || axi_wvalid;
  assign choose_write = write_waiting && !(axi_arvalid && last_write);
  assign open_read = state == IDLE && may_accept && axi_arvalid && !choose_write;
  assign open_write = state == IDLE && may_accept && choose_write;

  // Detect the end of the address and data phases
  assign read_taken = axi_arvalid && axi_arready;
  assign write_taken = (axi_awvalid || !axi_awready) && (axi_wvalid || !axi_wready);
  assign issue = (state == READ_OPEN && read_taken) || (state == WRITE_OPEN && write_taken);
  assign refuse = issue && core_in_reset;
  assign send = issue && !core_in_reset;

  // Detect the end of the bus access
  assign bus_done = state == BUS_WAIT && bus_idle;
  assign answer = refuse || bus_done;
  assign answer_resp = bus_done ? reg_rsp_resp : RESP_SLVERR;
  assign response_taken = (axi_bvalid && axi_bready) || (axi_rvalid && axi_rready);

  // Step the handshake
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n_sync) begin
      state <= IDLE;
      last_write <= 1'b0;
      axi_arready <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (open_read) begin
            state <= READ_OPEN;
            last_write <= 1'b0;
            axi_arready <= 1'b1;
          end else if (open_write) begin
            state <= WRITE_OPEN;
            last_write <= 1'b1;
            axi_awready <= 1'b1;
            axi_wready <= 1'b1;
          end
        end
        READ_OPEN: begin
          if (read_taken) begin
            axi_arready <= 1'b0;
          end
          if (send) begin
            state <= BUS_WAIT;
          end else if (refuse) begin
            state <= RESPOND;
          end
        end
        WRITE_OPEN: begin
          if (axi_awvalid) begin
            axi_awready <= 1'b0;
          end
          if (axi_wvalid) begin
            axi_wready <= 1'b0;
          end
          if (send) begin
            state <= BUS_WAIT;
          end else if (refuse) begin
            state <= RESPOND;
          end
        end
        BUS_WAIT: begin
          if (answer) begin
            state <= RESPOND;
          end
        end
        // RESPOND
        default: begin
          if (response_taken) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Drive the response valids
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n_sync) begin
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
      axi_rresp <= RESP_OKAY;
    end else if (answer) begin
      axi_bvalid <= reg_req_write;
      axi_rvalid <= !reg_req_write;
      axi_bresp <= answer_resp;
      axi_rresp <= answer_resp;
    end else if (response_taken) begin
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
    end
  end

  // Load the read data, zero unless the access ended with OKAY
  always_ff @(posedge cfg_clk) begin
    if (answer) begin
      axi_rdata <= bus_done && reg_rsp_resp == RESP_OKAY ? reg_rsp_rdata : '0;
    end
  end

  // Load the request fields. They change only while the bus is idle or the
  // core side is in reset, so the router can use them without a copy.
  always_ff @(posedge cfg_clk) begin
    if (open_read || open_write) begin
      reg_req_write <= open_write;
    end
    if (read_taken) begin
      reg_req_addr <= axi_araddr[15:2];
    end
    if (axi_awvalid && axi_awready) begin
      reg_req_addr <= axi_awaddr[15:2];
    end
    if (axi_wvalid && axi_wready) begin
      reg_req_wdata <= axi_wdata;
      reg_req_strobe <= axi_wstrb;
    end
  end

  // Send a request by toggling. The two clocks are timed together, so each
  // crossing signal only has to leave a flop and hold for a whole cfg_clk
  // cycle around the edge that takes it. The request fields are steady from
  // this edge until the response, and the response comes back as a toggle
  // with its data steady beside it, which works for either phase of the
  // division. Only the core reset clears the toggle, because after cfg_rst_n
  // an access may still be under way and its response must be matched and
  // dropped.
  always_ff @(posedge cfg_clk) begin
    if (core_in_reset) begin
      reg_req_toggle <= 1'b0;
    end else if (send) begin
      reg_req_toggle <= !reg_req_toggle;
    end
  end

endmodule
