  // Shift, flush and capture sequence

  localparam real PERIOD = 40.0;

  int unsigned seed = 1;
  int unsigned errors = 0;
  int unsigned cycle = 0;
  logic [LONGEST-1:0] prior [CHAINS];

  initial begin
    clk_word = 1'b0;
    forever #(PERIOD / 2) clk_word = ~clk_word;
  end

  // Count an error and print the first few
  task automatic error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("scan_shift: ERROR %s", message);
    end
  endtask

  // Compare the scan outputs with the model, clock once with new scan inputs and shift the model
  task automatic shift(input string phase, input bit random);
    logic [CHAINS-1:0] in_bits;
    logic expected;
    for (int c = 0; c < CHAINS; c++) begin
      in_bits[c] = random ? 1'($urandom) : 1'(((cycle + c) >> 1) & 1);
      expected = model[c][length[c] - 1] ^ out_inv[c];
      if (scan_out[out_port[c]] !== expected) begin
        error($sformatf("%s cycle %0d chain %0d: scan_out[%0d] is %b, expected %b", phase, cycle, c,
                        out_port[c], scan_out[out_port[c]], expected));
      end
      scan_in[in_port[c]] = in_bits[c];
    end
    @(posedge clk_word);
    for (int c = 0; c < CHAINS; c++) begin
      model[c] = {model[c][LONGEST-2:0], in_bits[c]} ^ inv[c];
    end
    @(negedge clk_word);
    cycle++;
    if (cycle % 500 == 0) begin
      $display("scan_shift: %s, cycle %0d, %0d errors", phase, cycle, errors);
    end
  endtask

  // Compare every flop with the model
  task automatic compare_state(input string phase);
    int unsigned wrong = 0;
    read_q();
    for (int c = 0; c < CHAINS; c++) begin
      for (int i = 0; i < length[c]; i++) begin
        if (held[c][i] !== model[c][i]) begin
          wrong++;
          error($sformatf("%s: chain %0d position %0d holds %b, expected %b", phase, c, i, held[c][i], model[c][i]));
        end
      end
    end
    $display("scan_shift: %s, %0d flops differ from the shifted pattern", phase, wrong);
  endtask

  initial begin
    int unsigned state;
    int unsigned captured;
    int unsigned kept;
    int unsigned changed;

    void'($value$plusargs("seed=%d", seed));
    state = seed;
    void'($urandom(state));
    $display("scan_shift: %0d chains, longest %0d, seed %0d", CHAINS, LONGEST, seed);

    // Reset in test mode with random functional inputs
    test_mode = 1'b1;
    scan_en = 1'b1;
    mbist_en = 1'b0;
    scan_in = '0;
    drive_inputs();
    set_resets(1'b0);
    repeat (4) @(negedge clk_word);
    set_resets(1'b1);
    @(negedge clk_word);
    read_q();
    for (int c = 0; c < CHAINS; c++) begin
      model[c] = held[c];
    end

    // Flush a 0011 pattern through every chain twice its length
    repeat (2 * LONGEST + 16) begin
      shift("flush", 1'b0);
    end
    compare_state("after flush");

    // Capture once with scan_en low
    scan_en = 1'b0;
    #(PERIOD / 4);
    read_d();
    read_q();
    for (int c = 0; c < CHAINS; c++) begin
      prior[c] = held[c];
    end
    @(posedge clk_word);
    #1;
    read_q();
    captured = 0;
    kept = 0;
    changed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      for (int i = 0; i < length[c]; i++) begin
        if (held[c][i] === next_state[c][i]) begin
          captured++;
        end else if (gated[c][i] && held[c][i] === prior[c][i]) begin
          kept++;
        end else begin
          error($sformatf("capture: chain %0d position %0d took %b with D %b and Q %b", c, i, held[c][i],
                          next_state[c][i], prior[c][i]));
        end
        changed += held[c][i] !== prior[c][i];
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      model[c] = held[c];
    end
    $display("scan_shift: capture, %0d flops took D, %0d kept Q behind a closed clock gate, %0d changed",
             captured, kept, changed);
    if (changed == 0) begin
      error("capture changed no flop");
    end
    @(negedge clk_word);
    scan_en = 1'b1;

    // Unload the captured state with random bits behind it
    repeat (LONGEST + 16) begin
      shift("unload", 1'b1);
    end
    compare_state("after unload");

    $display("scan_shift: %0d cycles, %0d errors", cycle, errors);
    $display("scan_shift: SIMULATION %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end
