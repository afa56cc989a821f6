// Free-index cache
module free_cache
  import voq_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [31:0]              buffer_frames,
  input  logic [7:0]               low_mark,
  input  logic [7:0]               high_mark,

  output logic                     alloc_valid,
  output logic [INDEX_BITS-1:0]    alloc_index,
  input  logic                     alloc_pop,

  input  logic                     push_valid,
  input  logic [INDEX_BITS-1:0]    push_index,

  output logic                     spill_valid,
  output logic [INDEX_BITS-1:0]    spill_index,
  output logic [INDEX_BITS-1:0]    spill_link,
  input  logic                     spill_grant,
  output logic [BEAT_BITS-1:0]     spill_data,
  input  logic                     spill_written,

  output logic                     fill_req_valid,
  output logic [INDEX_BITS-1:0]    fill_req_addr,
  output logic [1:0]               fill_req_id,
  input  logic                     fill_issue,
  input  logic                     fill_rsp_valid,
  input  logic [1:0]               fill_rsp_id,
  input  logic [BEAT_BITS-1:0]     fill_rsp_data,
  // The fill's own index and the ring bits of its link are known already.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [META_BITS-1:0]     fill_rsp_meta,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [7:0][8:0]          ring_count,
  output logic                     fill_frame,
  output logic                     ecc_corrected,
  output logic                     ecc_failed
);

  localparam int RINGS = 8;
  localparam int RING_BITS = 3;
  localparam int RING_SLOT_BITS = 8;
  localparam int RING_COUNT_BITS = RING_SLOT_BITS + 1;
  localparam int RING_SIZE = 1 << RING_SLOT_BITS;
  localparam int BUFFERS = 4;
  localparam int BUFFER_BITS = 2;
  localparam int BUFFER_SLOTS = BEAT_BITS / INDEX_BITS;
  localparam int BUFFER_SLOT_BITS = $clog2(BUFFER_SLOTS);
  localparam int BUFFER_COUNT_BITS = BUFFER_SLOT_BITS + 1;
  localparam int LISTS = 4;
  localparam int HIGH_BITS = INDEX_BITS - RING_BITS;
  localparam int FRAME_COUNT_BITS = HIGH_BITS - BUFFER_SLOT_BITS + 1;
  localparam int FIRST_FRESH = PORTS * QUEUES_PER_PORT;
  localparam int ALLOC_DEPTH = 4;
  localparam int ALLOC_COUNT_BITS = $clog2(ALLOC_DEPTH + 1);

  typedef enum logic [2:0] {
    FREE,
    COLLECTING,
    QUEUED,
    FILLING,
    SERVING
  } buffer_state_t;

  typedef enum logic [1:0] {
    FROM_MACRO,
    FROM_BUFFER,
    FROM_FRESH
  } source_t;

  // rings
  logic [RING_COUNT_BITS-1:0]   count [RINGS];
  logic [RING_SLOT_BITS-1:0]    read_pointer [RINGS];
  logic [RING_SLOT_BITS-1:0]    write_pointer [RINGS];
  logic [HIGH_BITS-1:0]         fresh [RINGS];
  logic [RINGS-1:0]             fresh_ok;
  logic [RINGS-1:0]             ring_write;
  logic [RINGS-1:0]             ring_read;
  logic [RINGS-1:0]             nonzero;
  logic [RINGS-1:0]             above_low;
  logic [RINGS-1:0]             below_low;
  logic [RINGS-1:0]             at_low;
  logic [RINGS-1:0]             below_high;
  logic [RINGS-1:0]             at_high;
  logic [RINGS-1:0]             over_high;

  // index buffers
  buffer_state_t                state [BUFFERS];
  logic [RING_BITS-1:0]         buffer_ring [BUFFERS];
  logic [1:0]                   buffer_list [BUFFERS];
  logic [BUFFER_COUNT_BITS-1:0] buffer_count [BUFFERS];
  logic [BUFFERS-1:0]           buffer_nonempty;
  logic [BUFFERS-1:0]           buffer_settled;
  logic [INDEX_BITS-1:0]        buffer_top [BUFFERS];
  logic [BUFFERS-1:0][BEAT_BITS-1:0] buffer_data;
  logic [BUFFERS-1:0]           buffer_room;
  logic [BUFFERS-1:0]           buffer_usable;
  logic [BUFFERS-1:0]           buffer_serves;
  logic [BUFFERS-1:0]           buffer_collects;
  logic [BUFFERS-1:0]           buffer_of_ring [RINGS];
  logic [BUFFERS-1:0]           reserve;
  logic [BUFFERS-1:0]           land;
  logic [BUFFERS-1:0]           land_keep;
  logic [INDEX_BITS-1:0]        land_index [BUFFERS];
  logic [BUFFERS-1:0]           take;
  logic [BUFFERS-1:0]           load;
  logic [BUFFERS-1:0]           clear;
  buffer_state_t                next_state [BUFFERS];

  // buffers seen from each ring
  logic [RINGS-1:0]             has_collecting;
  logic [BUFFER_BITS-1:0]       collecting_buffer [RINGS];
  logic [RINGS-1:0]             collecting_ready;
  logic [RINGS-1:0]             has_serving;
  logic [BUFFER_BITS-1:0]       first_serving [RINGS];
  logic [RINGS-1:0]             serving_ready;
  logic [BUFFER_BITS-1:0]       serving_buffer [RINGS];
  logic [BUFFERS-1:0]           flip;

  // rings waiting for a spill buffer, oldest first
  logic [RINGS-1:0]             waiting;
  logic [RINGS-1:0]             was_waiting;
  logic [RINGS-1:0]             starting;
  logic [RINGS-1:0]             older [RINGS];
  logic                         any_waiting;
  logic [RING_BITS-1:0]         oldest;
  logic [BUFFERS-1:0]           is_free;
  logic [BUFFERS-1:0]           collect_free;
  logic                         free_found;
  logic [BUFFER_BITS-1:0]       free_buffer;
  logic                         collect_start;

  // allocation plan, made one cycle ahead
  logic [RINGS-1:0]             has_index;
  logic [RING_BITS-1:0]         alloc_rotation;
  logic                         rotation_moves;
  logic [RING_BITS-1:0]         rotation_after;
  logic [RINGS-1:0]             stay_grant;
  logic [RINGS-1:0]             move_on_grant;
  logic [RINGS-1:0]             next_grant;
  logic                         next_found;
  logic [RING_BITS-1:0]         next_ring;
  source_t                      ring_source [RINGS];
  logic [BUFFER_BITS-1:0]       ring_buffer [RINGS];
  source_t                      next_source;
  logic [BUFFER_BITS-1:0]       next_buffer;
  logic                         plan_valid;
  logic                         plan_override;
  logic [RING_BITS-1:0]         plan_ring;
  source_t                      plan_source;
  logic [BUFFER_BITS-1:0]       plan_buffer;
  logic                         plan_ok;
  logic [BUFFERS-1:0]           plan_take;

  // allocation
  logic [ALLOC_COUNT_BITS-1:0]  alloc_count;
  logic                         alloc_popped;
  logic                         alloc_room;
  logic                         alloc_go;
  logic                         alloc_read;
  logic                         alloc_take;
  logic                         alloc_fresh;
  logic [1:0]                   alloc_stage;
  source_t                      alloc_stage_source [2];
  logic [INDEX_BITS-1:0]        alloc_stage_index [2];
  logic                         alloc_append;
  logic [INDEX_BITS-1:0]        alloc_append_index;

  // returned indexes
  logic [1:0]                   push_queue_count;
  logic [INDEX_BITS-1:0]        push_queue_head;
  logic [RING_BITS-1:0]         push_ring;
  logic                         push_direct;
  logic                         push_enter;
  logic [1:0]                   push_landing;
  logic [BUFFER_BITS-1:0]       push_land_buffer [2];
  logic [INDEX_BITS-1:0]        push_land_index [2];

  // macro
  logic                         push_write;
  logic [BUFFERS-1:0]           move_in;
  logic [BUFFERS-1:0]           move_out;
  logic                         move_found;
  logic [BUFFERS-1:0]           move_grant;
  logic [BUFFER_BITS-1:0]       move_buffer;
  logic                         move_go;
  logic                         move_write;
  logic                         access;
  logic                         access_write;
  logic [RING_BITS-1:0]         access_ring;
  logic [RING_SLOT_BITS-1:0]    access_pointer;
  logic [INDEX_BITS-1:0]        access_index;
  logic                         macro_enable;
  logic                         macro_write;
  logic [10:0]                  macro_addr;
  logic [INDEX_BITS-1:0]        macro_index;
  logic [38:0]                  macro_wdata;
  logic [38:0]                  macro_rdata;
  logic [1:0]                   read_stage;
  logic [1:0]                   read_stage_alloc;
  logic [BUFFER_BITS-1:0]       read_stage_buffer [2];
  logic                         read_landing;
  logic                         read_for_alloc;
  logic [BUFFER_BITS-1:0]       read_buffer;
  logic [INDEX_BITS-1:0]        read_index;
  logic                         read_corrected;
  logic                         read_failed;

  // spill lists
  logic [RINGS-1:0][FRAME_COUNT_BITS-1:0] frames;
  logic [FRAME_COUNT_BITS-1:0]  frames_up;
  logic [FRAME_COUNT_BITS-1:0]  frames_down;
  logic [FRAME_COUNT_BITS-1:0]  frames_load;
  logic [RINGS-1:0]             frames_rise;
  logic [RINGS-1:0]             frames_fall;
  logic [RINGS-1:0]             frames_keep;
  logic [RINGS-1:0]             has_frames;
  logic [RINGS*LISTS-1:0][HIGH_BITS-1:0] list_head;
  logic [RINGS*LISTS-1:0]       list_spill;
  logic [RINGS*LISTS-1:0]       list_fill;
  logic [RINGS*LISTS-1:0]       list_keep;
  logic [LISTS-1:0]             fill_outstanding [RINGS];
  logic [BUFFERS-1:0]           spill_ready;
  logic                         spill_found;
  logic [BUFFERS-1:0]           spill_candidate;
  logic [RING_BITS-1:0]         spill_candidate_ring;
  logic [1:0]                   spill_candidate_list;
  logic [1:0]                   spill_next_list [RINGS];
  logic [RINGS-1:0]             spill_candidate_rings;
  logic [RINGS*LISTS-1:0]       spill_head_select;
  logic [INDEX_BITS-1:0]        spill_candidate_link;
  logic [HIGH_BITS-1:0]         spill_candidate_head;
  logic [INDEX_BITS-1:0]        spill_candidate_index;
  logic                         offer_valid;
  logic [BUFFERS-1:0]           offer_buffer;
  logic [RING_BITS-1:0]         offer_ring;
  logic [1:0]                   offer_list;
  logic                         spill_active;
  logic                         spill_copy;
  logic [RING_BITS-1:0]         spill_ring;
  logic [1:0]                   spill_list;
  logic [HIGH_BITS-1:0]         spill_own;

  // fills
  logic [RINGS-1:0]             fill_candidate;
  logic [RINGS*LISTS-1:0]       fill_head_select;
  logic [RING_BITS-1:0]         fill_rotation;
  logic [RINGS-1:0]             fill_grant;
  logic [1:0]                   fill_list;
  logic [INDEX_BITS-1:0]        fill_address;
  logic [HIGH_BITS-1:0]         fill_head;
  logic                         fill_found;
  logic [RING_BITS-1:0]         fill_ring;
  logic [RING_BITS-1:0]         fill_req_ring;
  logic [1:0]                   fill_req_list;
  logic                         fill_room;
  logic                         fill_next;
  logic                         fill_taken;
  logic                         fill_return;
  logic [BUFFER_BITS-1:0]       fill_return_buffer;
  logic [HIGH_BITS-1:0]         fill_return_link;
  logic [RING_BITS-1:0]         fill_return_ring;
  logic [1:0]                   fill_return_list;
  logic [BUFFER_BITS-1:0]       fill_free_buffer;
  logic                         fill_free_found;

  // Keep each ring's mark flags in flops. The flags of the count after a
  // write, after a read and unchanged are formed from the flops, and the
  // macro decision only selects among them. Each count is compared once
  // with each mark and with its neighbours, from which all three sets
  // follow, since a read never finds its ring empty.
  localparam int LEVEL_BITS = RING_COUNT_BITS + 1;

  logic [LEVEL_BITS-1:0] low_level;
  logic [LEVEL_BITS-1:0] low_below;
  logic [LEVEL_BITS-1:0] low_above;
  logic [LEVEL_BITS-1:0] high_level;
  logic [LEVEL_BITS-1:0] high_below;
  logic [LEVEL_BITS-1:0] high_above;

  assign low_level = LEVEL_BITS'(low_mark);
  assign low_below = low_level - 1'b1;
  assign low_above = low_level + 1'b1;
  assign high_level = LEVEL_BITS'(high_mark);
  assign high_below = high_level - 1'b1;
  assign high_above = high_level + 1'b1;

  for (genvar r = 0; r < RINGS; r++) begin : g_marks
    logic [LEVEL_BITS-1:0] level;
    logic                  under_low;
    logic                  on_low;
    logic                  next_to_low;
    logic                  past_low;
    logic                  under_high;
    logic                  on_high;
    logic                  next_to_high;
    logic                  past_high;
    logic [4:0]            flags_up;
    logic [4:0]            flags_down;
    logic [4:0]            flags_same;

    assign level = LEVEL_BITS'(count[r]);
    assign under_low = level < low_level;
    assign on_low = level == low_level;
    assign next_to_low = level == low_below;
    assign past_low = level == low_above;
    assign under_high = level < high_level;
    assign on_high = level == high_level;
    assign next_to_high = level == high_below;
    assign past_high = level == high_above;

    // over high, below high, below low, above low, nonzero
    assign flags_same = {!under_high && !on_high, under_high, under_low, !under_low && !on_low, level != '0};
    assign flags_up = {!under_high, under_high && !next_to_high, under_low && !next_to_low, !under_low, 1'b1};
    assign flags_down = {!under_high && !on_high && !past_high, under_high || on_high, under_low || on_low,
                         !under_low && !on_low && !past_low, level != LEVEL_BITS'(1)};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        {over_high[r], below_high[r], below_low[r], above_low[r], nonzero[r]} <= {1'b0, high_mark != '0, low_mark != '0, 2'b00};
      end else if (ring_write[r]) begin
        {over_high[r], below_high[r], below_low[r], above_low[r], nonzero[r]} <= flags_up;
      end else if (ring_read[r]) begin
        {over_high[r], below_high[r], below_low[r], above_low[r], nonzero[r]} <= flags_down;
      end else begin
        {over_high[r], below_high[r], below_low[r], above_low[r], nonzero[r]} <= flags_same;
      end
    end

    assign at_low[r] = !above_low[r];
    assign at_high[r] = !below_high[r];
    assign ring_count[r] = count[r];
  end

  // index buffers
  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    index_buffer #(
      .RING_BITS (RING_BITS)
    ) u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .load       (load[b]),
      .load_data  (fill_rsp_data),
      .reserve    (reserve[b]),
      .land       (land[b]),
      .land_keep  (land_keep[b]),
      .land_index (land_index[b]),
      .take       (take[b]),
      .clear      (clear[b]),
      .ring       (buffer_ring[b]),
      .count      (buffer_count[b]),
      .nonempty   (buffer_nonempty[b]),
      .settled    (buffer_settled[b]),
      .room       (buffer_room[b]),
      .top        (buffer_top[b]),
      .data       (buffer_data[b])
    );

    assign buffer_serves[b] = state[b] == SERVING && buffer_nonempty[b];
    assign buffer_collects[b] = state[b] == COLLECTING && buffer_nonempty[b] && buffer_settled[b];
    assign buffer_usable[b] = buffer_collects[b] || (buffer_serves[b] && buffer_settled[b]);

    for (genvar r = 0; r < RINGS; r++) begin : g_of_ring
      assign buffer_of_ring[r][b] = buffer_ring[b] == RING_BITS'(r);
    end
  end

  // find each ring's buffers
  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      collecting_buffer[r] = '0;
      first_serving[r] = '0;
      serving_buffer[r] = '0;
    end
    for (int b = BUFFERS - 1; b >= 0; b--) begin
      if (state[b] == COLLECTING) begin
        collecting_buffer[buffer_ring[b]] = BUFFER_BITS'(b);
      end
      if (state[b] == SERVING) begin
        first_serving[buffer_ring[b]] = BUFFER_BITS'(b);
      end
      if (buffer_serves[b]) begin
        serving_buffer[buffer_ring[b]] = BUFFER_BITS'(b);
      end
    end
  end

  // A ring has at most one collecting buffer, so its flags are plain ORs.
  for (genvar r = 0; r < RINGS; r++) begin : g_ring_buffers
    logic [BUFFERS-1:0] collecting;
    logic [BUFFERS-1:0] serving;

    for (genvar b = 0; b < BUFFERS; b++) begin : g_state
      assign collecting[b] = state[b] == COLLECTING;
      assign serving[b] = state[b] == SERVING;
    end

    assign has_collecting[r] = |(collecting & buffer_of_ring[r]);
    assign has_serving[r] = |(serving & buffer_of_ring[r]);
    assign serving_ready[r] = |(buffer_serves & buffer_of_ring[r]);
    assign collecting_ready[r] = |(buffer_collects & buffer_of_ring[r]);
    assign waiting[r] = over_high[r] && !has_collecting[r] && !has_serving[r];
    assign starting[r] = waiting[r] && !was_waiting[r];
  end

  // A serving buffer of a ring at its high mark collects again.
  for (genvar b = 0; b < BUFFERS; b++) begin : g_flip
    assign flip[b] = state[b] == SERVING
                  && at_high[buffer_ring[b]]
                  && !has_collecting[buffer_ring[b]]
                  && first_serving[buffer_ring[b]] == BUFFER_BITS'(b);
  end

  // age of waiting rings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      was_waiting <= '0;
    end else begin
      was_waiting <= waiting;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < RINGS; r++) begin
      for (int s = 0; s < RINGS; s++) begin
        if (starting[r] && starting[s]) begin
          older[r][s] <= r < s;
        end else if (starting[r]) begin
          older[r][s] <= 1'b0;
        end else if (starting[s]) begin
          older[r][s] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    any_waiting = |waiting;
    oldest = '0;
    for (int r = RINGS - 1; r >= 0; r--) begin
      logic younger;
      younger = 1'b0;
      for (int s = 0; s < RINGS; s++) begin
        if (s != r && waiting[s] && older[s][r]) begin
          younger = 1'b1;
        end
      end
      if (waiting[r] && !younger) begin
        oldest = RING_BITS'(r);
      end
    end
  end

  // give the oldest waiting ring a free buffer
  for (genvar b = 0; b < BUFFERS; b++) begin : g_free
    assign is_free[b] = state[b] == FREE;
    assign collect_free[b] = is_free[b] && !(fill_req_valid && fill_req_id == BUFFER_BITS'(b));
  end

  rotate_pick #(
    .WIDTH (BUFFERS)
  ) u_free_pick (
    .request (collect_free),
    .first   ('0),
    .found   (free_found),
    .index   (free_buffer)
  );

  assign collect_start = any_waiting && free_found;

  // plan the next allocation
  for (genvar r = 0; r < RINGS; r++) begin : g_has_index
    assign has_index[r] = serving_ready[r] || nonzero[r] || collecting_ready[r] || fresh_ok[r];
  end

  // The plan is made against the rotation as it stands after this cycle's
  // allocation, so the two picks run side by side and the grant selects.
  assign rotation_moves = alloc_go && !plan_override;
  assign rotation_after = plan_ring + 1'b1;

  // Pick one-hot, so that the ring's source is selected by an AND-OR. Ring
  // j comes before ring i when the rotation starts in i+1 to j.
  function automatic logic [RINGS-1:0] rotate_grant(input logic [RINGS-1:0] request,
                                                    input logic [RING_BITS-1:0] first);
    logic [RINGS-1:0] start;
    start = RINGS'(1) << first;
    for (int i = 0; i < RINGS; i++) begin
      logic blocked;
      blocked = 1'b0;
      for (int distance = 1; distance < RINGS; distance++) begin
        logic between;
        between = 1'b0;
        for (int step = 1; step <= RINGS - distance; step++) begin
          between |= start[(i + step) % RINGS];
        end
        blocked |= request[(i + RINGS - distance) % RINGS] && between;
      end
      rotate_grant[i] = request[i] && !blocked;
    end
  endfunction

  assign stay_grant = rotate_grant(has_index, alloc_rotation);
  assign move_on_grant = rotate_grant(has_index, rotation_after);

  // A ring over its high mark without a collecting buffer goes first, so
  // that it cannot overflow while it waits.
  always_comb begin
    if (any_waiting) begin
      next_grant = RINGS'(1) << oldest;
    end else if (rotation_moves) begin
      next_grant = move_on_grant;
    end else begin
      next_grant = stay_grant;
    end
    next_found = next_grant != '0;
    next_ring = '0;
    next_source = source_t'('0);
    next_buffer = '0;
    for (int r = 0; r < RINGS; r++) begin
      next_ring |= next_grant[r] ? RING_BITS'(r) : '0;
      next_source = source_t'(next_source | (next_grant[r] ? ring_source[r] : source_t'('0)));
      next_buffer |= next_grant[r] ? ring_buffer[r] : '0;
    end
  end

  // Form each ring's source beside the picks, and select it by the ring.
  for (genvar r = 0; r < RINGS; r++) begin : g_ring_source
    always_comb begin
      ring_source[r] = FROM_FRESH;
      ring_buffer[r] = '0;
      if (serving_ready[r]) begin
        ring_source[r] = FROM_BUFFER;
        ring_buffer[r] = serving_buffer[r];
      end else if (nonzero[r]) begin
        ring_source[r] = FROM_MACRO;
      end else if (collecting_ready[r]) begin
        ring_source[r] = FROM_BUFFER;
        ring_buffer[r] = collecting_buffer[r];
      end
    end
  end


  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_valid <= 1'b0;
      alloc_rotation <= '0;
    end else begin
      plan_valid <= next_found;
      if (rotation_moves) begin
        alloc_rotation <= rotation_after;
      end
    end
  end

  always_ff @(posedge clk) begin
    plan_override <= any_waiting;
    plan_ring <= next_ring;
    plan_source <= next_source;
    plan_buffer <= next_buffer;
  end

  // Check the plan against the state that the last cycle left. A source
  // that has run dry in the meantime costs a cycle, and a new plan follows.
  always_comb begin
    case (plan_source)
      FROM_MACRO:  plan_ok = nonzero[plan_ring];
      FROM_BUFFER: plan_ok = buffer_usable[plan_buffer];
      default:     plan_ok = fresh_ok[plan_ring];
    endcase
  end

  for (genvar b = 0; b < BUFFERS; b++) begin : g_plan_take
    assign plan_take[b] = plan_valid && plan_source == FROM_BUFFER && plan_buffer == BUFFER_BITS'(b);
  end

  // allocate, counting the indexes still on their way to the queue
  assign alloc_room = alloc_count + ALLOC_COUNT_BITS'(alloc_stage[0]) + ALLOC_COUNT_BITS'(alloc_stage[1])
                   < ALLOC_COUNT_BITS'(ALLOC_DEPTH) + ALLOC_COUNT_BITS'(alloc_popped);

  // A pending push takes the macro first.
  assign alloc_go = plan_valid
                 && plan_ok
                 && alloc_room
                 && (plan_source != FROM_MACRO || push_queue_count == '0);
  assign alloc_read = alloc_go && plan_source == FROM_MACRO;
  assign alloc_take = alloc_go && plan_source == FROM_BUFFER;
  assign alloc_fresh = alloc_go && plan_source == FROM_FRESH;

  // fresh indexes
  // Ring r may issue {fresh, r} while it is below BUFFER_FRAMES, that is
  // while fresh is below the limit's upper bits, or equal to them with r
  // below its low bits. One compare with the limit less one and two
  // equalities give the flag for the counter as it stands and after a step.
  logic [HIGH_BITS-1:0] limit;
  logic [HIGH_BITS-1:0] limit_below;
  logic                 limit_zero;
  logic [HIGH_BITS-1:0] fresh_step;

  assign limit = buffer_frames[INDEX_BITS-1:RING_BITS];
  assign limit_below = limit - 1'b1;
  assign limit_zero = limit == '0;

  // One incrementer serves the ring of the plan, which is the only one to
  // step.
  assign fresh_step = fresh[plan_ring] + 1'b1;

  for (genvar r = 0; r < RINGS; r++) begin : g_fresh
    logic below_last;
    logic on_last;
    logic on_limit;
    logic low_bits_allow;

    assign below_last = fresh[r] < limit_below;
    assign on_last = fresh[r] == limit_below;
    assign on_limit = fresh[r] == limit;
    assign low_bits_allow = RING_BITS'(r) < buffer_frames[RING_BITS-1:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fresh[r] <= HIGH_BITS'((FIRST_FRESH + r) >> RING_BITS);
        fresh_ok[r] <= 1'b0;
      end else if (alloc_fresh && plan_ring == RING_BITS'(r)) begin
        fresh[r] <= fresh_step;
        fresh_ok[r] <= !limit_zero && (below_last || (on_last && low_bits_allow));
      end else begin
        fresh_ok[r] <= (!limit_zero && (below_last || on_last)) || (on_limit && low_bits_allow);
      end
    end
  end

  // route a returned index
  assign push_ring = push_index[RING_BITS-1:0];
  assign push_direct = push_valid
                    && has_collecting[push_ring]
                    && buffer_room[collecting_buffer[push_ring]]
                    && above_low[push_ring]
                    && !plan_take[collecting_buffer[push_ring]];
  assign push_enter = push_valid && !push_direct;

  index_queue u_push_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push_enter),
    .push_index (push_index),
    .pop        (push_write),
    .count      (push_queue_count),
    .head       (push_queue_head)
  );

  // buffer moves through the macro
  for (genvar b = 0; b < BUFFERS; b++) begin : g_move
    assign move_in[b] = state[b] == COLLECTING
                     && above_low[buffer_ring[b]]
                     && buffer_room[b]
                     && !(push_valid && push_ring == buffer_ring[b])
                     && !plan_take[b];
    assign move_out[b] = state[b] == SERVING
                      && below_high[buffer_ring[b]]
                      && buffer_nonempty[b]
                      && buffer_settled[b]
                      && !plan_take[b];
  end

  // The lowest-numbered buffer moves. Its grant is kept one-hot, so that
  // the ring that it touches decodes without an index in between.
  always_comb begin
    move_found = 1'b0;
    move_buffer = '0;
    move_grant = '0;
    for (int b = BUFFERS - 1; b >= 0; b--) begin
      if (move_in[b] || move_out[b]) begin
        move_found = 1'b1;
        move_buffer = BUFFER_BITS'(b);
        move_grant = BUFFERS'(1) << b;
      end
    end
  end

  // macro schedule: push, then allocation read, then a buffer move
  assign push_write = push_queue_count != '0;
  assign move_go = move_found && !push_write && !alloc_read;
  assign move_write = move_go && move_out[move_buffer];

  always_comb begin
    access_ring = buffer_ring[move_buffer];
    access_index = buffer_top[move_buffer];
    if (push_write) begin
      access_ring = push_queue_head[RING_BITS-1:0];
      access_index = push_queue_head;
    end else if (alloc_read) begin
      access_ring = plan_ring;
    end
  end

  assign access = push_write || alloc_read || move_go;
  assign access_write = push_write || move_write;

  for (genvar r = 0; r < RINGS; r++) begin : g_ring_access
    logic push_here;
    logic move_write_here;
    logic move_read_here;

    assign push_here = push_queue_head[RING_BITS-1:0] == RING_BITS'(r);
    assign move_write_here = |(move_grant & move_out & buffer_of_ring[r]);
    assign move_read_here = |(move_grant & ~move_out & buffer_of_ring[r]);
    assign ring_write[r] = push_write ? push_here : !alloc_read && move_write_here;
    assign ring_read[r] = !push_write && (alloc_read ? plan_ring == RING_BITS'(r) : move_read_here);
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < RINGS; r++) begin
      if (!rst_n) begin
        count[r] <= '0;
        read_pointer[r] <= '0;
        write_pointer[r] <= '0;
      end else if (ring_write[r]) begin
        count[r] <= count[r] + 1'b1;
        write_pointer[r] <= write_pointer[r] + 1'b1;
      end else if (ring_read[r]) begin
        count[r] <= count[r] - 1'b1;
        read_pointer[r] <= read_pointer[r] + 1'b1;
      end
    end
  end

  // The access is decided a cycle ahead of the macro, which takes its
  // address and index from flops. Counts and pointers move at the decision.
  // The write register resets with the enable, because without a reset the
  // macro could see its write pin high and its enable low in the cycle
  // after a reset cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
    end else begin
      macro_enable <= access;
      macro_write <= access_write;
    end
  end

  always_comb begin
    access_pointer = '0;
    for (int r = 0; r < RINGS; r++) begin
      access_pointer |= ring_write[r] ? write_pointer[r] : '0;
      access_pointer |= ring_read[r] ? read_pointer[r] : '0;
    end
  end

  always_ff @(posedge clk) begin
    macro_addr <= {access_ring, access_pointer};
    macro_index <= access_index;
  end

  assign macro_wdata = secded_pkg::encode(macro_index);

  ram_2048x39 u_rings (
    .clk    (clk),
    .enable (macro_enable),
    .write  (macro_write),
    .addr   (macro_addr),
    .wdata  (macro_wdata),
    .rdata  (macro_rdata)
  );

  // Landing two cycles after each decision, when read data is out of the
  // macro. Pushes and buffer indexes wait as long, so that every buffer
  // lands in reserve order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage <= '0;
      alloc_stage <= '0;
      push_landing <= '0;
    end else begin
      read_stage <= {read_stage[0], alloc_read || (move_go && !move_write)};
      alloc_stage <= {alloc_stage[0], alloc_go};
      push_landing <= {push_landing[0], push_direct};
    end
  end

  always_ff @(posedge clk) begin
    read_stage_alloc <= {read_stage_alloc[0], alloc_read};
    read_stage_buffer[0] <= move_buffer;
    read_stage_buffer[1] <= read_stage_buffer[0];
    alloc_stage_source[0] <= plan_source;
    alloc_stage_source[1] <= alloc_stage_source[0];
    alloc_stage_index[0] <= plan_source == FROM_BUFFER ? buffer_top[plan_buffer] : {fresh[plan_ring], plan_ring};
    alloc_stage_index[1] <= alloc_stage_index[0];
    push_land_buffer[0] <= collecting_buffer[push_ring];
    push_land_buffer[1] <= push_land_buffer[0];
    push_land_index[0] <= push_index;
    push_land_index[1] <= push_land_index[0];
  end

  assign read_landing = read_stage[1];
  assign read_for_alloc = read_stage_alloc[1];
  assign read_buffer = read_stage_buffer[1];

  secded_decode u_decode (
    .word      (macro_rdata),
    .data      (read_index),
    .corrected (read_corrected),
    .failed    (read_failed)
  );

  // An uncorrectable word is dropped, and its index stays lost until the
  // next core reset.
  assign alloc_append = alloc_stage[1] && !(alloc_stage_source[1] == FROM_MACRO && read_failed);
  assign alloc_append_index = alloc_stage_source[1] == FROM_MACRO ? read_index : alloc_stage_index[1];

  index_queue #(
    .DEPTH (ALLOC_DEPTH)
  ) u_alloc_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (alloc_append),
    .push_index (alloc_append_index),
    .pop        (alloc_popped),
    .count      (alloc_count),
    .head       (alloc_index)
  );

  // Take the pop in a cycle late, because the arbiter sits away from the
  // cache. Grants are two cycles apart, so the next grant sees the queue
  // after the pop. The arbiter picks a cycle ahead of its grant, so it is
  // told whether an index stays once the pop in progress is done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_popped <= 1'b0;
    end else begin
      alloc_popped <= alloc_pop;
    end
  end

  assign alloc_valid = alloc_count > ALLOC_COUNT_BITS'(alloc_popped);

  // buffer commands
  for (genvar b = 0; b < BUFFERS; b++) begin : g_command
    assign reserve[b] = (push_direct && collecting_buffer[push_ring] == BUFFER_BITS'(b))
                     || (move_go && !move_write && move_buffer == BUFFER_BITS'(b));
    assign take[b] = (alloc_take && plan_buffer == BUFFER_BITS'(b))
                  || (move_write && move_buffer == BUFFER_BITS'(b));
    assign load[b] = fill_rsp_valid && fill_rsp_id == BUFFER_BITS'(b) && state[b] == FILLING;
    assign land[b] = (push_landing[1] && push_land_buffer[1] == BUFFER_BITS'(b))
                  || (read_landing && !read_for_alloc && read_buffer == BUFFER_BITS'(b));
    assign land_keep[b] = (push_landing[1] && push_land_buffer[1] == BUFFER_BITS'(b)) || !read_failed;
    assign land_index[b] = push_landing[1] && push_land_buffer[1] == BUFFER_BITS'(b) ? push_land_index[1] : read_index;
    assign clear[b] = next_state[b] == FREE && state[b] != FREE;
  end

  // buffer states
  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      next_state[b] = state[b];
      case (state[b])
        FREE: begin
          if (collect_start && free_buffer == BUFFER_BITS'(b)) begin
            next_state[b] = COLLECTING;
          end else if (fill_taken && fill_req_id == BUFFER_BITS'(b)) begin
            next_state[b] = FILLING;
          end
        end
        COLLECTING: begin
          if (buffer_count[b] == BUFFER_COUNT_BITS'(BUFFER_SLOTS) && !take[b]) begin
            next_state[b] = QUEUED;
          end else if (at_low[buffer_ring[b]] && buffer_settled[b]) begin
            next_state[b] = buffer_nonempty[b] ? SERVING : FREE;
          end
        end
        QUEUED: begin
          if (spill_copy && offer_buffer[b]) begin
            next_state[b] = FREE;
          end
        end
        FILLING: begin
          if (fill_return && fill_return_buffer == BUFFER_BITS'(b)) begin
            next_state[b] = SERVING;
          end
        end
        SERVING: begin
          if (!buffer_nonempty[b]) begin
            next_state[b] = FREE;
          end else if (flip[b]) begin
            next_state[b] = COLLECTING;
          end
        end
        default: begin
          next_state[b] = FREE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      if (!rst_n) begin
        state[b] <= FREE;
      end else begin
        state[b] <= next_state[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      if (state[b] == FREE && collect_start && free_buffer == BUFFER_BITS'(b)) begin
        buffer_ring[b] <= oldest;
      end else if (state[b] == FREE && fill_taken && fill_req_id == BUFFER_BITS'(b)) begin
        buffer_ring[b] <= fill_req_ring;
        buffer_list[b] <= fill_req_list;
      end
    end
  end

  // pick a queued buffer for the next spill frame
  for (genvar b = 0; b < BUFFERS; b++) begin : g_spill
    assign spill_ready[b] = state[b] == QUEUED
                         && fill_outstanding[buffer_ring[b]] == '0
                         && !(fill_req_valid && fill_req_ring == buffer_ring[b]);
  end

  for (genvar r = 0; r < RINGS; r++) begin : g_spill_next
    assign spill_next_list[r] = 2'(frames[r] + 1'b1);
  end

  // The lowest-numbered queued buffer wins. Its ring and that ring's next
  // list select the link among all list heads by one AND-OR.
  always_comb begin
    spill_found = spill_ready != '0;
    spill_candidate = '0;
    spill_candidate_ring = '0;
    spill_candidate_index = '0;
    for (int b = 0; b < BUFFERS; b++) begin
      logic lower;
      lower = 1'b0;
      for (int a = 0; a < b; a++) begin
        lower |= spill_ready[a];
      end
      if (spill_ready[b] && !lower) begin
        spill_candidate[b] = 1'b1;
        spill_candidate_ring |= buffer_ring[b];
        spill_candidate_index |= buffer_data[b][INDEX_BITS-1:0];
      end
    end
  end

  always_comb begin
    spill_candidate_list = '0;
    for (int r = 0; r < RINGS; r++) begin
      spill_candidate_rings[r] = |(spill_candidate & buffer_of_ring[r]);
      spill_candidate_list |= spill_candidate_rings[r] ? spill_next_list[r] : '0;
      for (int j = 0; j < LISTS; j++) begin
        spill_head_select[r*LISTS+j] = spill_candidate_rings[r] && spill_next_list[r] == 2'(j);
      end
    end
  end

  onehot_select #(
    .ENTRIES (RINGS * LISTS),
    .WIDTH   (HIGH_BITS)
  ) u_spill_head (
    .select (spill_head_select),
    .data   (list_head),
    .result (spill_candidate_head)
  );

  assign spill_candidate_link = {spill_candidate_head, spill_candidate_ring};

  // Offer the spill frame to the write arbiter from flops, and hold the
  // offer until the grant has been taken in. An offer is made only from a
  // cycle without a spill frame in the write path, so it never shows a list
  // head from before the last spill. No fill of its ring starts while it
  // stands. A fill request of its ring, chosen in the cycle that chose the
  // offer, withdraws it, because the fill changes the ring's frame count
  // and so the offer's list and link.
  always_ff @(posedge clk) begin
    if (!rst_n || spill_copy || spill_active || (fill_req_valid && fill_req_ring == offer_ring)) begin
      offer_valid <= 1'b0;
    end else if (!offer_valid) begin
      offer_valid <= spill_found;
    end
  end

  always_ff @(posedge clk) begin
    if (!offer_valid) begin
      offer_buffer <= spill_candidate;
      offer_ring <= spill_candidate_ring;
      offer_list <= spill_candidate_list;
      spill_index <= spill_candidate_index;
      spill_link <= spill_candidate_link;
    end
  end

  assign spill_valid = offer_valid
                    && !spill_copy
                    && !spill_active
                    && !(fill_req_valid && fill_req_ring == offer_ring);

  // Take the grant in a cycle late, because the arbiter sits away from the
  // cache. Only one spill frame is in the write path at a time, and its
  // buffer is copied in the cycle after the grant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_active <= 1'b0;
      spill_copy <= 1'b0;
    end else begin
      spill_copy <= spill_grant;
      if (spill_copy) begin
        spill_active <= 1'b1;
      end else if (spill_written) begin
        spill_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (spill_copy) begin
      spill_ring <= offer_ring;
      spill_list <= offer_list;
      spill_own <= spill_index[INDEX_BITS-1:RING_BITS];
    end
  end

  onehot_select #(
    .ENTRIES (BUFFERS),
    .WIDTH   (BEAT_BITS)
  ) u_spill_data (
    .select (offer_buffer),
    .data   (buffer_data),
    .result (spill_data)
  );

  // start a fill of the lowest ring in turn
  for (genvar r = 0; r < RINGS; r++) begin : g_fill_candidate
    assign fill_candidate[r] = below_low[r]
                            && has_frames[r]
                            && !fill_outstanding[r][frames[r][1:0]]
                            && !(spill_active && spill_ring == RING_BITS'(r))
                            && !(offer_valid && offer_ring == RING_BITS'(r));
  end

  assign fill_grant = rotate_grant(fill_candidate, fill_rotation);

  always_comb begin
    fill_found = fill_grant != '0;
    fill_ring = '0;
    fill_list = '0;
    for (int r = 0; r < RINGS; r++) begin
      fill_ring |= fill_grant[r] ? RING_BITS'(r) : '0;
      fill_list |= fill_grant[r] ? frames[r][1:0] : '0;
      for (int j = 0; j < LISTS; j++) begin
        fill_head_select[r*LISTS+j] = fill_grant[r] && frames[r][1:0] == 2'(j);
      end
    end
  end

  onehot_select #(
    .ENTRIES (RINGS * LISTS),
    .WIDTH   (HIGH_BITS)
  ) u_fill_head (
    .select (fill_head_select),
    .data   (list_head),
    .result (fill_head)
  );

  assign fill_address = {fill_head, fill_ring};

  // A fill takes a free buffer only while no ring waits for one, and never
  // the last buffer that spills could use.
  always_comb begin
    int busy;
    busy = 0;
    for (int b = 0; b < BUFFERS; b++) begin
      if (state[b] == FILLING || state[b] == SERVING) begin
        busy++;
      end
    end
    fill_room = busy < BUFFERS - 1;
  end

  rotate_pick #(
    .WIDTH (BUFFERS)
  ) u_fill_free_pick (
    .request (is_free),
    .first   ('0),
    .found   (fill_free_found),
    .index   (fill_free_buffer)
  );

  assign fill_taken = fill_req_valid && fill_issue;
  assign fill_next = fill_found && fill_free_found && fill_room && !any_waiting && !fill_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_req_valid <= 1'b0;
      fill_rotation <= '0;
    end else begin
      fill_req_valid <= fill_next;
      if (fill_taken) begin
        fill_rotation <= fill_req_ring + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_req_ring <= fill_ring;
    fill_req_list <= fill_list;
    fill_req_id <= fill_free_buffer;
    fill_req_addr <= fill_address;
  end

  // spill list heads and frame counts
  // Take the return's bookkeeping a cycle after its data is loaded, so
  // that the tag table's lookup stays out of the list decode.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_return <= 1'b0;
    end else begin
      fill_return <= fill_rsp_valid && state[fill_rsp_id] == FILLING;
    end
  end

  always_ff @(posedge clk) begin
    fill_return_buffer <= fill_rsp_id;
    fill_return_link <= fill_rsp_meta[INDEX_BITS-1:RING_BITS];
  end

  assign fill_return_ring = buffer_ring[fill_return_buffer];
  assign fill_return_list = buffer_list[fill_return_buffer];

  // Only the spill ring's count rises and only the fill ring's falls, so
  // one incrementer and one decrementer serve every ring, both fed from
  // registers. The late spill_written from the write arbiter then only
  // selects. A reset loads zero through the falling side.
  assign frames_up = frames[spill_ring] + 1'b1;
  assign frames_down = frames[fill_req_ring] - 1'b1;
  assign frames_load = rst_n ? frames_down : '0;

  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      frames_rise[r] = rst_n && spill_written && spill_ring == RING_BITS'(r);
      frames_fall[r] = !rst_n || (fill_taken && fill_req_ring == RING_BITS'(r) && !frames_rise[r]);
      frames_keep[r] = !frames_rise[r] && !frames_fall[r];
    end
  end

  index_store #(
    .ENTRIES (RINGS),
    .WIDTH   (FRAME_COUNT_BITS)
  ) u_frames (
    .clk        (clk),
    .load       (frames_fall),
    .load_data  ({RINGS{frames_load}}),
    .write      (frames_rise),
    .write_data (frames_up),
    .keep       (frames_keep),
    .data       (frames)
  );

  always_ff @(posedge clk) begin
    for (int r = 0; r < RINGS; r++) begin
      if (!rst_n) begin
        has_frames[r] <= 1'b0;
        fill_outstanding[r] <= '0;
      end else begin
        if (frames_rise[r]) begin
          has_frames[r] <= 1'b1;
        end else if (frames_fall[r]) begin
          has_frames[r] <= frames_down != '0;
        end
        for (int j = 0; j < LISTS; j++) begin
          if (fill_taken && fill_req_ring == RING_BITS'(r) && fill_req_list == 2'(j)) begin
            fill_outstanding[r][j] <= 1'b1;
          end else if (fill_return && fill_return_ring == RING_BITS'(r) && fill_return_list == 2'(j)) begin
            fill_outstanding[r][j] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      for (int j = 0; j < LISTS; j++) begin
        list_spill[r*LISTS+j] = spill_written && spill_ring == RING_BITS'(r) && spill_list == 2'(j);
        list_fill[r*LISTS+j] = fill_return && fill_return_ring == RING_BITS'(r) && fill_return_list == 2'(j)
                            && !list_spill[r*LISTS+j];
        list_keep[r*LISTS+j] = !list_spill[r*LISTS+j] && !list_fill[r*LISTS+j];
      end
    end
  end

  index_store #(
    .ENTRIES (RINGS * LISTS),
    .WIDTH   (HIGH_BITS)
  ) u_lists (
    .clk        (clk),
    .load       (list_spill),
    .load_data  ({(RINGS * LISTS){spill_own}}),
    .write      (list_fill),
    .write_data (fill_return_link),
    .keep       (list_keep),
    .data       (list_head)
  );

  // counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_frame <= 1'b0;
      ecc_corrected <= 1'b0;
      ecc_failed <= 1'b0;
    end else begin
      fill_frame <= fill_return;
      ecc_corrected <= read_landing && read_corrected;
      ecc_failed <= read_landing && read_failed;
    end
  end

  // Checks start with the first reset, because the start state is random.
  logic checking = 1'b0;

  always_ff @(posedge clk) checking <= checking || !rst_n;

  // ring bounds
  for (genvar r = 0; r < RINGS; r++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n || !checking) ring_count[r] <= RING_COUNT_BITS'(RING_SIZE));
    assert property (@(posedge clk) disable iff (!rst_n || !checking)
      !(ring_write[r] && ring_count[r] == RING_COUNT_BITS'(RING_SIZE)));
    assert property (@(posedge clk) disable iff (!rst_n || !checking) !(ring_read[r] && ring_count[r] == '0));
    assert property (@(posedge clk) disable iff (!rst_n || !checking) nonzero[r] == (ring_count[r] != '0));
    assert property (@(posedge clk) disable iff (!rst_n || !checking)
      ring_write[r] == (access && access_write && access_ring == RING_BITS'(r)));
    assert property (@(posedge clk) disable iff (!rst_n || !checking)
      ring_read[r] == (access && !access_write && access_ring == RING_BITS'(r)));
    assert property (@(posedge clk) disable iff (!rst_n || !checking) has_frames[r] == (frames[r] != '0));
  end

endmodule
