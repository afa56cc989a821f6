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
  input  logic [31:0] mem_rd_addr,
  input  logic [5:0]  mem_rd_tag,
  input  logic        mem_rsp_valid,
  input  logic [5:0]  mem_rsp_tag,
  input  logic        mem_rsp_last,
  input  logic        fab_credit_valid,
  input  logic [3:0]  fab_credit_dest
);

  // Cycles from an event at the ports to the first grant that it allows.
  // These are the smallest values that the design can have, so the result
  // is an upper bound on every grant's wait.
  localparam int ENQUEUE_TO_GRANT = 1;
  localparam int RETURN_TO_GRANT = 1;
  localparam int CREDIT_TO_GRANT = 1;
  localparam int TAG_TO_GRANT = 1;

  longint edge_count;
  longint written_edge [int unsigned];
  int written_queue [int unsigned];
  longint return_edge [PORTS * QUEUE_CODES];
  longint tag_edge [TAGS];
  longint credit_edge [DESTS][$];
  int tag_queue [TAGS];

  // Longest bound over the run, with the request that gave it
  longint longest;
  longint longest_edge;
  int longest_queue;

  initial begin
    edge_count = 0;
    longest = 0;
    longest_edge = 0;
    longest_queue = 0;
    clear();
  end

  function automatic void clear();
    written_edge.delete();
    written_queue.delete();
    for (int queue = 0; queue < PORTS * QUEUE_CODES; queue++)
      return_edge[queue] = 0;
    for (int tag = 0; tag < TAGS; tag++) begin
      tag_edge[tag] = 0;
      tag_queue[tag] = -1;
    end
    for (int dest = 0; dest < DESTS; dest++) begin
      credit_edge[dest].delete();
      for (int credit = 0; credit < CREDIT_RESET; credit++)
        credit_edge[dest].push_back(edge_count);
    end
  endfunction

  // A register write sets the credit counter of one destination
  function automatic void credit_written(int dest, int value);
    credit_edge[dest].delete();
    for (int credit = 0; credit < value; credit++)
      credit_edge[dest].push_back(edge_count);
  endfunction

  function automatic void request(logic [31:0] index, int tag);
    int queue;
    int dest;
    longint earliest;
    if (!written_queue.exists(index))
      return;
    queue = written_queue[index];
    dest = (queue % QUEUE_CODES) / 4;
    earliest = written_edge[index] + ENQUEUE_TO_GRANT;
    if (return_edge[queue] + RETURN_TO_GRANT > earliest)
      earliest = return_edge[queue] + RETURN_TO_GRANT;
    if (tag_edge[tag] + TAG_TO_GRANT > earliest)
      earliest = tag_edge[tag] + TAG_TO_GRANT;
    if (credit_edge[dest].size() != 0) begin
      if (credit_edge[dest][0] > earliest)
        earliest = credit_edge[dest][0];
      void'(credit_edge[dest].pop_front());
    end
    if (edge_count - earliest > longest) begin
      longest = edge_count - earliest;
      longest_edge = edge_count;
      longest_queue = queue;
    end
    tag_queue[tag] = queue;
  endfunction

  always @(posedge core_clk) begin
    edge_count++;
    if (!core_rst_n) begin
      clear();
    end else begin
      if (mem_wr_valid && mem_wr_ready && mem_wr_last && !mem_wr_meta[11]) begin
        written_edge[mem_wr_addr] = edge_count;
        written_queue[mem_wr_addr] = int'({mem_wr_meta[1:0], mem_wr_meta[7:2]});
      end
      if (mem_rd_valid)
        request(mem_rd_addr, int'(mem_rd_tag));
      if (mem_rsp_valid && mem_rsp_last) begin
        tag_edge[mem_rsp_tag] = edge_count;
        if (tag_queue[mem_rsp_tag] >= 0)
          return_edge[tag_queue[mem_rsp_tag]] = edge_count;
        tag_queue[mem_rsp_tag] = -1;
      end
      if (fab_credit_valid)
        credit_edge[fab_credit_dest].push_back(edge_count + CREDIT_TO_GRANT);
    end
  end

endmodule
