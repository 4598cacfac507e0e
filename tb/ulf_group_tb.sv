// Partition readout credit testbench

module ulf_group_tb;

  localparam int CHANNELS = 16;
  localparam int START_CREDITS = 4;
  localparam int RECEIVE_DEPTH = 4;
  localparam int HALF_WAIT = 32;
  localparam int THRESHOLD = 247;
  localparam int RESET_CYCLES = 8;
  localparam int QUIET_CYCLES = 200;
  localparam int WATCHDOG_CYCLES = 40000;

  // Skip the SRAM model's block check, since the derandomizer's SRAMs are one ring and not two address blocks.
  // The simulator runs the bench's own initial blocks before those of the models, which read the scope once.
  initial begin
    ulf_tb_pkg::sram_block_check_skip = "dut.";
  end

  // Clock
  real  period_ns = 7.5;
  logic clk_word = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.5;
    end
    forever begin
      #(period_ns / 2.0) clk_word = ~clk_word;
    end
  end

  // Partition
  logic         rst_word_n = 1'b0;
  logic [383:0] ch_data = '0;
  logic [15:0]  ch_valid = '0;
  logic [55:0]  rd_data;
  logic [7:0]   rd_tag;
  logic         rd_valid;
  logic         rd_credit = 1'b0;
  logic [7:0]   trig_prim;
  logic         loss_flag;
  logic [7:0]   bunch_count = '0;
  logic         thr_select = 1'b0;
  logic [15:0]  cfg_enable = 16'hFFFF;
  logic [15:0]  cfg_low_priority = '0;
  logic [7:0]   cfg_thr_low = 8'(THRESHOLD);
  logic [7:0]   cfg_thr_high = 8'(THRESHOLD);
  logic [6:0]   cfg_half_wait = 7'(HALF_WAIT);
  logic [3:0]   cnt_sel = '0;
  logic         cnt_read = 1'b0;
  logic [15:0]  cnt_value;
  logic         mbist_sram_en = 1'b0;
  logic         mbist_port_b = 1'b0;
  logic         mbist_write = 1'b0;
  logic         mbist_read = 1'b0;
  logic [7:0]   mbist_addr = '0;
  logic         mbist_data = 1'b0;
  logic         mbist_clear = 1'b0;
  logic         mbist_fail;
  logic         mbist_en = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  ulf_group dut (
    .clk_word         (clk_word),
    .rst_word_n       (rst_word_n),
    .ch_data          (ch_data),
    .ch_valid         (ch_valid),
    .rd_data          (rd_data),
    .rd_tag           (rd_tag),
    .rd_valid         (rd_valid),
    .rd_credit        (rd_credit),
    .trig_prim        (trig_prim),
    .loss_flag        (loss_flag),
    .bunch_count      (bunch_count),
    .thr_select       (thr_select),
    .cfg_enable       (cfg_enable),
    .cfg_low_priority (cfg_low_priority),
    .cfg_thr_low      (cfg_thr_low),
    .cfg_thr_high     (cfg_thr_high),
    .cfg_half_wait    (cfg_half_wait),
    .cnt_sel          (cnt_sel),
    .cnt_read         (cnt_read),
    .cnt_value        (cnt_value),
    .mbist_sram_en    (mbist_sram_en),
    .mbist_port_b     (mbist_port_b),
    .mbist_write      (mbist_write),
    .mbist_read       (mbist_read),
    .mbist_addr       (mbist_addr),
    .mbist_data       (mbist_data),
    .mbist_clear      (mbist_clear),
    .mbist_fail       (mbist_fail),
    .mbist_en         (mbist_en),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Cycle count and load
  string  test_name = "";
  longint cycle = 0;
  longint first_cycle = 0;
  bit     released = 1'b0;
  bit     hits_on = 1'b0;
  int     hit_rate = 0;
  int     row_rate = 0;
  logic [7:0] bunch = '0;

  // Receive FIFO and credit register of the top
  int     receive_count = 0;
  bit     credit_next = 1'b0;
  bit     credit_one_before = 1'b0;
  bit     credit_two_before = 1'b0;
  longint words_sent = 0;
  longint credits_returned = 0;
  longint last_word_cycle = -1;
  longint last_credit_cycle = -1;
  longint empty_rows = 0;
  longint excess_words = 0;

  // Checks that a test turns on
  bit     check_follow = 1'b0;
  bit     check_steady = 1'b0;
  bit     check_rows = 1'b0;

  // Scoreboard
  int unsigned presented [CHANNELS];
  int unsigned received [CHANNELS];
  int          last_sequence [CHANNELS];
  logic [7:0]  arrival [CHANNELS][$];
  longint      data_words = 0;
  longint      half_words = 0;

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      presented[c] = 0;
      received[c] = 0;
      last_sequence[c] = -1;
    end
  end

  function automatic void fail(string message);
    ulf_tb_pkg::fail($sformatf("%s: %s", test_name, message));
  endfunction

  function automatic longint now();
    return cycle - first_cycle;
  endfunction

  function automatic string cycle_list(longint cycles [$]);
    string text;
    text = "";
    foreach (cycles[i]) begin
      text = {text, (i == 0) ? "" : " ", $sformatf("%0d", cycles[i])};
    end
    return text;
  endfunction

  // Check one record against the hits of its channel, and give its arrival bunch
  function automatic int check_record(logic [3:0] channel, logic [23:0] hit, string which);
    int sequence_number;
    sequence_number = int'(ulf_tb_pkg::hit_sequence(int'(channel), hit));
    if (sequence_number >= int'(presented[channel])) begin
      fail($sformatf("cycle %0d: record %s of channel %0d holds %06h, which was never presented", now(), which,
                     channel, hit));
      return -1;
    end
    if (sequence_number <= last_sequence[channel]) begin
      fail($sformatf("cycle %0d: record %s of channel %0d is hit %0d, after hit %0d", now(), which, channel,
                     sequence_number, last_sequence[channel]));
    end
    last_sequence[channel] = sequence_number;
    received[channel]++;
    return int'(arrival[channel][sequence_number]);
  endfunction

  // Check a word's kind, records and tag
  function automatic void check_word(logic [55:0] word, logic [7:0] tag);
    logic [3:0] channel_a;
    logic [3:0] channel_b;
    int         tag_expected;
    channel_a = ulf_tb_pkg::slot_channel_a(word);
    channel_b = ulf_tb_pkg::slot_channel_b(word);
    case (ulf_tb_pkg::slot_kind(word))
      ulf_tb_pkg::SLOT_KIND_DATA: begin
        data_words++;
        tag_expected = check_record(channel_a, ulf_tb_pkg::slot_hit_a(word), "A");
        void'(check_record(channel_b, ulf_tb_pkg::slot_hit_b(word), "B"));
      end
      ulf_tb_pkg::SLOT_KIND_HALF: begin
        half_words++;
        if (ulf_tb_pkg::slot_hit_b(word) != '0) begin
          fail($sformatf("cycle %0d: half word %014h has nonzero record B hit bits", now(), word));
        end
        tag_expected = check_record(channel_a, ulf_tb_pkg::slot_hit_a(word), "A");
      end
      default: begin
        fail($sformatf("cycle %0d: rd_valid with the empty code %014h", now(), word));
        tag_expected = -1;
      end
    endcase
    if (tag_expected >= 0 && int'(tag) != tag_expected) begin
      fail($sformatf("cycle %0d: word %014h has tag %02h, record A arrived at bunch %02h", now(), word, tag,
                     tag_expected));
    end
  endfunction

  // Check the outputs of this cycle and act as the top
  function automatic void top_cycle();
    int  count_start;
    bit  row;
    bit  taken;
    bit  credit_now;
    longint credits_two_before;

    // Register the credit of the take in the cycle before
    credit_now = credit_next;
    rd_credit = credit_now;
    credits_two_before = credits_returned - longint'(credit_one_before);

    // Check the words against the credits
    if (rd_valid) begin
      words_sent++;
      last_word_cycle = now();
    end

    // Report each word over the bound once, not in every later cycle
    if (words_sent - START_CREDITS - credits_two_before > excess_words) begin
      excess_words = words_sent - START_CREDITS - credits_two_before;
      fail($sformatf("cycle %0d: %0d words sent, %0d credits returned two or more cycles before, plus %0d",
                     now(), words_sent, credits_two_before, START_CREDITS));
    end
    if (check_follow && rd_valid != credit_two_before) begin
      fail($sformatf("cycle %0d: rd_valid %0d, while rd_credit was %0d two cycles before", now(), rd_valid,
                     credit_two_before));
    end
    if (check_steady && words_sent > 0 && !rd_valid) begin
      fail($sformatf("cycle %0d: rd_valid low after the first word", now()));
    end
    if (rd_valid) begin
      check_word(rd_data, rd_tag);
    end

    // Take the receive FIFO head in a data row
    count_start = receive_count;
    row = int'($urandom_range(99)) < row_rate;
    taken = row && count_start > 0;
    if (row && count_start == 0) begin
      empty_rows++;
      if (check_rows) begin
        fail($sformatf("cycle %0d: a data row finds the receive FIFO empty", now()));
      end
    end
    if (rd_valid && count_start == RECEIVE_DEPTH) begin
      fail($sformatf("cycle %0d: a word arrives at a full receive FIFO", now()));
    end
    receive_count = count_start - int'(taken) + int'(rd_valid);
    credit_next = taken;

    // Keep the credit history
    if (credit_now) begin
      last_credit_cycle = now();
    end
    credits_returned += longint'(credit_now);
    credit_two_before = credit_one_before;
    credit_one_before = credit_now;
  endfunction

  // Present this cycle's hits and bunch number
  function automatic void present_hits();
    logic [15:0]  valid;
    logic [383:0] data;
    for (int c = 0; c < CHANNELS; c++) begin
      valid[c] = hits_on && int'($urandom_range(99)) < hit_rate;
      if (valid[c]) begin
        data[24 * c +: 24] = ulf_tb_pkg::hit_value(c, presented[c]);
        arrival[c].push_back(bunch);
        presented[c]++;
      end else begin
        data[24 * c +: 24] = 24'($urandom);
      end
    end
    ch_valid = valid;
    ch_data = data;
    bunch_count = bunch;

    // Restart the bunch count now and then, as a bunch reset does
    bunch = (cycle % 307 == 0) ? 8'd0 : bunch + 8'd1;
  endfunction

  // Advance one cycle, at the falling edge
  task automatic tick();
    @(negedge clk_word);
    cycle++;
    if (!released) begin
      if (cycle > 3 && rd_valid) begin
        fail($sformatf("reset cycle %0d: rd_valid high", cycle));
      end
    end else if (now() < 0) begin
      if (rd_valid) begin
        fail($sformatf("cycle %0d: rd_valid high before the partition leaves reset", now()));
      end
    end else begin
      top_cycle();
    end
    present_hits();
  endtask

  task automatic ticks(int count);
    repeat (count) begin
      tick();
    end
  endtask

  // Reset the partition, releasing it mid-cycle, so that cycle 0 follows the second edge that samples it high
  task automatic reset_partition();
    rst_word_n = 1'b0;
    ticks(RESET_CYCLES);
    rst_word_n = 1'b1;
    ulf_tb_pkg::sram_checks_armed = 1'b1;
    released = 1'b1;
    first_cycle = cycle + 2;
    ticks(2);
    hits_on = 1'b1;
    $display("bench: %s: reset released, cycle 0 at %0t", test_name, $time);
  endtask

  // Take a word in each of a number of cycles, returning a credit for each
  task automatic take_words(int count);
    row_rate = 100;
    ticks(count);
    row_rate = 0;
  endtask

  task automatic expect_words(longint expected, string step);
    if (words_sent != expected) begin
      fail($sformatf("cycle %0d: %0d words sent after %s, expected %0d", now(), words_sent, step, expected));
    end
  endtask

  // Wait for the first words, up to a limit
  task automatic wait_words(longint count, int limit);
    longint deadline;
    deadline = now() + limit;
    while (words_sent < count && now() < deadline) begin
      tick();
    end
  endtask

  // Empty the partition, then compare every channel's hits with its words and loss counter
  task automatic drain_and_count();
    longint deadline;
    int unsigned lost;
    check_follow = 1'b0;
    check_steady = 1'b0;
    check_rows = 1'b0;
    hits_on = 1'b0;
    row_rate = 100;
    deadline = now() + 4000;
    while ((now() - last_word_cycle < QUIET_CYCLES || receive_count > 0) && now() < deadline) begin
      tick();
    end
    if (now() >= deadline) begin
      fail($sformatf("cycle %0d: the partition did not drain, last word in cycle %0d", now(), last_word_cycle));
    end
    $display("bench: %s: drained by cycle %0d, %0d words (%0d data, %0d half), %0d empty data rows", test_name,
             now(), words_sent, data_words, half_words, empty_rows);

    // Read each loss counter, whose value is valid two cycles after the request
    for (int c = 0; c < CHANNELS; c++) begin
      cnt_sel = 4'(c);
      cnt_read = 1'b1;
      tick();
      cnt_read = 1'b0;
      ticks(2);
      lost = cnt_value;
      if (presented[c] != received[c] + lost) begin
        fail($sformatf("channel %0d: %0d hits presented, %0d sent and %0d counted as lost", c, presented[c],
                       received[c], lost));
      end
      $display("bench: %s: channel %2d: %0d hits, %0d sent, %0d lost", test_name, c, presented[c], received[c],
               lost);
    end
  endtask

  // Starting credits, then single and consecutive credits
  task automatic run_credits_start();
    longint expected;
    int     gaps [5] = '{17, 5, 40, 3, 9};
    int     bursts [5] = '{2, 3, 4, 1, 4};
    longint first_words [$];

    hit_rate = 60;
    row_rate = 0;
    reset_partition();

    // Send on the starting credits alone
    while (words_sent < START_CREDITS && now() < 200) begin
      tick();
      if (rd_valid) begin
        first_words.push_back(now());
      end
    end
    if (words_sent < START_CREDITS) begin
      fail($sformatf("only %0d words on the starting credits by cycle %0d", words_sent, now()));
    end
    $display("bench: %s: words on the starting credits in cycles %s", test_name, cycle_list(first_words));

    // Hold every credit back
    check_follow = 1'b1;
    ticks(QUIET_CYCLES);
    expect_words(START_CREDITS, $sformatf("%0d cycles without a credit", QUIET_CYCLES));
    $display("bench: %s: %0d words by cycle %0d with no credit returned", test_name, words_sent, now());

    // Return single credits
    expected = START_CREDITS;
    foreach (gaps[i]) begin
      take_words(1);
      ticks(gaps[i]);
      expected++;
      expect_words(expected, "a single credit");
      $display("bench: %s: credit in cycle %0d, word in cycle %0d", test_name, last_credit_cycle, last_word_cycle);
    end
    $display("bench: %s: %0d single credits, %0d words by cycle %0d", test_name, $size(gaps), words_sent, now());

    // Return credits in consecutive cycles
    foreach (bursts[i]) begin
      take_words(bursts[i]);
      ticks(12);
      expected += bursts[i];
      expect_words(expected, $sformatf("%0d consecutive credits", bursts[i]));
    end
    $display("bench: %s: credit bursts of 2, 3, 4, 1 and 4, %0d words by cycle %0d", test_name, words_sent, now());

    // Return credits in random cycles
    row_rate = 50;
    ticks(300);
    row_rate = 0;
    ticks(10);
    $display("bench: %s: random credits, %0d words and %0d credits by cycle %0d", test_name, words_sent,
             credits_returned, now());

    drain_and_count();
  endtask

  // The top's loop of one take and one credit a cycle
  task automatic run_credits_loop();
    longint resume;

    hit_rate = 100;
    row_rate = 100;
    reset_partition();

    // Take from the first word on, expecting a word in every cycle
    wait_words(1, 200);
    if (words_sent == 0) begin
      fail("no word by cycle 200");
    end
    $display("bench: %s: first word in cycle %0d", test_name, last_word_cycle);
    check_steady = 1'b1;
    check_rows = 1'b1;
    ticks(1000);
    $display("bench: %s: every hit valid, %0d words by cycle %0d", test_name, words_sent, now());

    hit_rate = 40;
    ticks(1000);
    $display("bench: %s: random hits, %0d words by cycle %0d", test_name, words_sent, now());

    // Pause the top so that the derandomizer fills
    check_steady = 1'b0;
    check_rows = 1'b0;
    row_rate = 0;
    ticks(20);
    check_follow = 1'b1;
    ticks(380);

    // Resume, so that the first word on a returned credit leaves three cycles after the take
    resume = now() + 1;
    check_rows = 1'b1;
    row_rate = 100;
    ticks(4);
    if (last_word_cycle != resume + 3) begin
      fail($sformatf("takes resumed in cycle %0d, first word in cycle %0d", resume, last_word_cycle));
    end
    $display("bench: %s: takes resumed in cycle %0d, first word in cycle %0d", test_name, resume, last_word_cycle);
    ticks(496);
    $display("bench: %s: %0d words by cycle %0d", test_name, words_sent, now());

    // Pause the top in random cycles, as headers and markers do
    row_rate = 75;
    ticks(1500);
    $display("bench: %s: random data rows, %0d words by cycle %0d", test_name, words_sent, now());

    drain_and_count();
  endtask

  // Random load against random takes
  task automatic run_credits_random();
    int rates [6] = '{2, 10, 30, 1, 60, 5};
    int rows [6] = '{100, 50, 90, 20, 100, 70};

    reset_partition();
    foreach (rates[i]) begin
      hit_rate = rates[i];
      row_rate = rows[i];
      ticks(600);
      $display("bench: %s: hit rate %0d%%, data rows %0d%%, %0d words by cycle %0d", test_name, rates[i], rows[i],
               words_sent, now());
    end

    drain_and_count();
  endtask

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) begin
      @(posedge clk_word);
    end
    fail($sformatf("watchdog after %0d cycles", WATCHDOG_CYCLES));
    $display("BENCH FAIL: %0d errors", ulf_tb_pkg::bench_errors);
    $finish;
  end

  // Test selection
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "credits_start";
    end
    $display("bench: %s: starting", test_name);
    case (test_name)
      "credits_start": run_credits_start();
      "credits_loop": run_credits_loop();
      "credits_random": run_credits_random();
      default: fail("unknown test");
    endcase

    $display("bench: %s: %0d cycles, %0d words, %0d credits returned", test_name, now(), words_sent,
             credits_returned);
    if (ulf_tb_pkg::bench_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", ulf_tb_pkg::bench_errors);
    end
    $finish;
  end

endmodule
