// Testbench runs

  // Per-port rate from CELLS_ACCEPTED over MAC cycles offered
  real port_rate;
  real write_rate;
  real read_rate;

  // Learn every queue's first reserved index
  task automatic learn_tails();
    logic [31:0] tail;
    logic [31:0] head;
    int key;
    u_axi.random_ready = 0;
    for (int port = 0; port < PORTS; port++) begin
      for (int queue = 0; queue < QUEUE_CODES; queue++) begin
        if (queue % 4 >= CLASSES)
          continue;
        key = port * QUEUE_CODES + queue;
        reg_read(REG_TAIL + 16'(4 * key), tail);
        reg_read(REG_HEAD + 16'(4 * key), head);
        if (head != tail)
          fail($sformatf("queue %0d after reset: HEAD %h, TAIL %h", key, head, tail));
        u_owner.reserve(tail, key);
      end
    end
    u_axi.random_ready = 1;
  endtask

  function automatic int shortest_chain(int first_dest, int dest_count);
    int shortest;
    shortest = 1 << 30;
    for (int port = 0; port < PORTS; port++)
      for (int dest = first_dest; dest < first_dest + dest_count; dest++)
        for (int class_index = 0; class_index < CLASSES; class_index++)
          if (queue_chain[port * QUEUE_CODES + queue_code(dest, class_index)].size() < shortest)
            shortest = queue_chain[port * QUEUE_CODES + queue_code(dest, class_index)].size();
    return shortest;
  endfunction

  function automatic longint held_frames();
    longint held;
    held = 0;
    for (int key = 0; key < PORTS * QUEUE_CODES; key++)
      held += queue_chain[key].size();
    return held;
  endfunction

  function automatic int backlogged_queues();
    int count;
    count = 0;
    for (int key = 0; key < PORTS * QUEUE_CODES; key++)
      if (queue_chain[key].size() != 0)
        count++;
    return count;
  endfunction

  // Read rate while every queue of the given class count and destinations
  // still has a frame in memory that was not yet requested
  task automatic measure_reads(int first_dest, int dest_count, int class_count, output real rate);
    longint start_cycle;
    longint start_reads;
    start_cycle = core_cycle;
    start_reads = data_reads;
    while (1) begin
      int shortest;
      shortest = 1 << 30;
      for (int port = 0; port < PORTS; port++)
        for (int dest = first_dest; dest < first_dest + dest_count; dest++)
          for (int class_index = 0; class_index < class_count; class_index++)
            if (queue_chain[port * QUEUE_CODES + queue_code(dest, class_index)].size() < shortest)
              shortest = queue_chain[port * QUEUE_CODES + queue_code(dest, class_index)].size();
      if (shortest == 0 || core_cycle - start_cycle > 20000)
        break;
      wait_cycles(1);
    end
    rate = (core_cycle > start_cycle) ? real'(data_reads - start_reads) / real'(core_cycle - start_cycle) : 0.0;
    $display("%0t read %0d frames in %0d cycles", $time, data_reads - start_reads, core_cycle - start_cycle);
  endtask

  task automatic wait_scripts();
    for (int port = 0; port < PORTS; port++)
      while (script_busy[port])
        wait_cycles(1);
  endtask

  task automatic start_scripts();
    for (int port = 0; port < PORTS; port++) begin
      script_busy[port] = script_queue[port].size() != 0;
      traffic_mode[port] = TRAFFIC_SCRIPT;
    end
  endtask

  task automatic wait_written(longint target, int limit);
    longint start;
    start = core_cycle;
    while (frames_written < target) begin
      if (core_cycle - start > limit) begin
        fail($sformatf("%0d frames written, expected %0d", frames_written, target));
        break;
      end
      wait_cycles(1);
    end
  endtask

  // Read one counter of every port
  task automatic read_port_counter(logic [15:0] offset, output longint values [PORTS]);
    logic [31:0] data;
    for (int port = 0; port < PORTS; port++) begin
      reg_read(port_reg(port, offset), data);
      values[port] = data;
    end
  endtask

  // Sustained workload and the throughput figures
  task automatic test_workload();
    longint accepted_before [PORTS];
    longint accepted_after [PORTS];
    longint cycles_before [PORTS];
    longint start_cycle;
    longint start_frames;
    real rate;

    // Fill 64 queues with credit withheld, measuring the ports
    $display("%0t workload: port rate with 64 queues filling", $time);
    grant_bound_check = 1;
    flush_all(128);
    credit_all(0);
    read_accepted(accepted_before);
    for (int port = 0; port < PORTS; port++) begin
      use_queues(port, 0, DESTS, 1);
      cycles_before[port] = offered_cycles[port];
      stream(port, 100, 0);
    end
    wait_mac(0, 1024);
    stop_traffic();
    wait_cycles(300);
    read_accepted(accepted_after);
    port_rate = 2.0;
    for (int port = 0; port < PORTS; port++) begin
      rate = real'(accepted_after[port] - accepted_before[port]) / real'(offered_cycles[port] - cycles_before[port]);
      $display("%0t port %0d accepted %0d cells in %0d MAC cycles", $time, port,
               accepted_after[port] - accepted_before[port], offered_cycles[port] - cycles_before[port]);
      if (rate < port_rate)
        port_rate = rate;
    end

    // Drain the 64 queues at R_max
    $display("%0t workload: read rate with 64 queues backlogged at R_max", $time);
    latency_min = R_MAX;
    latency_max = R_MAX;
    credit_delay_max = 2;
    credit_all(CREDIT_RESET);
    measure_reads(0, DESTS, 1, read_rate);

    // Four ports in phase, so that 128 frames fall due together and the
    // partitions hold frames until the write port has taken them all
    $display("%0t workload: write rate with the partitions backlogged", $time);
    latency_min = 20;
    for (int port = 0; port < PORTS; port++)
      for (int round = 0; round < 4; round++)
        for (int dest = 0; dest < DESTS; dest++)
          for (int class_index = 0; class_index < CLASSES; class_index++) begin
            script_queue[port].push_back(queue_code(dest, class_index));
            script_count[port].push_back(1);
            script_gap[port].push_back(0);
          end
    start_frames = frames_written;
    start_scripts();
    wait_written(start_frames + 8, 5000);
    start_cycle = core_cycle;
    wait_written(start_frames + 120, 5000);
    write_rate = real'(frames_written - start_frames - 8) / real'(core_cycle - start_cycle);
    stop_traffic();

    // Sustained mixed traffic with read stops and fabric back-pressure
    $display("%0t workload: mixed traffic with read stops", $time);
    read_stop_percent = 3;
    read_stop_max = 60;
    fabric_ready_percent = 90;
    write_ready_percent = 95;
    for (int port = 0; port < PORTS; port++) begin
      use_queues(port, 0, DESTS, CLASSES);
      stream(port, 100, 1);
    end
    wait_cycles(3000);
    read_stop_percent = 0;
    fabric_ready_percent = 100;
    write_ready_percent = 100;
    drain(20000);
    check_counters();
    check_empty();

    $display("FIGURE port_cells_per_mac_cycle %0.4f", port_rate);
    $display("FIGURE mem_write_frames_per_cycle %0.4f", write_rate);
    $display("FIGURE mem_read_frames_per_cycle %0.4f", read_rate);
    $display("FIGURE grant_to_read_max_cycles %0d", u_grant.longest);
    $display("%0t longest grant bound at cycle %0d, queue %0d; %0d reads beside a CREDIT write left out",
             $time, u_grant.longest_edge, u_grant.longest_queue, u_grant.unmeasured);
  endtask

  // Four ports in phase over the same queues, so that 128 frames fall due
  // together every fourth round, with no pause between rounds
  task automatic test_in_phase();
    localparam int IN_PHASE_ROUNDS = 16;
    longint full_drops [PORTS];
    int order [$];
    longint target;
    latency_min = 20;
    for (int round_set = 0; round_set < 3; round_set++) begin
      order.delete();
      for (int dest = 0; dest < DESTS; dest++)
        for (int class_index = 0; class_index < CLASSES; class_index++)
          order.push_back(queue_code(dest, class_index));
      if (round_set == 1)
        order.reverse();
      if (round_set == 2)
        order.shuffle();
      for (int port = 0; port < PORTS; port++)
        for (int round = 0; round < IN_PHASE_ROUNDS; round++)
          foreach (order[slot]) begin
            script_queue[port].push_back(order[slot]);
            script_count[port].push_back(1);
            script_gap[port].push_back(0);
          end
      target = frames_written + PORTS * order.size() * IN_PHASE_ROUNDS / 4;
      $display("%0t in phase: set %0d", $time, round_set);
      start_scripts();
      wait_scripts();
      wait_written(target, 5000);
      stop_traffic();
      wait_cycles(200);
    end
    drain(20000);
    check_counters();
    read_port_counter(REG_DROP_FIFO_FULL, full_drops);
    for (int port = 0; port < PORTS; port++) begin
      if (delivered_cells[port] != offered[port] || full_drops[port] != 0)
        fail($sformatf("port %0d: %0d of %0d cells accepted, %0d dropped for a full FIFO", port,
                       delivered_cells[port], offered[port], full_drops[port]));
    end
    check_empty();
  endtask

  // Deterministic case from the reference model
  task automatic test_case_file(string file);
    latency_min = 20;
    run_case(file);
    drain(20000);
    check_counters();
    check_empty();
  endtask

  // Tail-drop case, then FIFO-full drops behind a stalled write port
  task automatic test_tail_drop();
    longint full_drops [PORTS];
    test_case_file("tests/cases/tail_drop.hex");

    // Stop the write port so that every FIFO fills, then let it go
    $display("%0t tail_drop: write port stalled with every port streaming", $time);
    write_ready_percent = 0;
    for (int port = 0; port < PORTS; port++) begin
      use_queues(port, 0, DESTS, CLASSES);
      stream(port, 100, 1);
    end
    wait_mac(0, 300);
    stop_traffic();
    wait_cycles(20);
    write_ready_percent = 100;
    drain(20000);
    read_port_counter(REG_DROP_FIFO_FULL, full_drops);
    for (int port = 0; port < PORTS; port++) begin
      $display("%0t port %0d dropped %0d cells for a full FIFO", $time, port, full_drops[port]);
      if (full_drops[port] == 0)
        fail($sformatf("port %0d: no FIFO-full drop with the write port stalled", port));
    end
    check_counters();
    check_empty();
  endtask

  // Flush case, then the flush age against FLUSH_CYCLES
  task automatic test_flush();
    localparam int FLUSH_AGE = 200;
    localparam int FLUSH_SLACK = 400;
    longint flushes_before [PORTS];
    longint frames_before [PORTS];
    longint flushes_after [PORTS];
    longint frames_after [PORTS];
    int order [$];

    test_case_file("tests/cases/flush.hex");
    flush_all(FLUSH_AGE);
    wait_cycles(20);

    // A second cell that comes 196 core cycles after the first joins its
    // frame. 68 MAC cycles are 195.8 core cycles, so the crossing's jitter
    // of a cycle still leaves the first cell short of the flush age.
    $display("%0t flush: second cell just inside FLUSH_CYCLES %0d", $time, FLUSH_AGE);
    read_port_counter(REG_FLUSHES, flushes_before);
    read_port_counter(REG_FRAMES_OUT, frames_before);
    for (int port = 0; port < PORTS; port++) begin
      order.delete();
      for (int dest = 0; dest < DESTS; dest++)
        for (int class_index = 0; class_index < CLASSES; class_index++)
          order.push_back(queue_code(dest, class_index));
      order.shuffle();
      foreach (order[slot]) begin
        script_queue[port].push_back(order[slot]);
        script_count[port].push_back(1);
        script_gap[port].push_back(67);
        script_queue[port].push_back(order[slot]);
        script_count[port].push_back(1);
        script_gap[port].push_back(3 + port + int'(random_below(9)));
      end
    end
    start_scripts();
    wait_scripts();
    wait_cycles(FLUSH_AGE + FLUSH_SLACK);
    read_port_counter(REG_FLUSHES, flushes_after);
    read_port_counter(REG_FRAMES_OUT, frames_after);
    for (int port = 0; port < PORTS; port++)
      if (flushes_after[port] - flushes_before[port] != CLASSES * DESTS ||
          frames_after[port] - frames_before[port] != CLASSES * DESTS)
        fail($sformatf("port %0d: %0d frames and %0d flushes for %0d pairs of cells, expected one two-cell frame each",
                       port, frames_after[port] - frames_before[port], flushes_after[port] - flushes_before[port],
                       CLASSES * DESTS));

    // A partial frame is flushed while cells keep coming to other queues.
    // The bench allows FLUSH_SLACK core cycles for the sweep and the write
    // port beyond the flush age.
    for (int victim_class = 0; victim_class < CLASSES; victim_class++) begin
      $display("%0t flush: class %0d partial frames among traffic to the other class", $time, victim_class);
      read_port_counter(REG_FLUSHES, flushes_before);
      for (int port = 0; port < PORTS; port++) begin
        for (int dest = 0; dest < DESTS; dest++) begin
          script_queue[port].push_back(queue_code(dest, victim_class));
          script_count[port].push_back(1 + int'(random_below(3)));
          script_gap[port].push_back(0);
        end
        for (int burst = 0; burst < 16; burst++) begin
          script_queue[port].push_back(queue_code(int'(random_below(DESTS)), 1 - victim_class));
          script_count[port].push_back(4);
          script_gap[port].push_back(16);
        end
      end
      start_scripts();
      wait_mac(0, 3 * DESTS + 12);
      wait_cycles(FLUSH_AGE + FLUSH_SLACK);
      read_port_counter(REG_FLUSHES, flushes_after);
      for (int port = 0; port < PORTS; port++) begin
        if (!script_busy[port])
          fail($sformatf("port %0d: traffic ended before the flush check", port));
        if (flushes_after[port] - flushes_before[port] != DESTS)
          fail($sformatf("port %0d: %0d of %0d partial frames flushed %0d cycles after their last cell",
                         port, flushes_after[port] - flushes_before[port], DESTS, FLUSH_AGE + FLUSH_SLACK));
      end
      wait_scripts();
      wait_cycles(FLUSH_AGE + FLUSH_SLACK);
    end
    drain(20000);
    check_counters();
    check_empty();
  endtask

  // Frees skewed to four rings, spill, then refill
  task automatic test_spill();
    int slots [$];
    int group_frames [$];
    int in_top;
    int sorted [$];
    logic [31:0] value;
    longint start_spills;
    longint held;
    localparam int SPILL_LOW = 8;
    localparam int SPILL_HIGH = 24;
    // A waiting ring grows by about 21 indexes before it has a buffer
    // (Queue protocol, Marks and rates). Two buffers of 16 and the reads in
    // flight, which the bench counts from their request, come on top.
    localparam int RING_GROWTH = 21 + 2 * 16 + 50;
    int ring_gain [8];
    int ring_most [8];
    longint start_cycle;
    longint start_reads;
    longint start_pairs;

    reg_write(REG_BUFFER_FRAMES, 2048);
    buffer_frames = 2048;
    learn_tails();
    latency_min = 20;
    credit_all(0);

    // Even slots go to destinations 0 to 7, odd slots to 8 to 15, so that
    // each half lands in four consecutive bank groups
    for (int index = 0; index < DESTS; index++) begin
      slots.push_back(queue_code(index % 8, index / 8));
      slots.push_back(queue_code(8 + index % 8, index / 8));
    end
    for (int pass = 0; pass < 2; pass++) begin
      longint target;
      for (int port = 0; port < PORTS; port++)
        for (int round = 0; round < 13; round++)
          foreach (slots[slot]) begin
            script_queue[port].push_back(slots[slot]);
            script_count[port].push_back(4);
            script_gap[port].push_back(0);
          end
      target = frames_written + 4 * 13 * 32;
      $display("%0t spill: pass %0d writing %0d frames", $time, pass, 4 * 13 * 32);
      start_scripts();
      wait_scripts();
      wait_written(target, 20000);
      stop_traffic();

      // Bank groups of the first half's frames
      group_frames = '{0, 0, 0, 0, 0, 0, 0, 0};
      for (int port = 0; port < PORTS; port++)
        for (int dest = 0; dest < 8; dest++)
          for (int class_index = 0; class_index < CLASSES; class_index++)
            foreach (queue_chain[port * QUEUE_CODES + queue_code(dest, class_index)][index])
              group_frames[queue_chain[port * QUEUE_CODES + queue_code(dest, class_index)][index][2:0]]++;
      sorted = group_frames;
      sorted.rsort();
      in_top = sorted[0] + sorted[1] + sorted[2] + sorted[3];
      $display("%0t spill: first half has %0d of %0d frames in its four largest bank groups", $time,
               in_top, sorted.sum());

      // Free the first half, then the second. Returns at 140 cycles keep
      // every tag in flight, about 16 reads in each of four bank groups,
      // which takes the overflow guard's counts past 15.
      latency_min = 140;
      latency_max = 140;
      start_spills = spill_writes;
      for (int dest = 0; dest < 8; dest++)
        credit_set(dest, CREDIT_RESET);
      measure_reads(0, 8, CLASSES, read_rate);
      $display("%0t spill: read rate %0.3f with frees skewed, %0d spill frames", $time, read_rate,
               spill_writes - start_spills);
      for (int dest = 8; dest < DESTS; dest++)
        credit_set(dest, CREDIT_RESET);
      drain(30000);
      $display("%0t spill: %0d spill frames written, %0d read back", $time, spill_writes, spill_reads);
      if (pass == 0 && spill_writes == 0)
        fail("no spill frame written after the rings passed their high mark");
      if (pass == 1 && spill_reads == 0)
        fail("no spill frame read back");
      credit_all(0);
      latency_min = 20;
      latency_max = R_MAX;
    end
    $display("%0t spill: most data reads in flight by bank group %0d %0d %0d %0d %0d %0d %0d %0d", $time,
             group_reads_most[0], group_reads_most[1], group_reads_most[2], group_reads_most[3],
             group_reads_most[4], group_reads_most[5], group_reads_most[6], group_reads_most[7]);
    foreach (group_reads_most[group])
      if (group_reads_most[group] < 16)
        fail($sformatf("bank group %0d had at most %0d reads in flight, short of 16", group, group_reads_most[group]));

    // A lost index shows as a stall, and so as FIFO-full drops
    for (int port = 0; port < PORTS; port++) begin
      reg_read(port_reg(port, REG_DROP_FIFO_FULL), value);
      if (value != 0)
        fail($sformatf("port %0d dropped %0d cells for a full FIFO with free indexes left", port, value));
    end

    // Lower the marks to 16 and 24, closer than one buffer, so that the
    // rings spill down to the high mark and a collecting buffer reaches
    // the low mark part full and turns serving
    reg_write(REG_RING_MARKS, 32'(SPILL_HIGH << 8 | 16));
    start_spills = spill_writes;
    wait_cycles(3000);
    $display("%0t spill: %0d spill frames written with the marks at 16 and 24", $time,
             spill_writes - start_spills);

    // Take a few indexes from every ring and give them back, round by
    // round, so that the rings pass the high mark by less than a buffer
    // and their collecting buffers reach the low mark part full. An index
    // lost there shows in the capacity check below.
    for (int round = 0; round < 6; round++) begin
      longint target;
      target = frames_written + PORTS * (10 + 4 * round);
      for (int port = 0; port < PORTS; port++)
        for (int frame = 0; frame < 10 + 4 * round; frame++) begin
          script_queue[port].push_back(slots[(frame + 7 * port) % slots.size()]);
          script_count[port].push_back(4);
          script_gap[port].push_back(0);
        end
      start_scripts();
      wait_scripts();
      wait_written(target, 5000);
      credit_all(CREDIT_RESET);
      drain(30000);
      credit_all(0);
    end
    $display("%0t spill: %0d spill frames written, %0d read back after rings crossed their marks by a few indexes",
             $time, spill_writes, spill_reads);

    // Fill the buffer to its last index. Every index below BUFFER_FRAMES
    // except the 128 tails must come back from the rings, buffers and
    // spill frames, and the twelve frames offered beyond that must wait.
    $display("%0t spill: filling all %0d frames of the buffer", $time, 2048 - 128);
    for (int port = 0; port < PORTS; port++)
      for (int frame = 0; frame < (2048 - 128 + 12) / PORTS; frame++) begin
        script_queue[port].push_back(slots[frame % slots.size()]);
        script_count[port].push_back(4);
        script_gap[port].push_back(0);
      end
    start_scripts();
    wait_scripts();
    wait_written(2048 - 128, 20000);
    wait_cycles(2000);
    held = held_frames();
    $display("%0t spill: %0d frames held, %0d spill frames written, %0d read back", $time, held,
             spill_writes, spill_reads);
    if (held != 2048 - 128)
      fail($sformatf("%0d frames held with BUFFER_FRAMES at 2048, expected %0d", held, 2048 - 128));
    credit_all(CREDIT_RESET);
    drain(30000);
    credit_all(0);

    // Every ring past its high mark at once: about 2,700 frames written with
    // credit held back, then read at the full rate with input stopped. The
    // marks of 8 and 24 make every ring spill and fill many times.
    $display("%0t spill: every ring past its high mark", $time);
    reg_write(REG_RING_MARKS, 32'(SPILL_HIGH << 8 | SPILL_LOW));
    reg_write(REG_BUFFER_FRAMES, 32'h0001_0000);
    buffer_frames = 32'h0001_0000;
    start_spills = spill_writes;
    for (int port = 0; port < PORTS; port++) begin
      use_queues(port, 0, DESTS, CLASSES);
      stream(port, 100, 1);
    end
    wait_mac(0, 2700);
    stop_traffic();
    wait_cycles(300);
    $display("%0t spill: %0d queues hold frames", $time, backlogged_queues());
    held = held_frames();
    credit_all(CREDIT_RESET);
    start_cycle = core_cycle;
    start_reads = data_reads;
    for (int ring = 0; ring < 8; ring++) begin
      ring_gain[ring] = 0;
      ring_most[ring] = 0;
    end
    fork
      begin
        while (data_reads - start_reads < held * 9 / 10 && core_cycle - start_cycle < 20000)
          wait_cycles(1);
      end
      begin
        while (data_reads - start_reads < held * 9 / 10 && core_cycle - start_cycle < 20000) begin
          @(negedge core_clk);
          if (mem_rd_valid) begin
            if (u_mem.stored_meta1.exists(mem_rd_addr) && u_mem.stored_meta1[mem_rd_addr][11])
              ring_gain[mem_rd_addr[2:0]] += 16;
            else
              ring_gain[mem_rd_addr[2:0]]++;
          end
          if (mem_wr_valid && mem_wr_ready && mem_wr_last && mem_wr_meta[11])
            ring_gain[mem_wr_meta[2:0]] -= 16;
          for (int ring = 0; ring < 8; ring++)
            if (ring_gain[ring] > ring_most[ring])
              ring_most[ring] = ring_gain[ring];
        end
      end
    join
    $display("%0t spill: most indexes gained by a ring %0d %0d %0d %0d %0d %0d %0d %0d", $time,
             ring_most[0], ring_most[1], ring_most[2], ring_most[3], ring_most[4], ring_most[5], ring_most[6], ring_most[7]);
    for (int ring = 0; ring < 8; ring++)
      if (ring_most[ring] > SPILL_HIGH + RING_GROWTH)
        fail($sformatf("ring %0d gained %0d indexes with its high mark at %0d", ring, ring_most[ring], SPILL_HIGH));
    read_rate = real'(data_reads - start_reads) / real'(core_cycle - start_cycle);
    $display("%0t spill: read %0d of %0d frames at %0.3f a cycle, %0d spill frames", $time,
             data_reads - start_reads, held, read_rate, spill_writes - start_spills);
    if (read_rate < 0.49)
      fail($sformatf("read rate %0.3f while the rings spill, below 0.5 frames a cycle", read_rate));
    drain(30000);
    $display("%0t spill: %0d spill frames written, %0d read back", $time, spill_writes, spill_reads);

    // Take every free index again, so that the rings fall below their low
    // marks and read back the spill frames of every list
    $display("%0t spill: input restarted with credit held back", $time);
    credit_all(0);
    for (int port = 0; port < PORTS; port++)
      stream(port, 100, 1);
    wait_mac(0, 3000);
    stop_traffic();
    wait_cycles(300);
    for (int port = 0; port < PORTS; port++) begin
      reg_read(port_reg(port, REG_DROP_FIFO_FULL), value);
      if (value != 0)
        fail($sformatf("port %0d dropped %0d cells for a full FIFO while the rings fill", port, value));
    end
    credit_all(CREDIT_RESET);
    drain(30000);
    $display("%0t spill: %0d spill frames written, %0d read back", $time, spill_writes, spill_reads);

    // Input again with credit for half the destinations, so that the
    // rings run low and fill returns free their tags while the fabric
    // frees data tags. Returns at 120 to 140 cycles then keep nearly every
    // tag in flight, so that a tag queued twice is reused before its
    // return. Fill returns come three cycles after a data return, so that
    // a fill tag and a data tag are often freed in one cycle, and three
    // rounds put such pairs at every place in the tag queue. Up to three
    // more rounds run while a place has seen none, because one gate-level
    // run from a random power-up state reached 63 places in three. The
    // drain after each round spills the rings again for the next.
    for (int round = 0; round < 6 && (round < 3 || u_grant.pair_places() < TAGS); round++) begin
      $display("%0t spill: input restarted with credit for destinations 0 to 7, round %0d", $time, round);
      latency_min = 120;
      latency_max = 140;
      fill_beside_data = 1;
      start_spills = spill_reads;
      start_pairs = u_grant.tag_pairs;
      credit_all(0);
      for (int dest = 0; dest < 8; dest++)
        credit_set(dest, CREDIT_RESET);
      for (int port = 0; port < PORTS; port++)
        stream(port, 100, 1);
      wait_mac(0, 3000);
      stop_traffic();
      $display("%0t spill: %0d spill frames read back beside fabric traffic, %0d fill tags freed beside a data tag",
               $time, spill_reads - start_spills, u_grant.tag_pairs - start_pairs);
      if (spill_reads == start_spills)
        fail("no spill frame read back beside fabric traffic");
      fill_beside_data = 0;
      credit_all(CREDIT_RESET);
      drain(30000);
    end

    // A tag list kept as a ring of 64 places can lose a fill tag freed
    // beside a data tag at one place alone, so every place must see a pair
    if (u_grant.pair_places() < TAGS)
      fail($sformatf("a fill tag freed beside a data tag at only %0d of %0d places of the tag queue",
                     u_grant.pair_places(), TAGS));
    latency_min = 20;
    latency_max = R_MAX;
    check_counters();
    check_empty();
    test_spill_highest_mark();
    test_spill_turns();
  endtask

  // Every ring past the highest high mark (224) at once. After a core
  // reset, BUFFER_FRAMES of 4096 leaves 496 free indexes in each bank group,
  // which the write side takes in full. Reading them back at the full rate
  // with input stopped sends every ring past 224 together, and a second fill
  // to the last index shows that none was lost in the spill frames. The bench
  // counts each bank group's indexes in the free cache from the ports:
  // returned and filled indexes in, spilled and reused ones out.
  task automatic test_spill_highest_mark();
    localparam int FRAMES = 4096;
    localparam int MARK_HIGH = 224;
    localparam int MARK_LOW = 32;
    bit watching;
    bit in_cache [int unsigned];
    int cached [8];
    int cached_most [8];
    logic [63:0] meta0;
    logic [511:0] data0;
    longint held;
    longint start_cycle;
    longint start_reads;
    longint start_spills;
    longint start_fills;

    $display("%0t spill: core reset before every ring passes the highest high mark", $time);
    core_rst_n = 0;
    #(32.0 * period_ns + 0.01);
    core_rst_n = 1;
    wait_init(core_cycle);
    learn_tails();
    credit_all(0);
    reg_write(REG_BUFFER_FRAMES, FRAMES);
    buffer_frames = FRAMES;
    reg_write(REG_RING_MARKS, 32'(MARK_HIGH << 8 | MARK_LOW));

    // Count every bank group's indexes in the free cache
    watching = 1;
    for (int ring = 0; ring < 8; ring++) begin
      cached[ring] = 0;
      cached_most[ring] = 0;
    end
    fork
      while (watching) begin
        @(negedge core_clk);
        if (mem_wr_valid && mem_wr_ready && !mem_wr_last) begin
          meta0 = mem_wr_meta;
          data0 = mem_wr_data;
        end
        if (mem_wr_valid && mem_wr_ready && mem_wr_last) begin
          if (mem_wr_meta[11]) begin
            cached[mem_wr_meta[2:0]] -= 16;
            for (int slot = 0; slot < 16; slot++)
              in_cache.delete(data0[32 * slot +: 32]);
          end else if (in_cache.exists(meta0[31:0])) begin
            cached[meta0[2:0]]--;
            in_cache.delete(meta0[31:0]);
          end
        end
        if (mem_rsp_valid && !mem_rsp_last) begin
          if (u_mem.tag_meta1[mem_rsp_tag][11]) begin
            cached[u_mem.tag_meta1[mem_rsp_tag][2:0]] += 16;
            for (int slot = 0; slot < 16; slot++)
              in_cache[mem_rsp_data[32 * slot +: 32]] = 1;
          end else begin
            cached[mem_rsp_meta[34:32]]++;
            in_cache[mem_rsp_meta[63:32]] = 1;
          end
        end
        for (int ring = 0; ring < 8; ring++)
          if (cached[ring] > cached_most[ring])
            cached_most[ring] = cached[ring];
      end
    join_none

    for (int pass = 0; pass < 2; pass++) begin
      // Write to the last index, offering 12 frames more
      $display("%0t spill: pass %0d, filling all %0d frames of the buffer", $time, pass, FRAMES - 128);
      for (int port = 0; port < PORTS; port++)
        for (int frame = 0; frame < (FRAMES - 128 + 12) / PORTS; frame++) begin
          script_queue[port].push_back(queue_code(frame % DESTS, (frame / DESTS) % CLASSES));
          script_count[port].push_back(4);
          script_gap[port].push_back(0);
        end
      start_scripts();
      wait_scripts();
      wait_written(frames_written - held_frames() + FRAMES - 128, 30000);
      wait_cycles(2000);
      held = held_frames();
      $display("%0t spill: %0d frames held, %0d spill frames written, %0d read back", $time, held,
               spill_writes, spill_reads);
      if (held != FRAMES - 128)
        fail($sformatf("%0d frames held with BUFFER_FRAMES at %0d, expected %0d", held, FRAMES, FRAMES - 128));

      // Read everything at the full rate with input stopped
      for (int ring = 0; ring < 8; ring++)
        cached_most[ring] = cached[ring];
      start_cycle = core_cycle;
      start_reads = data_reads;
      start_spills = spill_writes;
      start_fills = spill_reads;
      credit_all(CREDIT_RESET);
      while (data_reads - start_reads < held * 9 / 10 && core_cycle - start_cycle < 20000)
        wait_cycles(1);
      read_rate = real'(data_reads - start_reads) / real'(core_cycle - start_cycle);
      drain(30000);
      credit_all(0);
      $display("%0t spill: read %0d frames at %0.3f a cycle, %0d spill frames written, %0d read back", $time,
               data_reads - start_reads, read_rate, spill_writes - start_spills, spill_reads - start_fills);
      $display("%0t spill: most indexes of a bank group in the free cache %0d %0d %0d %0d %0d %0d %0d %0d", $time,
               cached_most[0], cached_most[1], cached_most[2], cached_most[3], cached_most[4], cached_most[5],
               cached_most[6], cached_most[7]);
      if (read_rate < 0.49)
        fail($sformatf("read rate %0.3f with every ring past %0d, below 0.5 frames a cycle", read_rate, MARK_HIGH));
      for (int ring = 0; ring < 8; ring++)
        if (cached_most[ring] <= MARK_HIGH)
          fail($sformatf("bank group %0d reached only %0d indexes in the free cache, not past %0d", ring,
                         cached_most[ring], MARK_HIGH));
      if (spill_writes == start_spills)
        fail($sformatf("no spill frame written with every ring past %0d", MARK_HIGH));
    end
    watching = 0;

    // Restore the reset values
    reg_write(REG_RING_MARKS, 32'(RING_HIGH_RESET << 8 | 32));
    reg_write(REG_BUFFER_FRAMES, 32'h0001_0000);
    buffer_frames = 32'h0001_0000;
    credit_all(CREDIT_RESET);
    check_counters();
    check_empty();
  endtask

  // Ring 1 alone past its high mark while the write port keeps popping
  // indexes. After a core reset every ring issues fresh indexes in turn, so
  // each of eight queues that port 0 fills in turn gets its frames in one
  // bank group. Reading the queue of bank group 1 leaves about 60 indexes
  // in ring 1 and few in the others, and marks of 8 and 24 then put ring 1
  // alone past its high mark. Once it has its collecting buffer it is not
  // taken out of turn (Queue protocol, Rings and allocation), and every ring
  // has fresh indexes, so no three consecutive data frames may name
  // successors in one bank group.
  task automatic test_spill_turns();
    localparam int ROUNDS = 64;
    localparam int LONGEST_RUN = 2;
    bit watching;
    int run_group;
    int run_length;
    int longest;
    int group_dest;
    int most;
    int key;
    longint start;
    longint target;
    logic [63:0] meta0;

    $display("%0t spill: core reset before ring 1 alone passes its high mark", $time);
    core_rst_n = 0;
    #(32.0 * period_ns + 0.01);
    core_rst_n = 1;
    wait_init(core_cycle);
    learn_tails();
    credit_all(0);

    // Watch the bank group of every data frame's successor
    watching = 1;
    run_group = -1;
    run_length = 0;
    longest = 0;
    fork
      while (watching) begin
        @(negedge core_clk);
        if (mem_wr_valid && mem_wr_ready && !mem_wr_last)
          meta0 = mem_wr_meta;
        if (mem_wr_valid && mem_wr_ready && mem_wr_last && !mem_wr_meta[11]) begin
          run_length = (int'(meta0[2:0]) == run_group) ? run_length + 1 : 1;
          run_group = int'(meta0[2:0]);
          if (run_length > longest)
            longest = run_length;
        end
      end
    join_none

    // Fill eight queues of port 0 in turn
    for (int round = 0; round < ROUNDS; round++)
      for (int dest = 0; dest < 8; dest++) begin
        script_queue[0].push_back(queue_code(dest, 0));
        script_count[0].push_back(4);
        script_gap[0].push_back(0);
      end
    target = frames_written + 8 * ROUNDS;
    start_scripts();
    wait_scripts();
    wait_written(target, 20000);

    // Find the queue whose frames lie in bank group 1
    group_dest = 0;
    most = 0;
    for (int dest = 0; dest < 8; dest++) begin
      int count;
      count = 0;
      foreach (queue_chain[queue_code(dest, 0)][index])
        if (queue_chain[queue_code(dest, 0)][index][2:0] == 3'd1)
          count++;
      if (count > most) begin
        most = count;
        group_dest = dest;
      end
    end
    $display("%0t spill: destination %0d holds %0d frames in bank group 1", $time, group_dest, most);
    if (most < ROUNDS - 1)
      fail($sformatf("no queue of port 0 filled in turn holds more than %0d of its %0d frames in bank group 1",
                     most, ROUNDS));

    // Free that queue's frames into ring 1
    latency_min = 20;
    latency_max = 30;
    key = queue_code(group_dest, 0);
    credit_set(group_dest, CREDIT_RESET);
    start = core_cycle;
    while (queue_chain[key].size() != 0 && core_cycle - start < 10000)
      wait_cycles(10);
    if (queue_chain[key].size() != 0)
      fail($sformatf("destination %0d still holds %0d frames", group_dest, queue_chain[key].size()));

    // Write from the other ports, then lower the marks under ring 1
    for (int dest = 8; dest < DESTS; dest++)
      credit_set(dest, CREDIT_RESET);
    for (int port = 1; port < PORTS; port++) begin
      use_queues(port, 8, 8, CLASSES);
      stream(port, 100, 1);
    end
    wait_cycles(300);
    reg_write(REG_RING_MARKS, 32'(24 << 8 | 8));
    wait_cycles(1500);
    stop_traffic();
    watching = 0;
    $display("%0t spill: at most %0d consecutive data frames name successors in one bank group, %0d spill frames",
             $time, longest, spill_writes);
    if (longest > LONGEST_RUN)
      fail($sformatf("%0d consecutive data frames name successors in one bank group with fresh indexes in every ring",
                     longest));
    credit_all(CREDIT_RESET);
    latency_max = R_MAX;
    drain(30000);
    check_counters();
    check_empty();
  endtask

  // Spills and fills of one ring close together. Marks a few indexes apart
  // keep every ring near both, and rounds of bursty traffic, a third of
  // them with the fabric holding its credits, make the rings spill and fill
  // over and over. The frame owner checks the spill lists at the ports.
  task automatic test_spill_fill();
    localparam int ROUNDS = 30;
    localparam int TRAFFIC_CYCLES = 1500;
    localparam int IDLE_CYCLES = 600;
    logic [15:0] marks [2];
    int rounds;
    bit hold;
    longint start_spills;
    longint start_fills;
    marks = '{16'h0602, 16'h1808};
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = ROUNDS;
    for (int set = 0; set < 2; set++) begin
      if (set > 0) begin
        core_rst_n = 0;
        #(32.0 * period_ns + 0.01);
        core_rst_n = 1;
        wait_init(core_cycle);
      end
      reg_write(REG_RING_MARKS, 32'(marks[set]));
      $display("%0t spill_fill: low mark %0d, high mark %0d, %0d rounds", $time, marks[set][7:0], marks[set][15:8],
               rounds);
      latency_min = 10;
      latency_max = 120;
      fabric_ready_percent = 75;
      fabric_ready_run = 16;
      credit_delay_max = 19;
      start_spills = spill_writes;
      start_fills = spill_reads;
      for (int round = 0; round < rounds; round++) begin
        hold = random_below(3) == 0;
        for (int dest = 0; dest < DESTS; dest++)
          credit_hold[dest] = hold;
        for (int port = 0; port < PORTS; port++) begin
          use_queues(port, 0, DESTS, CLASSES);
          bursts(port, 40 + int'(random_below(61)), 12, 5);
        end
        wait_cycles(TRAFFIC_CYCLES);
        stop_traffic();
        for (int dest = 0; dest < DESTS; dest++)
          credit_hold[dest] = 0;
        wait_cycles(IDLE_CYCLES);
        if (round % 10 == 9 || round == rounds - 1)
          $display("%0t spill_fill: round %0d, %0d spill frames written, %0d read back", $time, round + 1,
                   spill_writes - start_spills, spill_reads - start_fills);
      end
      if (spill_reads == start_fills)
        fail($sformatf("no spill frame read back with the marks at %0d and %0d", marks[set][7:0], marks[set][15:8]));
      fabric_ready_percent = 100;
      fabric_ready_run = 0;
      credit_delay_max = 4;
      drain(30000);
      check_counters();
      check_empty();
    end
    latency_min = 20;
    latency_max = R_MAX;
  endtask

  // Grant order of every destination with its credit held at one, over
  // port sets and class weights, checked grant by grant by the pick rules.
  // Each queue pair of a destination sees every port set once, and the
  // second round of each pass starts from the lowest port of its set.
  task automatic test_pick_order();
    localparam int PASSES = 11;
    localparam int FRAMES = 2;
    int port_sets [11];
    logic [7:0] weights [PASSES];
    longint target;
    port_sets = '{3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15};
    weights = '{8'h31, 8'h25, 8'h40, 8'h13, 8'h62, 8'h07, 8'h52, 8'h11, 8'h34, 8'h06, 8'h23};
    latency_min = 40;
    latency_max = 40;
    credit_delay_max = 0;
    for (int pass = 0; pass < PASSES; pass++) begin
      credit_all(0);
      reg_write(REG_CLASS_WEIGHT, 32'(weights[pass]));
      u_grant.pick_weight[0] = int'(weights[pass][3:0]);
      u_grant.pick_weight[1] = int'(weights[pass][7:4]);

      // Write every queue of each destination's port set
      target = frames_written;
      for (int dest = 0; dest < DESTS; dest++)
        for (int class_index = 0; class_index < CLASSES; class_index++) begin
          int ports;
          ports = port_sets[(dest + 3 * class_index + 2 * pass) % 11];
          for (int port = 0; port < PORTS; port++)
            if (ports[port]) begin
              script_queue[port].push_back(queue_code(dest, class_index));
              script_count[port].push_back(4 * FRAMES);
              script_gap[port].push_back(0);
              u_grant.pick_left[port * QUEUE_CODES + queue_code(dest, class_index)] = FRAMES;
              target += FRAMES;
            end
        end
      $display("%0t pick order: pass %0d, CLASS_WEIGHT %h", $time, pass, weights[pass]);
      start_scripts();
      wait_scripts();
      wait_written(target, 5000);
      wait_cycles(20);

      // Release one credit for each destination and follow the grants
      u_grant.pick_check = 1;
      for (int dest = 0; dest < DESTS; dest++)
        credit_set(dest, 1);
      drain(20000);
      u_grant.pick_check = 0;
      for (int key = 0; key < PORTS * QUEUE_CODES; key++)
        if (u_grant.pick_left[key] != 0)
          fail($sformatf("pick order: queue %0d still holds %0d frames", key, u_grant.pick_left[key]));
    end
    $display("%0t pick order: %0d grants checked, longest %0d at %0d queue %0d", $time, u_grant.picks_checked, u_grant.longest, u_grant.longest_edge, u_grant.longest_queue);
    reg_write(REG_CLASS_WEIGHT, 32'h0000_0031);
    u_grant.pick_weight[0] = 1;
    u_grant.pick_weight[1] = 3;
    credit_all(CREDIT_RESET);
    credit_delay_max = 4;
    latency_min = 20;
    latency_max = R_MAX;
  endtask

  // 96 and then 128 queues backlogged, with read stops
  task automatic test_backlog();
    longint start;
    test_pick_order();
    grant_bound_check = 1;
    flush_all(64);
    credit_all(0);
    for (int port = 0; port < PORTS; port++) begin
      use_queues(port, 0, DESTS, CLASSES);
      stream(port, 100, 0);
    end
    wait_mac(0, 1024);
    stop_traffic();
    wait_cycles(400);
    $display("%0t backlog: %0d queues hold frames", $time, backlogged_queues());

    latency_min = 60;
    latency_max = R_MAX;
    read_stop_percent = 4;
    read_stop_max = 40;
    fabric_ready_percent = 80;
    for (int dest = 0; dest < 12; dest++)
      credit_set(dest, CREDIT_RESET);
    start = core_cycle;
    $display("%0t backlog: 96 queues released", $time);
    measure_reads(0, 12, CLASSES, read_rate);
    $display("%0t backlog: read rate %0.3f with 96 queues", $time, read_rate);

    // Refill and release all 128
    credit_all(CREDIT_RESET);
    drain(20000);
    credit_all(0);
    for (int port = 0; port < PORTS; port++)
      stream(port, 100, 0);
    wait_mac(0, 512);
    stop_traffic();
    wait_cycles(400);
    $display("%0t backlog: %0d queues hold frames, 128 released", $time, backlogged_queues());
    credit_all(CREDIT_RESET);
    measure_reads(0, DESTS, CLASSES, read_rate);
    $display("%0t backlog: read rate %0.3f with 128 queues", $time, read_rate);
    read_stop_percent = 0;
    fabric_ready_percent = 100;
    drain(20000);
    $display("%0t backlog: grant to read bound %0d cycles, %0d reads beside a CREDIT write left out",
             $time, u_grant.longest, u_grant.unmeasured);
    check_counters();
    check_empty();
  endtask

  // An 18-bit value, different for every queue and in every bit position
  function automatic logic [31:0] threshold_pattern(int port, int queue);
    logic [17:0] value;
    value = 18'(32'h9E37 * 32'(port * QUEUE_CODES + queue + 1)) ^ 18'h2A5A5;
    return 32'(value);
  endfunction

  // Every register at its reset value, and every queue empty
  task automatic check_reset_values();
    reg_expect(REG_STATUS, 1, "STATUS");
    reg_expect(REG_BUFFER_FRAMES, 32'h0001_0000, "BUFFER_FRAMES");
    reg_expect(REG_CLASS_WEIGHT, 32'h0000_0031, "CLASS_WEIGHT");
    reg_expect(REG_RING_MARKS, 32'h0000_C020, "RING_MARKS");
    reg_expect(REG_FRAMES_WRITTEN, 0, "FRAMES_WRITTEN");
    reg_expect(REG_FRAMES_READ, 0, "FRAMES_READ");
    reg_expect(REG_SPILL_FRAMES, 0, "SPILL_FRAMES");
    reg_expect(REG_FILL_FRAMES, 0, "FILL_FRAMES");
    reg_expect(REG_ECC_CORRECTED, 0, "ECC_CORRECTED");
    reg_expect(REG_ECC_FAILED, 0, "ECC_FAILED");
    for (int dest = 0; dest < DESTS; dest++)
      reg_expect(REG_CREDIT + 16'(4 * dest), CREDIT_RESET, $sformatf("CREDIT[%0d]", dest));
    for (int port = 0; port < PORTS; port++) begin
      reg_expect(port_reg(port, REG_FLUSH_CYCLES), 1024, "FLUSH_CYCLES");
      for (logic [15:0] offset = REG_CELLS_ACCEPTED; offset <= REG_FLUSHES; offset += 4)
        reg_expect(port_reg(port, offset), 0, $sformatf("port %0d counter %h", port, offset));
      for (int queue = 0; queue < QUEUE_CODES; queue++) begin
        reg_expect(port_reg(port, REG_THRESHOLD + 16'(4 * queue)), (queue % 4 < CLASSES) ? 1024 : 0,
                   $sformatf("THRESHOLD port %0d queue %0d", port, queue));
        reg_expect(port_reg(port, REG_FILL + 16'(4 * queue)), 0, $sformatf("FILL port %0d queue %0d", port, queue));
      end
    end
  endtask

  // Lower BUFFER_FRAMES so that the fresh counters run out, watch the
  // write port stand still, then raise the limit by one index at a time.
  // Only one ring gains an index at each step, so a ring that keeps
  // issuing past the limit does so in consecutive cycles into an empty
  // allocation queue.
  task automatic check_fresh_limit();
    localparam int LIMIT = 256;
    localparam int TAILS = PORTS * DESTS * CLASSES;
    longint written;
    longint held;
    int busy_cycles;
    logic [31:0] value;

    $display("%0t registers: BUFFER_FRAMES at %0d until the fresh indexes run out", $time, LIMIT);
    reg_write(REG_BUFFER_FRAMES, LIMIT);
    buffer_frames = LIMIT;
    reg_expect(REG_BUFFER_FRAMES, LIMIT, "BUFFER_FRAMES");
    credit_all(0);
    for (int port = 0; port < PORTS; port++) begin
      use_queues(port, 0, 2, CLASSES);
      stream(port, 100, 1);
    end
    wait_written(LIMIT - TAILS, 5000);

    // Count write beats while every port still offers cells
    wait_cycles(100);
    written = frames_written;
    busy_cycles = 0;
    for (int cycle = 0; cycle < 600; cycle++) begin
      @(negedge core_clk);
      if (mem_wr_valid)
        busy_cycles++;
    end
    stop_traffic();
    held = held_frames();
    $display("%0t registers: %0d frames held, write port valid in %0d of 600 cycles with no free index",
             $time, held, busy_cycles);
    if (held != LIMIT - TAILS)
      fail($sformatf("%0d frames held with BUFFER_FRAMES at %0d, expected %0d", held, LIMIT, LIMIT - TAILS));
    if (busy_cycles != 0 || frames_written != written)
      fail($sformatf("write port valid in %0d cycles with every index below BUFFER_FRAMES taken", busy_cycles));
    for (int port = 0; port < PORTS; port++) begin
      reg_read(port_reg(port, REG_DROP_FIFO_FULL), value);
      if (value == 0)
        fail($sformatf("port %0d dropped no cell for a full FIFO while its frames waited for an index", port));
    end

    // Raise the limit one index at a time. Each step frees index LIMIT + r
    // of ring r alone, since every ring before it has used its own. The
    // bench's limit moves first, because the block may name that index
    // before the write's response arrives.
    for (int ring = 0; ring < 8; ring++) begin
      buffer_frames = LIMIT + ring + 1;
      reg_write(REG_BUFFER_FRAMES, 32'(LIMIT + ring + 1));
      wait_cycles(200);
      held = held_frames();
      $display("%0t registers: %0d frames held with BUFFER_FRAMES at %0d", $time, held, LIMIT + ring + 1);
      if (held != LIMIT + ring + 1 - TAILS || frames_written != written + ring + 1)
        fail($sformatf("%0d frames held, %0d written after BUFFER_FRAMES rose to %0d, expected %0d and %0d",
                       held, frames_written - written, LIMIT + ring + 1, LIMIT + ring + 1 - TAILS, ring + 1));
      if (!u_owner.owner.exists(LIMIT + ring) || u_owner.owner[LIMIT + ring] != u_owner.RESERVED)
        fail($sformatf("index %0h is not a reserved tail after BUFFER_FRAMES rose to %0d", LIMIT + ring, LIMIT + ring + 1));
    end

    // Restore the reset value and drain the waiting frames
    buffer_frames = 32'h0001_0000;
    reg_write(REG_BUFFER_FRAMES, 32'h0001_0000);
    credit_all(CREDIT_RESET);
    drain(20000);
  endtask

  // Registers, responses, queue-state reads at full rate, cfg_rst_n
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] other;
    logic [1:0] resp;
    logic [1:0] other_resp;
    logic [15:0] addr;
    logic [15:0] unmapped [4];
    int busy_queue [PORTS];
    int key;
    longint start;
    longint longest;

    unmapped = '{16'h5000, 16'h8004, 16'hF000, 16'hFFFC};

    // Reset values
    $display("%0t registers: reset values", $time);
    check_reset_values();
    learn_tails();

    // Read-only registers ignore writes
    $display("%0t registers: writes, strobes and decode errors", $time);
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_write(port_reg(2, REG_CELLS_ACCEPTED), 32'h55);
    reg_expect(port_reg(2, REG_CELLS_ACCEPTED), 0, "CELLS_ACCEPTED after a write");
    reg_write(port_reg(1, REG_FILL + 16'h10), 32'h77);
    reg_expect(port_reg(1, REG_FILL + 16'h10), 0, "FILL after a write");

    // Byte strobes keep the other bytes
    addr = port_reg(3, REG_THRESHOLD + 16'(4 * queue_code(5, 1)));
    u_axi.write(addr, 32'hFFFF_FF34, 4'b0001, resp);
    reg_expect(addr, 32'h0000_0434, "THRESHOLD after a byte 0 write");
    u_axi.write(addr, 32'hFFFF_12FF, 4'b0010, resp);
    reg_expect(addr, 32'h0000_1234, "THRESHOLD after a byte 1 write");
    u_axi.write(addr, 32'hFF03_FFFF, 4'b0100, resp);
    reg_expect(addr, 32'h0003_1234, "THRESHOLD after a byte 2 write");
    reg_write(addr, 32'd1024);
    u_axi.write(REG_CREDIT + 16'h8, 32'hFFFF_FF05, 4'b0000, resp);
    reg_expect(REG_CREDIT + 16'h8, CREDIT_RESET, "CREDIT[2] after a write with no strobe");

    // Entries of out-of-range classes
    reg_write(port_reg(0, REG_THRESHOLD + 16'(4 * queue_code(3, 2))), 32'd5);
    reg_expect(port_reg(0, REG_THRESHOLD + 16'(4 * queue_code(3, 2))), 0, "THRESHOLD of class 2");
    reg_write(port_reg(0, REG_THRESHOLD + 16'(4 * queue_code(3, 3))), 32'd5);
    reg_expect(port_reg(0, REG_THRESHOLD + 16'(4 * queue_code(3, 3))), 0, "THRESHOLD of class 3");

    // Addresses in no range
    foreach (unmapped[index]) begin
      u_axi.read(unmapped[index], value, resp);
      if (resp != RESP_DECERR)
        fail($sformatf("read of %h answered %0d, expected DECERR", unmapped[index], resp));
      u_axi.write(unmapped[index], 32'h1, 4'hF, resp);
      if (resp != RESP_DECERR)
        fail($sformatf("write to %h answered %0d, expected DECERR", unmapped[index], resp));
    end

    // Low address bits are ignored
    reg_expect(REG_ID + 16'h3, ID_VALUE, "ID at byte 3");

    // A read and a write waiting together, after a lone read or a lone
    // write: the kind not taken last goes first
    for (int trial = 0; trial < 8; trial++) begin
      bit read_last;
      bit write_first;
      read_last = trial % 2 == 0;
      if (read_last)
        reg_read(REG_ID, value);
      else
        reg_write(REG_RING_MARKS, 32'h0000_C020);
      repeat (trial / 2) @(posedge cfg_clk);
      fork
        u_axi.read(REG_CLASS_WEIGHT, value, resp);
        u_axi.write(REG_CLASS_WEIGHT, 32'h0000_0031 + 32'(trial) * 32'h10, 4'hF, other_resp);
      join
      if (resp != RESP_OKAY || other_resp != RESP_OKAY)
        fail("read and write together not both answered OKAY");
      write_first = u_axi.write_taken_edge < u_axi.read_taken_edge;
      if (write_first != read_last)
        fail($sformatf("read and write waiting together after a %s: the %s went first",
                       read_last ? "read" : "write", write_first ? "write" : "read"));
      if (value != (write_first ? 32'h0000_0031 + 32'(trial) * 32'h10 : 32'h0000_0031 + 32'(trial - 1) * 32'h10) &&
          !(trial == 0 && value == 32'h31))
        fail($sformatf("CLASS_WEIGHT read %h beside a write", value));
    end
    reg_write(REG_CLASS_WEIGHT, 32'h0000_0031);

    check_fresh_limit();

    // Every threshold holds its own value
    $display("%0t registers: a distinct threshold in every queue", $time);
    for (int port = 0; port < PORTS; port++)
      for (int queue = 0; queue < QUEUE_CODES; queue++)
        if (queue % 4 < CLASSES)
          reg_write(port_reg(port, REG_THRESHOLD + 16'(4 * queue)), threshold_pattern(port, queue));
    for (int port = 0; port < PORTS; port++)
      for (int queue = 0; queue < QUEUE_CODES; queue++)
        if (queue % 4 < CLASSES)
          reg_expect(port_reg(port, REG_THRESHOLD + 16'(4 * queue)), threshold_pattern(port, queue),
                     $sformatf("THRESHOLD port %0d queue %0d", port, queue));
    for (int port = 0; port < PORTS; port++)
      for (int queue = 0; queue < QUEUE_CODES; queue++)
        if (queue % 4 < CLASSES)
          reg_write(port_reg(port, REG_THRESHOLD + 16'(4 * queue)), 32'd1024);

    // Write thresholds while their own queues take a cell every MAC cycle
    // and give up frames every few core cycles, so that writes meet cells
    // and dequeues of their queue. The values keep bit 13 set and stay far
    // above the fill, so nothing is dropped, and each fill count must read
    // zero once its queue has drained.
    $display("%0t registers: thresholds written while their queues take cells and frames leave", $time);
    latency_min = 2;
    latency_max = 6;
    for (int port = 0; port < PORTS; port++) begin
      busy_queue[port] = queue_code(3 + 4 * port, port % CLASSES);
      traffic_queues[port].delete();
      traffic_queues[port].push_back(busy_queue[port]);
      stream(port, 100, 0);
    end
    for (int write = 0; write < 48 * PORTS; write++)
      reg_write(port_reg(write % PORTS, REG_THRESHOLD + 16'(4 * busy_queue[write % PORTS])),
                32'h0000_2100 + 32'((write / PORTS) % 3) * 32'h0000_0040);
    drain(20000);
    for (int port = 0; port < PORTS; port++) begin
      reg_expect(port_reg(port, REG_FILL + 16'(4 * busy_queue[port])), 0,
                 $sformatf("FILL port %0d queue %0d after threshold writes under traffic", port, busy_queue[port]));
      reg_write(port_reg(port, REG_THRESHOLD + 16'(4 * busy_queue[port])), 32'd1024);
    end
    latency_min = 20;
    latency_max = R_MAX;

    // Queue-state reads while the block drains at full rate
    $display("%0t registers: TAIL and HEAD reads at full rate", $time);
    credit_all(0);
    for (int port = 0; port < PORTS; port++) begin
      use_queues(port, 0, DESTS, CLASSES);
      stream(port, 100, 1);
    end
    wait_mac(0, 1024);
    stop_traffic();
    wait_cycles(200);
    latency_min = R_MAX;
    latency_max = R_MAX;
    credit_all(CREDIT_RESET);
    longest = 0;
    for (int read_index = 0; read_index < 120; read_index++) begin
      int port;
      int queue;
      bit head;
      port = int'(random_below(PORTS));
      queue = queue_code(int'(random_below(DESTS)), int'(random_below(CLASSES)));
      key = port * QUEUE_CODES + queue;
      head = random_percent(50);
      start = core_cycle;
      u_axi.read(head ? REG_HEAD + 16'(4 * key) : REG_TAIL + 16'(4 * key), value, resp);
      if (core_cycle - start > longest)
        longest = core_cycle - start;
      if (core_cycle - start > QUEUE_STATE_READ_CYCLES)
        fail($sformatf("queue-state read took %0d core cycles", core_cycle - start));
      if (resp != RESP_OKAY)
        fail($sformatf("queue-state read answered %0d", resp));
      else if (!head && longint'(value) != queue_tail[key])
        fail($sformatf("TAIL of queue %0d reads %h, expected %h", key, value, queue_tail[key]));
      else if (head && longint'(value) != queue_tail[key] && !u_grant.written_queue.exists(value))
        fail($sformatf("HEAD of queue %0d reads %h, which never held a frame of it", key, value));
      else if (head && longint'(value) != queue_tail[key] && u_grant.written_queue[value] != key)
        fail($sformatf("HEAD of queue %0d reads %h, a frame of queue %0d", key, value, u_grant.written_queue[value]));
    end
    $display("%0t registers: longest queue-state read %0d core cycles, %0d frames read meanwhile",
             $time, longest, data_reads);

    // cfg_rst_n with an access pending, then an access in the first cycle after it
    $display("%0t registers: cfg_rst_n with an access pending", $time);
    for (int trial = 0; trial < 6; trial++) begin
      key = int'(random_below(PORTS)) * QUEUE_CODES + queue_code(int'(random_below(DESTS)), 0);
      fork
        begin
          if (trial % 2 == 0)
            u_axi.read(REG_TAIL + 16'(4 * key), value, resp);
          else
            u_axi.write(port_reg(1, REG_THRESHOLD), 32'd999, 4'hF, resp);
        end
        begin
          repeat (1 + trial / 2) @(posedge cfg_clk);
          #0.2;
          cfg_rst_n = 0;
          repeat (8) @(posedge cfg_clk);
          #0.2;
          cfg_rst_n = 1;
        end
      join
      @(posedge cfg_clk);
      u_axi.read(REG_ID, value, resp);
      if (resp != RESP_OKAY || value != ID_VALUE)
        fail($sformatf("first read after cfg_rst_n: %h answered %0d", value, resp));
    end
    reg_write(port_reg(1, REG_THRESHOLD), 32'd1024);

    // Every access during a core reset is answered SLVERR. The reset comes
    // with every queue holding cells and every setting changed.
    $display("%0t registers: accesses during core reset", $time);
    drain(20000);
    credit_all(0);
    for (int port = 0; port < PORTS; port++) begin
      use_queues(port, 0, DESTS, CLASSES);
      stream(port, 100, 1);
    end
    wait_mac(0, 400);
    stop_traffic();
    for (int port = 0; port < PORTS; port++)
      for (int queue = 0; queue < QUEUE_CODES; queue++)
        if (queue % 4 < CLASSES)
          reg_write(port_reg(port, REG_THRESHOLD + 16'(4 * queue)), threshold_pattern(port, queue));
    flush_all(300);
    reg_write(REG_CLASS_WEIGHT, 32'h0000_0057);
    reg_write(REG_RING_MARKS, 32'h0000_6010);
    reg_write(REG_BUFFER_FRAMES, 32'h0000_8000);
    #0.31 core_rst_n = 0;
    wait_cycles(8);
    u_axi.read(REG_ID, value, resp);
    if (resp != RESP_SLVERR)
      fail($sformatf("read during core reset answered %0d", resp));
    u_axi.write(REG_CLASS_WEIGHT, 32'h0000_0022, 4'hF, resp);
    if (resp != RESP_SLVERR)
      fail($sformatf("write during core reset answered %0d", resp));
    wait_cycles(32);
    core_rst_n = 1;
    wait_init(core_cycle);
    $display("%0t registers: reset values after traffic", $time);
    check_reset_values();
  endtask

  // Reset every MAC port alone at its minimum length, sweeping the
  // assertion over a MAC cycle
  task automatic test_reset_mac();
    flush_all(64);
    latency_min = 20;
    for (int port = 0; port < PORTS; port++) begin
      use_queues(port, 0, DESTS, CLASSES);
      stream(port, 100, 1);
    end
    wait_cycles(300);
    for (int step = 0; step < 8; step++) begin
      for (int port = 0; port < PORTS; port++) begin
        wait_cycles(60 + int'(random_below(120)));
        wait_mac(port, 1);
        #(mac_period_ns[port] * real'(step) / 8.0 + 0.01);
        mac_rst_n[port] = 0;
        #(8.0 * mac_period_ns[port] + 0.01);
        mac_rst_n[port] = 1;
      end
      $display("%0t reset_mac: step %0d of 8 done", $time, step + 1);
    end
    wait_cycles(300);
    drain(20000);
    check_counters();
    check_empty();
  endtask

  // Reset the core alone at its minimum length in mid-traffic, with stale
  // returns and credits arriving while it is low
  task automatic test_reset_core();
    logic [31:0] value;
    logic [1:0] resp;
    longint frames_before;
    flush_all(64);
    latency_min = 20;
    junk_during_reset = 1;
    for (int step = 0; step < 8; step++) begin
      for (int port = 0; port < PORTS; port++) begin
        use_queues(port, 0, DESTS, CLASSES);
        stream(port, 100, 1);
      end
      wait_cycles(300 + int'(random_below(200)));
      wait_mac(0, 1);
      #(mac_period_ns[0] * real'(step) / 8.0 + 0.01);
      core_rst_n = 0;
      fork
        begin
          wait_cycles(6);
          u_axi.read(REG_ID, value, resp);
          if (resp != RESP_SLVERR && !(resp == RESP_OKAY && value == ID_VALUE))
            fail($sformatf("read during core reset: %h answered %0d", value, resp));
        end
        #(32.0 * period_ns + 0.01);
      join
      core_rst_n = 1;
      wait_init(core_cycle);
      $display("%0t reset_core: step %0d of 8 done", $time, step + 1);
      flush_all(64);
    end
    junk_during_reset = 0;

    // Credit after reset is exactly eight for each destination
    drain(20000);
    check_counters();
    frames_before = dest_frames[0];
    credit_hold[0] = 1;
    use_queues(0, 0, 1, 1);
    stream(0, 100, 0);
    wait_mac(0, 64);
    stop_traffic();
    wait_cycles(1500);
    if (dest_frames[0] - frames_before != CREDIT_RESET)
      fail($sformatf("destination 0 took %0d frames on the credit of a reset", dest_frames[0] - frames_before));
    credit_hold[0] = 0;
    drain(20000);
    check_counters();
    check_empty();
  endtask

  // All resets together from a random start, cfg_rst_n alone, and
  // overlapping resets in random order
  task automatic test_reset_all();
    logic [31:0] value;
    logic [1:0] resp;
    for (int trial = 0; trial < 4; trial++) begin
      // Random start state
      flush_all(64 + int'(random_below(400)));
      for (int change = 0; change < 6; change++)
        reg_write(port_reg(int'(random_below(PORTS)), REG_THRESHOLD + 16'(4 * queue_code(int'(random_below(DESTS)), int'(random_below(CLASSES))))),
                  32'(8 + random_below(64)));
      latency_min = 2 + int'(random_below(60));
      latency_max = latency_min + int'(random_below(R_MAX - latency_min + 1));
      fabric_ready_percent = 50 + int'(random_below(51));
      write_ready_percent = 50 + int'(random_below(51));
      read_stop_percent = int'(random_below(5));
      read_stop_max = 30;
      for (int port = 0; port < PORTS; port++) begin
        use_queues(port, 0, DESTS, CLASSES);
        stream(port, 50 + int'(random_below(51)), 1);
      end
      wait_cycles(400 + int'(random_below(800)));

      // Every reset at once, each at its minimum length
      $display("%0t reset_all: trial %0d, all resets", $time, trial);
      junk_during_reset = 1;
      #(0.37 + 0.1 * trial);
      if (trial % 2 == 0) begin
        core_rst_n = 0;
        cfg_rst_n = 0;
        set_mac_resets(0);
      end else begin
        mac_rst_n[2] = 0;
        #0.7 cfg_rst_n = 0;
        #1.1 mac_rst_n[0] = 0;
        #0.3 core_rst_n = 0;
        #2.9 mac_rst_n[3] = 0;
        #0.5 mac_rst_n[1] = 0;
      end
      #(32.0 * period_ns + 0.01);
      set_mac_resets(1);
      cfg_rst_n = 1;
      core_rst_n = 1;
      junk_during_reset = 0;
      wait_init(core_cycle);
    end

    // cfg_rst_n alone while traffic and accesses go on
    $display("%0t reset_all: cfg_rst_n alone", $time);
    for (int trial = 0; trial < 4; trial++) begin
      fork
        begin
          for (int access = 0; access < 6; access++)
            u_axi.read(REG_ID, value, resp);
        end
        begin
          wait_cycles(5 + int'(random_below(40)));
          #0.2 cfg_rst_n = 0;
          repeat (8) @(posedge cfg_clk);
          #0.1;
          cfg_rst_n = 1;
        end
      join
      u_axi.read(REG_ID, value, resp);
      if (resp != RESP_OKAY || value != ID_VALUE)
        fail($sformatf("read after cfg_rst_n: %h answered %0d", value, resp));
    end

    // A MAC reset that overlaps a core reset
    $display("%0t reset_all: MAC reset across a core reset", $time);
    wait_cycles(300);
    #0.29 mac_rst_n[1] = 0;
    wait_cycles(7);
    #0.41 core_rst_n = 0;
    wait_mac(1, 9);
    mac_rst_n[1] = 1;
    wait_cycles(33);
    core_rst_n = 1;
    wait_init(core_cycle);
    wait_cycles(300);
    #0.53 core_rst_n = 0;
    wait_cycles(5);
    #0.17 mac_rst_n[2] = 0;
    wait_cycles(33);
    core_rst_n = 1;
    wait_mac(2, 8);
    mac_rst_n[2] = 1;
    wait_init(core_cycle);
    wait_cycles(500);

    // MAC resets that fall late in a core reset, from 10.75 to 0.5 MAC
    // cycles before it ends, so that the MAC side clears its write pointer
    // around the cycle in which the core side leaves reset
    $display("%0t reset_all: MAC resets late in a core reset", $time);
    for (int trial = 0; trial < 12; trial++) begin
      real core_length;
      real now_ns;
      real event_times [$];
      int event_pins [$];
      flush_all(64);
      for (int port = 0; port < PORTS; port++) begin
        use_queues(port, 0, DESTS, CLASSES);
        stream(port, 100, 1);
      end
      wait_cycles(200 + int'(random_below(200)));
      core_length = 32.0 * period_ns + 0.01;

      // Apply the nine reset edges in time order
      event_times.delete();
      event_pins.delete();
      for (int port = 0; port < PORTS; port++) begin
        real lead;
        lead = (0.5 + 0.25 * real'((4 * trial + port) % 42)) * mac_period_ns[port];
        event_times.push_back(core_length - lead);
        event_pins.push_back(port);
        event_times.push_back(core_length - lead + 8.0 * mac_period_ns[port] + 0.01);
        event_pins.push_back(PORTS + port);
      end
      event_times.push_back(core_length);
      event_pins.push_back(2 * PORTS);
      now_ns = 0.0;
      #0.23 core_rst_n = 0;
      while (event_times.size() != 0) begin
        int first;
        first = 0;
        foreach (event_times[index])
          if (event_times[index] < event_times[first])
            first = index;
        #(event_times[first] - now_ns);
        now_ns = event_times[first];
        if (event_pins[first] < PORTS)
          mac_rst_n[event_pins[first]] = 0;
        else if (event_pins[first] < 2 * PORTS)
          mac_rst_n[event_pins[first] - PORTS] = 1;
        else
          core_rst_n = 1;
        event_times.delete(first);
        event_pins.delete(first);
      end
      wait_init(core_cycle);
    end

    fabric_ready_percent = 100;
    write_ready_percent = 100;
    read_stop_percent = 0;
    flush_all(64);
    drain(30000);
    check_counters();
    check_empty();
  endtask

  // Random mix of settings and traffic, in one or more trials with a core
  // reset between them
  task automatic test_random();
    int trials;
    if (!$value$plusargs("trials=%d", trials))
      trials = 1;
    for (int trial = 0; trial < trials; trial++) begin
      if (trial > 0) begin
        $display("%0t random: core reset before trial %0d", $time, trial + 1);
        core_rst_n = 0;
        #(32.0 * period_ns + 0.01);
        core_rst_n = 1;
        wait_init(core_cycle);
      end
      random_trial();
    end
  endtask

  task automatic random_trial();
    latency_min = 2 + int'(random_below(60));
    latency_max = latency_min + int'(random_below(R_MAX - latency_min + 1));
    fabric_ready_percent = 40 + int'(random_below(61));
    write_ready_percent = 40 + int'(random_below(61));
    read_stop_percent = int'(random_below(6));
    read_stop_max = 1 + int'(random_below(80));
    credit_delay_max = int'(random_below(40));
    flush_all(64 + int'(random_below(200)));
    reg_write(REG_CLASS_WEIGHT, 32'(1 + random_below(15)) | (32'(1 + random_below(15)) << 4));
    for (int change = 0; change < 12; change++)
      reg_write(port_reg(int'(random_below(PORTS)), REG_THRESHOLD + 16'(4 * queue_code(int'(random_below(DESTS)), int'(random_below(CLASSES))))),
                32'(4 + random_below(40)));
    for (int dest = 0; dest < DESTS; dest++)
      if (random_percent(25))
        credit_set(dest, 1 + int'(random_below(4)));
    for (int port = 0; port < PORTS; port++) begin
      use_queues(port, int'(random_below(8)), 1 + int'(random_below(8)), CLASSES);
      if (random_percent(50))
        traffic_queues[port].push_back(queue_code(int'(random_below(DESTS)), 2 + int'(random_below(2))));
      stream(port, 30 + int'(random_below(71)), random_percent(50));
    end
    $display("%0t random: latency %0d to %0d, fabric ready %0d%%, write ready %0d%%, read stops %0d%%",
             $time, latency_min, latency_max, fabric_ready_percent, write_ready_percent, read_stop_percent);
    for (int phase = 0; phase < 4; phase++) begin
      wait_cycles(2000);
      $display("%0t random: %0d frames written, %0d read", $time, frames_written, data_reads);
    end
    fabric_ready_percent = 100;
    write_ready_percent = 100;
    read_stop_percent = 0;
    credit_all(CREDIT_RESET);
    drain(30000);
    latency_min = 20;
    latency_max = R_MAX;
    check_counters();
    check_empty();
  endtask
