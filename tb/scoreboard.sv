// Cell scoreboard
module scoreboard
  import voq_tb_pkg::*;
(
  input logic core_clk
);

  // Grace after a core reset falls, before the fabric port must be quiet
  localparam int GRACE_CYCLES = 4;

  longint last_seq [PORTS * QUEUE_CODES];
  longint old_epoch_cells;

  initial begin
    for (int queue = 0; queue < PORTS * QUEUE_CODES; queue++)
      last_seq[queue] = -1;
    old_epoch_cells = 0;
  end

  function automatic void check_delivery(delivery_t delivery);
    int port;
    int queue;
    int unsigned seq;
    int cell_epoch;
    int key;
    logic [63:0] seqs;
    key = delivery.port * QUEUE_CODES + delivery.queue;
    seqs = 0;
    for (int index = 0; index < delivery.cells; index++) begin
      if (!decode_cell(delivery.payload[index], port, queue, seq, cell_epoch)) begin
        fail($sformatf("port %0d queue %0d: cell %0d of a frame is corrupted", delivery.port, delivery.queue, index));
        continue;
      end
      seqs[index * 16 +: 16] = 16'(seq);
      if (port != delivery.port || queue != delivery.queue)
        fail($sformatf("cell of port %0d queue %0d sent as port %0d queue %0d", port, queue, delivery.port, delivery.queue));
      if (cell_epoch != epoch[7:0]) begin
        if (delivery.cycle - core_reset_fall_cycle > GRACE_CYCLES || cell_epoch != int'(8'(epoch - 1)))
          fail($sformatf("port %0d queue %0d: cell %0d offered before a core reset came out after it", port, queue, seq));
        old_epoch_cells++;
      end else begin
        delivered_cells[port]++;
      end
      if (seq >= next_seq[port])
        fail($sformatf("port %0d queue %0d: cell %0d was never offered", port, queue, seq));
      if (ignored_seq(port, seq))
        fail($sformatf("port %0d queue %0d: cell %0d was offered in reset and came out", port, queue, seq));
      if (longint'(seq) <= last_seq[key])
        fail($sformatf("port %0d queue %0d: cell %0d came after cell %0d", port, queue, seq, last_seq[key]));
      last_seq[key] = seq;
    end

    // Deterministic cases give every frame in advance
    if (expect_frames) begin
      if (expected_cells[key].size() == 0) begin
        fail($sformatf("port %0d queue %0d: unexpected frame of %0d cells", delivery.port, delivery.queue, delivery.cells));
      end else begin
        int cells;
        logic [63:0] expected;
        cells = expected_cells[key].pop_front();
        expected = expected_seqs[key].pop_front();
        if (cells != delivery.cells || (seqs & ((64'd1 << (16 * cells)) - 1)) != expected)
          fail($sformatf("port %0d queue %0d: frame of %0d cells %h, expected %0d cells %h",
                         delivery.port, delivery.queue, delivery.cells, seqs, cells, expected));
      end
    end
    if (delivery.cycle > core_reset_fall_cycle)
      delivered_frames++;
  endfunction

  always @(posedge core_clk) begin
    while (deliveries.size() != 0)
      check_delivery(deliveries.pop_front());
  end

endmodule
