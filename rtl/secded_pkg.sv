// SECDED code of a frame index
package secded_pkg;

  localparam int DATA_BITS = 32;
  localparam int CHECK_BITS = 6;
  localparam int WORD_BITS = DATA_BITS + CHECK_BITS + 1;

  // Hamming position of data bit i, skipping the powers of two that the
  // check bits hold.
  function automatic logic [CHECK_BITS-1:0] position(input int bit_index);
    int seen;
    seen = -1;
    for (int candidate = 3; candidate < 64; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        seen++;
        if (seen == bit_index) begin
          return CHECK_BITS'(candidate);
        end
      end
    end
    return '0;
  endfunction

  function automatic logic [CHECK_BITS-1:0] checks(input logic [DATA_BITS-1:0] data);
    logic [CHECK_BITS-1:0] result;
    result = '0;
    for (int i = 0; i < DATA_BITS; i++) begin
      if (data[i]) begin
        result = result ^ position(i);
      end
    end
    return result;
  endfunction

  // Word layout: data in 31:0, checks in 37:32, overall parity in 38.
  function automatic logic [WORD_BITS-1:0] encode(input logic [DATA_BITS-1:0] data);
    logic [CHECK_BITS-1:0] check;
    check = checks(data);
    return {^{data, check}, check, data};
  endfunction

endpackage
