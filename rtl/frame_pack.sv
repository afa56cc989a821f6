// Frame packing and beat output
module frame_pack
  import voq_pkg::*;
  import port_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic                   op_valid,
  input  logic                   op_frame,
  input  logic [1:0]             op_slot,
  input  logic [2:0]             op_cells,
  input  logic [QUEUE_BITS-1:0]  op_index,
  input  logic [CELL_BITS-1:0]   op_data,
  output logic                   frame_busy,

  output logic                   frm_valid,
  input  logic                   frm_ready,
  output logic                   frm_last,
  output logic [NUMBER_BITS-1:0] frm_queue,
  output logic [2:0]             frm_cells,
  output logic [BEAT_BITS-1:0]   frm_data,

  output logic                   frame_sent,
  output logic                   flush_sent
);

  logic [2:0]                   bank_enable;
  logic [CELL_BITS-1:0]         bank_data [3];
  logic                         loading;
  logic [NUMBER_BITS-1:0]       load_queue;
  logic [2:0]                   load_cells;
  logic [BEAT_BITS-1:0]         second_beat;
  logic [CELL_BITS-1:0]         beat_next;
  logic                         first_waiting;
  logic                         first_taken;
  logic                         last_taken;

  // Write cell s of a partial frame to bank s, or read all three banks
  // for a frame that is complete or flushed.
  for (genvar s = 0; s < 3; s++) begin : g_bank
    assign bank_enable[s] = op_valid && (op_frame || op_slot == 2'(s));

    ram_64x256 u_bank (
      .clk    (clk),
      .enable (bank_enable[s]),
      .write  (!op_frame),
      .addr   (6'(op_index)),
      .wdata  (op_data),
      .rdata  (bank_data[s])
    );
  end

  // The fourth cell goes straight to the upper half of the second beat while
  // the banks are read. The admit stage starts a frame only when no other
  // frame is loading and the output holds no first beat, and the top always
  // takes a second beat in the cycle it appears, so both beat registers are
  // free by the time the bank data arrives.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loading <= 1'b0;
    end else begin
      loading <= op_valid && op_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid && op_frame) begin
      load_queue <= queue_number(op_index);
      load_cells <= op_cells;
      second_beat[BEAT_BITS-1:CELL_BITS] <= op_data;
    end
  end

  // Bank 2 is taken in every cycle without a first beat waiting, which
  // includes the load cycle. The register's value matters only while that
  // beat waits, and this keeps the 256 enables off the load signal.
  always_ff @(posedge clk) begin
    if (!first_waiting) begin
      second_beat[CELL_BITS-1:0] <= bank_data[2];
    end
  end

  assign frame_busy = loading || first_waiting;

  // Present the beats. The top takes beat 1 in the cycle after beat 0, so
  // frm_ready matters only while a first beat waits.
  assign first_taken = first_waiting && frm_ready;
  assign last_taken = frm_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frm_valid <= 1'b0;
      frm_last <= 1'b0;
      first_waiting <= 1'b0;
    end else if (loading) begin
      frm_valid <= 1'b1;
      frm_last <= 1'b0;
      first_waiting <= 1'b1;
    end else if (first_taken) begin
      frm_last <= 1'b1;
      first_waiting <= 1'b0;
    end else if (last_taken) begin
      frm_valid <= 1'b0;
      frm_last <= 1'b0;
    end
  end

  // The beat register holds only while a first beat waits and frm_ready is
  // low. In every other cycle it loads, since its value outside a beat is
  // never used. Each half takes the bank read data in the load cycle and the
  // second beat once the first is taken. The lower half picks the bank by
  // the load flag and the upper half by the absence of a waiting first
  // beat, which also holds in the load cycle, so that each of these control
  // flops drives half of the register.
  assign beat_next = loading ? bank_data[0] : second_beat[CELL_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!first_waiting || frm_ready) begin
      frm_data[CELL_BITS-1:0] <= beat_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!first_waiting) begin
      frm_data[BEAT_BITS-1:CELL_BITS] <= bank_data[1];
    end else if (frm_ready) begin
      frm_data[BEAT_BITS-1:CELL_BITS] <= second_beat[BEAT_BITS-1:CELL_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (loading) begin
      frm_queue <= load_queue;
      frm_cells <= load_cells;
    end
  end

  // Checks start with the first reset, because the start state is random.
  logic checking = 1'b0;

  always_ff @(posedge clk) checking <= checking || !reset_n;

  assert property (@(posedge clk) disable iff (!reset_n || !checking) !frm_last || frm_ready);

  // report frames sent
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_sent <= 1'b0;
      flush_sent <= 1'b0;
    end else begin
      frame_sent <= last_taken;
      flush_sent <= last_taken && frm_cells != 3'd4;
    end
  end

endmodule
