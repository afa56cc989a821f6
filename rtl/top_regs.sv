// Top registers
module top_regs
  import voq_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_rst_n_sync,

  input  logic                                req_valid,
  input  logic                                req_write,
  input  logic [7:0]                          req_addr,
  input  logic [31:0]                         req_wdata,
  input  logic [3:0]                          req_strobe,
  output logic                                rsp_valid,
  output logic [31:0]                         rsp_rdata,

  input  logic                                init_done,
  input  logic                                frame_written,
  input  logic                                frame_read,
  input  logic                                spill_frame,
  input  logic                                fill_frame,
  input  logic                                ecc_corrected,
  input  logic                                ecc_failed,
  input  logic [DESTS-1:0][CREDIT_BITS-1:0]   credit_count,

  output logic [31:0]                         buffer_frames,
  output logic [1:0][3:0]                     class_weight,
  output logic [7:0]                          ring_low_mark,
  output logic [7:0]                          ring_high_mark,
  output logic                                credit_write,
  output logic [3:0]                          credit_write_dest,
  output logic [CREDIT_BITS-1:0]              credit_write_value
);

  localparam logic [31:0] BLOCK_ID = 32'h564F5101;
  localparam logic [31:0] BUFFER_FRAMES_RESET = 32'h00010000;
  localparam logic [7:0] CLASS_WEIGHT_RESET = 8'h31;
  localparam logic [7:0] RING_LOW_RESET = 8'h20;
  localparam logic [7:0] RING_HIGH_RESET = 8'hC0;

  // Word addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_BUFFER_FRAMES = 8'h02;
  localparam logic [7:0] ADDR_CLASS_WEIGHT = 8'h03;
  localparam logic [7:0] ADDR_RING_MARKS = 8'h04;
  localparam logic [4:0] ADDR_COUNTERS = 5'h01;
  localparam logic [3:0] ADDR_CREDIT = 4'h1;

  localparam int COUNTERS = 6;

  logic                     write;
  logic [COUNTERS-1:0]      count_event;
  logic [COUNTERS-1:0][31:0] count;
  logic [COUNTERS-1:0]      low_full;
  logic [31:0]              read_data;
  logic [7:0]               low_mark;
  logic [7:0]               high_mark;

  assign write = req_valid && req_write;

  // Count events
  assign count_event = {ecc_failed, ecc_corrected, fill_frame, spill_frame, frame_read, frame_written};

  // Each counter is split into two 16-bit halves to keep the carry short.
  // A flag registers that the low half is all ones, so the high half steps
  // on the same edge as the low half wraps and a read never sees them apart.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_count
    always_ff @(posedge core_clk) begin
      if (!core_rst_n_sync) begin
        count[i] <= '0;
        low_full[i] <= 1'b0;
      end else if (count_event[i]) begin
        count[i][15:0] <= count[i][15:0] + 16'd1;
        low_full[i] <= count[i][15:0] == 16'hFFFE;
        if (low_full[i]) begin
          count[i][31:16] <= count[i][31:16] + 16'd1;
        end
      end
    end
  end

  // Write the settings, byte by byte
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      buffer_frames <= BUFFER_FRAMES_RESET;
      class_weight <= CLASS_WEIGHT_RESET;
      low_mark <= RING_LOW_RESET;
      high_mark <= RING_HIGH_RESET;
    end else if (write) begin
      for (int b = 0; b < 4; b++) begin
        if (req_addr == ADDR_BUFFER_FRAMES && req_strobe[b]) begin
          buffer_frames[8*b +: 8] <= req_wdata[8*b +: 8];
        end
      end
      if (req_addr == ADDR_CLASS_WEIGHT && req_strobe[0]) begin
        class_weight <= req_wdata[7:0];
      end
      if (req_addr == ADDR_RING_MARKS && req_strobe[0]) begin
        low_mark <= req_wdata[7:0];
      end
      if (req_addr == ADDR_RING_MARKS && req_strobe[1]) begin
        high_mark <= req_wdata[15:8];
      end
    end
  end

  // Copy the ring marks into registers of their own, which the placer puts
  // beside the free cache, because the flags that compare against them there
  // are too far from the register bus for one cycle.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      ring_low_mark <= RING_LOW_RESET;
      ring_high_mark <= RING_HIGH_RESET;
    end else begin
      ring_low_mark <= low_mark;
      ring_high_mark <= high_mark;
    end
  end

  // Pass a credit write to the scheduler, which owns the counters
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      credit_write <= 1'b0;
    end else begin
      credit_write <= write && req_addr[7:4] == ADDR_CREDIT && req_strobe[0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (write) begin
      credit_write_dest <= req_addr[3:0];
      credit_write_value <= req_wdata[CREDIT_BITS-1:0];
    end
  end

  // Select the read data
  always_comb begin
    read_data = '0;
    if (req_addr[7:4] == ADDR_CREDIT) begin
      read_data[CREDIT_BITS-1:0] = credit_count[req_addr[3:0]];
    end else if (req_addr[7:3] == ADDR_COUNTERS && req_addr[2:0] < 3'(COUNTERS)) begin
      read_data = count[req_addr[2:0]];
    end else begin
      case (req_addr)
        ADDR_ID: read_data = BLOCK_ID;
        ADDR_STATUS: read_data[0] = init_done;
        ADDR_BUFFER_FRAMES: read_data = buffer_frames;
        ADDR_CLASS_WEIGHT: read_data[7:0] = class_weight;
        ADDR_RING_MARKS: read_data[15:0] = {high_mark, low_mark};
        default: read_data = '0;
      endcase
    end
  end

  // Answer the next cycle
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= req_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (req_valid) begin
      rsp_rdata <= req_write ? '0 : read_data;
    end
  end

endmodule
