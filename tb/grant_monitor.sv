// Grant to read request bound
module grant_monitor
  import voq_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        mem_wr_valid,
  input  logic        mem_wr_ready,
  input  logic [31:0] mem_wr_addr,
  input  logic        mem_wr_last,
  input  logic [63:0] mem_wr_meta,
  input  logic        mem_rd_valid,
  input  logic        mem_rd_ready,
  input  logic [31:0] mem_rd_addr,
  input  logic [5:0]  mem_rd_tag,
  input  logic        mem_rsp_valid,
  input  logic [5:0]  mem_rsp_tag,
  input  logic        mem_rsp_last,
  input  logic        fab_valid,
  input  logic        fab_ready,
  input  logic        fab_last,
  input  logic        fab_credit_valid,
  input  logic [3:0]  fab_credit_dest
);

  // Cycles of the dequeue pipeline as seen from the pins
  localparam int REQUEST_DELAY = 3;
  localparam int COUNT_DELAY = 4;
  localparam int CREDIT_DELAY = 2;
  localparam int ELIGIBLE_DELAY = 6;
  localparam int HISTORY = 1024;

  longint edge_count;
  longint written_edge [int unsigned];
  int written_queue [int unsigned];
  bit spill_index [int unsigned];
  longint return_edge [PORTS * QUEUE_CODES];
  longint tag_free [TAGS];
  int tag_queue [TAGS];
  bit tag_fill [TAGS];
  int order [$];
  longint credit_edge [DESTS][$];
  bit credit_register [DESTS][$];
  bit credit_writing [DESTS];
  bit blocked [HISTORY];
  longint last_slot;

  // Longest bound over the run, with the request that gave it
  longint longest;
  longint longest_edge;
  int longest_queue;
  longint early_grants;
  longint unmeasured;

  initial begin
    unmeasured = 0;
    edge_count = 0;
    longest = 0;
    longest_edge = 0;
    longest_queue = 0;
    early_grants = 0;
    clear();
  end

  function automatic void clear();
    written_edge.delete();
    written_queue.delete();
    spill_index.delete();
    order.delete();
    last_slot = 0;
    for (int queue = 0; queue < PORTS * QUEUE_CODES; queue++)
      return_edge[queue] = -ELIGIBLE_DELAY;
    for (int tag = 0; tag < TAGS; tag++) begin
      tag_free[tag] = 0;
      tag_queue[tag] = -1;
      tag_fill[tag] = 0;
    end
    for (int dest = 0; dest < DESTS; dest++) begin
      credit_edge[dest].delete();
      credit_register[dest].delete();
      credit_writing[dest] = 0;
      for (int credit = 0; credit < CREDIT_RESET; credit++) begin
        credit_edge[dest].push_back(0);
        credit_register[dest].push_back(0);
      end
    end
    for (int slot = 0; slot < HISTORY; slot++)
      blocked[slot] = 0;
  endfunction

  // A register write sets one credit counter at a cycle that the pins do
  // not show, not even bounded by the write response. Reads spending such
  // a credit are left out of the bound.
  function automatic void credit_write_begin(int dest);
    credit_writing[dest] = 1;
  endfunction

  function automatic void credit_written(int dest, int value, longint finish);
    credit_writing[dest] = 0;
    credit_edge[dest].delete();
    credit_register[dest].delete();
    for (int credit = 0; credit < value; credit++) begin
      credit_edge[dest].push_back(finish);
      credit_register[dest].push_back(1);
    end
  endfunction

  // Earliest cycle at which the grant of this data read was possible
  function automatic void data_request(logic [31:0] index, int tag);
    int queue;
    int dest;
    longint earliest;
    longint slot;
    slot = edge_count - REQUEST_DELAY;
    if (!written_queue.exists(index)) begin
      last_slot = slot;
      return;
    end
    queue = written_queue[index];
    dest = (queue % QUEUE_CODES) / 4;
    reads_in_flight[dest]++;
    earliest = written_edge[index] + COUNT_DELAY;
    if (return_edge[queue] + ELIGIBLE_DELAY > earliest)
      earliest = return_edge[queue] + ELIGIBLE_DELAY;
    if (tag_free[tag] > earliest)
      earliest = tag_free[tag];
    if (credit_writing[dest] || (credit_edge[dest].size() != 0 && credit_register[dest][0])) begin
      unmeasured++;
      if (credit_edge[dest].size() != 0) begin
        void'(credit_edge[dest].pop_front());
        void'(credit_register[dest].pop_front());
      end
      last_slot = slot;
      tag_queue[tag] = queue;
      tag_fill[tag] = 0;
      return;
    end
    if (credit_edge[dest].size() != 0) begin
      if (credit_edge[dest][0] > earliest)
        earliest = credit_edge[dest][0];
      void'(credit_edge[dest].pop_front());
      void'(credit_register[dest].pop_front());
    end
    if (last_slot + 1 > earliest)
      earliest = last_slot + 1;
    while (earliest < slot && edge_count - earliest < HISTORY && blocked[earliest % HISTORY])
      earliest++;
    if (earliest > slot) begin
      early_grants++;
      if (early_grants <= 3)
        $display("%0t note: read of queue %0d at cycle %0d, %0d cycles after the earliest grant that the rules allow",
                 $time, queue, edge_count, edge_count - earliest);
    end
    if (edge_count - earliest > longest) begin
      longest = edge_count - earliest;
      longest_edge = edge_count;
      longest_queue = queue;
    end
    if (grant_bound_check && edge_count - earliest > GRANT_TO_READ)
      fail($sformatf("read of queue %0d comes %0d cycles after its earliest grant", queue, edge_count - earliest));
    last_slot = slot;
    tag_queue[tag] = queue;
    tag_fill[tag] = 0;
  endfunction

  always @(posedge core_clk) begin
    edge_count++;
    if (!core_rst_n) begin
      clear();
    end else begin
      blocked[(edge_count + 1) % HISTORY] = !mem_rd_ready || (mem_rsp_valid && !mem_rsp_last);

      // Frames counted for their queues, and spill frames
      if (mem_wr_valid && mem_wr_ready && mem_wr_last) begin
        if (mem_wr_meta[11]) begin
          spill_index[mem_wr_addr] = 1;
        end else begin
          written_edge[mem_wr_addr] = edge_count;
          written_queue[mem_wr_addr] = int'({mem_wr_meta[1:0], mem_wr_meta[7:2]});
        end
      end

      // Requests; a fill takes its cycle too
      if (mem_rd_valid) begin
        if (spill_index.exists(mem_rd_addr)) begin
          spill_index.delete(mem_rd_addr);
          tag_fill[mem_rd_tag] = 1;
          tag_queue[mem_rd_tag] = -1;
          last_slot = edge_count - REQUEST_DELAY;
        end else begin
          data_request(mem_rd_addr, int'(mem_rd_tag));
        end
      end

      // Returns and tags
      if (mem_rsp_valid && !mem_rsp_last && !tag_fill[mem_rsp_tag]) begin
        if (tag_queue[mem_rsp_tag] >= 0)
          return_edge[tag_queue[mem_rsp_tag]] = edge_count;
        order.push_back(int'(mem_rsp_tag));
      end
      if (mem_rsp_valid && mem_rsp_last && tag_fill[mem_rsp_tag])
        tag_free[mem_rsp_tag] = edge_count + 2;
      if (fab_valid && fab_ready && fab_last && order.size() != 0)
        tag_free[order.pop_front()] = edge_count + 1;

      // Credits
      if (fab_credit_valid) begin
        credit_edge[fab_credit_dest].push_back(edge_count + CREDIT_DELAY);
        credit_register[fab_credit_dest].push_back(0);
      end
    end
  end

endmodule
