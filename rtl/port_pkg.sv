// Port partition types
package port_pkg;

  import voq_pkg::*;

  localparam int NUMBER_BITS = 6;
  localparam int CLASS_BITS = QUEUE_BITS - $clog2(DESTS);
  localparam int PARITY_BITS = CELL_BITS / 8;
  localparam int ENTRY_BITS = CELL_BITS + NUMBER_BITS + PARITY_BITS;
  localparam int POINTER_BITS = $clog2(FIFO_DEPTH) + 1;
  localparam int FLUSH_BITS = 16;
  localparam int STAMP_BITS = FLUSH_BITS + 1;

  // A flush pads the fill count to a whole frame, so a count just below
  // the largest threshold can reach 2^FILL_BITS. A queue then holds at
  // most 2^(FILL_BITS-2) frames in memory.
  localparam int COUNT_BITS = FILL_BITS + 1;
  localparam int STORED_BITS = FILL_BITS - 1;

  // Map a queue number to its index. With fewer than four classes the
  // upper class bits take no part.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [QUEUE_BITS-1:0] queue_index(input logic [NUMBER_BITS-1:0] number);
    return {number[NUMBER_BITS-1:2], number[CLASS_BITS-1:0]};
  endfunction

  function automatic logic class_valid(input logic [NUMBER_BITS-1:0] number);
    return int'(number[1:0]) < CLASSES;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [NUMBER_BITS-1:0] queue_number(input logic [QUEUE_BITS-1:0] index);
    logic [NUMBER_BITS-1:0] number;
    number = '0;
    number[NUMBER_BITS-1:2] = index[QUEUE_BITS-1:CLASS_BITS];
    number[CLASS_BITS-1:0] = index[CLASS_BITS-1:0];
    return number;
  endfunction

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

endpackage
