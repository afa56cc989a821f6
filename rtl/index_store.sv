// Frame index store
module index_store #(
  parameter int ENTRIES = 16,
  parameter int WIDTH = 32
) (
  input  logic                           clk,

  input  logic [ENTRIES-1:0]             load,
  input  logic [ENTRIES-1:0][WIDTH-1:0]  load_data,
  input  logic [ENTRIES-1:0]             write,
  input  logic [WIDTH-1:0]               write_data,
  input  logic [ENTRIES-1:0]             keep,

  output logic [ENTRIES-1:0][WIDTH-1:0]  data
);

  // The owner gives each entry exactly one of load, write and keep. Written
  // as an AND-OR of one-hot selects that come from outside this module,
  // every bit maps to a single complex gate instead of a chain of
  // multiplexers that synthesis builds from a priority decode.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      data[entry] <= (load_data[entry] & {WIDTH{load[entry]}})
                   | (write_data & {WIDTH{write[entry]}})
                   | (data[entry] & {WIDTH{keep[entry]}});
    end
  end

endmodule
