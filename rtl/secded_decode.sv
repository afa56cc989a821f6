// SECDED decoder
module secded_decode
  import secded_pkg::*;
(
  input  logic [WORD_BITS-1:0] word,
  output logic [DATA_BITS-1:0] data,
  output logic                 corrected,
  output logic                 failed
);

  logic [CHECK_BITS-1:0] syndrome;
  logic                  parity;
  logic [DATA_BITS-1:0]  flip;
  logic                  located;

  assign syndrome = checks(word[DATA_BITS-1:0]) ^ word[DATA_BITS+CHECK_BITS-1:DATA_BITS];
  assign parity = ^word;

  // locate a single error
  always_comb begin
    flip = '0;
    for (int i = 0; i < DATA_BITS; i++) begin
      flip[i] = syndrome == position(i);
    end
  end

  // A syndrome of zero or a power of two points at a check bit or at the
  // parity bit, which need no correction of the data.
  assign located = |flip || (syndrome & (syndrome - 1'b1)) == '0;

  assign corrected = parity && located;
  assign failed = (parity && !located) || (!parity && syndrome != '0);
  assign data = word[DATA_BITS-1:0] ^ (parity ? flip : '0);

endmodule
