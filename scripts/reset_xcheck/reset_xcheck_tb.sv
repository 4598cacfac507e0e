// Four-state reset check of cesena_ulf

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real WORD_PERIOD = 7.5;
  localparam real SC_PERIOD = 50.0;

  logic          clk_word = 1'b0;
  logic          clk_sc = 1'b0;
  logic          rst_word_n;
  logic          rst_sc_n;
  logic [1535:0] ch_data;
  logic [63:0]   ch_valid;
  logic [263:0]  lane_data;
  logic          trg_accept;
  logic          trg_bunch_reset;
  logic          reg_req;
  logic          reg_we;
  logic [7:0]    reg_addr;
  logic [15:0]   reg_wdata;
  logic          reg_ack;
  logic [15:0]   reg_rdata;
  logic          test_mode;
  logic          scan_en;
  logic [19:0]   scan_in;
  logic [19:0]   scan_out;
  logic          mbist_en;
  logic          mbist_done;
  logic          mbist_fail;

  cesena_ulf dut (.*);

  // Clocks, with clk_sc offset so that the two never share an edge
  always #(WORD_PERIOD / 2) clk_word = ~clk_word;

  initial begin
    #3.1;
    forever #(SC_PERIOD / 2) clk_sc = ~clk_sc;
  end

  // Settings
  int unsigned cycles = 4000;
  int unsigned seed = 1;
  bit          run_mbist = 1;
  bit          released = 0;
  bit          traffic_on = 0;
  int unsigned errors = 0;
  int unsigned cycle = 0;
  int unsigned transfers = 0;
  int unsigned words = 0;
  bit [3:0]    block_out = '0;

  // Test for unknown bits by reduction, since $isunknown on an indexed part-select misreads in Icarus
  function automatic bit has_unknown(input logic [263:0] value);
    return (^value) === 1'bx;
  endfunction

  // Report one unknown output, and only the first few of them in full
  task automatic unknown(input string name, input logic [263:0] value);
    errors++;
    if (errors <= 20) begin
      $display("reset_xcheck: ERROR cycle %0d: %s is unknown (%h)", cycle, name, value);
    end
  endtask

  // Check the control outputs in the middle of every word cycle
  always @(negedge clk_word) begin
    if (released) begin
      cycle++;
      for (int l = 0; l < 4; l++) begin
        if (has_unknown(lane_data[66*l +: 2])) begin
          unknown($sformatf("sync header of lane %0d", l), lane_data[66*l +: 2]);
        end
        if (lane_data[66*l +: 2] !== 2'b00) begin
          block_out[l] = 1'b1;
        end
        if (block_out[l] && has_unknown(lane_data[66*l +: 66])) begin
          unknown($sformatf("lane %0d", l), lane_data[66*l +: 66]);
        end
      end
      if (has_unknown(reg_ack)) begin
        unknown("reg_ack", reg_ack);
      end
      if (reg_ack === 1'b1 && has_unknown(reg_rdata)) begin
        unknown("reg_rdata while reg_ack is high", reg_rdata);
      end
      if (has_unknown(mbist_done)) begin
        unknown("mbist_done", mbist_done);
      end
      if (has_unknown(mbist_fail)) begin
        unknown("mbist_fail", mbist_fail);
      end
      if (has_unknown(scan_out)) begin
        unknown("scan_out", scan_out);
      end
      words += $countones(dut.rd_valid);
      if (cycle % 1000 == 0) begin
        $display("reset_xcheck: cycle %0d, %0d words from the partitions, %0d register transfers, %0d unknowns",
                 cycle, words, transfers, errors);
      end
    end
  end

  // Drive random hits, triggers and bunch resets while traffic is on
  always @(posedge clk_word) begin
    if (traffic_on) begin
      #1;
      for (int w = 0; w < 48; w++) begin
        ch_data[32*w +: 32] = $urandom;
      end
      ch_valid = {$urandom, $urandom} & {$urandom, $urandom};
      trg_accept = ($urandom % 40) == 0;
      trg_bunch_reset = ($urandom % 1500) == 0;
    end
  end

  // Run one four-phase register transfer on clk_sc
  task automatic transfer(input bit write, input logic [7:0] address, input logic [15:0] data);
    int unsigned wait_cycles;
    @(negedge clk_sc);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    wait_cycles = 0;
    while (reg_ack !== 1'b1 && wait_cycles < 200) begin
      @(negedge clk_sc);
      wait_cycles++;
    end
    if (reg_ack !== 1'b1) begin
      errors++;
      $display("reset_xcheck: ERROR register transfer to 0x%h got no acknowledge (reg_ack %b)", address, reg_ack);
    end
    reg_req = 1'b0;
    wait_cycles = 0;
    while (reg_ack !== 1'b0 && wait_cycles < 200) begin
      @(negedge clk_sc);
      wait_cycles++;
    end
    transfers++;
  endtask

  // Pick a random register and access, keeping channels enabled so that hits flow
  task automatic random_transfer();
    logic [7:0] address;
    int unsigned kind;
    kind = $urandom % 6;
    case (kind)
      0: address = 8'h00 + 8'($urandom % 5);
      1: address = 8'h10 + 8'(4 * ($urandom % 4)) + 8'($urandom % 3);
      default: address = 8'h80 + 8'($urandom % 64);
    endcase
    if (kind == 1 && address[1:0] != 2'd0 && ($urandom % 2)) begin
      transfer(1'b1, address, 16'($urandom));
    end else if (kind == 0 && address < 8'h03 && address != 8'h00 && ($urandom % 2)) begin
      transfer(1'b1, address, 16'($urandom % 64));
    end else begin
      transfer(1'b0, address, 16'h0000);
    end
  endtask

  // Reset with every other input unknown, release, then run traffic and a memory test
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("mbist=%d", run_mbist));
    void'($value$plusargs("seed=%d", seed));
    $display("reset_xcheck: seed %0d, %0d cycles of traffic, memory test %0d", seed, cycles, run_mbist);
    void'($urandom(seed));

    rst_word_n = 1'b0;
    rst_sc_n = 1'b0;
    ch_data = 'x;
    ch_valid = 'x;
    trg_accept = 1'bx;
    trg_bunch_reset = 1'bx;
    reg_req = 1'bx;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    test_mode = 1'bx;
    scan_en = 1'bx;
    scan_in = 'x;
    mbist_en = 1'bx;
    $display("reset_xcheck: both resets asserted, every other input unknown");
    repeat (8) @(posedge clk_sc);

    // Set the mode pins for functional use, still in reset
    test_mode = 1'b0;
    scan_en = 1'b0;
    mbist_en = 1'b0;
    reg_req = 1'b0;
    repeat (2) @(posedge clk_sc);

    // Release both resets, scan_in staying unknown since nothing functional reads it
    traffic_on = 1;
    @(negedge clk_sc);
    rst_sc_n = 1'b1;
    @(negedge clk_word);
    rst_word_n = 1'b1;
    released = 1;
    $display("reset_xcheck: both resets released at %0t", $time);

    while (cycle < cycles) begin
      random_transfer();
    end

    if (run_mbist) begin
      $display("reset_xcheck: cycle %0d, memory test started", cycle);
      @(negedge clk_word);
      mbist_en = 1'b1;
      fork
        wait (mbist_done === 1'b1);
        repeat (8000) @(posedge clk_word);
      join_any
      disable fork;
      $display("reset_xcheck: cycle %0d, mbist_done %b mbist_fail %b", cycle, mbist_done, mbist_fail);
      if (mbist_done !== 1'b1) begin
        errors++;
        $display("reset_xcheck: ERROR memory test did not finish");
      end
      @(negedge clk_word);
      mbist_en = 1'b0;
      repeat (20) @(posedge clk_word);
    end

    $display("reset_xcheck: %0d cycles, %0d words from the partitions, %0d register transfers, blocks out on lanes %b, %0d unknowns",
             cycle, words, transfers, block_out, errors);
    if (words == 0) begin
      errors++;
      $display("reset_xcheck: ERROR the partitions sent no word");
    end
    if (block_out != 4'hF) begin
      errors++;
      $display("reset_xcheck: ERROR no block came out on some lane");
    end
    if (errors == 0) begin
      $display("reset_xcheck: SIMULATION PASS");
    end else begin
      $display("reset_xcheck: SIMULATION FAIL");
    end
    $finish;
  end

endmodule
