// Control output check

  int failures = 0;
  int data_unknown = 0;
  bit reported [$bits(control)];

  // sample every control bit at each falling core_clk edge after the release
  initial begin
    wait (released);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int b = 0; b < $bits(control); b++) begin
        if (control[b] !== 1'b0 && control[b] !== 1'b1) begin
          failures++;
          if (!reported[b]) begin
            reported[b] = 1'b1;
            $display("four_state: FAIL %s is %b in cycle %0d after the release", control_names[b], control[b], cycle);
          end
        end
      end
      if (cycle % 100 == 0) begin
        $display("four_state: cycle %0d, %0d unknown control samples so far", cycle, failures);
      end
    end

    // count unknown data bits in the last cycle, for information
    for (int b = 0; b < $bits(data); b++) begin
      if (data[b] !== 1'b0 && data[b] !== 1'b1) begin
        data_unknown++;
      end
    end
    $display("four_state: %0d of %0d data output bits unknown in the last cycle (not checked)", data_unknown, $bits(data));
    $display("four_state: %0d control bits over %0d cycles, %0d unknown samples", $bits(control), CHECK_CYCLES, failures);
    $display("four_state: %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end
