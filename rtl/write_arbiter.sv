// Frame write arbiter
module write_arbiter
  import voq_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             init_done,

  input  logic [PORTS-1:0]                 frm_valid,
  input  logic [PORTS-1:0]                 frm_last,
  input  logic [PORTS-1:0][5:0]            frm_queue,
  input  logic [PORTS-1:0][2:0]            frm_cells,
  input  logic [PORTS-1:0][BEAT_BITS-1:0]  frm_data,
  output logic [PORTS-1:0]                 frm_ready,
  output logic [PORTS-1:0]                 enq_valid,
  output logic [PORTS-1:0][5:0]            enq_queue,

  output logic                             mem_wr_valid,
  input  logic                             mem_wr_ready,
  output logic [INDEX_BITS-1:0]            mem_wr_addr,
  output logic                             mem_wr_last,
  output logic [BEAT_BITS-1:0]             mem_wr_data,
  output logic [META_BITS-1:0]             mem_wr_meta,

  input  logic                             alloc_valid,
  input  logic [INDEX_BITS-1:0]            alloc_index,
  output logic                             alloc_pop,

  input  logic                             spill_valid,
  input  logic [INDEX_BITS-1:0]            spill_index,
  input  logic [INDEX_BITS-1:0]            spill_link,
  output logic                             spill_grant,
  input  logic [BEAT_BITS-1:0]             spill_data,
  output logic                             spill_written,

  input  logic                             tail_hold,
  output logic                             tail_read,
  output logic [7:0]                       tail_read_word,
  input  logic [INDEX_BITS-1:0]            tail_index,
  output logic                             tail_write,
  output logic [7:0]                       tail_write_word,
  output logic [INDEX_BITS-1:0]            tail_write_index,

  output logic                             frame_written,
  output logic                             spill_frame
);

  localparam int SOURCES = PORTS + 1;
  localparam int SOURCE_BITS = $clog2(SOURCES);
  localparam logic [SOURCE_BITS-1:0] SPILL_SOURCE = SOURCE_BITS'(PORTS);
  localparam int SLOTS = 2;

  // grant
  logic [SOURCES-1:0]           candidate;
  logic [SOURCE_BITS-1:0]       pointer;
  logic [SOURCES-1:0]           presents;
  logic [PORTS-1:0]             owed;
  logic                         spill_room;
  logic                         found;
  logic [SOURCE_BITS-1:0]       pick;
  logic                         picked;
  logic [SOURCE_BITS-1:0]       source;
  logic                         grant;
  logic                         grant_spill;
  logic                         granted_last;

  // frame slots, granted and sent in turn
  logic                         grant_slot;
  logic                         send_slot;
  logic                         next_send_slot;
  logic [SLOTS-1:0]             slot_busy;
  logic [SLOTS-1:0]             slot_ready;
  logic [SLOTS-1:0]             slot_spill;
  logic [1:0]                   slot_port [SLOTS];
  logic [5:0]                   slot_queue [SLOTS];
  logic [2:0]                   slot_cells [SLOTS];
  logic [INDEX_BITS-1:0]        slot_successor [SLOTS];
  logic [INDEX_BITS-1:0]        slot_own [SLOTS];

  // tail stages, G+1 and G+2
  logic                         fetch0;
  logic                         fetch0_slot;
  logic                         fetch1;
  logic                         fetch1_slot;

  // beat takes
  logic                         spill_copy;
  logic                         take_first;
  logic                         take_last;
  logic                         take_first_next;
  logic [INDEX_BITS-1:0]        send_own;
  logic [META_BITS-1:0]         send_meta1;
  logic [BEAT_BITS-1:0]         taken_beat;
  logic                         taking;
  logic                         direct;

  // hold register, one beat that waits for the port register
  logic                         hold_valid;
  logic                         hold_last;
  logic                         hold_spill;
  logic [INDEX_BITS-1:0]        hold_addr;
  logic [META_BITS-1:0]         hold_meta;
  logic [BEAT_BITS-1:0]         hold_data;
  logic                         hold_valid_next;

  // port register
  logic                         advance;
  logic                         spill_second;
  logic                         load_port;
  logic                         port_valid_next;
  logic                         port_last_next;
  logic                         beat1_out;
  logic                         out_spill;
  logic [1:0]                   out_port;
  logic [5:0]                   out_queue;

  // Pick the source a cycle ahead of the grant. A partition with a frame in
  // a slot is left out until its beat 1 has been taken, and an index must
  // stand in the allocation queue after the pop in progress. A spill frame
  // waits until no other frame is in the slots and the hold register is
  // empty, because its beat 0 is copied into that register in G+1.
  for (genvar k = 0; k < PORTS; k++) begin : g_candidate
    always_comb begin
      owed[k] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_busy[s] && !slot_spill[s] && slot_port[s] == 2'(k)) begin
          owed[k] = 1'b1;
        end
      end
    end
    assign presents[k] = frm_valid[k] && !frm_last[k];
    assign candidate[k] = presents[k] && alloc_valid && !owed[k];
  end
  assign spill_room = slot_busy == '0 && !hold_valid;
  assign presents[SPILL_SOURCE] = spill_valid;
  assign candidate[SPILL_SOURCE] = spill_valid && spill_room;

  rotate_pick #(
    .WIDTH (SOURCES)
  ) u_pick (
    .request (candidate),
    .first   (pointer),
    .found   (found),
    .index   (pick)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked <= 1'b0;
    end else begin
      picked <= found;
    end
  end

  always_ff @(posedge clk) begin
    source <= pick;
  end

  // The grant confirms the pick, since a spill offer can be withdrawn.
  assign grant = picked
              && presents[source]
              && init_done
              && !granted_last
              && !slot_busy[grant_slot]
              && !tail_hold
              && (source != SPILL_SOURCE || spill_room);
  assign grant_spill = grant && source == SPILL_SOURCE;
  assign alloc_pop = grant && !grant_spill;
  assign spill_grant = grant_spill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      granted_last <= 1'b0;
      grant_slot <= 1'b0;
    end else begin
      granted_last <= grant;
      if (grant) begin
        pointer <= source == SPILL_SOURCE ? '0 : source + 1'b1;
        grant_slot <= !grant_slot;
      end
    end
  end

  // tail stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch0 <= 1'b0;
      fetch1 <= 1'b0;
    end else begin
      fetch0 <= grant;
      fetch1 <= fetch0;
    end
  end

  always_ff @(posedge clk) begin
    fetch0_slot <= grant_slot;
    fetch1_slot <= fetch0_slot;
  end

  // Load the free slot with every pick, so that the grant only sets its busy
  // flag. A pick that the grant refuses leaves the slot free.
  always_ff @(posedge clk) begin
    if (picked && !slot_busy[grant_slot]) begin
      slot_spill[grant_slot] <= source == SPILL_SOURCE;
      slot_port[grant_slot] <= source[1:0];
      slot_queue[grant_slot] <= frm_queue[source[1:0]];
      slot_cells[grant_slot] <= frm_cells[source[1:0]];
      slot_successor[grant_slot] <= source == SPILL_SOURCE ? spill_link : alloc_index;
      slot_own[grant_slot] <= spill_index;
    end
    if (fetch1 && !slot_spill[fetch1_slot]) begin
      slot_own[fetch1_slot] <= tail_index;
    end
  end

  // read and write the tail word
  assign tail_read = fetch0 && !slot_spill[fetch0_slot];
  assign tail_read_word = {slot_port[fetch0_slot], slot_queue[fetch0_slot]};
  assign tail_write = fetch1 && !slot_spill[fetch1_slot];
  assign tail_write_word = {slot_port[fetch1_slot], slot_queue[fetch1_slot]};
  assign tail_write_index = slot_successor[fetch1_slot];

  // A spill frame's beat 0 is copied into the hold register in G+1, the
  // only cycle in which free_cache still shows the buffer.
  assign spill_copy = fetch0 && slot_spill[fetch0_slot];
  assign next_send_slot = take_last || spill_copy ? !send_slot : send_slot;

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_ready <= '0;
      send_slot <= 1'b0;
    end else begin
      if (grant) begin
        slot_busy[grant_slot] <= 1'b1;
      end
      if (fetch1 && !slot_spill[fetch1_slot]) begin
        slot_ready[fetch1_slot] <= 1'b1;
      end
      if (take_last || spill_copy) begin
        slot_busy[send_slot] <= 1'b0;
        slot_ready[send_slot] <= 1'b0;
      end
      send_slot <= next_send_slot;
    end
  end

  // Beat 0 of a partition is taken once its slot is next, its own index is
  // known, and the port register will be free at the end of that cycle.
  // Beat 1 follows in the next cycle, as the partition requires. The port
  // register is free if it is empty or holds a beat 1, which the controller
  // always takes in the cycle after beat 0.
  assign take_first_next = !take_first
                        && slot_busy[next_send_slot]
                        && !slot_spill[next_send_slot]
                        && (slot_ready[next_send_slot]
                            || (fetch1 && fetch1_slot == next_send_slot)
                            || (fetch0 && fetch0_slot == next_send_slot))
                        && !hold_valid_next
                        && (!port_valid_next || port_last_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_first <= 1'b0;
      take_last <= 1'b0;
      frm_ready <= '0;
    end else begin
      take_first <= take_first_next;
      take_last <= take_first;
      for (int k = 0; k < PORTS; k++) begin
        frm_ready[k] <= (take_first_next && slot_port[next_send_slot] == 2'(k))
                     || (take_first && slot_port[send_slot] == 2'(k));
      end
    end
  end

  // The tail word read in G+1 arrives in G+2, in time for a take in G+2.
  assign send_own = slot_ready[send_slot] ? slot_own[send_slot] : tail_index;

  always_comb begin
    send_meta1 = '0;
    send_meta1[1:0] = slot_port[send_slot];
    send_meta1[7:2] = slot_queue[send_slot];
    send_meta1[10:8] = slot_cells[send_slot];
  end

  // frm_ready is one-hot, so it selects the beat being taken.
  always_comb begin
    taken_beat = '0;
    for (int k = 0; k < PORTS; k++) begin
      if (frm_ready[k]) begin
        taken_beat = taken_beat | frm_data[k];
      end
    end
  end

  // A beat goes straight into the port register when that register moves
  // on with nothing older waiting, and into the hold register otherwise.
  assign taking = take_first || take_last;
  assign advance = !mem_wr_valid || mem_wr_ready;
  assign spill_second = mem_wr_valid && !mem_wr_last && out_spill;
  assign direct = advance && !hold_valid && !spill_second;
  assign hold_valid_next = hold_valid ? !(advance && !spill_second) : (spill_copy || (taking && !direct));

  // hold register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (spill_copy) begin
      hold_last <= 1'b0;
      hold_spill <= 1'b1;
      hold_addr <= slot_own[fetch0_slot];
      hold_meta <= {slot_own[fetch0_slot], slot_successor[fetch0_slot]};
      hold_data <= spill_data;
    end else if (taking && !direct) begin
      hold_last <= 1'b1;
      hold_spill <= 1'b0;
      hold_meta <= send_meta1;
      hold_data <= taken_beat;
    end
  end

  // port register
  // Beat 1 of a spill frame carries no data, only its flag and bank group.
  assign load_port = advance && (spill_second || hold_valid || taking);
  assign port_valid_next = advance ? spill_second || hold_valid || taking : mem_wr_valid;
  assign port_last_next = advance ? spill_second || (hold_valid ? hold_last : take_last) : mem_wr_last;
  assign beat1_out = mem_wr_valid && mem_wr_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_wr_valid <= 1'b0;
      mem_wr_last <= 1'b0;
    end else begin
      mem_wr_valid <= port_valid_next;
      mem_wr_last <= port_last_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load_port) begin
      if (spill_second) begin
        mem_wr_data <= '0;
        mem_wr_meta <= {52'd0, 1'b1, 8'd0, mem_wr_addr[2:0]};
      end else if (hold_valid) begin
        mem_wr_data <= hold_data;
        mem_wr_meta <= hold_meta;
        if (!hold_last) begin
          mem_wr_addr <= hold_addr;
          out_spill <= hold_spill;
        end
      end else begin
        mem_wr_data <= taken_beat;
        mem_wr_meta <= take_first ? {send_own, slot_successor[send_slot]} : send_meta1;
        if (take_first) begin
          mem_wr_addr <= send_own;
          out_spill <= 1'b0;
          out_port <= slot_port[send_slot];
          out_queue <= slot_queue[send_slot];
        end
      end
    end
  end

  // report the frame once beat 1 is taken
  assign spill_written = beat1_out && out_spill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_valid <= '0;
      frame_written <= 1'b0;
      spill_frame <= 1'b0;
    end else begin
      for (int k = 0; k < PORTS; k++) begin
        enq_valid[k] <= beat1_out && !out_spill && out_port == 2'(k);
      end
      frame_written <= beat1_out && !out_spill;
      spill_frame <= beat1_out && out_spill;
    end
  end

  always_ff @(posedge clk) begin
    if (beat1_out && !out_spill) begin
      enq_queue[out_port] <= out_queue;
    end
  end

  // Checks start with the first reset, because the start state is random.
  logic checking = 1'b0;

  always_ff @(posedge clk) checking <= checking || !rst_n;

  // beat order at both ports
  for (genvar k = 0; k < PORTS; k++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n || !checking)
      !(frm_ready[k] && take_first) || (frm_valid[k] && !frm_last[k]));
    assert property (@(posedge clk) disable iff (!rst_n || !checking)
      !(frm_ready[k] && take_last) || (frm_valid[k] && frm_last[k]));
  end
  assert property (@(posedge clk) disable iff (!rst_n || !checking) !(grant && granted_last));
  assert property (@(posedge clk) disable iff (!rst_n || !checking) !(grant && !grant_spill && !alloc_valid));
  assert property (@(posedge clk) disable iff (!rst_n || !checking) !(spill_copy && (hold_valid || taking || fetch0_slot != send_slot)));

endmodule
