// Fabric model with credit return
module fabric_model
  import voq_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_valid,
  output logic         fab_ready,
  input  logic         fab_last,
  input  logic [511:0] fab_data,
  input  logic [3:0]   fab_dest,
  input  logic [1:0]   fab_class,
  input  logic [1:0]   fab_port,
  input  logic [2:0]   fab_cells,
  output logic         fab_credit_valid,
  output logic [3:0]   fab_credit_dest
);

  localparam int ENTRY_EDGES = 4;

  bit have_beat0;
  logic [511:0] beat0_data;
  logic [3:0] beat0_dest;
  logic [1:0] beat0_class;
  logic [1:0] beat0_port;
  logic [2:0] beat0_cells;
  longint edge_count;
  int low_edges;
  bit ready_level;
  int ready_left;

  // Credits owed to the block
  longint credit_due [$];
  int credit_dest [$];

  initial begin
    fab_ready = 0;
    fab_credit_valid = 0;
    fab_credit_dest = 0;
    have_beat0 = 0;
    beat0_data = 0;
    beat0_dest = 0;
    beat0_class = 0;
    beat0_port = 0;
    beat0_cells = 0;
    edge_count = 0;
    low_edges = 0;
    ready_level = 0;
    ready_left = 0;
  end

  // Match a whole frame with the next one returned by memory
  function automatic void take_frame(logic [511:0] beat1_data);
    frame_t frame;
    delivery_t delivery;
    int dest;
    int queue;
    int cells;
    queue = {beat0_dest, beat0_class};
    cells = int'(beat0_cells);
    dest = int'(beat0_dest);
    if (cells < 1 || cells > 4)
      fail($sformatf("fabric frame with %0d cells", cells));
    if (int'(beat0_class) >= CLASSES)
      fail($sformatf("fabric frame of class %0d", beat0_class));
    if (returned_frames.size() == 0) begin
      fail($sformatf("fabric frame of port %0d queue %0d that memory never returned", beat0_port, queue));
    end else begin
      frame = returned_frames.pop_front();
      if (frame.meta[1:0] != beat0_port || int'(frame.meta[7:2]) != queue || int'(frame.meta[10:8]) != cells)
        fail($sformatf("fabric frame of port %0d queue %0d cells %0d, next returned frame %0h is port %0d queue %0d cells %0d",
                       beat0_port, queue, cells, frame.index, frame.meta[1:0], frame.meta[7:2], frame.meta[10:8]));
      for (int index = 0; index < cells && index < 4; index++) begin
        logic [255:0] sent;
        logic [255:0] stored;
        sent = (index < 2) ? beat0_data[index * 256 +: 256] : beat1_data[(index - 2) * 256 +: 256];
        stored = (index < 2) ? frame.beat0[index * 256 +: 256] : frame.beat1[(index - 2) * 256 +: 256];
        if (sent !== stored)
          fail($sformatf("fabric frame from index %0h: cell %0d differs from memory", frame.index, index));
      end
    end
    delivery.port = int'(beat0_port);
    delivery.queue = queue;
    delivery.cells = cells;
    delivery.payload[0] = beat0_data[255:0];
    delivery.payload[1] = beat0_data[511:256];
    delivery.payload[2] = beat1_data[255:0];
    delivery.payload[3] = beat1_data[511:256];
    delivery.cycle = core_cycle;
    deliveries.push_back(delivery);

    // Count the credit spent
    dest_frames[dest]++;
    if (reads_in_flight[dest] > 0)
      reads_in_flight[dest]--;
    credit_outstanding[dest]++;
    if (credit_outstanding[dest] > credit_limit[dest])
      fail($sformatf("destination %0d holds %0d frames on %0d credits", dest, credit_outstanding[dest], credit_limit[dest]));
    credit_due.push_back(edge_count + 1 + longint'(random_below(credit_delay_max + 1)));
    credit_dest.push_back(dest);
  endfunction

  always @(posedge core_clk) begin
    edge_count++;
    low_edges = core_rst_n ? 0 : low_edges + 1;

    if (!core_rst_n) begin
      // Reset with the block
      have_beat0 = 0;
      credit_due.delete();
      credit_dest.delete();
      if (low_edges > ENTRY_EDGES && fab_valid)
        fail("fab_valid high during core reset");
      fab_ready <= random_percent(50);
      if (junk_during_reset && random_percent(50)) begin
        fab_credit_valid <= 1;
        fab_credit_dest <= 4'(random_word());
      end else begin
        fab_credit_valid <= 0;
      end
    end else begin
      // Beats
      if (have_beat0 && !fab_valid)
        fail("fabric beat 1 not presented in the cycle after beat 0");
      if (have_beat0 && fab_valid && (fab_dest != beat0_dest || fab_class != beat0_class ||
                                      fab_port != beat0_port || fab_cells != beat0_cells))
        fail("fabric frame fields differ between its beats");
      if (fab_valid && fab_ready) begin
        if (!have_beat0) begin
          if (fab_last) begin
            fail("fabric beat 1 without beat 0");
          end else begin
            have_beat0 = 1;
            beat0_data = fab_data;
            beat0_dest = fab_dest;
            beat0_class = fab_class;
            beat0_port = fab_port;
            beat0_cells = fab_cells;
          end
        end else begin
          if (!fab_last)
            fail("fabric beat 0 where beat 1 was due");
          else
            take_frame(fab_data);
          have_beat0 = 0;
        end
      end

      // Hold fab_ready for runs of cycles where a run length is set
      if (fabric_ready_run == 0) begin
        fab_ready <= random_percent(fabric_ready_percent);
      end else begin
        if (ready_left == 0) begin
          ready_level = random_percent(fabric_ready_percent);
          ready_left = 1 + int'(random_below(fabric_ready_run));
        end
        ready_left--;
        fab_ready <= ready_level;
      end

      // Return one credit at most each cycle
      fab_credit_valid <= 0;
      for (int entry = 0; entry < credit_due.size(); entry++) begin
        if (credit_due[entry] <= edge_count && !credit_hold[credit_dest[entry]]) begin
          fab_credit_valid <= 1;
          fab_credit_dest <= 4'(credit_dest[entry]);
          credit_outstanding[credit_dest[entry]]--;
          credit_due.delete(entry);
          credit_dest.delete(entry);
          break;
        end
      end
    end
  end

endmodule
