// Queue-state initialization pass
module init_pass
  import voq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  output logic                  init_valid,
  output logic [7:0]            init_word,
  output logic [INDEX_BITS-1:0] init_index,
  output logic                  init_done,

  input  logic [7:0]            query_word,
  output logic [INDEX_BITS-1:0] query_index
);

  // In-range queues take the indexes 0 to PORTS*QUEUES_PER_PORT-1 in word
  // order, which is the rotation over the bank groups. Other words get 0.
  function automatic logic [INDEX_BITS-1:0] first_index(input logic [7:0] word);
    int port;
    int destination;
    int class_number;
    port = int'(word[7:6]);
    destination = int'(word[5:2]);
    class_number = int'(word[1:0]);
    if (class_number >= CLASSES) begin
      return '0;
    end
    return INDEX_BITS'(port * QUEUES_PER_PORT + destination * CLASSES + class_number);
  endfunction

  // step through the 256 words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_valid <= 1'b0;
      init_word <= '0;
      init_done <= 1'b0;
    end else if (!init_valid && !init_done) begin
      init_valid <= 1'b1;
    end else if (init_valid) begin
      init_word <= init_word + 1'b1;
      if (init_word == 8'hFF) begin
        init_valid <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  assign init_index = first_index(init_word);
  assign query_index = first_index(query_word);

endmodule
