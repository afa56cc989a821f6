// Frame ownership and spill list checker
module frame_owner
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
  input  logic        mem_rsp_last
);

  typedef enum int {RESERVED, DATA, SPILL, READING} owner_t;

  localparam int RINGS = 8;
  localparam int LISTS = 4;

  // A fill issued in cycle F is requested in F+3. A spill frame's beat 1
  // comes 3 or more cycles after its grant, and a fill's list is free again
  // 3 cycles after beat 0 of its return.
  localparam int FILL_REQUEST_DELAY = 3;
  localparam int SPILL_GRANT_BEFORE_BEAT1 = 3;
  localparam int FILL_DONE_AFTER_RETURN = 3;

  // Owner of every index that the block has named since reset
  owner_t owner [int unsigned];
  int owner_queue [int unsigned];
  logic [31:0] tag_index [TAGS];
  logic [63:0] beat0_meta;
  longint edge_count;

  // Spill lists of each ring: spill frame i of a ring, counted from 1, is
  // on list i mod 4, and a fill takes the newest frame
  int spill_count [RINGS];
  logic [31:0] spill_list [RINGS][LISTS][$];
  int spill_ring [int unsigned];
  longint spill_written_edge [RINGS];

  // Fills between request and return, by tag, and the last return of each ring
  int fill_tag_ring [TAGS];
  logic [31:0] fill_tag_index [TAGS];
  longint fill_tag_edge [TAGS];
  logic [31:0] fill_return_index [RINGS];
  longint fill_return_edge [RINGS];

  initial begin
    beat0_meta = 0;
    edge_count = 0;
    clear();
  end

  function automatic void clear();
    owner.delete();
    owner_queue.delete();
    for (int queue = 0; queue < PORTS * QUEUE_CODES; queue++) begin
      queue_tail[queue] = -1;
      queue_chain[queue].delete();
    end
    spill_ring.delete();
    for (int ring = 0; ring < RINGS; ring++) begin
      spill_count[ring] = 0;
      for (int list = 0; list < LISTS; list++)
        spill_list[ring][list].delete();
      spill_written_edge[ring] = -1000;
      fill_return_index[ring] = 0;
      fill_return_edge[ring] = -1000;
    end
    for (int tag = 0; tag < TAGS; tag++)
      fill_tag_ring[tag] = -1;
  endfunction

  function automatic string owner_name(logic [31:0] index);
    if (!owner.exists(index))
      return "free";
    return $sformatf("%s of queue %0d", owner[index].name(), owner_queue[index]);
  endfunction

  // Record a tail reserved before any frame of its queue
  function automatic void reserve(logic [31:0] index, int queue);
    if (owner.exists(index))
      fail($sformatf("TAIL of queue %0d is %0h, owned as %s", queue, index, owner_name(index)));
    owner[index] = RESERVED;
    owner_queue[index] = queue;
    queue_tail[queue] = longint'(index);
  endfunction

  // Take a data frame into its queue's list
  function automatic void write_data(logic [31:0] index, logic [63:0] meta0, logic [63:0] meta1);
    int queue;
    logic [31:0] successor;
    queue = int'({meta1[1:0], meta1[7:2]});
    successor = meta0[31:0];
    if (owner.exists(index) && !(owner[index] == RESERVED && owner_queue[index] == queue))
      fail($sformatf("data frame of queue %0d written at %0h, owned as %s", queue, index, owner_name(index)));
    if (queue_tail[queue] >= 0 && longint'(index) != queue_tail[queue])
      fail($sformatf("data frame of queue %0d written at %0h, its tail is %0h", queue, index, queue_tail[queue]));
    if (successor == index || owner.exists(successor))
      fail($sformatf("frame %0h names successor %0h, owned as %s", index, successor, owner_name(successor)));
    if (64'(successor) >= buffer_frames)
      fail($sformatf("frame %0h names successor %0h, at or above BUFFER_FRAMES", index, successor));
    owner[index] = DATA;
    owner_queue[index] = queue;
    owner[successor] = RESERVED;
    owner_queue[successor] = queue;
    queue_tail[queue] = longint'(successor);
    queue_chain[queue].push_back(index);
  endfunction

  function automatic void write_spill(logic [31:0] index, logic [63:0] meta0, logic [63:0] meta1);
    int ring;
    int list;
    logic [31:0] link;
    ring = int'(meta1[2:0]);
    link = meta0[31:0];
    if (owner.exists(index))
      fail($sformatf("spill frame written at %0h, owned as %s", index, owner_name(index)));
    owner[index] = SPILL;
    owner_queue[index] = -1;

    // The grant came while a fill of the ring was outstanding
    for (int tag = 0; tag < TAGS; tag++)
      if (fill_tag_ring[tag] == ring)
        fail($sformatf("spill frame %0h of ring %0d written at cycle %0d while the fill of %0h, requested at cycle %0d, has not returned",
                       index, ring, edge_count, fill_tag_index[tag], fill_tag_edge[tag]));
    if (fill_return_edge[ring] + FILL_DONE_AFTER_RETURN > edge_count - SPILL_GRANT_BEFORE_BEAT1)
      fail($sformatf("spill frame %0h of ring %0d written at cycle %0d, before the list of the fill of %0h returned at cycle %0d was free",
                     index, ring, edge_count, fill_return_index[ring], fill_return_edge[ring]));

    // Join list (N + 1) mod 4, linking its old head
    list = (spill_count[ring] + 1) % LISTS;
    if (spill_list[ring][list].size() != 0 && link !== spill_list[ring][list][$])
      fail($sformatf("spill frame %0h of ring %0d joins list %0d with link %0h, the head of that list is %0h",
                     index, ring, list, link, spill_list[ring][list][$]));
    spill_list[ring][list].push_back(index);
    spill_count[ring]++;
    spill_ring[index] = ring;
    spill_written_edge[ring] = edge_count;
  endfunction

  // Take a fill's frame from the head of list N mod 4
  function automatic void fill_request(logic [31:0] index, int tag);
    int ring;
    int list;
    bit found;
    ring = spill_ring[index];
    list = spill_count[ring] % LISTS;
    spill_ring.delete(index);
    if (spill_written_edge[ring] >= edge_count - FILL_REQUEST_DELAY)
      fail($sformatf("fill of %0h (ring %0d) requested at cycle %0d started while a spill frame of the ring was in the write path, whose beat 1 came at cycle %0d",
                     index, ring, edge_count, spill_written_edge[ring]));
    if (spill_list[ring][list].size() != 0 && spill_list[ring][list][$] == index) begin
      void'(spill_list[ring][list].pop_back());
    end else begin
      if (spill_list[ring][list].size() == 0)
        fail($sformatf("fill of %0h (ring %0d) with %0d spill frames, whose list %0d is empty",
                       index, ring, spill_count[ring], list));
      else
        fail($sformatf("fill of %0h (ring %0d) with %0d spill frames, the head of list %0d is %0h",
                       index, ring, spill_count[ring], list, spill_list[ring][list][$]));
      found = 0;
      for (int each = 0; each < LISTS && !found; each++)
        foreach (spill_list[ring][each][place])
          if (!found && spill_list[ring][each][place] == index) begin
            spill_list[ring][each].delete(place);
            found = 1;
          end
    end
    if (spill_count[ring] > 0)
      spill_count[ring]--;
    fill_tag_ring[tag] = ring;
    fill_tag_index[tag] = index;
    fill_tag_edge[tag] = edge_count;
  endfunction

  function automatic void read(logic [31:0] index, int tag);
    int queue;
    if (!owner.exists(index) || !(owner[index] == DATA || owner[index] == SPILL)) begin
      fail($sformatf("read of %0h, owned as %s", index, owner_name(index)));
      return;
    end
    if (owner[index] == SPILL) begin
      fill_request(index, tag);
    end else begin
      queue = owner_queue[index];
      if (queue_chain[queue].size() == 0 || queue_chain[queue][0] != index)
        fail($sformatf("read of %0h out of order in queue %0d", index, queue));
      else
        void'(queue_chain[queue].pop_front());
    end
    owner[index] = READING;
    tag_index[tag] = index;
  endfunction

  // Check nothing before the first core_rst_n
  bit reset_seen = 0;

  always @(posedge core_clk) begin
    edge_count++;
    if (core_rst_n === 1'b0)
      reset_seen = 1;
    if (!core_rst_n || !reset_seen) begin
      clear();
    end else begin
      if (mem_wr_valid && mem_wr_ready && !mem_wr_last)
        beat0_meta = mem_wr_meta;
      if (mem_wr_valid && mem_wr_ready && mem_wr_last) begin
        if (mem_wr_meta[11])
          write_spill(mem_wr_addr, beat0_meta, mem_wr_meta);
        else
          write_data(mem_wr_addr, beat0_meta, mem_wr_meta);
      end
      if (mem_rd_valid)
        read(mem_rd_addr, int'(mem_rd_tag));
      if (mem_rsp_valid && !mem_rsp_last && fill_tag_ring[mem_rsp_tag] >= 0) begin
        fill_return_index[fill_tag_ring[mem_rsp_tag]] = fill_tag_index[mem_rsp_tag];
        fill_return_edge[fill_tag_ring[mem_rsp_tag]] = edge_count;
        fill_tag_ring[mem_rsp_tag] = -1;
      end
      if (mem_rsp_valid && mem_rsp_last) begin
        if (owner.exists(tag_index[mem_rsp_tag]) && owner[tag_index[mem_rsp_tag]] == READING) begin
          owner.delete(tag_index[mem_rsp_tag]);
          owner_queue.delete(tag_index[mem_rsp_tag]);
        end
      end
    end
  end

endmodule
