// Partition registers and frame counts
module port_regs
  import voq_pkg::*;
  import port_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic                   enq_valid,
  input  logic [NUMBER_BITS-1:0] enq_queue,
  input  logic                   deq_valid,
  input  logic [NUMBER_BITS-1:0] deq_queue,
  output logic [63:0]            backlog,

  input  logic                   cfg_req_valid,
  input  logic                   cfg_req_write,
  input  logic [9:0]             cfg_req_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            cfg_req_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   cfg_rsp_valid,
  output logic [31:0]            cfg_rsp_rdata,

  output logic                   dequeue,
  output logic [QUEUE_BITS-1:0]  dequeue_index,
  output logic [FLUSH_BITS-1:0]  flush_cycles,
  output logic                   threshold_write,
  output logic [FILL_BITS-1:0]   threshold_value,
  output logic [QUEUE_BITS-1:0]  register_index,
  input  logic [COUNT_BITS:0]    register_headroom,
  input  logic [FILL_BITS-1:0]   register_threshold,

  input  logic                   drop_toggle,
  input  logic                   accepted,
  input  logic                   dropped_parity,
  input  logic                   dropped_class,
  input  logic                   dropped_threshold,
  input  logic                   frame_sent,
  input  logic                   flush_sent
);

  localparam int COUNTERS = 7;
  localparam logic [FLUSH_BITS-1:0] FLUSH_RESET = FLUSH_BITS'(1024);

  logic                   enq_seen;
  logic [NUMBER_BITS-1:0] enq_number;
  logic                   deq_seen;
  logic [NUMBER_BITS-1:0] deq_number;
  logic                   enq_hit;
  logic                   deq_hit;
  logic [QUEUE_BITS-1:0]  enq_index;
  logic                   cancel;
  logic [STORED_BITS-1:0] stored [QUEUES_PER_PORT];
  logic [QUEUES_PER_PORT-1:0] present;
  logic [STORED_BITS-1:0] enq_count;
  logic [STORED_BITS-1:0] deq_count;

  logic                   request;
  logic                   request_write;
  logic [9:0]             request_addr;
  logic [FILL_BITS-1:0]   request_wdata;
  logic [NUMBER_BITS-1:0] request_queue;
  logic                   queue_valid;
  logic                   misc_word;
  logic                   threshold_word;
  logic                   fill_word;
  logic [31:0]            read_value;
  logic                   lookup;
  logic                   lookup_write;
  logic                   lookup_threshold;
  logic                   lookup_fill;
  logic [31:0]            lookup_value;
  logic                   response;
  logic                   response_write;
  logic                   response_fill;
  logic [31:0]            response_value;
  logic [FILL_BITS-1:0]   response_threshold;
  logic [COUNT_BITS:0]    response_headroom;
  logic [COUNT_BITS-1:0]  response_fill_count;

  logic                   drop_sync;
  logic                   drop_seen;
  logic [COUNTERS-1:0]    events;
  logic [31:0]            counter [COUNTERS];

  // register enqueue and dequeue events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enq_seen <= 1'b0;
      deq_seen <= 1'b0;
    end else begin
      enq_seen <= enq_valid;
      deq_seen <= deq_valid;
    end
  end

  always_ff @(posedge clk) begin
    enq_number <= enq_queue;
    deq_number <= deq_queue;
  end

  assign enq_hit = enq_seen && class_valid(enq_number);
  assign deq_hit = deq_seen && class_valid(deq_number);
  assign enq_index = queue_index(enq_number);
  assign dequeue = deq_hit;
  assign dequeue_index = queue_index(deq_number);

  // Count the frames of each queue in memory. An enqueue and a dequeue of
  // one queue in the same cycle cancel.
  assign enq_count = stored[enq_index];
  assign deq_count = stored[dequeue_index];
  assign cancel = enq_hit && deq_hit && enq_index == dequeue_index;

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES_PER_PORT; q++) begin
      if (!reset_n) begin
        stored[q] <= '0;
        present[q] <= 1'b0;
      end else if (enq_hit && !cancel && enq_index == QUEUE_BITS'(q)) begin
        stored[q] <= enq_count + 1'b1;
        present[q] <= 1'b1;
      end else if (deq_hit && !cancel && dequeue_index == QUEUE_BITS'(q)) begin
        stored[q] <= deq_count - 1'b1;
        present[q] <= deq_count != STORED_BITS'(1);
      end
    end
  end

  // place the backlog bits by queue number
  always_comb begin
    for (int n = 0; n < 64; n++) begin
      backlog[n] = class_valid(NUMBER_BITS'(n)) && present[queue_index(NUMBER_BITS'(n))];
    end
  end

  // register the request
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= cfg_req_write;
    request_addr <= cfg_req_addr;
    request_wdata <= cfg_req_wdata[FILL_BITS-1:0];
  end

  // decode the word address
  assign request_queue = request_addr[NUMBER_BITS-1:0];
  assign queue_valid = class_valid(request_queue);
  assign misc_word = request_addr[9:3] == 7'd0;
  assign threshold_word = request_addr[9:6] == 4'b0010;
  assign fill_word = request_addr[9:6] == 4'b0011;
  assign register_index = queue_index(request_queue);

  // write
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush_cycles <= FLUSH_RESET;
    end else if (request && request_write && request_addr == 10'd0) begin
      flush_cycles <= request_wdata[FLUSH_BITS-1:0];
    end
  end

  assign threshold_write = request && request_write && threshold_word && queue_valid;
  assign threshold_value = request_wdata;

  // Read in three cycles. The first decodes the word while u_admit
  // registers the queue's threshold and headroom, the second brings them
  // here, and the third forms the fill count as their difference.
  always_comb begin
    read_value = '0;
    if (misc_word) begin
      if (request_addr[2:0] == 3'd0) begin
        read_value = 32'(flush_cycles);
      end else begin
        read_value = counter[request_addr[2:0] - 3'd1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup <= 1'b0;
      response <= 1'b0;
      cfg_rsp_valid <= 1'b0;
    end else begin
      lookup <= request;
      response <= lookup;
      cfg_rsp_valid <= response;
    end
  end

  always_ff @(posedge clk) begin
    lookup_write <= request_write;
    lookup_threshold <= threshold_word && queue_valid;
    lookup_fill <= fill_word && queue_valid;
    lookup_value <= read_value;
  end

  always_ff @(posedge clk) begin
    response_write <= lookup_write;
    response_fill <= lookup_fill;
    response_value <= lookup_threshold ? 32'(register_threshold) : lookup_value;
    response_threshold <= register_threshold;
    response_headroom <= register_headroom;
  end

  assign response_fill_count = COUNT_BITS'((COUNT_BITS+1)'(response_threshold) - response_headroom);

  always_ff @(posedge clk) begin
    if (response_write) begin
      cfg_rsp_rdata <= '0;
    end else if (response_fill) begin
      cfg_rsp_rdata <= 32'(response_fill_count);
    end else begin
      cfg_rsp_rdata <= response_value;
    end
  end

  // detect full drops from the MAC side
  sync_bit u_drop_sync (
    .clk (clk),
    .d   (drop_toggle),
    .q   (drop_sync)
  );

  always_ff @(posedge clk) begin
    drop_seen <= drop_sync;
  end

  // count events
  assign events = {flush_sent, frame_sent, dropped_threshold, dropped_class, dropped_parity, drop_sync != drop_seen, accepted};

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!reset_n) begin
        counter[i] <= '0;
      end else if (events[i]) begin
        counter[i] <= counter[i] + 1'b1;
      end
    end
  end

endmodule
