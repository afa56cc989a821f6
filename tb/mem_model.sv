// Memory controller model
module mem_model
  import voq_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         mem_wr_valid,
  output logic         mem_wr_ready,
  input  logic [31:0]  mem_wr_addr,
  input  logic         mem_wr_last,
  input  logic [511:0] mem_wr_data,
  input  logic [63:0]  mem_wr_meta,
  input  logic         mem_rd_valid,
  output logic         mem_rd_ready,
  input  logic [31:0]  mem_rd_addr,
  input  logic [5:0]   mem_rd_tag,
  output logic         mem_rsp_valid,
  output logic [5:0]   mem_rsp_tag,
  output logic         mem_rsp_last,
  output logic [511:0] mem_rsp_data,
  output logic [63:0]  mem_rsp_meta
);

  // Outputs may still move for the synchronizer, its two plain stages and
  // the output register after core_rst_n falls
  localparam int ENTRY_EDGES = 4;

  // Stored frames
  logic [511:0] stored_beat0 [int unsigned];
  logic [511:0] stored_beat1 [int unsigned];
  logic [63:0] stored_meta0 [int unsigned];
  logic [63:0] stored_meta1 [int unsigned];

  // Write in progress
  bit have_beat0;
  bit stalling;
  longint frames_begun;
  logic [31:0] beat0_addr;
  logic [511:0] beat0_data;
  logic [63:0] beat0_meta;

  // Reads in flight, by tag
  bit tag_busy [TAGS];
  longint tag_free_edge [TAGS];
  logic [31:0] tag_index [TAGS];
  logic [511:0] tag_beat0 [TAGS];
  logic [511:0] tag_beat1 [TAGS];
  logic [63:0] tag_meta0 [TAGS];
  logic [63:0] tag_meta1 [TAGS];

  // Return slots, by the edge that drives the beat
  int slot_tag [longint];
  bit slot_last [longint];

  longint edge_count;
  int low_edges;
  int stop_left;
  int stop_requests;

  initial begin
    mem_wr_ready = 0;
    mem_rd_ready = 1;
    mem_rsp_valid = 0;
    mem_rsp_tag = 0;
    mem_rsp_last = 0;
    mem_rsp_data = 0;
    mem_rsp_meta = 0;
    edge_count = 0;
    low_edges = 0;
    clear();
  end

  function automatic void clear();
    stored_beat0.delete();
    stored_beat1.delete();
    stored_meta0.delete();
    stored_meta1.delete();
    have_beat0 = 0;
    stalling = 0;
    frames_begun = 0;
    beat0_addr = 0;
    beat0_data = 0;
    beat0_meta = 0;
    for (int tag = 0; tag < TAGS; tag++) begin
      tag_busy[tag] = 0;
      tag_free_edge[tag] = 0;
    end
    slot_tag.delete();
    slot_last.delete();
    stop_left = 0;
    stop_requests = 0;
  endfunction

  // Check a data frame against the cells it claims to hold
  function automatic void check_frame(logic [31:0] addr, logic [511:0] data0, logic [511:0] data1,
                                      logic [63:0] meta0, logic [63:0] meta1);
    int cells;
    int port;
    int queue;
    int cell_port;
    int cell_queue;
    int unsigned seq;
    int unsigned last_seq;
    int cell_epoch;
    logic [255:0] payload;
    cells = int'(meta1[10:8]);
    port = int'(meta1[1:0]);
    queue = int'(meta1[7:2]);
    if (meta0[63:32] !== addr)
      fail($sformatf("write at %0h: own index %0h in meta", addr, meta0[63:32]));
    if (meta1[63:12] !== 0)
      fail($sformatf("write at %0h: meta beat 1 bits 63:12 are %h", addr, meta1[63:12]));
    if (cells < 1 || cells > 4)
      fail($sformatf("write at %0h: cell count %0d", addr, cells));
    if (queue[1:0] >= CLASSES)
      fail($sformatf("write at %0h: queue %0d has a class out of range", addr, queue));
    for (int index = 0; index < cells && index < 4; index++) begin
      payload = (index < 2) ? data0[index * 256 +: 256] : data1[(index - 2) * 256 +: 256];
      if (!decode_cell(payload, cell_port, cell_queue, seq, cell_epoch)) begin
        fail($sformatf("write at %0h: cell %0d corrupted", addr, index));
      end else begin
        if (cell_port != port || cell_queue != queue)
          fail($sformatf("write at %0h: cell %0d of port %0d queue %0d in a frame of port %0d queue %0d",
                         addr, index, cell_port, cell_queue, port, queue));
        if (index > 0 && seq <= last_seq)
          fail($sformatf("write at %0h: cell %0d out of order", addr, index));
        last_seq = seq;
      end
    end
  endfunction

  // Pick the latest free pair of return slots at or before the target
  function automatic longint find_slot(longint earliest, longint target);
    for (longint slot = target; slot >= earliest; slot--)
      if (!slot_tag.exists(slot) && !slot_tag.exists(slot + 1))
        return slot;
    for (longint slot = target + 1; ; slot++)
      if (!slot_tag.exists(slot) && !slot_tag.exists(slot + 1))
        return slot;
  endfunction

  // Put a fill's return three cycles after a data frame's, so that with
  // the fabric ready the fill tag is freed in the cycle in which that
  // frame's beat 1 is taken (Queue protocol, Read buffer and Tags)
  function automatic longint slot_beside_data(longint earliest, longint latest);
    foreach (slot_tag[slot])
      if (slot >= earliest - 3 && slot + 3 <= latest && !slot_last[slot] && !tag_meta1[slot_tag[slot]][11] &&
          !slot_tag.exists(slot + 3) && !slot_tag.exists(slot + 4))
        return slot + 3;
    return -1;
  endfunction

  // Hold the model in reset and check nothing before the first core_rst_n,
  // since the block's flops keep their power-up values until then
  bit reset_seen = 0;

  always @(posedge core_clk) begin
    edge_count++;
    low_edges = core_rst_n ? 0 : low_edges + 1;
    if (core_rst_n === 1'b0)
      reset_seen = 1;

    if (!core_rst_n || !reset_seen) begin
      // Reset with the block; outputs must be quiet past the entry margin
      clear();
      if (reset_seen && low_edges > ENTRY_EDGES && mem_wr_valid)
        fail("mem_wr_valid high during core reset");
      if (reset_seen && low_edges > ENTRY_EDGES && mem_rd_valid)
        fail("mem_rd_valid high during core reset");
      mem_wr_ready <= 0;
      mem_rd_ready <= 1;
      if (junk_during_reset && random_percent(50)) begin
        mem_rsp_valid <= 1;
        mem_rsp_tag <= 6'(random_word());
        mem_rsp_last <= random_word() % 2 == 1;
        mem_rsp_data <= {16{random_word()}};
        mem_rsp_meta <= {random_word(), random_word()};
      end else begin
        mem_rsp_valid <= 0;
      end
    end else begin
      // Write port
      if (have_beat0 && stalling) begin
        if (!mem_wr_valid || !mem_wr_last || mem_wr_addr !== beat0_addr)
          fail($sformatf("write at %0h: beat 1 not presented in the cycle after beat 0", beat0_addr));
        stalling = 0;
      end else if (have_beat0) begin
        if (!mem_wr_valid || !mem_wr_last || mem_wr_addr !== beat0_addr) begin
          fail($sformatf("write at %0h: beat 1 not presented in the cycle after beat 0", beat0_addr));
        end else begin
          stored_beat0[beat0_addr] = beat0_data;
          stored_beat1[beat0_addr] = mem_wr_data;
          stored_meta0[beat0_addr] = beat0_meta;
          stored_meta1[beat0_addr] = mem_wr_meta;
          if (mem_wr_meta[11]) begin
            int most;
            most = 0;
            foreach (group_returns[group])
              if (group_returns[group] > most)
                most = group_returns[group];
            if (most <= high_mark_least)
              fail($sformatf("spill frame at %0h with no bank group past %0d returned frames, the high mark",
                             beat0_addr, high_mark_least));
            spill_writes++;
          end else begin
            frames_written++;
            check_frame(beat0_addr, beat0_data, mem_wr_data, beat0_meta, mem_wr_meta);
          end
          if (64'(beat0_addr) >= buffer_frames)
            fail($sformatf("write at %0h: index at or above BUFFER_FRAMES", beat0_addr));
        end
        have_beat0 = 0;
      end else if (mem_wr_valid && mem_wr_ready) begin
        if (mem_wr_last) begin
          fail($sformatf("write at %0h: beat 1 without beat 0", mem_wr_addr));
        end else begin
          have_beat0 = 1;
          beat0_addr = mem_wr_addr;
          beat0_data = mem_wr_data;
          beat0_meta = mem_wr_meta;
          frames_begun++;
          if (frames_begun == write_stall_frame) begin
            stalling = 1;
            $display("%0t memory: beat 1 of the write at %0h stalled for one cycle, against the interface",
                     $time, mem_wr_addr);
          end
        end
      end
      if (stalling)
        mem_wr_ready <= 0;
      else
        mem_wr_ready <= have_beat0 ? 1'b1 : random_percent(write_ready_percent);

      // Early stop: at most eight requests once ready is low
      if (mem_rd_ready)
        stop_requests = 0;
      if (mem_rd_valid && !mem_rd_ready) begin
        stop_requests++;
        if (stop_requests > STOP_REQUESTS)
          fail($sformatf("read request %0d after mem_rd_ready fell", stop_requests));
      end

      // Read requests
      if (mem_rd_valid) begin
        int tag;
        longint slot;
        int latency;
        tag = int'(mem_rd_tag);
        if (tag_busy[tag] || edge_count < tag_free_edge[tag])
          fail($sformatf("read tag %0d reused before its return arrived", tag));
        if (!stored_meta1.exists(mem_rd_addr)) begin
          fail($sformatf("read of index %0h, which holds no written frame", mem_rd_addr));
          tag_beat0[tag] = 0;
          tag_beat1[tag] = 0;
          tag_meta0[tag] = 0;
          tag_meta1[tag] = 0;
        end else begin
          tag_beat0[tag] = stored_beat0[mem_rd_addr];
          tag_beat1[tag] = stored_beat1[mem_rd_addr];
          tag_meta0[tag] = stored_meta0[mem_rd_addr];
          tag_meta1[tag] = stored_meta1[mem_rd_addr];
          if (stored_meta1[mem_rd_addr][11]) begin
            spill_reads++;
          end else begin
            data_reads++;
            group_reads[mem_rd_addr[2:0]]++;
            if (group_reads[mem_rd_addr[2:0]] > group_reads_most[mem_rd_addr[2:0]])
              group_reads_most[mem_rd_addr[2:0]] = group_reads[mem_rd_addr[2:0]];
          end
        end
        tag_busy[tag] = 1;
        tag_index[tag] = mem_rd_addr;
        latency = latency_min + int'(random_below(latency_max - latency_min + 1));
        slot = -1;
        if (fill_beside_data && tag_meta1[tag][11])
          slot = slot_beside_data(edge_count + latency_min - 1, edge_count + latency_max - 1);
        if (slot < 0)
          slot = find_slot(edge_count + 1, edge_count + latency - 1);
        slot_tag[slot] = tag;
        slot_last[slot] = 0;
        slot_tag[slot + 1] = tag;
        slot_last[slot + 1] = 1;
      end

      // Stop requests
      if (stop_left > 0) begin
        stop_left--;
        mem_rd_ready <= 0;
      end else if (read_stop_max > 0 && random_percent(read_stop_percent)) begin
        stop_left = 1 + int'(random_below(read_stop_max));
        mem_rd_ready <= 0;
      end else begin
        mem_rd_ready <= 1;
      end

      // Returns, never stalled
      if (slot_tag.exists(edge_count)) begin
        int tag;
        tag = slot_tag[edge_count];
        mem_rsp_valid <= 1;
        mem_rsp_tag <= 6'(tag);
        mem_rsp_last <= slot_last[edge_count];
        mem_rsp_data <= slot_last[edge_count] ? tag_beat1[tag] : tag_beat0[tag];
        mem_rsp_meta <= slot_last[edge_count] ? tag_meta1[tag] : tag_meta0[tag];
        if (slot_last[edge_count]) begin
          frame_t frame;
          tag_busy[tag] = 0;
          tag_free_edge[tag] = edge_count + 2;
          if (!tag_meta1[tag][11]) begin
            group_returns[tag_index[tag][2:0]]++;
            group_reads[tag_index[tag][2:0]]--;
            frame.index = tag_index[tag];
            frame.meta = tag_meta1[tag];
            frame.beat0 = tag_beat0[tag];
            frame.beat1 = tag_beat1[tag];
            returned_frames.push_back(frame);
          end
        end
        slot_tag.delete(edge_count);
        slot_last.delete(edge_count);
      end else begin
        mem_rsp_valid <= 0;
        mem_rsp_tag <= 6'(random_word());
        mem_rsp_last <= 0;
        mem_rsp_data <= 0;
        mem_rsp_meta <= 0;
      end
    end
  end

endmodule
