// Credit pick
module deq_sched
  import voq_pkg::*;
  import port_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PORTS-1:0][63:0]            backlog,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                              init_done,
  input  logic [CLASSES-1:0][3:0]           weight,

  input  logic                              credit_valid,
  input  logic [3:0]                        credit_dest,
  input  logic                              credit_write,
  input  logic [3:0]                        credit_write_dest,
  input  logic [CREDIT_BITS-1:0]            credit_write_value,
  output logic [DESTS-1:0][CREDIT_BITS-1:0] credit_count,

  input  logic                              allow,
  output logic                              grant,
  output logic [1:0]                        taken_port,
  output logic [QUEUE_BITS-1:0]             taken_queue,

  input  logic                              release_valid,
  input  logic [1:0]                        release_port,
  input  logic [QUEUE_BITS-1:0]             release_queue
);

  localparam int DEST_BITS = $clog2(DESTS);

  // queue state
  logic [PORTS-1:0][DESTS-1:0][CLASSES-1:0]  seen;
  logic [PORTS-1:0][DESTS-1:0][CLASSES-1:0]  inflight;
  logic [PORTS-1:0][DESTS-1:0][CLASSES-1:0]  eligible;
  logic [PORTS-1:0][DESTS-1:0][CLASSES-1:0]  start;
  logic [PORTS-1:0][DESTS-1:0][CLASSES-1:0]  done;

  // picks of every destination
  logic [DESTS-1:0][CLASSES-1:0]             class_ready;
  logic [DESTS-1:0][CLASSES-1:0][PORTS-1:0]  port_ready;
  logic [DESTS-1:0][CLASSES-1:0][PORTS-1:0]  port_after;
  logic [DESTS-1:0][CLASSES-1:0][PORTS-1:0]  port_choice;
  logic [DESTS-1:0][CLASSES-1:0][PORTS-1:0]  port_next;
  logic [DESTS-1:0][CLASS_BITS-1:0]          turn;
  logic [DESTS-1:0][3:0]                     turn_count;
  logic [DESTS-1:0]                          turn_done;
  logic [DESTS-1:0]                          turn_ready;
  logic [DESTS-1:0][CLASSES-1:0]             class_after;
  logic [DESTS-1:0][CLASSES-1:0]             class_choice;
  logic [DESTS-1:0]                          queue_ready;

  // destination arbitration
  logic [DESTS-1:0][CREDIT_BITS-1:0]         credit;
  logic [DESTS-1:0]                          credit_left;
  logic [DESTS-1:0]                          credit_back;
  logic [DESTS-1:0]                          credit_set;
  logic [DESTS-1:0][CREDIT_BITS-1:0]         credit_down;
  logic [DESTS-1:0][CREDIT_BITS-1:0]         credit_up;
  logic [DESTS-1:0][CREDIT_BITS-1:0]         spend_value;
  logic [DESTS-1:0][CREDIT_BITS-1:0]         keep_value;
  logic [DESTS-1:0]                          spend_left;
  logic [DESTS-1:0]                          keep_left;
  logic [DESTS-1:0]                          dest_request;
  logic [DESTS-1:0]                          dest_after;
  logic [DESTS-1:0]                          dest_choice;
  logic [DESTS-1:0]                          dest_next;
  logic                                      dest_found;
  logic [1:0]                                grant_port;
  logic [QUEUE_BITS-1:0]                     grant_queue;
  logic [DESTS-1:0]                          granted;

  // credit return
  logic                                      returned_valid;
  logic [3:0]                                returned_dest;

  // register the backlog pins
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < QUEUES_PER_PORT; q++) begin
        seen[p][q / CLASSES][q % CLASSES] <= backlog[p][queue_number(QUEUE_BITS'(q))];
      end
    end
  end

  assign eligible = seen & ~inflight;

  // pick a class and a port for each destination
  for (genvar d = 0; d < DESTS; d++) begin : g_dest
    for (genvar c = 0; c < CLASSES; c++) begin : g_class
      for (genvar p = 0; p < PORTS; p++) begin : g_port
        assign port_ready[d][c][p] = eligible[p][d][c];
      end

      assign class_ready[d][c] = |port_ready[d][c];
      assign class_after[d][c] = c >= int'(turn[d]);

      /* verilator lint_off PINCONNECTEMPTY */
      rr_pick #(
        .WIDTH(PORTS)
      ) u_port_pick (
        .request   (port_ready[d][c]),
        .after     (port_after[d][c]),
        .found     (),
        .choice    (port_choice[d][c]),
        .next_after(port_next[d][c])
      );
      /* verilator lint_on PINCONNECTEMPTY */
    end

    /* verilator lint_off PINCONNECTEMPTY */
    rr_pick #(
      .WIDTH(CLASSES)
    ) u_class_pick (
      .request   (class_ready[d]),
      .after     (class_after[d]),
      .found     (queue_ready[d]),
      .choice    (class_choice[d]),
      .next_after()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign turn_ready[d] = class_ready[d][turn[d]];
    assign turn_done[d] = turn_count[d] + 4'd1 >= weight[turn[d]];
    assign dest_request[d] = queue_ready[d] && credit_left[d];
  end

  // pick the destination
  rr_pick #(
    .WIDTH(DESTS)
  ) u_dest_pick (
    .request   (dest_request),
    .after     (dest_after),
    .found     (dest_found),
    .choice    (dest_choice),
    .next_after(dest_next)
  );

  assign grant = dest_found && allow;
  assign granted = allow ? dest_choice : '0;

  // select the granted queue
  always_comb begin
    start = '0;
    for (int d = 0; d < DESTS; d++) begin
      for (int c = 0; c < CLASSES; c++) begin
        for (int p = 0; p < PORTS; p++) begin
          start[p][d][c] = granted[d] && class_choice[d][c] && port_choice[d][c][p];
        end
      end
    end
  end

  always_comb begin
    grant_port = '0;
    grant_queue = '0;
    for (int d = 0; d < DESTS; d++) begin
      for (int c = 0; c < CLASSES; c++) begin
        for (int p = 0; p < PORTS; p++) begin
          if (dest_choice[d] && class_choice[d][c] && port_choice[d][c][p]) begin
            grant_port |= 2'(p);
            grant_queue |= {DEST_BITS'(d), CLASS_BITS'(c)};
          end
        end
      end
    end
  end

  // Register the picked queue here, beside the loop, for the head state's
  // tag table and head read in the next cycle.
  always_ff @(posedge clk) begin
    taken_port <= grant_port;
    taken_queue <= grant_queue;
  end

  // release a queue once its backlog bit has caught up
  always_comb begin
    done = '0;
    done[release_port][release_queue[QUEUE_BITS-1:CLASS_BITS]][release_queue[CLASS_BITS-1:0]] = release_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= '0;
    end else begin
      inflight <= (inflight | start) & ~done;
    end
  end

  // advance the class turn and the port pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
      turn_count <= '0;
      port_after <= '0;
      dest_after <= '0;
    end else begin
      for (int d = 0; d < DESTS; d++) begin
        if (granted[d] && turn_ready[d]) begin
          if (turn_done[d]) begin
            turn[d] <= CLASS_BITS'((int'(turn[d]) + 1) % CLASSES);
            turn_count[d] <= '0;
          end else begin
            turn_count[d] <= turn_count[d] + 4'd1;
          end
        end
        for (int c = 0; c < CLASSES; c++) begin
          if (granted[d] && class_choice[d][c]) begin
            port_after[d][c] <= port_next[d][c];
          end
        end
      end
      if (grant) begin
        dest_after <= dest_next;
      end
    end
  end

  // register the credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned_valid <= 1'b0;
    end else begin
      returned_valid <= credit_valid && init_done;
    end
  end

  always_ff @(posedge clk) begin
    returned_dest <= credit_dest;
  end

  // Count credits. A register write sets the counter and overrides a grant
  // or a return of the same cycle. The value after a grant and the value
  // without one, and whether each is above zero, are formed from flops, so
  // the grant only selects.
  for (genvar d = 0; d < DESTS; d++) begin : g_credit
    assign credit_back[d] = returned_valid && int'(returned_dest) == d;
    assign credit_set[d] = credit_write && int'(credit_write_dest) == d;
    assign credit_down[d] = credit[d] - 1'b1;
    assign credit_up[d] = credit[d] + 1'b1;
    assign spend_value[d] = credit_set[d] ? credit_write_value : credit_back[d] ? credit[d] : credit_down[d];
    assign keep_value[d] = credit_set[d] ? credit_write_value : credit_back[d] ? credit_up[d] : credit[d];
    assign spend_left[d] = credit_set[d] ? credit_write_value != '0 : credit_back[d] || credit[d] != CREDIT_BITS'(1);
    assign keep_left[d] = credit_set[d] ? credit_write_value != '0 : credit_back[d] ? credit_up[d] != '0 : credit_left[d];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= {DESTS{CREDIT_BITS'(CREDIT_RESET)}};
      credit_left <= '1;
    end else begin
      for (int d = 0; d < DESTS; d++) begin
        credit[d] <= granted[d] ? spend_value[d] : keep_value[d];
        credit_left[d] <= granted[d] ? spend_left[d] : keep_left[d];
      end
    end
  end

  assign credit_count = credit;

  // Checks start with the first reset, because the start state is random.
  logic checking = 1'b0;

  always_ff @(posedge clk) checking <= checking || !rst_n;

  // check the pick
  assert property (@(posedge clk) disable iff (!rst_n || !checking) (start & inflight) == '0);
  assert property (@(posedge clk) disable iff (!rst_n || !checking) (granted & ~credit_left) == '0);
  for (genvar d = 0; d < DESTS; d++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n || !checking) credit_left[d] == (credit[d] != '0));
  end
  assert property (@(posedge clk) disable iff (!rst_n || !checking) !grant || init_done);

endmodule
