// MAC port driver
module mac_driver
  import voq_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         mac_clk,
  input  logic         mac_rst_n,
  input  logic         core_rst_n,
  output logic         valid,
  output logic [5:0]   queue,
  output logic [255:0] data
);

  // Cells near a reset edge may go either way. The margins cover the
  // synchronizer, the two plain stages and the input register.
  localparam int ENTRY_EDGES = 4;
  localparam int MAC_EXIT_EDGES = 6;
  localparam int CORE_EXIT_EDGES = 10;

  int mac_low_edges;
  int mac_high_edges;
  int core_low_edges;
  int core_high_edges;
  int order_index;
  int gap_left;
  int burst_left;
  int burst_queue;
  int run_left;
  int run_queue;
  bit range_open;

  initial begin
    valid = 0;
    queue = 0;
    data = 0;
    mac_low_edges = 0;
    mac_high_edges = 1000;
    core_low_edges = 0;
    core_high_edges = 1000;
    order_index = 0;
    gap_left = 0;
    burst_left = 0;
    burst_queue = 0;
    run_left = 0;
    run_queue = 0;
    range_open = 0;
  end

  // Classify one offered cell as counted, uncertain or ignored
  function automatic void record(int unsigned seq);
    bit mac_ignored;
    bit core_ignored;
    bit near_edge;
    mac_ignored = !mac_rst_n && mac_low_edges >= ENTRY_EDGES;
    core_ignored = !core_rst_n && core_low_edges >= ENTRY_EDGES;
    near_edge = (!mac_rst_n && mac_low_edges < ENTRY_EDGES) ||
                (mac_rst_n && mac_high_edges < MAC_EXIT_EDGES) ||
                (!core_rst_n && core_low_edges < ENTRY_EDGES) ||
                (core_rst_n && core_high_edges < CORE_EXIT_EDGES);
    if (mac_ignored || core_ignored) begin
      if (range_open && ignored_high[PORT][$] == seq - 1) begin
        ignored_high[PORT][$] = seq;
      end else begin
        ignored_low[PORT].push_back(seq);
        ignored_high[PORT].push_back(seq);
        range_open = 1;
      end
    end else if (near_edge) begin
      uncertain[PORT]++;
      range_open = 0;
    end else begin
      offered[PORT]++;
      range_open = 0;
    end
  endfunction

  function automatic int next_queue();
    int count;
    count = traffic_queues[PORT].size();
    if (count == 0)
      return 0;
    if (traffic_random_order[PORT])
      return traffic_queues[PORT][random_below(count)];
    order_index = (order_index + 1) % count;
    return traffic_queues[PORT][order_index];
  endfunction

  always @(posedge mac_clk) begin
    int unsigned seq;
    bit send;
    int target;

    // Track reset pins on this clock
    mac_low_edges = mac_rst_n ? 0 : mac_low_edges + 1;
    mac_high_edges = mac_rst_n ? mac_high_edges + 1 : 0;
    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
    core_high_edges = core_rst_n ? core_high_edges + 1 : 0;

    // Choose this cycle's cell
    send = 0;
    target = 0;
    case (traffic_mode[PORT])
      TRAFFIC_STREAM: begin
        offered_cycles[PORT]++;
        if (random_percent(traffic_percent[PORT])) begin
          send = 1;
          target = next_queue();
        end
      end
      TRAFFIC_SCRIPT: begin
        if (burst_left == 0 && gap_left == 0 && script_queue[PORT].size() != 0) begin
          burst_queue = script_queue[PORT].pop_front();
          burst_left = script_count[PORT].pop_front();
          gap_left = script_gap[PORT].pop_front();
        end
        if (burst_left != 0) begin
          send = 1;
          target = burst_queue;
          burst_left--;
        end else if (gap_left != 0) begin
          gap_left--;
        end
        script_busy[PORT] = burst_left != 0 || gap_left != 0 || script_queue[PORT].size() != 0;
      end
      TRAFFIC_BURST: begin
        offered_cycles[PORT]++;
        if (random_percent(traffic_percent[PORT])) begin
          if (run_left == 0) begin
            run_left = 1 + int'(random_below(burst_longest[PORT]));
            if (random_percent(burst_stray_percent[PORT]))
              run_queue = int'(random_below(QUEUE_CODES));
            else
              run_queue = next_queue();
          end
          send = 1;
          target = run_queue;
          run_left--;
        end
      end
      default: ;
    endcase

    // Drive it
    if (send) begin
      seq = next_seq[PORT];
      next_seq[PORT]++;
      record(seq);
      valid <= 1;
      queue <= 6'(target);
      data <= make_cell(PORT, target, seq, epoch);
    end else begin
      valid <= 0;
      queue <= 6'(random_word());
      data <= {8{random_word()}};
    end
  end

endmodule
