// Tail word memory
module tail_state
  import voq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  init_valid,
  input  logic [7:0]            init_word,
  input  logic [INDEX_BITS-1:0] init_index,
  input  logic                  init_done,
  output logic [7:0]            query_word,
  input  logic [INDEX_BITS-1:0] query_index,

  input  logic                  read_valid,
  input  logic [7:0]            read_word,
  output logic [INDEX_BITS-1:0] read_index,
  input  logic                  write_valid,
  input  logic [7:0]            write_word,
  input  logic [INDEX_BITS-1:0] write_index,
  output logic                  hold,

  input  logic                  req_valid,
  input  logic                  req_write,
  input  logic [7:0]            req_addr,
  output logic                  rsp_valid,
  output logic [31:0]           rsp_rdata
);

  // Waited cycles before a register read holds back frame grants. The
  // read then takes the macro within 15 cycles of its request.
  localparam int HOLD_AFTER = 12;

  logic                  macro_enable;
  logic                  macro_write;
  logic [7:0]            macro_addr;
  logic [63:0]           macro_wdata;
  // The upper half of each word is not used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]           macro_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                  pending;
  logic [7:0]            pending_word;
  logic [3:0]            waited;
  logic                  register_read;
  logic                  register_read_done;

  // take the macro
  assign register_read = pending && !init_valid && !read_valid && !write_valid;

  always_comb begin
    macro_enable = 1'b1;
    macro_write = 1'b0;
    macro_addr = pending_word;
    macro_wdata = '0;
    if (init_valid) begin
      macro_write = 1'b1;
      macro_addr = init_word;
      macro_wdata[INDEX_BITS-1:0] = init_index;
    end else if (read_valid) begin
      macro_addr = read_word;
    end else if (write_valid) begin
      macro_write = 1'b1;
      macro_addr = write_word;
      macro_wdata[INDEX_BITS-1:0] = write_index;
    end else if (!register_read) begin
      macro_enable = 1'b0;
    end
  end

  ram_256x64 u_tail (
    .clk    (clk),
    .enable (macro_enable),
    .write  (macro_write),
    .addr   (macro_addr),
    .wdata  (macro_wdata),
    .rdata  (macro_rdata)
  );

  assign read_index = macro_rdata[INDEX_BITS-1:0];

  // hold a register read until the macro is idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      waited <= '0;
    end else if (req_valid && !req_write && init_done) begin
      pending <= 1'b1;
      waited <= '0;
    end else if (register_read) begin
      pending <= 1'b0;
    end else if (pending && !hold) begin
      waited <= waited + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      pending_word <= req_addr;
    end
  end

  assign hold = pending && waited == 4'(HOLD_AFTER);

  // Answer during the initialization pass with the word's first index,
  // which every tail word holds once the pass ends and before any frame.
  assign query_word = req_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_read_done <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      register_read_done <= register_read;
      rsp_valid <= register_read_done || (req_valid && (req_write || !init_done));
    end
  end

  always_ff @(posedge clk) begin
    if (register_read_done) begin
      rsp_rdata <= macro_rdata[31:0];
    end else if (req_valid) begin
      rsp_rdata <= req_write ? '0 : query_index;
    end
  end

endmodule
