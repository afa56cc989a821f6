// Two-clock cell FIFO
module cell_fifo
  import voq_pkg::*;
  import port_pkg::*;
(
  input  logic                  mac_clk,
  input  logic                  mac_reset_n,
  input  logic                  write,
  input  logic [ENTRY_BITS-1:0] write_entry,
  output logic                  full,
  output logic                  core_blocked,

  input  logic                  core_clk,
  input  logic                  core_reset_n,
  input  logic                  read,
  output logic                  read_ready,
  output logic [ENTRY_BITS-1:0] read_entry
);

  localparam int WORDS = (ENTRY_BITS + 63) / 64;
  localparam int ADDRESS_BITS = POINTER_BITS - 1;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_mac;
  logic [4:0]              reset_history;
  logic                    clear;

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_core;
  logic                    mac_reset_core_n;
  logic                    hold;
  logic                    hold_delayed;
  logic                    drain;
  logic                    block;

  logic [64*WORDS-1:0]     write_words;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [64*WORDS-1:0]     read_words;
  /* verilator lint_on UNUSEDSIGNAL */

  // storage
  assign write_words = (64*WORDS)'(write_entry);
  assign read_entry = read_words[ENTRY_BITS-1:0];

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    regfile_64x64 u_regfile (
      .write_clk  (mac_clk),
      .write      (write),
      .write_addr (write_pointer[ADDRESS_BITS-1:0]),
      .wdata      (write_words[64*w +: 64]),
      .read_clk   (core_clk),
      .read       (read),
      .read_addr  (read_pointer[ADDRESS_BITS-1:0]),
      .rdata      (read_words[64*w +: 64])
    );
  end

  // cross pointers and reset indications
  sync_bit #(.WIDTH(POINTER_BITS)) u_read_gray_sync (
    .clk (mac_clk),
    .d   (read_gray),
    .q   (read_gray_mac)
  );

  sync_bit u_block_sync (
    .clk (mac_clk),
    .d   (block),
    .q   (core_blocked)
  );

  sync_bit #(.WIDTH(POINTER_BITS)) u_write_gray_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  sync_bit u_mac_reset_sync (
    .clk (core_clk),
    .d   (mac_reset_n),
    .q   (mac_reset_core_n)
  );

  // Clear the write pointer only after five cycles in reset while the core
  // side is blocked. A blocked indication left over from an earlier reset
  // of this side has expired by then, so the core side is certain to take
  // the cleared pointer before it reads again.
  always_ff @(posedge mac_clk) begin
    reset_history <= {reset_history[3:0], !mac_reset_n};
  end

  assign clear = !mac_reset_n && (&reset_history) && core_blocked;

  // advance the write pointer
  always_ff @(posedge mac_clk) begin
    if (clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray <= to_gray(write_pointer + 1'b1);
    end
  end

  assign full = write_gray == {~read_gray_mac[POINTER_BITS-1 -: 2], read_gray_mac[POINTER_BITS-3:0]};

  // While the core side is in reset, or has seen both sides in reset, the
  // read pointer follows the crossed write pointer and the FIFO is emptied.
  // The drain lasts one cycle past the crossed MAC reset because the write
  // pointer, cleared in the same MAC cycle, can resolve a cycle later.
  always_ff @(posedge core_clk) begin
    hold <= !mac_reset_core_n && (!core_reset_n || hold);
    hold_delayed <= hold;
  end

  assign drain = !core_reset_n || hold || hold_delayed;

  // Block the write side one cycle after the drain, so that it sees the
  // final read pointer before it writes again.
  always_ff @(posedge core_clk) begin
    block <= drain;
  end

  // advance the read pointer
  always_ff @(posedge core_clk) begin
    if (drain) begin
      read_pointer <= from_gray(write_gray_core);
      read_gray <= write_gray_core;
    end else if (read) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray <= to_gray(read_pointer + 1'b1);
    end
  end

  assign read_ready = !drain && read_gray != write_gray_core;

endmodule
