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
  logic                         found;
  logic [SOURCE_BITS-1:0]       pick;
  logic                         picked;
  logic [SOURCE_BITS-1:0]       source;
  logic                         grant;
  logic                         grant_spill;
  logic                         granted_last;

  // frame slots, filled and sent in grant order
  logic                         grant_slot;
  logic                         send_slot;
  logic [SLOTS-1:0]             slot_busy;
  logic [SLOTS-1:0]             slot_ready;
  logic [SLOTS-1:0]             slot_spill;
  logic [1:0]                   slot_port [SLOTS];
  logic [5:0]                   slot_queue [SLOTS];
  logic [2:0]                   slot_cells [SLOTS];
  logic [INDEX_BITS-1:0]        slot_successor [SLOTS];
  logic [INDEX_BITS-1:0]        slot_own [SLOTS];
  logic [BEAT_BITS-1:0]         slot_beat0 [SLOTS];
  logic [BEAT_BITS-1:0]         slot_beat1 [SLOTS];

  // beat fetch stages, G+1 and G+2
  logic                         fetch0;
  logic                         fetch0_slot;
  logic [SOURCE_BITS-1:0]       fetch0_source;
  logic                         fetch1;
  logic                         fetch1_slot;
  logic [SOURCE_BITS-1:0]       fetch1_source;
  logic [SOURCE_BITS-1:0]       beat_source;
  logic [BEAT_BITS-1:0]         beat;

  // port register
  logic                         send_ready;
  logic [INDEX_BITS-1:0]        send_own;
  logic [META_BITS-1:0]         send_meta1;
  logic                         beat0_out;
  logic                         beat1_out;
  logic                         out_spill;
  logic [1:0]                   out_port;
  logic [5:0]                   out_queue;

  // Pick the source a cycle ahead of the grant. A partition whose beat 0 is
  // being taken is left out, and an index must stand in the allocation
  // queue after the pop in progress.
  for (genvar k = 0; k < PORTS; k++) begin : g_candidate
    assign presents[k] = frm_valid[k] && !frm_last[k];
    assign candidate[k] = presents[k] && alloc_valid && !(fetch0 && fetch0_source == SOURCE_BITS'(k));
  end
  assign presents[SPILL_SOURCE] = spill_valid;
  assign candidate[SPILL_SOURCE] = spill_valid;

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
              && !tail_hold;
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

  // frame ready for beats 0 and 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frm_ready <= '0;
    end else begin
      for (int k = 0; k < PORTS; k++) begin
        frm_ready[k] <= (grant && !grant_spill && source == SOURCE_BITS'(k))
                     || (fetch0 && fetch0_source == SOURCE_BITS'(k));
      end
    end
  end

  // fetch stages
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
    fetch0_source <= source;
    fetch1_slot <= fetch0_slot;
    fetch1_source <= fetch0_source;
  end

  // load the slot at the grant
  always_ff @(posedge clk) begin
    if (grant) begin
      slot_spill[grant_slot] <= grant_spill;
      slot_port[grant_slot] <= source[1:0];
      slot_queue[grant_slot] <= frm_queue[source[1:0]];
      slot_cells[grant_slot] <= frm_cells[source[1:0]];
      slot_successor[grant_slot] <= grant_spill ? spill_link : alloc_index;
      slot_own[grant_slot] <= spill_index;
    end
    if (fetch1 && !slot_spill[fetch1_slot]) begin
      slot_own[fetch1_slot] <= tail_index;
    end
  end

  // Grants are two cycles apart, so the fetch stages never meet and share
  // one beat multiplexer.
  assign beat_source = fetch0 ? fetch0_source : fetch1_source;

  always_comb begin
    beat = frm_data[beat_source[1:0]];
    if (beat_source == SPILL_SOURCE) begin
      beat = fetch0 ? spill_data : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch0) begin
      slot_beat0[fetch0_slot] <= beat;
    end
    if (fetch1) begin
      slot_beat1[fetch1_slot] <= beat;
    end
  end

  // read and write the tail word
  assign tail_read = fetch0 && !slot_spill[fetch0_slot];
  assign tail_read_word = {slot_port[fetch0_slot], slot_queue[fetch0_slot]};
  assign tail_write = fetch1 && !slot_spill[fetch1_slot];
  assign tail_write_word = {slot_port[fetch1_slot], slot_queue[fetch1_slot]};
  assign tail_write_index = slot_successor[fetch1_slot];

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
      if (fetch1) begin
        slot_ready[fetch1_slot] <= 1'b1;
      end
      if (beat0_out && mem_wr_ready) begin
        slot_busy[send_slot] <= 1'b0;
        slot_ready[send_slot] <= 1'b0;
        send_slot <= !send_slot;
      end
    end
  end

  // The tail word read in G+1 arrives in G+2 and goes straight to the port
  // register when the port is free.
  assign send_ready = slot_ready[send_slot] || (fetch1 && fetch1_slot == send_slot);
  assign send_own = slot_ready[send_slot] || slot_spill[send_slot] ? slot_own[send_slot] : tail_index;

  always_comb begin
    send_meta1 = '0;
    if (slot_spill[send_slot]) begin
      send_meta1[11] = 1'b1;
      send_meta1[2:0] = slot_own[send_slot][2:0];
    end else begin
      send_meta1[1:0] = slot_port[send_slot];
      send_meta1[7:2] = slot_queue[send_slot];
      send_meta1[10:8] = slot_cells[send_slot];
    end
  end

  // port register
  assign beat0_out = mem_wr_valid && !mem_wr_last;
  assign beat1_out = mem_wr_valid && mem_wr_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_wr_valid <= 1'b0;
      mem_wr_last <= 1'b0;
    end else if (beat0_out && mem_wr_ready) begin
      mem_wr_last <= 1'b1;
    end else if (!beat0_out) begin
      mem_wr_valid <= send_ready;
      mem_wr_last <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat0_out && mem_wr_ready) begin
      mem_wr_data <= slot_beat1[send_slot];
      mem_wr_meta <= send_meta1;
    end else if (!beat0_out && send_ready) begin
      mem_wr_addr <= send_own;
      mem_wr_data <= slot_beat0[send_slot];
      mem_wr_meta <= {send_own, slot_successor[send_slot]};
      out_spill <= slot_spill[send_slot];
      out_port <= slot_port[send_slot];
      out_queue <= slot_queue[send_slot];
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

  // beat order at both ports
  for (genvar k = 0; k < PORTS; k++) begin : g_check
    assert property (@(posedge clk) !(fetch0 && fetch0_source == SOURCE_BITS'(k)) || (frm_valid[k] && !frm_last[k]));
    assert property (@(posedge clk) !(fetch1 && fetch1_source == SOURCE_BITS'(k)) || (frm_valid[k] && frm_last[k]));
  end
  assert property (@(posedge clk) !(grant && granted_last));
  assert property (@(posedge clk) disable iff (!rst_n) !(grant && !grant_spill && !alloc_valid));
  assert property (@(posedge clk) !(fetch0 && fetch1));

endmodule
