// Testbench shared state
`timescale 1ns / 1ps

package voq_tb_pkg;

  // Sizes and limits of the interface
  localparam int PORTS = 4;
  localparam int DESTS = 16;
  localparam int CLASSES = 2;
  localparam int QUEUES_PER_PORT = 32;
  localparam int QUEUE_CODES = 64;
  localparam int TAGS = 64;
  localparam int CREDIT_RESET = 8;
  localparam int R_MAX = 100;
  localparam int STOP_REQUESTS = 8;
  localparam int INIT_CYCLES = 260;
  localparam int CFG_SETTLE_CYCLES = 40;
  localparam int GRANT_TO_READ = 7;
  localparam int HEAD_TAIL_CYCLES = 16;

  // An AXI4-Lite read of TAIL or HEAD: the 16-cycle wait for the macro
  // plus the register path, which the interface leaves open
  localparam int QUEUE_STATE_READ_CYCLES = 64;

  // Register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_BUFFER_FRAMES = 16'h0008;
  localparam logic [15:0] REG_CLASS_WEIGHT = 16'h000C;
  localparam logic [15:0] REG_RING_MARKS = 16'h0010;
  localparam int RING_HIGH_RESET = 192;
  localparam logic [15:0] REG_FRAMES_WRITTEN = 16'h0020;
  localparam logic [15:0] REG_FRAMES_READ = 16'h0024;
  localparam logic [15:0] REG_SPILL_FRAMES = 16'h0028;
  localparam logic [15:0] REG_FILL_FRAMES = 16'h002C;
  localparam logic [15:0] REG_ECC_CORRECTED = 16'h0030;
  localparam logic [15:0] REG_ECC_FAILED = 16'h0034;
  localparam logic [15:0] REG_CREDIT = 16'h0040;
  localparam logic [15:0] REG_TAIL = 16'h0400;
  localparam logic [15:0] REG_HEAD = 16'h0800;
  localparam logic [15:0] REG_FLUSH_CYCLES = 16'h000;
  localparam logic [15:0] REG_CELLS_ACCEPTED = 16'h004;
  localparam logic [15:0] REG_DROP_FIFO_FULL = 16'h008;
  localparam logic [15:0] REG_DROP_PARITY = 16'h00C;
  localparam logic [15:0] REG_DROP_CLASS = 16'h010;
  localparam logic [15:0] REG_DROP_THRESHOLD = 16'h014;
  localparam logic [15:0] REG_FRAMES_OUT = 16'h018;
  localparam logic [15:0] REG_FLUSHES = 16'h01C;
  localparam logic [15:0] REG_THRESHOLD = 16'h200;
  localparam logic [15:0] REG_FILL = 16'h300;
  localparam logic [31:0] ID_VALUE = 32'h564F5101;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;
  localparam logic [1:0] RESP_ABORTED = 2'd1;

  function automatic logic [15:0] port_reg(int port, logic [15:0] offset);
    return 16'h1000 + 16'(port) * 16'h1000 + offset;
  endfunction

  // Error reporting
  int error_count;
  int error_limit;

  function automatic void fail(string message);
    if (error_count >= error_limit)
      return;
    error_count++;
    $display("%0t ERROR %s", $time, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL after %0d errors", error_count);
      $finish;
    end
  endfunction

  // Random numbers
  int unsigned random_state;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned bound);
    if (bound == 0)
      return 0;
    return random_word() % bound;
  endfunction

  function automatic bit random_percent(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // Cell contents
  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = (x ^ (x >> 16)) * 32'h7feb352d;
    x = (x ^ (x >> 15)) * 32'h846ca68b;
    return x ^ (x >> 16);
  endfunction

  function automatic logic [199:0] cell_pattern(int port, int queue, int unsigned seq, int epoch);
    logic [199:0] pattern;
    logic [31:0] key;
    key = {seq[23:0], 2'(port), 6'(queue)} ^ {epoch[7:0], 24'h0};
    for (int word = 0; word < 7; word++) begin
      key = mix(key + 32'(word) * 32'h9e3779b9);
      if (word < 6)
        pattern[word * 32 +: 32] = key;
      else
        pattern[199:192] = key[7:0];
    end
    return pattern;
  endfunction

  function automatic logic [255:0] make_cell(int port, int queue, int unsigned seq, int epoch);
    return {8'hC5, 2'(port), 6'(queue), 32'(seq), 8'(epoch), cell_pattern(port, queue, seq, epoch)};
  endfunction

  function automatic bit decode_cell(logic [255:0] payload, output int port, output int queue,
                                     output int unsigned seq, output int cell_epoch);
    port = int'(payload[247:246]);
    queue = int'(payload[245:240]);
    seq = payload[239:208];
    cell_epoch = int'(payload[207:200]);
    return payload[255:248] == 8'hC5 && payload[199:0] == cell_pattern(port, queue, seq, cell_epoch);
  endfunction

  // Time in core cycles, kept by the top
  longint core_cycle;
  longint core_reset_fall_cycle;

  // Cell epoch, raised at every core reset
  int epoch;

  // Offered cells, since the last core reset
  int unsigned next_seq [PORTS];
  longint offered [PORTS];
  longint uncertain [PORTS];
  longint offered_cycles [PORTS];
  longint ignored_low [PORTS][$];
  longint ignored_high [PORTS][$];

  // Traffic settings of each MAC port
  typedef enum int {TRAFFIC_IDLE, TRAFFIC_STREAM, TRAFFIC_SCRIPT, TRAFFIC_BURST} traffic_mode_t;
  traffic_mode_t traffic_mode [PORTS];
  int traffic_percent [PORTS];
  bit traffic_random_order [PORTS];
  int traffic_queues [PORTS][$];
  int burst_longest [PORTS];
  int burst_stray_percent [PORTS];
  int script_queue [PORTS][$];
  int script_count [PORTS][$];
  int script_gap [PORTS][$];
  bit script_busy [PORTS];

  // Memory controller settings
  int write_ready_percent;
  int read_stop_percent;
  int read_stop_max;
  int latency_min;
  int latency_max;
  bit fill_beside_data;
  bit junk_during_reset;
  longint buffer_frames;
  longint write_stall_frame;

  // Fabric settings
  int fabric_ready_percent;
  int fabric_ready_run;
  int credit_delay_max;
  bit credit_hold [DESTS];
  int credit_limit [DESTS];
  int credit_outstanding [DESTS];
  int reads_in_flight [DESTS];
  longint dest_frames [DESTS];

  // Frames returned by memory, in return order
  typedef struct {
    logic [31:0] index;
    logic [63:0] meta;
    logic [511:0] beat0;
    logic [511:0] beat1;
  } frame_t;
  frame_t returned_frames [$];

  // Frames taken by the fabric, for the scoreboard
  typedef struct {
    int port;
    int queue;
    int cells;
    logic [255:0] payload [4];
    longint cycle;
  } delivery_t;
  delivery_t deliveries [$];

  // Expected frames of a deterministic case, by {port, queue}
  bit expect_frames;
  int expected_cells [PORTS * QUEUE_CODES][$];
  logic [63:0] expected_seqs [PORTS * QUEUE_CODES][$];

  // Queue lists seen at the memory ports, by {port, queue}
  longint queue_tail [PORTS * QUEUE_CODES];
  logic [31:0] queue_chain [PORTS * QUEUE_CODES][$];

  // Scoreboard results
  longint delivered_cells [PORTS];
  longint delivered_frames;

  // Fail a read that comes more than GRANT_TO_READ after its earliest grant
  bit grant_bound_check;

  // Throughput and latency counts
  longint frames_written;
  longint data_reads;
  longint spill_writes;
  longint spill_reads;

  // Data frames returned in each bank group since the core reset, and the
  // lowest high mark of RING_MARKS since then. A ring holds no more indexes
  // than its bank group has had returned until its first fill, so no spill
  // frame may be written before some group's count passes that mark.
  int group_returns [8];
  int high_mark_least;

  // Data reads in flight in each bank group, from request to beat 1, and
  // the most seen since the core reset
  int group_reads [8];
  int group_reads_most [8];

  function automatic void clear_ring_bounds();
    for (int group = 0; group < 8; group++) begin
      group_returns[group] = 0;
      group_reads[group] = 0;
      group_reads_most[group] = 0;
    end
    high_mark_least = RING_HIGH_RESET;
  endfunction

  function automatic void reset_state(int unsigned seed);
    error_count = 0;
    error_limit = 20;
    random_state = (seed == 0) ? 32'h1234_5678 : seed;
    core_cycle = 0;
    core_reset_fall_cycle = -1000;
    epoch = 0;
    for (int port = 0; port < PORTS; port++) begin
      next_seq[port] = 0;
      offered[port] = 0;
      uncertain[port] = 0;
      offered_cycles[port] = 0;
      ignored_low[port].delete();
      ignored_high[port].delete();
      traffic_mode[port] = TRAFFIC_IDLE;
      traffic_percent[port] = 100;
      traffic_random_order[port] = 0;
      traffic_queues[port].delete();
      burst_longest[port] = 1;
      burst_stray_percent[port] = 0;
      script_queue[port].delete();
      script_count[port].delete();
      script_gap[port].delete();
      script_busy[port] = 0;
      delivered_cells[port] = 0;
    end
    write_ready_percent = 100;
    read_stop_percent = 0;
    read_stop_max = 0;
    latency_min = 20;
    latency_max = R_MAX;
    fill_beside_data = 0;
    junk_during_reset = 0;
    buffer_frames = 32'h0001_0000;
    write_stall_frame = -1;
    fabric_ready_percent = 100;
    fabric_ready_run = 0;
    credit_delay_max = 4;
    for (int dest = 0; dest < DESTS; dest++) begin
      credit_hold[dest] = 0;
      credit_limit[dest] = CREDIT_RESET;
      credit_outstanding[dest] = 0;
      reads_in_flight[dest] = 0;
      dest_frames[dest] = 0;
    end
    returned_frames.delete();
    deliveries.delete();
    expect_frames = 0;
    for (int index = 0; index < PORTS * QUEUE_CODES; index++) begin
      expected_cells[index].delete();
      expected_seqs[index].delete();
    end
    delivered_frames = 0;
    frames_written = 0;
    data_reads = 0;
    spill_writes = 0;
    spill_reads = 0;
    grant_bound_check = 0;
    clear_ring_bounds();
  endfunction

  // Forget what a core reset clears
  function automatic void core_reset_begin();
    epoch++;
    core_reset_fall_cycle = core_cycle;
    for (int port = 0; port < PORTS; port++) begin
      offered[port] = 0;
      uncertain[port] = 0;
      delivered_cells[port] = 0;
    end
    for (int dest = 0; dest < DESTS; dest++) begin
      credit_limit[dest] = CREDIT_RESET;
      credit_outstanding[dest] = 0;
      reads_in_flight[dest] = 0;
      dest_frames[dest] = 0;
    end
    returned_frames.delete();
    buffer_frames = 32'h0001_0000;
    delivered_frames = 0;
    frames_written = 0;
    data_reads = 0;
    spill_writes = 0;
    spill_reads = 0;
    clear_ring_bounds();
  endfunction

  function automatic bit ignored_seq(int port, int unsigned seq);
    for (int range = 0; range < ignored_low[port].size(); range++)
      if (seq >= ignored_low[port][range] && seq <= ignored_high[port][range])
        return 1;
    return 0;
  endfunction

endpackage
