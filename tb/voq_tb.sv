// embroider-voq top-level testbench

module voq_tb;
  import voq_tb_pkg::*;

  // Clocks
  real period_ns;
  real mac_period_ns [PORTS];
  logic core_clk;
  logic cfg_clk;
  logic mac_clk [PORTS];

  // Resets
  logic core_rst_n;
  logic cfg_rst_n;
  logic mac_rst_n [PORTS];

  // MAC ports
  logic mac_valid [PORTS];
  logic [5:0] mac_queue [PORTS];
  logic [255:0] mac_data [PORTS];

  // Memory ports
  logic mem_wr_valid;
  logic mem_wr_ready;
  logic [31:0] mem_wr_addr;
  logic mem_wr_last;
  logic [511:0] mem_wr_data;
  logic [63:0] mem_wr_meta;
  logic mem_rd_valid;
  logic mem_rd_ready;
  logic [31:0] mem_rd_addr;
  logic [5:0] mem_rd_tag;
  logic mem_rsp_valid;
  logic [5:0] mem_rsp_tag;
  logic mem_rsp_last;
  logic [511:0] mem_rsp_data;
  logic [63:0] mem_rsp_meta;

  // Fabric port
  logic fab_valid;
  logic fab_ready;
  logic fab_last;
  logic [511:0] fab_data;
  logic [3:0] fab_dest;
  logic [1:0] fab_class;
  logic [1:0] fab_port;
  logic [2:0] fab_cells;
  logic fab_credit_valid;
  logic [3:0] fab_credit_dest;

  // AXI4-Lite port
  logic axi_awvalid;
  logic axi_awready;
  logic [15:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [15:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  // Test ports
  logic scan_en;
  logic test_mode;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  voq dut (
    .core_clk         (core_clk),
    .cfg_clk          (cfg_clk),
    .mac_clk0         (mac_clk[0]),
    .mac_clk1         (mac_clk[1]),
    .mac_clk2         (mac_clk[2]),
    .mac_clk3         (mac_clk[3]),
    .core_rst_n       (core_rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .mac_rst_n0       (mac_rst_n[0]),
    .mac_rst_n1       (mac_rst_n[1]),
    .mac_rst_n2       (mac_rst_n[2]),
    .mac_rst_n3       (mac_rst_n[3]),
    .mac0_valid       (mac_valid[0]),
    .mac0_queue       (mac_queue[0]),
    .mac0_data        (mac_data[0]),
    .mac1_valid       (mac_valid[1]),
    .mac1_queue       (mac_queue[1]),
    .mac1_data        (mac_data[1]),
    .mac2_valid       (mac_valid[2]),
    .mac2_queue       (mac_queue[2]),
    .mac2_data        (mac_data[2]),
    .mac3_valid       (mac_valid[3]),
    .mac3_queue       (mac_queue[3]),
    .mac3_data        (mac_data[3]),
    .mem_wr_valid     (mem_wr_valid),
    .mem_wr_ready     (mem_wr_ready),
    .mem_wr_addr      (mem_wr_addr),
    .mem_wr_last      (mem_wr_last),
    .mem_wr_data      (mem_wr_data),
    .mem_wr_meta      (mem_wr_meta),
    .mem_rd_valid     (mem_rd_valid),
    .mem_rd_ready     (mem_rd_ready),
    .mem_rd_addr      (mem_rd_addr),
    .mem_rd_tag       (mem_rd_tag),
    .mem_rsp_valid    (mem_rsp_valid),
    .mem_rsp_tag      (mem_rsp_tag),
    .mem_rsp_last     (mem_rsp_last),
    .mem_rsp_data     (mem_rsp_data),
    .mem_rsp_meta     (mem_rsp_meta),
    .fab_valid        (fab_valid),
    .fab_ready        (fab_ready),
    .fab_last         (fab_last),
    .fab_data         (fab_data),
    .fab_dest         (fab_dest),
    .fab_class        (fab_class),
    .fab_port         (fab_port),
    .fab_cells        (fab_cells),
    .fab_credit_valid (fab_credit_valid),
    .fab_credit_dest  (fab_credit_dest),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  for (genvar port = 0; port < PORTS; port++) begin : g_mac
    mac_driver #(.PORT(port)) u_mac (
      .mac_clk    (mac_clk[port]),
      .mac_rst_n  (mac_rst_n[port]),
      .core_rst_n (core_rst_n),
      .valid      (mac_valid[port]),
      .queue      (mac_queue[port]),
      .data       (mac_data[port])
    );
  end

  mem_model u_mem (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .mem_wr_valid  (mem_wr_valid),
    .mem_wr_ready  (mem_wr_ready),
    .mem_wr_addr   (mem_wr_addr),
    .mem_wr_last   (mem_wr_last),
    .mem_wr_data   (mem_wr_data),
    .mem_wr_meta   (mem_wr_meta),
    .mem_rd_valid  (mem_rd_valid),
    .mem_rd_ready  (mem_rd_ready),
    .mem_rd_addr   (mem_rd_addr),
    .mem_rd_tag    (mem_rd_tag),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_tag   (mem_rsp_tag),
    .mem_rsp_last  (mem_rsp_last),
    .mem_rsp_data  (mem_rsp_data),
    .mem_rsp_meta  (mem_rsp_meta)
  );

  frame_owner u_owner (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .mem_wr_valid  (mem_wr_valid),
    .mem_wr_ready  (mem_wr_ready),
    .mem_wr_addr   (mem_wr_addr),
    .mem_wr_last   (mem_wr_last),
    .mem_wr_meta   (mem_wr_meta),
    .mem_rd_valid  (mem_rd_valid),
    .mem_rd_addr   (mem_rd_addr),
    .mem_rd_tag    (mem_rd_tag),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_tag   (mem_rsp_tag),
    .mem_rsp_last  (mem_rsp_last)
  );

  fabric_model u_fabric (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .fab_valid        (fab_valid),
    .fab_ready        (fab_ready),
    .fab_last         (fab_last),
    .fab_data         (fab_data),
    .fab_dest         (fab_dest),
    .fab_class        (fab_class),
    .fab_port         (fab_port),
    .fab_cells        (fab_cells),
    .fab_credit_valid (fab_credit_valid),
    .fab_credit_dest  (fab_credit_dest)
  );

  axi_driver u_axi (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  scoreboard u_scoreboard (
    .core_clk (core_clk)
  );

  watchdog u_watchdog (
    .core_clk (core_clk)
  );

  grant_monitor u_grant (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .mem_wr_valid     (mem_wr_valid),
    .mem_wr_ready     (mem_wr_ready),
    .mem_wr_addr      (mem_wr_addr),
    .mem_wr_last      (mem_wr_last),
    .mem_wr_meta      (mem_wr_meta),
    .mem_rd_valid     (mem_rd_valid),
    .mem_rd_ready     (mem_rd_ready),
    .mem_rd_addr      (mem_rd_addr),
    .mem_rd_tag       (mem_rd_tag),
    .mem_rsp_valid    (mem_rsp_valid),
    .mem_rsp_tag      (mem_rsp_tag),
    .mem_rsp_last     (mem_rsp_last),
    .fab_valid        (fab_valid),
    .fab_ready        (fab_ready),
    .fab_last         (fab_last),
    .fab_credit_valid (fab_credit_valid),
    .fab_credit_dest  (fab_credit_dest)
  );

  // MAC clocks differ by less than 0.1% so that ports started together
  // stay within a cell of each other for a few thousand cycles
  localparam real MAC_PERIOD_NS [PORTS] = '{2.5600, 2.5613, 2.5589, 2.5607};
  localparam real MAC_PHASE_NS [PORTS] = '{0.31, 0.97, 1.63, 2.17};

  // Run settings
  string test_name;
  int unsigned seed;
  logic [63:0] case_words [0:4095];

  // Generate core_clk and cfg_clk with rising edges aligned
  initial begin
    core_clk = 0;
    cfg_clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8889;
    #(period_ns / 4.0);
    forever begin
      core_clk = 1;
      cfg_clk = !cfg_clk;
      #(period_ns / 2.0);
      core_clk = 0;
      #(period_ns / 2.0);
    end
  end

  // Generate the MAC clocks, each with its own phase and period
  for (genvar port = 0; port < PORTS; port++) begin : g_mac_clock
    initial begin
      mac_clk[port] = 0;
      mac_period_ns[port] = MAC_PERIOD_NS[port];
      #(MAC_PHASE_NS[port]);
      forever #(mac_period_ns[port] / 2.0) mac_clk[port] = !mac_clk[port];
    end
  end

  always @(posedge core_clk)
    core_cycle++;

  // Core reset bookkeeping at the pin
  always @(negedge core_rst_n)
    core_reset_begin();

  // Helpers: time
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_mac(int port, int count);
    repeat (count)
      @(posedge mac_clk[port]);
  endtask

  task automatic set_mac_resets(logic value);
    for (int port = 0; port < PORTS; port++)
      mac_rst_n[port] = value;
  endtask

  // Helpers: registers
  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    logic [1:0] resp;
    u_axi.write(addr, data, 4'hF, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("write of %h to %h answered %0d", data, addr, resp));
    if (addr == REG_RING_MARKS && int'(data[15:8]) < high_mark_least)
      high_mark_least = int'(data[15:8]);
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    u_axi.read(addr, data, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("read of %h answered %0d", addr, resp));
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] expected, string name);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s (%h) reads %h, expected %h", name, addr, data, expected));
  endtask

  // Set a credit counter while the fabric holds back that destination's
  // returns, so that no return can land beside the write. Reads already in
  // flight, and up to three grants not yet presented while the block still
  // held credit, may reach the fabric on top of the new value.
  task automatic credit_set(int dest, int value);
    bit hold;
    longint frames_before;
    int unspent;
    hold = credit_hold[dest];
    credit_hold[dest] = 1;
    wait_cycles(2);
    frames_before = dest_frames[dest];
    unspent = credit_limit[dest] - credit_outstanding[dest] - reads_in_flight[dest];
    unspent = (unspent < 0) ? 0 : (unspent > 3) ? 3 : unspent;
    u_grant.credit_write_begin(dest);
    reg_write(REG_CREDIT + 16'(4 * dest), 32'(value));
    if (dest_backlog(dest) == 0 && dest_frames[dest] == frames_before)
      unspent = 0;
    credit_limit[dest] = value + credit_outstanding[dest] + reads_in_flight[dest] +
                         int'(dest_frames[dest] - frames_before) + unspent;
    u_grant.credit_written(dest, value, u_grant.edge_count);
    wait_cycles(2);
    credit_hold[dest] = hold;
  endtask

  function automatic int dest_backlog(int dest);
    int frames;
    frames = 0;
    for (int port = 0; port < PORTS; port++)
      for (int class_index = 0; class_index < CLASSES; class_index++)
        frames += queue_chain[port * QUEUE_CODES + dest * 4 + class_index].size();
    return frames;
  endfunction

  task automatic credit_all(int value);
    for (int dest = 0; dest < DESTS; dest++)
      credit_set(dest, value);
  endtask

  task automatic flush_all(int cycles);
    for (int port = 0; port < PORTS; port++)
      reg_write(port_reg(port, REG_FLUSH_CYCLES), 32'(cycles));
  endtask

  // Helpers: reset and start
  task automatic wait_init(longint released);
    logic [31:0] status;
    logic [1:0] resp;
    forever begin
      u_axi.read(REG_STATUS, status, resp);
      if (resp == RESP_OKAY && status[0])
        break;
      if (core_cycle - released > INIT_CYCLES + 200) begin
        fail("STATUS.init_done did not rise after a core reset");
        break;
      end
    end
    $display("%0t init done %0d cycles after core reset", $time, core_cycle - released);
  endtask

  task automatic power_up();
    core_rst_n = 0;
    cfg_rst_n = 0;
    set_mac_resets(0);
    wait_cycles(40);
    #0.13;
    set_mac_resets(1);
    #0.41;
    core_rst_n = 1;
    cfg_rst_n = 1;
    wait_init(core_cycle);
    reg_expect(REG_ID, ID_VALUE, "ID");
  endtask

  // Helpers: traffic
  function automatic int queue_code(int dest, int class_index);
    return dest * 4 + class_index;
  endfunction

  function automatic void stream(int port, int percent, bit random_order);
    traffic_mode[port] = TRAFFIC_STREAM;
    traffic_percent[port] = percent;
    traffic_random_order[port] = random_order;
  endfunction

  // Bursts of 1 to longest cells to one queue, a few to any queue number
  function automatic void bursts(int port, int percent, int longest, int stray_percent);
    traffic_mode[port] = TRAFFIC_BURST;
    traffic_percent[port] = percent;
    traffic_random_order[port] = 1;
    burst_longest[port] = longest;
    burst_stray_percent[port] = stray_percent;
  endfunction

  function automatic void use_queues(int port, int first_dest, int dest_count, int class_count);
    traffic_queues[port].delete();
    for (int dest = first_dest; dest < first_dest + dest_count; dest++)
      for (int class_index = 0; class_index < class_count; class_index++)
        traffic_queues[port].push_back(queue_code(dest, class_index));
  endfunction

  function automatic void stop_traffic();
    for (int port = 0; port < PORTS; port++)
      traffic_mode[port] = TRAFFIC_IDLE;
  endfunction

  task automatic read_accepted(output longint accepted [PORTS]);
    logic [31:0] data;
    for (int port = 0; port < PORTS; port++) begin
      reg_read(port_reg(port, REG_CELLS_ACCEPTED), data);
      accepted[port] = data;
    end
  endtask

  // Wait until every accepted cell has left
  task automatic drain(int limit);
    longint start;
    longint accepted [PORTS];
    bit done;
    stop_traffic();
    start = core_cycle;
    $display("%0t draining", $time);
    forever begin
      wait_cycles(200);
      read_accepted(accepted);
      done = returned_frames.size() == 0;
      for (int port = 0; port < PORTS; port++)
        if (accepted[port] != delivered_cells[port])
          done = 0;
      if (done)
        break;
      if (core_cycle - start > limit) begin
        for (int port = 0; port < PORTS; port++)
          fail($sformatf("drain: port %0d accepted %0d cells, %0d left", port, accepted[port], delivered_cells[port]));
        break;
      end
    end
    $display("%0t drained in %0d cycles", $time, core_cycle - start);
  endtask

  // Offered cells against the block's own counters
  task automatic check_counters();
    logic [31:0] value;
    longint total;
    for (int port = 0; port < PORTS; port++) begin
      total = 0;
      reg_read(port_reg(port, REG_CELLS_ACCEPTED), value);
      total += value;
      if (longint'(value) != delivered_cells[port])
        fail($sformatf("port %0d: CELLS_ACCEPTED %0d, cells delivered %0d", port, value, delivered_cells[port]));
      reg_read(port_reg(port, REG_DROP_FIFO_FULL), value);
      total += value;
      reg_read(port_reg(port, REG_DROP_PARITY), value);
      total += value;
      if (value != 0)
        fail($sformatf("port %0d: DROP_PARITY %0d", port, value));
      reg_read(port_reg(port, REG_DROP_CLASS), value);
      total += value;
      reg_read(port_reg(port, REG_DROP_THRESHOLD), value);
      total += value;
      if (total < offered[port] || total > offered[port] + uncertain[port])
        fail($sformatf("port %0d: accepted and dropped %0d, offered %0d with %0d near a reset",
                       port, total, offered[port], uncertain[port]));
      $display("%0t port %0d offered %0d (%0d near a reset), counted %0d", $time, port,
               offered[port], uncertain[port], total);
    end
  endtask

  // Quiet state: no fill, every queue empty, counters matching the ports
  task automatic check_empty();
    logic [31:0] value;
    logic [31:0] tail;
    int key;
    u_axi.random_ready = 0;
    for (int port = 0; port < PORTS; port++) begin
      for (int queue = 0; queue < QUEUE_CODES; queue++) begin
        if (queue % 4 >= CLASSES)
          continue;
        key = port * QUEUE_CODES + queue;
        reg_expect(port_reg(port, REG_FILL + 16'(4 * queue)), 0, $sformatf("FILL port %0d queue %0d", port, queue));
        reg_read(REG_TAIL + 16'(4 * key), tail);
        reg_expect(REG_HEAD + 16'(4 * key), tail, $sformatf("HEAD of empty queue %0d", key));
        if (queue_tail[key] >= 0 && longint'(tail) != queue_tail[key])
          fail($sformatf("TAIL of queue %0d reads %h, last successor written %h", key, tail, queue_tail[key]));
      end
    end
    reg_expect(REG_FRAMES_WRITTEN, 32'(frames_written), "FRAMES_WRITTEN");
    reg_expect(REG_FRAMES_READ, 32'(delivered_frames), "FRAMES_READ");
    reg_expect(REG_SPILL_FRAMES, 32'(spill_writes), "SPILL_FRAMES");
    reg_expect(REG_FILL_FRAMES, 32'(spill_reads), "FILL_FRAMES");
    reg_expect(REG_ECC_FAILED, 0, "ECC_FAILED");
    u_axi.random_ready = 1;
  endtask

  // Deterministic case from the reference model
  task automatic run_case(string file);
    logic [63:0] word;
    int port;
    int queue;
    int dest;
    longint case_frames;
    $display("%0t case %s", $time, file);
    case_frames = delivered_frames;
    for (int index = 0; index < 4096; index++)
      case_words[index] = 0;
    $readmemh(file, case_words);
    if (case_words[0] == 0) begin
      fail($sformatf("case %s is missing or empty", file));
      return;
    end
    expect_frames = 1;
    for (int index = 0; index < 4096; index++) begin
      word = case_words[index];
      port = int'(word[49:48]);
      queue = int'(word[45:40]);
      dest = int'(word[35:32]);
      case (word[63:56])
        8'h01: reg_write(port_reg(port, REG_THRESHOLD + 16'(4 * queue)), word[31:0]);
        8'h02: credit_set(dest, int'(word[31:0]));
        8'h03: reg_write(port_reg(port, REG_FLUSH_CYCLES), word[31:0]);
        8'h04: begin
          traffic_mode[port] = TRAFFIC_SCRIPT;
          script_busy[port] = 1;
          script_queue[port].push_back(queue);
          script_count[port].push_back(int'(word[31:16]));
          script_gap[port].push_back(int'(word[15:0]));
        end
        8'h05: begin
          for (int each = 0; each < PORTS; each++)
            while (script_busy[each])
              wait_cycles(1);
          wait_cycles(int'(word[31:0]));
        end
        8'h06: reg_expect(port_reg(port, REG_FILL + 16'(4 * queue)), word[31:0],
                          $sformatf("FILL port %0d queue %0d", port, queue));
        8'h07: reg_expect(port_reg(port, word[47:32]), word[31:0],
                          $sformatf("port %0d register %h", port, word[47:32]));
        8'h08: begin
          expected_cells[port * QUEUE_CODES + queue].push_back(int'(word[34:32]));
          expected_seqs[port * QUEUE_CODES + queue].push_back(case_words[index + 1]);
          index++;
        end
        8'h09: begin
          longint start;
          $display("%0t case: draining", $time);
          credit_all(CREDIT_RESET);
          start = core_cycle;
          while (delivered_frames - case_frames < longint'(word[31:0])) begin
            wait_cycles(100);
            if (core_cycle - start > 40000) begin
              fail($sformatf("case: %0d of %0d frames came", delivered_frames - case_frames, word[31:0]));
              break;
            end
          end
          $display("%0t case: drained in %0d cycles", $time, core_cycle - start);
          wait_cycles(300);
        end
        8'h0A: credit_hold[dest] = word[0];
        8'h0B: if (dest_frames[dest] != longint'(word[31:0]))
                 fail($sformatf("destination %0d took %0d frames, expected %0d", dest, dest_frames[dest], word[31:0]));
        8'h0C: reg_expect(word[47:32], word[31:0], $sformatf("register %h", word[47:32]));
        8'hFF: break;
        default: begin
          fail($sformatf("case word %0d: unknown operation %h", index, word[63:56]));
          break;
        end
      endcase
    end
    for (int key = 0; key < PORTS * QUEUE_CODES; key++)
      if (expected_cells[key].size() != 0)
        fail($sformatf("queue %0d: %0d expected frames never came", key, expected_cells[key].size()));
    expect_frames = 0;
  endtask

  `include "voq_tb_tests.svh"

  // Run selection
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    reset_state(seed);
    if ($value$plusargs("stall_beat1=%d", write_stall_frame))
      $display("run with beat 1 of write %0d stalled, which the interface forbids", write_stall_frame);
    #1;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    core_rst_n = 0;
    cfg_rst_n = 0;
    set_mac_resets(0);
    $display("%0t run %s seed %0d core_clk %0.4f ns", $time, test_name, seed, period_ns);

    power_up();
    case (test_name)
      "workload": test_workload();
      "in_phase": test_in_phase();
      "tail_drop": test_tail_drop();
      "flush": test_flush();
      "spill": test_spill();
      "backlog": test_backlog();
      "registers": test_registers();
      "reset_mac": test_reset_mac();
      "reset_core": test_reset_core();
      "reset_all": test_reset_all();
      "random": test_random();
      "spill_fill": test_spill_fill();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%0t %0d read tags taken in queue order, %0d times a data tag and a fill tag freed together, at %0d of %0d places",
             $time, u_grant.tags_checked, u_grant.tag_pairs, u_grant.pair_places(), TAGS);
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", error_count);
    end
    $finish;
  end

endmodule
