// embroider-voq sizes
package voq_pkg;

  localparam int PORTS = 4;
  localparam int DESTS = 16;
  localparam int QUEUES_PER_PORT = 32;
  localparam int CLASSES = QUEUES_PER_PORT / DESTS;
  localparam int QUEUE_BITS = $clog2(QUEUES_PER_PORT);
  localparam int CELL_BITS = 256;
  localparam int BEAT_BITS = 512;
  localparam int META_BITS = 64;
  localparam int INDEX_BITS = 32;
  localparam int TAGS = 64;
  localparam int TAG_BITS = 6;
  localparam int FIFO_DEPTH = 64;
  localparam int CREDIT_BITS = 8;
  localparam int CREDIT_RESET = 8;
  localparam int FILL_BITS = 18;

endpackage
