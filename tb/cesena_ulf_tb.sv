// Cesena-ULF top-level testbench

`timescale 1ns / 1ps

module cesena_ulf_tb;

  import ulf_tb_pkg::*;

  // Ports
  logic          clk_word;
  logic          rst_word_n;
  logic [1535:0] ch_data;
  logic [63:0]   ch_valid;
  logic [263:0]  lane_data;
  logic          trg_accept;
  logic          trg_bunch_reset;
  logic          clk_sc;
  logic          rst_sc_n;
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

  cesena_ulf dut (
    .clk_word        (clk_word),
    .rst_word_n      (rst_word_n),
    .ch_data         (ch_data),
    .ch_valid        (ch_valid),
    .lane_data       (lane_data),
    .trg_accept      (trg_accept),
    .trg_bunch_reset (trg_bunch_reset),
    .clk_sc          (clk_sc),
    .rst_sc_n        (rst_sc_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .mbist_en        (mbist_en),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail)
  );

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_HALF_WAIT = 8'h01;
  localparam logic [7:0] ADDR_TRIGGER_WINDOW = 8'h02;
  localparam logic [7:0] ADDR_MBIST_STATUS = 8'h03;
  localparam logic [7:0] ADDR_MBIST_FAIL_MAP = 8'h04;
  localparam logic [15:0] ULF_ID = 16'hCE51;

  // Bench limits
  localparam int FLUSH_BOUND = 320;
  localparam int LOSS_FLAG_SLACK = 10;
  localparam int HISTORY = 16;
  localparam int FIRST_BLOCK_CYCLES = 9;
  localparam int RELEASE_EDGES = 2;
  localparam int RELEASE_UNCERTAIN = 4;
  localparam int FIFO_DEPTH = 4;
  localparam int MBIST_DONE_CYCLES = 5147;
  localparam int STOP_WATCH_CYCLES = 40;

  // Run settings
  string  test_name;
  real    word_period_ns;
  real    sc_period_ns;
  real    sc_offset_ns;
  int     seed;

  // Clocks
  initial begin
    clk_word = 1'b0;
    forever begin
      #(word_period_ns / 2.0) clk_word = ~clk_word;
    end
  end

  initial begin
    clk_sc = 1'b0;
    #(sc_offset_ns);
    forever begin
      #(sc_period_ns / 2.0) clk_sc = ~clk_sc;
    end
  end

  // Bench state
  longint cycle;
  longint release_cycle;
  bit     release_on_edge;
  int     releases_exact;
  int     releases_on_edge;
  realtime last_edge_time;
  bit     in_word_reset;
  bit     in_sc_reset;
  bit     mbist_active;
  bit     lanes_idle_expected;
  longint mbist_rise_cycle;
  int     epoch;

  // Stimulus controls
  int unsigned rate [64];
  int unsigned every [64];
  int unsigned phase [64];
  bit          hold [64];
  bit          inject [64];
  bit          traffic_on;
  bit          accept_pulse;
  bit          bunch_reset_pulse;
  int unsigned accept_rate;
  int unsigned next_sequence [64];
  logic [63:0] drive_valid;

  // Configuration as the bench knows it
  logic [15:0] enable_now [4];
  logic [6:0]  half_wait_now;

  // Bunch numbers
  longint bunch_reset_edges [$];
  bit     bunch_driver_on;
  int     bunch_period_shortest;
  int     bunch_period_longest;
  bit     check_half_wait;

  // Trigger field history by capture edge
  logic [7:0] field_expected [HISTORY][4];
  logic [7:0] field_alternate [HISTORY][4];
  bit         field_known [HISTORY];
  longint     latency_mismatch [5:10];
  longint     latency_checked;

  // Scoreboard
  typedef struct {
    int unsigned seq;
    longint      pin;
    bit          uncertain;
    longint      disable_cycle;
  } pending_t;

  pending_t pending [64][$];
  longint   presented [64];
  longint   delivered [64];
  longint   delivered_total [64];
  longint   lost_strict [64];
  longint   lost_loose [64];
  longint   counted [64];
  bit       no_loss [64];
  bit       saturating [64];
  longint   last_write [64];
  longint   last_read [64];
  longint   last_pin [64];
  longint   frame_shortest_stay;
  longint   derandomizer_stay [4];
  bit       measure_stay;

  // Loss windows and frame flags
  longint loss_start [4][$];
  longint loss_end [4][$];
  longint possible_start [4][$];
  longint possible_end [4][$];
  longint frame_start [4][$];
  longint frame_end [4][$];
  bit     frame_flag [4][$];

  // Frames
  lane_receiver receivers [4];
  longint       frame_count_expected [4];
  int           write_offset;
  bit           write_offset_known;
  longint       frames_seen [4];
  longint       empty_frames_in_row [4];
  bit           count_throughput;
  longint       data_slots;
  longint       full_slots;
  longint       half_slots;
  longint       empty_slots;
  bit           dry_row [4][128];
  bit           resume_row [4][128];
  bit           period_zero_done [4];
  int           receiver_skip_markers;
  int           trace_group;
  bit           tags_absolute;
  bit           tag_offset_known;
  int           first_tag_offset;
  bit           inject_lane_error;

  // Register port
  bit          reg_busy;
  bit          counter_reader_on;
  int          counter_reader_channels [$];
  longint      register_transfers;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", word_period_ns)) begin
      word_period_ns = 7.5;
    end
    inject_lane_error = $test$plusargs("inject_lane_error");
    void'($value$plusargs("error_limit=%d", bench_error_print_limit));
    if (!$value$plusargs("trace_group=%d", trace_group)) begin
      trace_group = -1;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    sc_period_ns = 50.0;
    sc_offset_ns = 3.1;

    // Detune the slow-control clock in the reset run so its edges sweep the word clock
    if (test_name == "resets") begin
      sc_period_ns = 50.37;
      sc_offset_ns = 1.7;
    end
  end

  // Bunch number of a capture edge, or -1 before the first bunch reset of the epoch
  function automatic int bunch_of(longint edge_index);
    for (int i = bunch_reset_edges.size() - 1; i >= 0; i--) begin
      if (bunch_reset_edges[i] <= edge_index) begin
        return int'((edge_index - bunch_reset_edges[i]) % 256);
      end
    end
    return -1;
  endfunction

  function automatic bit bunch_reset_near(longint start_cycle, longint end_cycle);
    foreach (bunch_reset_edges[i]) begin
      if (bunch_reset_edges[i] >= start_cycle && bunch_reset_edges[i] <= end_cycle) begin
        return 1'b1;
      end
    end
    return bunch_reset_edges.size() == 0 || bunch_reset_edges[0] > start_cycle;
  endfunction

  function automatic logic [7:0] clamp_threshold(logic [7:0] value);
    return value > 8'd247 ? 8'd247 : value;
  endfunction

  // Scoreboard: a presented hit that may be sent
  function automatic void expect_hit(int channel, int unsigned hit_number, longint pin, bit uncertain);
    pending_t entry;
    entry.seq = hit_number;
    entry.pin = pin;
    entry.uncertain = uncertain;
    entry.disable_cycle = -1;
    if (channel / 16 == trace_group) begin
      $display("trace: cycle %0d hit channel %0d number %0d%s", pin, channel % 16, hit_number,
               uncertain ? " uncertain" : "");
    end
    pending[channel].push_back(entry);
    presented[channel]++;
  endfunction

  // Scoreboard: a hit that will never be sent
  function automatic void skip_hit(int channel, pending_t entry, longint until_cycle, bit until_known);
    int group;
    longint finish;
    group = channel / 16;
    if (group == trace_group) begin
      $display("trace: channel %0d number %0d from cycle %0d lost, seen by cycle %0d", channel % 16, entry.seq,
               entry.pin, until_cycle);
    end
    finish = until_known ? until_cycle + LOSS_FLAG_SLACK : cycle + LOSS_FLAG_SLACK;
    possible_start[group].push_back(entry.pin + 1);
    possible_end[group].push_back(finish);
    if (entry.uncertain || entry.disable_cycle >= 0) begin
      lost_loose[channel]++;
      return;
    end
    lost_strict[channel]++;
    if (no_loss[channel]) begin
      fail($sformatf("channel %0d lost hit %0d (pin cycle %0d) in a case that must lose nothing", channel,
                     entry.seq, entry.pin));
    end
    if (until_known) begin
      loss_start[group].push_back(entry.pin + 1);
      loss_end[group].push_back(finish);
    end
  endfunction

  // Scoreboard: a record decoded from a lane
  function automatic void deliver(int lane, int channel_in_group, logic [23:0] hit, longint write_cycle,
                                  bit write_known, longint read_cycle);
    int channel;
    int unsigned hit_number;
    pending_t entry;
    channel = 16 * lane + channel_in_group;
    hit_number = hit_sequence(channel, hit);
    if (hit_number >= next_sequence[channel]) begin
      fail($sformatf("lane %0d channel %0d: hit %06h was never presented on that channel", lane, channel_in_group,
                     hit));
      return;
    end
    if (pending[channel].size() == 0 || hit_number < pending[channel][0].seq) begin
      fail($sformatf("lane %0d channel %0d: hit %0d (%06h) repeated, out of order or not expected", lane,
                     channel_in_group, hit_number, hit));
      return;
    end
    while (pending[channel].size() > 0 && pending[channel][0].seq < hit_number) begin
      entry = pending[channel].pop_front();
      skip_hit(channel, entry, write_cycle, write_known);
    end
    if (pending[channel].size() == 0 || pending[channel][0].seq != hit_number) begin
      fail($sformatf("lane %0d channel %0d: hit %0d was ignored (disabled, reset or memory test) but sent", lane,
                     channel_in_group, hit_number));
      return;
    end
    entry = pending[channel].pop_front();
    delivered[channel]++;
    delivered_total[channel]++;
    if (lane == trace_group) begin
      $display("trace: cycle %0d sent channel %0d number %0d from cycle %0d", write_cycle, channel_in_group,
               hit_number, entry.pin);
    end
    if (entry.disable_cycle >= 0 && write_known && write_cycle > entry.disable_cycle + FLUSH_BOUND) begin
      fail($sformatf("channel %0d: hit %0d was in its FIFO when the channel was disabled at cycle %0d, yet it was sent at cycle %0d",
                     channel, hit_number, entry.disable_cycle, write_cycle));
    end
    last_pin[channel] = entry.pin;
    last_write[channel] = write_known ? write_cycle : -1;
    if (write_known && write_cycle - entry.pin < frame_shortest_stay) begin
      frame_shortest_stay = write_cycle - entry.pin;
    end
    last_read[channel] = read_cycle;
  endfunction

  // Scoreboard: every hit still waiting is lost
  function automatic void resolve_pending(int channel);
    pending_t entry;
    while (pending[channel].size() > 0) begin
      entry = pending[channel].pop_front();
      skip_hit(channel, entry, cycle, 1'b1);
    end
  endfunction

  // Scoreboard: a word reset ends the epoch
  function automatic void end_epoch();
    pending_t entry;
    for (int c = 0; c < 64; c++) begin
      while (pending[c].size() > 0) begin
        entry = pending[c].pop_front();
        possible_start[c / 16].push_back(entry.pin + 1);
        possible_end[c / 16].push_back(cycle + LOSS_FLAG_SLACK);
      end
      lost_strict[c] = 0;
      lost_loose[c] = 0;
      counted[c] = 0;
      presented[c] = 0;
      delivered[c] = 0;
    end
    for (int l = 0; l < 4; l++) begin
      receivers[l].restart();
      frame_count_expected[l] = receiver_skip_markers > 0 ? -1 : 0;
      period_zero_done[l] = receiver_skip_markers > 0;
      empty_frames_in_row[l] = 0;
      enable_now[l] = 16'hFFFF;
    end
    half_wait_now = 7'h20;
    bunch_reset_edges.delete();
    epoch++;
  endfunction

  // A half word leaves once its head has waited HALF_WAIT cycles, or earlier with a hit behind it in its FIFO
  function automatic void check_half_word(int lane, int channel_in_group, logic [23:0] hit, longint write_cycle,
                                          bit write_known);
    int channel;
    int unsigned hit_number;
    longint pin;
    bit behind;
    channel = 16 * lane + channel_in_group;
    hit_number = hit_sequence(channel, hit);
    pin = -1;
    behind = 1'b0;
    foreach (pending[channel][i]) begin
      if (pending[channel][i].seq == hit_number) begin
        pin = pending[channel][i].pin;
      end else if (pending[channel][i].seq > hit_number && pending[channel][i].pin < write_cycle) begin
        behind = 1'b1;
      end
    end
    if (!write_known || pin < 0) begin
      return;
    end
    if (write_cycle - pin < longint'(half_wait_now) && !behind) begin
      fail($sformatf("lane %0d channel %0d: hit %0d from cycle %0d (bunch %0d) was written as a half word after %0d cycles, before HALF_WAIT %0d",
                     lane, channel_in_group, hit_number, pin, bunch_of(pin), write_cycle - pin, half_wait_now));
    end
    if (write_cycle - pin > longint'(half_wait_now) + 24) begin
      fail($sformatf("lane %0d channel %0d: hit %0d from cycle %0d (bunch %0d) was written as a half word after %0d cycles, over 24 past HALF_WAIT %0d",
                     lane, channel_in_group, hit_number, pin, bunch_of(pin), write_cycle - pin, half_wait_now));
    end
  endfunction

  // Frame check of one lane
  function automatic void check_frame(int lane);
    lane_receiver rx;
    logic [55:0] header;
    logic [55:0] slot;
    int row_position [128];
    longint write_cycle [128];
    bit write_known;
    int closing;
    int reference;
    int offset;
    bit first_found;
    int first_tag_expected;
    longint first_tag_pin;
    bit previous_full;
    int channel_a;
    int channel_b;
    bit all_empty;
    int group;
    rx = receivers[lane];
    header = rx.period_slot[0];

    // Header fields
    if (header[55:47] != '0) begin
      fail($sformatf("lane %0d header bits 55:47 not zero: %014h", lane, header));
    end
    if (int'(header_lane(header)) != lane) begin
      fail($sformatf("lane %0d header names lane %0d", lane, header_lane(header)));
    end
    if (frame_count_expected[lane] >= 0
        && longint'(header_frame_count(header)) != (frame_count_expected[lane] & 64'hFFFF)) begin
      fail($sformatf("lane %0d frame count %0d, expected %0d", lane, header_frame_count(header),
                     frame_count_expected[lane]));
    end
    frame_count_expected[lane] = longint'(header_frame_count(header)) + 1;
    frames_seen[lane]++;

    // Write cycles from the closing bunch
    closing = int'(header_closing_bunch(header));
    write_known = 1'b0;
    if (rx.previous_valid) begin
      reference = bunch_of(rx.previous_cycle[127]);
      if (reference >= 0 && !bunch_reset_near(rx.previous_cycle[127] - 64, rx.previous_cycle[127] + 64)) begin
        offset = (closing - reference + 256) % 256;
        if (offset >= 128) begin
          offset -= 256;
        end
        if (!write_offset_known) begin
          write_offset = offset;
          write_offset_known = 1'b1;
          $display("bench: row 0 is written %0d cycles from the lanes' position 127 of its period", offset);
          if (offset < -64 || offset > 8) begin
            fail($sformatf("closing bunch %0d puts the header write %0d cycles from its read slot", closing,
                           offset));
          end
        end else if (offset != write_offset) begin
          fail($sformatf("lane %0d closing bunch %0d is %0d cycles off the constant write timing", lane, closing,
                         offset - write_offset));
        end
      end
      if (write_offset_known) begin
        write_known = 1'b1;
        for (int j = 0; j < 128; j++) begin
          write_cycle[(j + 1) % 128] = rx.previous_cycle[j] + write_offset;
        end
      end
    end

    // Rows in row order
    for (int j = 0; j < 128; j++) begin
      row_position[row_of_position(j)] = j;
    end
    first_found = 1'b0;
    frame_shortest_stay = 64'h7FFFFFFF;
    first_tag_expected = -1;
    previous_full = 1'b0;
    all_empty = 1'b1;
    group = lane;
    for (int row = 1; row < 128; row++) begin
      int position;
      bit full;
      position = row_position[row];
      slot = rx.period_slot[position];
      if (rx.period_sync[position] != SYNC_DATA) begin
        fail($sformatf("lane %0d row %0d is a control block (type %02h) in a data frame", lane, row, slot[7:0]));
        continue;
      end
      channel_a = int'(slot_channel_a(slot));
      channel_b = int'(slot_channel_b(slot));
      full = 1'b1;
      if (slot_kind(slot) == SLOT_KIND_DATA) begin
        deliver(lane, channel_a, slot_hit_a(slot), write_cycle[row], write_known, rx.period_cycle[position]);
        deliver(lane, channel_b, slot_hit_b(slot), write_cycle[row], write_known, rx.period_cycle[position]);
        if (count_throughput) begin
          full_slots++;
        end
      end else if (slot_kind(slot) == SLOT_KIND_HALF) begin
        if (slot_hit_b(slot) != '0) begin
          fail($sformatf("lane %0d row %0d half word with record B hit bits %06h", lane, row, slot_hit_b(slot)));
        end
        if (check_half_wait) begin
          check_half_word(lane, channel_a, slot_hit_a(slot), write_cycle[row], write_known);
        end
        deliver(lane, channel_a, slot_hit_a(slot), write_cycle[row], write_known, rx.period_cycle[position]);
        if (count_throughput) begin
          half_slots++;
        end
      end else begin
        full = 1'b0;
        if (slot != SLOT_EMPTY) begin
          fail($sformatf("lane %0d row %0d empty slot %014h is not the empty code", lane, row, slot));
        end
        if (count_throughput) begin
          empty_slots++;
        end
      end
      if (count_throughput) begin
        data_slots++;
      end
      if (full && !first_found) begin
        first_found = 1'b1;
        first_tag_expected = bunch_of(last_pin[16 * lane + channel_a]);
        first_tag_pin = last_pin[16 * lane + channel_a];
      end
      if (full) begin
        all_empty = 1'b0;
      end
      if (row > 1 && previous_full && !full) begin
        dry_row[lane][row] = 1'b1;
      end
      if (row > 1 && !previous_full && full) begin
        resume_row[lane][row] = 1'b1;
      end
      previous_full = full;
    end

    // Derandomizer residence, seen as the shortest stay of a record in the frame
    if (measure_stay && frame_shortest_stay != 64'h7FFFFFFF && frame_shortest_stay > derandomizer_stay[lane]) begin
      derandomizer_stay[lane] = frame_shortest_stay;
    end

    // First tag of the frame
    if (header_first_valid(header) != first_found) begin
      fail($sformatf("lane %0d frame %0d first tag valid %0d, expected %0d", lane, header_frame_count(header),
                     header_first_valid(header), first_found));
    end else if (first_found && first_tag_expected >= 0) begin
      int tag_offset;
      tag_offset = (int'(header_first_tag(header)) - first_tag_expected + 256) % 256;
      if (!tag_offset_known) begin
        tag_offset_known = 1'b1;
        first_tag_offset = tag_offset;
        if (tag_offset != 0) begin
          $display("bench: header first tags run %0d bunches from the arrival bunch", tag_offset);
        end
      end
      if (tag_offset != first_tag_offset || (tags_absolute && tag_offset != 0)) begin
        fail($sformatf("lane %0d frame %0d first tag %0d, expected arrival bunch %0d of record A (cycle %0d, bunch 0 at cycle %0d)",
                       lane, header_frame_count(header), header_first_tag(header), first_tag_expected, first_tag_pin,
                       bunch_reset_edges[$]));
      end
    end

    // Loss flags over the frame's write cycles
    if (write_known) begin
      for (int p = 0; p < 4; p++) begin
        frame_start[p].push_back(write_cycle[1] - 2);
        frame_end[p].push_back(write_cycle[0]);
        frame_flag[p].push_back(header_loss_flags(header)[p]);
      end
    end
    empty_frames_in_row[lane] = all_empty ? empty_frames_in_row[lane] + 1 : 0;
  endfunction

  // Period check of one lane
  function automatic void check_period(int lane);
    lane_receiver rx;
    int idle_blocks;
    int control_blocks;
    bit header_first;
    rx = receivers[lane];
    if (!rx.current_whole) begin
      rx.next_period();
      return;
    end
    idle_blocks = 0;
    control_blocks = 0;
    for (int j = 0; j < 128; j++) begin
      if (rx.period_sync[j] == SYNC_CONTROL) begin
        control_blocks++;
        if (rx.period_slot[j][7:0] == TYPE_IDLE) begin
          idle_blocks++;
          if (rx.period_slot[j][55:8] != '0) begin
            fail($sformatf("lane %0d idle block bits 55:8 not zero", lane));
          end
        end else if (!(j == 0 && rx.period_slot[j][7:0] == TYPE_HEADER)) begin
          fail($sformatf("lane %0d control block type %02h at frame position %0d", lane, rx.period_slot[j][7:0], j));
        end
      end
    end
    header_first = rx.period_sync[0] == SYNC_CONTROL && rx.period_slot[0][7:0] == TYPE_HEADER;
    if (idle_blocks == 128) begin
      if (period_zero_done[lane] && !lanes_idle_expected) begin
        fail($sformatf("lane %0d sends an idle frame period outside the first period and the memory test", lane));
      end
    end else if (idle_blocks > 0) begin
      if (!lanes_idle_expected) begin
        fail($sformatf("lane %0d mixes %0d idle blocks into a frame period", lane, idle_blocks));
      end
    end else if (!header_first || control_blocks != 1) begin
      fail($sformatf("lane %0d frame period without a header at position 0", lane));
    end else if (!period_zero_done[lane]) begin
      fail($sformatf("lane %0d sends a frame in the first period after reset", lane));
    end else begin
      if (lanes_idle_expected && cycle > mbist_rise_cycle + 400) begin
        fail($sformatf("lane %0d sends frames during or after the memory test", lane));
      end
      check_frame(lane);
    end
    period_zero_done[lane] = 1'b1;
    rx.next_period();
  endfunction

  // Drive history by capture edge
  logic [63:0] driven_valid [HISTORY];
  int unsigned driven_sequence [HISTORY][64];
  logic [15:0] driven_enable [HISTORY][4];
  bit          driven_mbist [HISTORY];

  // Hits and trigger field of the inputs captured at this edge
  function automatic void capture_edge();
    int index;
    bit in_reset;
    bit uncertain;
    logic [15:0] valid;
    index = int'(cycle % HISTORY);

    // Take the first hits at the third edge that samples rst_word_n high, unless the release met an edge
    in_reset = !rst_word_n || (!release_on_edge && cycle < release_cycle + RELEASE_EDGES);
    uncertain = release_on_edge && cycle < release_cycle + RELEASE_UNCERTAIN;
    for (int g = 0; g < 4; g++) begin
      valid = driven_valid[index][16 * g +: 16];
      field_expected[index][g] = in_reset ? 8'h00 : trigger_field(valid, driven_enable[index][g]);
      field_alternate[index][g] = (in_reset || uncertain) ? 8'h00 : field_expected[index][g];
      for (int k = 0; k < 16; k++) begin
        if (valid[k] && !in_reset && driven_enable[index][g][k] && !driven_mbist[index]) begin
          expect_hit(16 * g + k, driven_sequence[index][16 * g + k], cycle, uncertain);
        end
      end
    end
    field_known[index] = 1'b1;
  endfunction

  // Trigger field of a lane block against the inputs seven edges before
  function automatic void check_trigger(int lane, logic [7:0] field);
    int index;
    for (int lag = 5; lag <= 10; lag++) begin
      index = int'((cycle - lag) % HISTORY);
      if (field_known[index] && cycle - lag >= 0 && field != field_expected[index][lane]
          && field != field_alternate[index][lane]) begin
        latency_mismatch[lag]++;
      end
    end
    index = int'((cycle - 7) % HISTORY);
    if (cycle >= 7 && field_known[index]) begin
      latency_checked++;
      if (field != field_expected[index][lane] && field != field_alternate[index][lane]) begin
        fail($sformatf("lane %0d trigger field %02h at cycle %0d, expected %02h from the inputs of cycle %0d",
                       lane, field, cycle, field_expected[index][lane], cycle - 7));
      end
    end
  endfunction

  // Lanes, capture and stimulus, once a word-clock cycle
  always @(posedge clk_word) begin
    logic [65:0] word;
    push_result_t result;
    bit zero_allowed;
    int index;
    logic [63:0] valid;
    logic [1535:0] data;
    logic [15:0] enables [4];

    last_edge_time = $realtime;
    capture_edge();

    // Lanes
    zero_allowed = in_word_reset || cycle <= release_cycle + FIRST_BLOCK_CYCLES;
    for (int l = 0; l < 4; l++) begin
      word = lane_data[66 * l +: 66];
      if (inject_lane_error && l == 2 && cycle == 5000) begin
        word[40] = ~word[40];
      end
      if ($isunknown(word)) begin
        fail($sformatf("lane %0d is unknown at cycle %0d", l, cycle));
      end
      if (in_word_reset) begin
        if (word != '0) begin
          fail($sformatf("lane %0d is not 0 during the word reset", l));
        end
        continue;
      end
      if (!receivers[l].started && !zero_allowed && word == '0) begin
        fail($sformatf("lane %0d: no block within %0d cycles of the reset release", l, FIRST_BLOCK_CYCLES));
        receivers[l].started = 1'b1;
      end
      result = receivers[l].push(cycle, word, zero_allowed);
      if (result == PUSH_ZERO) begin
        continue;
      end
      if (receivers[l].sync == SYNC_DATA || receivers[l].sync == SYNC_CONTROL) begin
        check_trigger(l, receivers[l].trigger);
      end
      if (result == PUSH_PERIOD) begin
        check_period(l);
      end
    end

    // Stimulus for the next edge
    index = int'((cycle + 1) % HISTORY);
    valid = '0;
    for (int c = 0; c < 64; c++) begin
      bit on;
      on = 1'b0;
      if (traffic_on && !hold[c]) begin
        if (every[c] != 0) begin
          on = ((cycle + 1 + longint'(phase[c])) % longint'(every[c])) == 0;
        end else if (rate[c] != 0) begin
          on = ($urandom % 256) < rate[c];
        end
      end
      if (inject[c]) begin
        on = 1'b1;
        inject[c] = 1'b0;
      end
      valid[c] = on;
      if (on) begin
        data[24 * c +: 24] = hit_value(c, next_sequence[c]);
        driven_sequence[index][c] = next_sequence[c];
        next_sequence[c]++;
      end else begin
        data[24 * c +: 24] = 24'($urandom);
      end
    end
    driven_valid[index] = valid;
    for (int g = 0; g < 4; g++) begin
      driven_enable[index][g] = enable_now[g];
    end
    driven_mbist[index] = mbist_active;
    field_known[index] = 1'b0;
    ch_valid <= valid;
    ch_data <= data;

    // Trigger accept and bunch reset
    trg_accept <= accept_pulse || (accept_rate != 0 && ($urandom % 1000) < accept_rate);
    accept_pulse = 1'b0;
    trg_bunch_reset <= bunch_reset_pulse;
    // The pulse captured at the next edge makes the edge two later bunch 0
    if (bunch_reset_pulse) begin
      bunch_reset_edges.push_back(cycle + 3);
    end
    bunch_reset_pulse = 1'b0;

    cycle <= cycle + 1;
  end

  // Lane dump
  // With +lane_dump, each line starting with LANE holds the cycle, the lane and the lane's 66-bit block in hex
  // (bit 0 is the LSB), sampled at the edge that ends the cycle, as the lane checks sample it
  bit lane_dump;

  initial begin
    lane_dump = $test$plusargs("lane_dump");
  end

  always @(posedge clk_word) begin
    if (lane_dump) begin
      for (int l = 0; l < 4; l++) begin
        $display("LANE %0d %0d %017h", cycle, l, lane_data[66 * l +: 66]);
      end
    end
  end

  function automatic string channel_totals(int group);
    string text;
    text = "";
    for (int k = 0; k < 16; k++) begin
      text = $sformatf("%s %0d", text, delivered_total[16 * group + k]);
    end
    return text;
  endfunction

  // Register port checks
  logic        ack_before;
  logic [15:0] rdata_before;
  logic        req_before;

  always @(posedge clk_sc) begin
    if ($isunknown(reg_ack) || $isunknown(mbist_done) || $isunknown(mbist_fail)) begin
      fail("register acknowledge or memory test output unknown");
    end
    if (ulf_tb_pkg::sram_checks_armed && !rst_sc_n && reg_ack) begin
      fail("reg_ack high during the slow-control reset");
    end
    if (ulf_tb_pkg::sram_checks_armed && reg_ack && !ack_before && !req_before) begin
      fail("reg_ack rose without a request");
    end
    if (ulf_tb_pkg::sram_checks_armed && reg_ack && ack_before && reg_rdata != rdata_before) begin
      fail($sformatf("reg_rdata changed from %04h to %04h while reg_ack was high", rdata_before, reg_rdata));
    end
    ack_before <= reg_ack;
    rdata_before <= reg_rdata;
    req_before <= reg_req;
  end

  // Waits
  task automatic tick(int count);
    repeat (count) @(negedge clk_word);
  endtask

  task automatic tick_sc(int count);
    repeat (count) @(posedge clk_sc);
  endtask

  // One four-phase register transfer
  task automatic reg_transfer(input bit write, input logic [7:0] address, input logic [15:0] wdata,
                              output logic [15:0] rdata, output bit acknowledged);
    int waited;
    while (reg_busy) begin
      @(posedge clk_sc);
    end
    reg_busy = 1'b1;
    @(posedge clk_sc);
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= wdata;
    reg_req <= 1'b1;
    waited = 0;
    acknowledged = 1'b0;
    while (waited < 60) begin
      @(posedge clk_sc);
      waited++;
      if (reg_ack) begin
        acknowledged = 1'b1;
        break;
      end
    end
    rdata = reg_rdata;

    // Hold the request a few more cycles, as a slow master may
    if (acknowledged) begin
      repeat ($urandom % 4) begin
        @(posedge clk_sc);
        if (!reg_ack) begin
          fail($sformatf("reg_ack fell while reg_req was still high (address %02h)", address));
        end
      end
    end
    reg_req <= 1'b0;
    if (!acknowledged) begin
      fail($sformatf("no acknowledge for %s of address %02h", write ? "write" : "read", address));
    end
    waited = 0;
    while (waited < 60) begin
      @(posedge clk_sc);
      waited++;
      if (!reg_ack) begin
        break;
      end
    end
    if (reg_ack) begin
      fail($sformatf("reg_ack stays high after reg_req fell (address %02h)", address));
    end
    register_transfers++;
    reg_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [15:0] value);
    logic [15:0] rdata;
    bit acknowledged;
    reg_transfer(1'b1, address, value, rdata, acknowledged);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [15:0] value);
    bit acknowledged;
    reg_transfer(1'b0, address, 16'h0000, value, acknowledged);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    reg_read(address, value);
    if (value != expected) begin
      fail($sformatf("%s: register %02h reads %04h, expected %04h", what, address, value, expected));
    end
  endtask

  // Loss counter read, adding to the channel's count
  task automatic read_counter(int channel, bit saturation_allowed = 1'b0);
    logic [15:0] value;
    int at_epoch;
    at_epoch = epoch;
    reg_read(8'h80 + 8'(channel), value);
    if (epoch != at_epoch) begin
      return;
    end
    if (value == 16'hFFFF && !saturation_allowed) begin
      fail($sformatf("loss counter of channel %0d saturated", channel));
    end
    counted[channel] += longint'(value);
  endtask

  task automatic counter_reader();
    int position;
    position = 0;
    while (counter_reader_on) begin
      if (counter_reader_channels.size() == 0 || in_word_reset || in_sc_reset) begin
        tick(50);
        continue;
      end
      read_counter(counter_reader_channels[position % counter_reader_channels.size()]);
      position++;
      // Let a waiting transfer take the port before the next read
      tick_sc(1);
      #(sc_period_ns / 4.0);
    end
  endtask

  // Channel enables without hits in flight on the channels that change
  task automatic set_enable(int group, logic [15:0] value);
    logic [15:0] changed;
    changed = value ^ enable_now[group];
    @(negedge clk_word);
    for (int k = 0; k < 16; k++) begin
      if (changed[k]) begin
        hold[16 * group + k] = 1'b1;
      end
    end
    tick(2);
    reg_write(8'h10 + 8'(4 * group), value);
    tick(8);
    enable_now[group] = value;
    for (int k = 0; k < 16; k++) begin
      int c;
      c = 16 * group + k;
      if (changed[k] && !value[k]) begin
        foreach (pending[c][i]) begin
          if (pending[c][i].disable_cycle < 0) begin
            pending[c][i].disable_cycle = cycle;
          end
        end
      end
      if (changed[k]) begin
        hold[c] = 1'b0;
      end
    end
  endtask

  // Resets
  task automatic word_reset_assert();
    rst_word_n = 1'b0;
    in_word_reset = 1'b1;
    end_epoch();
  endtask

  task automatic word_reset_release();
    realtime since_edge;
    rst_word_n = 1'b1;
    ulf_tb_pkg::sram_checks_armed = 1'b1;
    in_word_reset = 1'b0;
    release_cycle = cycle;

    // A release in the time step of a clock edge may be taken at that edge or the next
    since_edge = $realtime - last_edge_time;
    release_on_edge = since_edge < 0.001 || since_edge > word_period_ns - 0.001;
    if (release_on_edge) begin
      releases_on_edge++;
    end else begin
      releases_exact++;
    end
    mbist_active = 1'b0;
    lanes_idle_expected = 1'b0;
  endtask

  // Word reset of the minimum length, starting inside a cycle
  task automatic word_reset_pulse();
    @(posedge clk_word);
    #(word_period_ns * 0.3);
    word_reset_assert();
    #(word_period_ns * 4.0);
    word_reset_release();
  endtask

  task automatic sc_reset_pulse();
    rst_sc_n = 1'b0;
    in_sc_reset = 1'b1;
    #(sc_period_ns * 4.0);
    rst_sc_n = 1'b1;
    in_sc_reset = 1'b0;
  endtask

  task automatic bunch_reset();
    @(negedge clk_word);
    bunch_reset_pulse = 1'b1;
    tick(1);
  endtask

  // Bench defaults after a word reset
  task automatic after_word_reset();
    tick(RELEASE_UNCERTAIN + 4);
    bunch_reset();
  endtask

  task automatic power_up();
    // Drop both resets after time zero, so that every flip-flop of a netlist sees their falling edge
    #1;
    rst_word_n = 1'b0;
    rst_sc_n = 1'b0;
    in_word_reset = 1'b1;
    in_sc_reset = 1'b1;
    end_epoch();
    repeat (6) @(posedge clk_sc);

    // Release the word reset for three edges and assert it again, so that each level's synchronized reset
    // falls once even where a netlist started with it low
    #(word_period_ns * 0.4);
    rst_word_n = 1'b1;
    repeat (3) @(posedge clk_word);
    #(word_period_ns * 0.4);
    rst_word_n = 1'b0;
    repeat (4) @(posedge clk_word);

    #(word_period_ns * 0.4);
    rst_sc_n = 1'b1;
    in_sc_reset = 1'b0;
    word_reset_release();
    after_word_reset();
  endtask

  // Traffic shapes
  task automatic traffic_off();
    @(negedge clk_word);
    for (int c = 0; c < 64; c++) begin
      rate[c] = 0;
      every[c] = 0;
    end
  endtask

  task automatic random_traffic(int unsigned low, int unsigned high);
    @(negedge clk_word);
    for (int c = 0; c < 64; c++) begin
      every[c] = 0;
      rate[c] = low + $urandom % (high - low + 1);
    end
  endtask

  // Wait until the lanes carry nothing more
  task automatic drain();
    longint start;
    traffic_off();
    tick(300);
    start = cycle;
    for (int l = 0; l < 4; l++) begin
      empty_frames_in_row[l] = 0;
    end
    while (cycle < start + 4000) begin
      tick(16);
      if (empty_frames_in_row[0] >= 2 && empty_frames_in_row[1] >= 2 && empty_frames_in_row[2] >= 2
          && empty_frames_in_row[3] >= 2) begin
        break;
      end
    end
    if (cycle >= start + 4000 && !lanes_idle_expected) begin
      fail("the lanes did not empty after the traffic stopped");
    end
  endtask

  // Read every counter and compare with the scoreboard
  task automatic final_counts(input int channels [$]);
    longint low;
    longint high;
    for (int c = 0; c < 64; c++) begin
      resolve_pending(c);
    end
    foreach (channels[i]) begin
      read_counter(channels[i], saturating[channels[i]]);
    end
    foreach (channels[i]) begin
      int c;
      c = channels[i];
      low = lost_strict[c];
      high = lost_strict[c] + lost_loose[c];
      // A counter read once at the end holds at 0xFFFF
      if (saturating[c]) begin
        low = low > 64'hFFFF ? 64'hFFFF : low;
        high = high > 64'hFFFF ? 64'hFFFF : high;
        $display("bench: channel %0d lost %0d hits, its counter reads %0d", c, lost_strict[c], counted[c]);
      end
      if (counted[c] < low || counted[c] > high) begin
        fail($sformatf("channel %0d: loss counters add to %0d, the scoreboard has %0d to %0d lost (%0d presented, %0d sent)",
                       c, counted[c], low, high, presented[c], delivered[c]));
      end
    end
  endtask

  function automatic void all_channels(ref int channels [$]);
    channels.delete();
    for (int c = 0; c < 64; c++) begin
      channels.push_back(c);
    end
  endfunction

  // Loss flags against the loss windows
  function automatic void check_loss_flags();
    longint last;
    longint flags_set;
    longint flags_checked;
    longint windows_checked;
    last = cycle + 64;
    flags_set = 0;
    flags_checked = 0;
    windows_checked = 0;
    for (int p = 0; p < 4; p++) begin
      int possible [];
      int flagged [];
      int covered [];
      possible = new[last + 2];
      flagged = new[last + 2];
      covered = new[last + 2];
      foreach (possible_start[p][i]) begin
        longint s;
        longint e;
        s = possible_start[p][i] < 0 ? 0 : possible_start[p][i];
        e = possible_end[p][i] > last ? last : possible_end[p][i];
        if (s <= e) begin
          possible[s]++;
          possible[e + 1]--;
        end
      end
      foreach (frame_start[p][i]) begin
        longint s;
        longint e;
        s = frame_start[p][i] < 0 ? 0 : frame_start[p][i];
        e = frame_end[p][i] > last ? last : frame_end[p][i];
        if (s <= e) begin
          covered[s]++;
          covered[e + 1]--;
          if (frame_flag[p][i]) begin
            flagged[s]++;
            flagged[e + 1]--;
          end
        end
      end
      for (longint t = 1; t <= last + 1; t++) begin
        possible[t] += possible[t - 1];
        flagged[t] += flagged[t - 1];
        covered[t] += covered[t - 1];
      end
      // Prefix counts of cycles with a flag, a cover or a possible loss
      for (longint t = 0; t <= last + 1; t++) begin
        possible[t] = (possible[t] > 0 ? 1 : 0) + (t > 0 ? possible[t - 1] : 0);
        flagged[t] = (flagged[t] > 0 ? 1 : 0) + (t > 0 ? flagged[t - 1] : 0);
        covered[t] = (covered[t] > 0 ? 1 : 0) + (t > 0 ? covered[t - 1] : 0);
      end

      // A flagged frame needs a loss that may fall in its write cycles
      foreach (frame_start[p][i]) begin
        if (frame_flag[p][i] && frame_start[p][i] > 0 && frame_end[p][i] <= last) begin
          flags_set++;
          if (possible[frame_end[p][i]] - possible[frame_start[p][i] - 1] == 0) begin
            fail($sformatf("header flags a loss of partition %0d in the frame written in cycles %0d to %0d, but no hit of it can have been lost then",
                           p, frame_start[p][i], frame_end[p][i]));
          end
        end
      end

      // A loss needs a flagged frame over its window
      foreach (loss_start[p][i]) begin
        longint s;
        longint e;
        s = loss_start[p][i];
        e = loss_end[p][i];
        if (s <= 0 || e > last) begin
          continue;
        end
        if (covered[e] - covered[s - 1] != e - s + 1) begin
          continue;
        end
        windows_checked++;
        if (flagged[e] - flagged[s - 1] == 0) begin
          fail($sformatf("partition %0d lost a hit between cycles %0d and %0d, but no header flags it", p, s,
                         e));
        end
      end
    end
    $display("bench: loss flags: %0d flagged frames checked, %0d loss windows checked", flags_set,
             windows_checked);
  endfunction

  // Register map, reset values and access rules
  task automatic check_register_map(string what);
    logic [15:0] value;
    reg_expect(ADDR_ID, ULF_ID, what);
    reg_expect(ADDR_HALF_WAIT, 16'h0020, what);
    reg_expect(ADDR_TRIGGER_WINDOW, 16'h0010, what);
    reg_expect(ADDR_MBIST_STATUS, 16'h0000, what);
    reg_expect(ADDR_MBIST_FAIL_MAP, 16'h0000, what);
    for (int g = 0; g < 4; g++) begin
      reg_expect(8'h10 + 8'(4 * g), 16'hFFFF, what);
      reg_expect(8'h11 + 8'(4 * g), 16'h0000, what);
      reg_expect(8'h12 + 8'(4 * g), 16'hC080, what);
    end
  endtask

  // Write that checks the value shown from before the write
  task automatic reg_write_old(input logic [7:0] address, input logic [15:0] value, input logic [15:0] old,
                               input string what);
    logic [15:0] rdata;
    bit acknowledged;
    reg_transfer(1'b1, address, value, rdata, acknowledged);
    if (acknowledged && rdata != old) begin
      fail($sformatf("%s: write to %02h shows %04h on reg_rdata, expected the old value %04h", what, address,
                     rdata, old));
    end
  endtask

  // Every read-write register against the values written, so that no write reaches another register
  logic [15:0] shadow_enable [4];
  logic [15:0] shadow_low_priority [4];
  logic [15:0] shadow_threshold [4];

  task automatic check_configuration(logic [15:0] half_wait, logic [15:0] window, string what);
    reg_expect(ADDR_HALF_WAIT, half_wait, what);
    reg_expect(ADDR_TRIGGER_WINDOW, window, what);
    for (int g = 0; g < 4; g++) begin
      reg_expect(8'h10 + 8'(4 * g), shadow_enable[g], what);
      reg_expect(8'h11 + 8'(4 * g), shadow_low_priority[g], what);
      reg_expect(8'h12 + 8'(4 * g), shadow_threshold[g], what);
    end
  endtask

  task automatic check_register_access();
    logic [7:0] unmapped [$];
    logic [15:0] value;
    logic [15:0] written;
    logic [15:0] old;
    logic [15:0] half_wait_old;
    logic [15:0] window_old;
    $display("bench: register map at cycle %0d", cycle);
    check_register_map("reset value");
    unmapped = '{8'h05, 8'h0F, 8'h13, 8'h1F, 8'h20, 8'h47, 8'h7F, 8'hC0, 8'hE5, 8'hFF};
    foreach (unmapped[i]) begin
      reg_write_old(unmapped[i], 16'($urandom), 16'h0000, "unmapped address");
      reg_expect(unmapped[i], 16'h0000, "unmapped address");
    end

    // Writes to read-only registers are ignored
    reg_write_old(ADDR_ID, 16'h1234, ULF_ID, "ULF_ID");
    reg_expect(ADDR_ID, ULF_ID, "write to ULF_ID");
    reg_write_old(ADDR_MBIST_STATUS, 16'hFFFF, 16'h0000, "MBIST_STATUS");
    reg_expect(ADDR_MBIST_STATUS, 16'h0000, "write to MBIST_STATUS");
    reg_write_old(ADDR_MBIST_FAIL_MAP, 16'hFFFF, 16'h0000, "MBIST_FAIL_MAP");
    reg_expect(ADDR_MBIST_FAIL_MAP, 16'h0000, "write to MBIST_FAIL_MAP");
    reg_write(8'h80 + 8'($urandom % 64), 16'h00FF);

    // Read-write registers keep their bits and clamp the thresholds
    old = 16'h0020;
    for (int round = 0; round < 3; round++) begin
      written = 16'($urandom);
      reg_write_old(ADDR_HALF_WAIT, written, old, "HALF_WAIT");
      old = {9'd0, written[6:0]};
      reg_expect(ADDR_HALF_WAIT, old, "HALF_WAIT");
    end
    half_wait_old = old;
    old = 16'h0010;
    for (int round = 0; round < 3; round++) begin
      written = 16'($urandom);
      reg_write_old(ADDR_TRIGGER_WINDOW, written, old, "TRIGGER_WINDOW");
      old = {8'd0, written[7:0]};
      reg_expect(ADDR_TRIGGER_WINDOW, old, "TRIGGER_WINDOW");
    end
    window_old = old;
    for (int g = 0; g < 4; g++) begin
      shadow_enable[g] = 16'hFFFF;
      shadow_low_priority[g] = 16'h0000;
      shadow_threshold[g] = 16'hC080;
    end
    for (int g = 0; g < 4; g++) begin
      old = 16'h0000;
      for (int round = 0; round < 2; round++) begin
        written = 16'($urandom);
        reg_write_old(8'h11 + 8'(4 * g), written, old, "LOW_PRIORITY");
        old = written;
        reg_expect(8'h11 + 8'(4 * g), old, "LOW_PRIORITY");
      end
      shadow_low_priority[g] = old;
      old = 16'hC080;
      for (int round = 0; round < 4; round++) begin
        written = 16'($urandom);
        if (round == 0) begin
          written = 16'hFFF8;
        end
        reg_write_old(8'h12 + 8'(4 * g), written, old, "THRESHOLD");
        old = {clamp_threshold(written[15:8]), clamp_threshold(written[7:0])};
        reg_expect(8'h12 + 8'(4 * g), old, "THRESHOLD (a value above 247 reads as 247)");
      end
      shadow_threshold[g] = old;
      written = 16'($urandom);
      set_enable(g, written);
      reg_expect(8'h10 + 8'(4 * g), written, "CH_ENABLE");
      shadow_enable[g] = written;

      // Check the whole map with this group's values apart from the reset values
      check_configuration(half_wait_old, window_old, $sformatf("after the writes to group %0d", g));
      set_enable(g, 16'hFFFF);
      reg_write(8'h11 + 8'(4 * g), 16'h0000);
      reg_write(8'h12 + 8'(4 * g), 16'hC080);
      shadow_enable[g] = 16'hFFFF;
      shadow_low_priority[g] = 16'h0000;
      shadow_threshold[g] = 16'hC080;
    end
    reg_write(ADDR_HALF_WAIT, 16'h0020);
    reg_write(ADDR_TRIGGER_WINDOW, 16'h0010);
    check_configuration(16'h0020, 16'h0010, "after restoring the reset values");
  endtask

  // Channel mixes around three busy high-priority anchor channels a group
  int anchor [4];

  function automatic bit is_anchor(int group, int k);
    return k >= anchor[group] && k < anchor[group] + 3;
  endfunction

  task automatic workload_mix(int group, int kind);
    logic [15:0] low_priority;
    logic [15:0] anchors;
    anchors = 16'h7 << anchor[group];
    low_priority = '0;
    @(negedge clk_word);
    for (int k = 0; k < 16; k++) begin
      if (!is_anchor(group, k) && !saturating[16 * group + k]) begin
        every[16 * group + k] = 0;
        rate[16 * group + k] = 0;
      end
    end
    case (kind)
      0: begin
        // Every channel, one hit in four cycles on average
        for (int k = 0; k < 16; k++) begin
          if (!is_anchor(group, k)) begin
            rate[16 * group + k] = 64;
          end
        end
        low_priority = 16'($urandom);
      end
      1: begin
        // A few more channels every cycle
        for (int n = 0; n < 3; n++) begin
          int k;
          k = $urandom % 16;
          if (!is_anchor(group, k)) begin
            rate[16 * group + k] = 256;
          end
        end
        low_priority = 16'($urandom);
      end
      2: begin
        // Every channel every cycle, a random half of them low priority
        for (int k = 0; k < 16; k++) begin
          if (!is_anchor(group, k)) begin
            rate[16 * group + k] = 256;
          end
        end
        low_priority = 16'($urandom);
      end
      3: begin
        // Every other channel low priority and discarded at the threshold
        for (int k = 0; k < 16; k++) begin
          if (!is_anchor(group, k)) begin
            rate[16 * group + k] = (k % 3 == 0) ? 256 : 96;
          end
        end
        low_priority = 16'hFFFF;
      end
      default: begin
        // Periodic channels of different periods
        for (int k = 0; k < 16; k++) begin
          if (!is_anchor(group, k)) begin
            every[16 * group + k] = 2 + $urandom % 5;
            phase[16 * group + k] = $urandom % 7;
          end
        end
        low_priority = 16'($urandom);
      end
    endcase
    for (int k = 0; k < 16; k++) begin
      if (saturating[16 * group + k]) begin
        rate[16 * group + k] = 256;
        every[16 * group + k] = 0;
        low_priority[k] = 1'b1;
      end
    end
    reg_write(8'h11 + 8'(4 * group), low_priority & ~anchors);
  endtask

  task automatic test_workload();
    longint periods;
    longint phase_cycles;
    longint traffic_start;
    longint warm_start;
    int channels [$];
    periods = 132;
    void'($value$plusargs("marker_periods=%d", periods));
    phase_cycles = 6000;
    $display("bench: workload over %0d marker periods", periods);
    reg_write(ADDR_HALF_WAIT, 16'h0014);
    reg_write(ADDR_TRIGGER_WINDOW, 16'h0040);
    // Group 0 keeps both thresholds at their maximum so that the clamp is reached
    reg_write(8'h12, 16'hFFFF);
    reg_write(8'h16, 16'h6020);
    reg_write(8'h1A, 16'h8010);
    reg_write(8'h1E, 16'hC080);
    half_wait_now = 7'h14;
    accept_rate = 8;
    // A low-priority channel a group starves beside the anchors, unread until its counter saturates
    for (int g = 0; g < 4; g++) begin
      anchor[g] = $urandom % 14;
      saturating[16 * g + (anchor[g] + 8) % 16] = 1'b1;
      @(negedge clk_word);
      for (int k = anchor[g]; k < anchor[g] + 3; k++) begin
        rate[16 * g + k] = 256;
      end
      workload_mix(g, g);
    end
    traffic_on = 1'b1;
    traffic_start = cycle;
    counter_reader_channels.delete();
    for (int c = 0; c < 64; c++) begin
      if (!saturating[c]) begin
        counter_reader_channels.push_back(c);
      end
    end
    counter_reader_on = 1'b1;
    fork
      counter_reader();
    join_none
    warm_start = traffic_start + 2000;
    while (cycle < traffic_start + periods * MARKER_PERIOD) begin
      tick(200);
      if (!count_throughput && cycle >= warm_start) begin
        count_throughput = 1'b1;
        measure_stay = 1'b1;
        $display("bench: counting data slots from cycle %0d", cycle);
      end
      if ((cycle - traffic_start) % phase_cycles < 200) begin
        int group;
        group = $urandom % 4;
        workload_mix(group, $urandom % 5);
        if ($urandom % 3 == 0) begin
          // Disable a quiet channel for a phase, then bring it back
          int k;
          k = (anchor[group] + 3 + $urandom % 13) % 16;
          if (saturating[16 * group + k]) begin
            k = (k + 1) % 16;
          end
          set_enable(group, 16'hFFFF & ~(16'h1 << k));
          tick(300);
          set_enable(group, 16'hFFFF);
        end
        if ($urandom % 4 == 0) begin
          bunch_reset();
        end
        if ($urandom % 4 == 0) begin
          reg_write(ADDR_HALF_WAIT, 16'($urandom % 128));
          reg_write(ADDR_TRIGGER_WINDOW, 16'($urandom % 256));
        end
        $display("bench: cycle %0d, %0d frames, %0d register transfers, %0d errors", cycle, frames_seen[0],
                 register_transfers, bench_errors);
      end
    end
    count_throughput = 1'b0;
    if (lane_dump) begin
      $display("bench: counting data slots until cycle %0d", cycle);
    end
    measure_stay = 1'b0;
    counter_reader_on = 1'b0;
    accept_rate = 0;
    drain();
    all_channels(channels);
    final_counts(channels);
    $display("bench: peak derandomizer stay %0d, %0d, %0d, %0d cycles", derandomizer_stay[0],
             derandomizer_stay[1], derandomizer_stay[2], derandomizer_stay[3]);
    // Group 0 holds both thresholds at the maximum, so its derandomizer must have filled to the clamp
    if (derandomizer_stay[0] < 240) begin
      fail($sformatf("group 0 never filled its derandomizer (stay %0d cycles)", derandomizer_stay[0]));
    end
    if (data_slots == 0) begin
      fail("no data slot was counted");
    end else begin
      $display("bench: data slots %0d: %0d data words, %0d half words, %0d empty", data_slots, full_slots,
               half_slots, empty_slots);
      $display("FIGURE readout_bits_per_cycle %0.2f", 224.0 * real'(full_slots) / real'(data_slots));
    end
  endtask

  // Receive side pauses at every frame position
  task automatic burst_driver(int group, longint until_cycle);
    while (cycle < until_cycle) begin
      int burst;
      int gap;
      int kind;
      burst = 1 + $urandom % 48;
      gap = 1 + $urandom % 64;
      kind = $urandom % 3;
      @(negedge clk_word);
      for (int k = 0; k < 16; k++) begin
        rate[16 * group + k] = 0;
        every[16 * group + k] = 0;
      end
      case (kind)
        0: begin
          rate[16 * group + $urandom % 8] = 256;
          rate[16 * group + 8 + $urandom % 8] = 256;
        end
        1: rate[16 * group + $urandom % 16] = 256;
        default: begin
          for (int k = 0; k < 16; k++) begin
            every[16 * group + k] = 16 + $urandom % 8;
            phase[16 * group + k] = $urandom % 16;
          end
        end
      endcase
      tick(burst);
      for (int k = 0; k < 16; k++) begin
        rate[16 * group + k] = 0;
        every[16 * group + k] = 0;
      end
      tick(gap);
    end
  endtask

  task automatic test_credits();
    longint start;
    int channels [$];
    int dry;
    int resume;
    for (int c = 0; c < 64; c++) begin
      no_loss[c] = 1'b1;
    end
    reg_write(ADDR_HALF_WAIT, 16'h0003);
    half_wait_now = 7'h03;
    all_channels(counter_reader_channels);
    counter_reader_on = 1'b1;
    fork
      counter_reader();
    join_none
    traffic_on = 1'b1;

    // Full rate: one word a cycle, so the receive FIFOs are full at every header and marker
    $display("bench: one word a cycle in every group from cycle %0d", cycle);
    @(negedge clk_word);
    for (int g = 0; g < 4; g++) begin
      rate[16 * g + g] = 256;
      rate[16 * g + 15 - g] = 256;
    end
    tick(2600);

    // Bursts and gaps that sweep the empty slots over the frame
    traffic_off();
    tick(300);
    start = cycle;
    $display("bench: bursts and gaps from cycle %0d", cycle);
    fork
      burst_driver(0, start + 7000);
      burst_driver(1, start + 7000);
      burst_driver(2, start + 7000);
      burst_driver(3, start + 7000);
    join
    counter_reader_on = 1'b0;
    drain();
    all_channels(channels);
    final_counts(channels);
    for (int l = 0; l < 4; l++) begin
      dry = 0;
      resume = 0;
      for (int row = 2; row < 128; row++) begin
        dry += dry_row[l][row];
        resume += resume_row[l][row];
      end
      $display("bench: lane %0d: the receive FIFO ran dry at %0d and resumed at %0d of 126 rows", l, dry, resume);
      if (dry < 100 || resume < 100) begin
        fail($sformatf("lane %0d: pauses swept only %0d and %0d rows", l, dry, resume));
      end
    end
  endtask

  // Loss in the read cycle and two losses in one cycle
  task automatic test_registers();
    int channels [$];
    logic [15:0] value;
    check_register_access();

    // Two high-priority channels starve a low-priority one, which drops and is discarded
    $display("bench: losses under counter reads from cycle %0d", cycle);
    reg_write(ADDR_TRIGGER_WINDOW, 16'd20);
    counter_reader_channels.delete();
    for (int g = 0; g < 4; g++) begin
      int a;
      int b;
      int low;
      a = (3 * g) % 16;
      b = (3 * g + 5) % 16;
      low = (3 * g + 9) % 16;
      reg_write(8'h11 + 8'(4 * g), 16'h1 << low);
      reg_write(8'h12 + 8'(4 * g), 16'hC802);
      @(negedge clk_word);
      rate[16 * g + a] = 256;
      rate[16 * g + b] = 256;
      rate[16 * g + low] = 256;
      no_loss[16 * g + a] = 1'b1;
      no_loss[16 * g + b] = 1'b1;
      counter_reader_channels.push_back(16 * g + low);
      counter_reader_channels.push_back(16 * g + a);
    end
    traffic_on = 1'b1;
    counter_reader_on = 1'b1;
    fork
      counter_reader();
    join_none
    for (int n = 0; n < 100; n++) begin
      tick(60);
      @(negedge clk_word);
      accept_pulse = 1'b1;
    end
    counter_reader_on = 1'b0;
    drain();
    all_channels(channels);
    final_counts(channels);
  endtask

  // One hit after silence
  task automatic lone_hit(int half_wait);
    int channel;
    longint pin;
    longint bound;
    word_reset_pulse();
    // Access in the first slow-control cycle after the word reset ends
    reg_write(ADDR_HALF_WAIT, 16'(half_wait));
    half_wait_now = 7'(half_wait);
    after_word_reset();
    tick(100 + $urandom % 300);
    channel = $urandom % 64;
    @(negedge clk_word);
    inject[channel] = 1'b1;
    pin = cycle + 1;
    last_read[channel] = -1;
    bound = half_wait + 2 * FRAME_ROWS + 2 + 32;
    tick(int'(bound) + 40);
    if (last_read[channel] < 0 || last_pin[channel] != pin) begin
      fail($sformatf("lone hit on channel %0d (HALF_WAIT %0d) did not arrive within %0d cycles", channel,
                     half_wait, bound));
    end else begin
      $display("bench: lone hit, HALF_WAIT %0d: written after %0d cycles, on the lane after %0d (bound %0d)",
               half_wait, last_write[channel] - pin, last_read[channel] - pin, bound);
      if (last_read[channel] - pin > bound) begin
        fail($sformatf("lone hit took %0d cycles, bound %0d", last_read[channel] - pin, bound));
      end
      if (last_write[channel] >= 0 && (last_write[channel] - pin < half_wait
          || last_write[channel] - pin > half_wait + 24)) begin
        fail($sformatf("lone hit written %0d cycles after arrival with HALF_WAIT %0d", last_write[channel] - pin,
                       half_wait));
      end
    end
  endtask

  // A transfer met by a reset of one or both domains
  task automatic reset_during_transfer(bit write, int kind, int offset_sc, real fraction, bit keep_request);
    logic [15:0] value_before;
    logic [15:0] written;
    logic [15:0] value;
    logic [15:0] reset_value;
    logic [15:0] seen_rdata;
    bit acked;
    bit acked_after_reset;
    bit reset_done;
    bit ack_before_reset;
    bit request_at_release;
    int waited;
    string what;
    logic [7:0] address;
    address = ADDR_TRIGGER_WINDOW;
    reset_value = 16'h0010;
    value_before = 16'h0040 + 16'($urandom % 64);
    written = 16'h00A0 + 16'($urandom % 64);
    what = write ? "write" : "read";
    case (kind)
      0: what = {what, " met by a word reset"};
      1: what = {what, " met by a slow-control reset"};
      default: what = {what, " met by both resets"};
    endcase
    what = $sformatf("%s at slow-control cycle %0d", what, offset_sc);
    if (keep_request) begin
      what = {what, " with the request held"};
    end
    reg_write(address, value_before);

    // Transfer and reset side by side
    while (reg_busy) begin
      @(posedge clk_sc);
    end
    reg_busy = 1'b1;
    acked = 1'b0;
    acked_after_reset = 1'b0;
    reset_done = 1'b0;
    ack_before_reset = 1'b0;
    request_at_release = 1'b0;
    @(posedge clk_sc);
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= written;
    reg_req <= 1'b1;
    fork
      begin
        repeat (offset_sc) @(posedge clk_sc);
        #(sc_period_ns * fraction);
        ack_before_reset = reg_ack;
        reset_phase_count[kind][{reg_req, reg_ack}]++;
        if (kind == 0) begin
          word_reset_assert();
          #(word_period_ns * 4.0);
          word_reset_release();
        end else begin
          if (kind == 2) begin
            word_reset_assert();
          end
          rst_sc_n = 1'b0;
          in_sc_reset = 1'b1;
          #(0.5);
          if (reg_ack) begin
            fail($sformatf("%s: reg_ack did not fall at once", what));
          end
          if (kind == 2) begin
            #(word_period_ns * 4.0 - 0.5);
            word_reset_release();
            #(sc_period_ns * 4.0 - word_period_ns * 4.0);
          end else begin
            #(sc_period_ns * 4.0 - 0.5);
          end
          request_at_release = reg_req;
          rst_sc_n = 1'b1;
          in_sc_reset = 1'b0;
        end
        reset_done = 1'b1;
      end
      begin
        // Master: request, hold three cycles after the acknowledge, then wait for it to fall
        int state;
        int hold_count;
        state = 0;
        hold_count = 0;
        waited = 0;
        while (waited < 100) begin
          @(posedge clk_sc);
          waited++;
          case (state)
            0: begin
              if (in_sc_reset && !keep_request) begin
                reg_req <= 1'b0;
                state = 2;
              end else if (reg_ack && !in_sc_reset) begin
                acked = 1'b1;
                acked_after_reset = acked_after_reset || reset_done;
                seen_rdata = reg_rdata;
                hold_count = 3 + offset_sc % 4;
                state = 1;
              end
            end
            1: begin
              if (in_sc_reset) begin
                if (keep_request) begin
                  state = 3;
                end else begin
                  reg_req <= 1'b0;
                  state = 2;
                end
              end else begin
                if (!reg_ack) begin
                  fail($sformatf("%s: reg_ack fell while reg_req was still high", what));
                end
                hold_count--;
                if (hold_count == 0) begin
                  reg_req <= 1'b0;
                  state = 2;
                end
              end
            end
            3: begin
              // Request held through the reset waits for a new acknowledge
              if (!in_sc_reset) begin
                state = 0;
              end
            end
            default: begin
              if (reset_done && !reg_ack) begin
                break;
              end
            end
          endcase
        end
      end
    join
    if (reg_ack || reg_req) begin
      fail($sformatf("%s: transfer did not finish", what));
    end
    reg_req <= 1'b0;
    tick_sc(2);
    reg_busy = 1'b0;

    // Acknowledge and read data
    if (kind == 0 && !acked) begin
      fail($sformatf("%s: never acknowledged", what));
    end
    if (kind != 0 && keep_request && request_at_release && !acked_after_reset) begin
      fail($sformatf("%s: a request high at the end of the reset was not taken as a new one", what));
    end
    if (acked && !write) begin
      if (kind == 1 && seen_rdata != value_before) begin
        fail($sformatf("%s: read returned %04h, expected %04h", what, seen_rdata, value_before));
      end
      if (kind != 1 && seen_rdata != value_before && seen_rdata != reset_value) begin
        fail($sformatf("%s: read returned %04h, expected %04h or the reset value", what, seen_rdata,
                       value_before));
      end
    end

    // Configuration afterwards, read in the first cycles after the reset
    reg_read(address, value);
    if (!write) begin
      if (kind == 1 && value != value_before) begin
        fail($sformatf("%s: the word domain changed to %04h", what, value));
      end
      if (kind != 1 && value != reset_value) begin
        fail($sformatf("%s: configuration reads %04h after the word reset", what, value));
      end
    end else if (kind == 1) begin
      if (value != value_before && value != written) begin
        fail($sformatf("%s: mixed write %04h", what, value));
      end
      if ((ack_before_reset || acked_after_reset) && value != written) begin
        fail($sformatf("%s: acknowledged write left %04h, expected %04h", what, value, written));
      end
    end else begin
      if (value != reset_value && value != written) begin
        fail($sformatf("%s: write left %04h, expected %04h or the reset value", what, value, written));
      end
      if (ack_before_reset && !acked_after_reset && value != reset_value) begin
        fail($sformatf("%s: a write acknowledged before the reset survived it (%04h)", what, value));
      end
      if (kind == 0 && offset_sc == 0 && fraction < 0.9 && value != written) begin
        fail($sformatf("%s: a write requested before the reset left %04h", what, value));
      end
      if (kind == 2 && acked_after_reset && value != written) begin
        fail($sformatf("%s: a write requested before the reset left %04h", what, value));
      end
    end
    reg_write(address, reset_value);
    if (kind != 1) begin
      after_word_reset();
    end
  endtask

  task automatic test_resets();
    logic [15:0] value;
    logic [15:0] written_threshold;

    // Reset, silence and one hit
    traffic_on = 1'b1;
    foreach (lone_wait_values[i]) begin
      lone_hit(lone_wait_values[i]);
    end
    reg_write(ADDR_HALF_WAIT, 16'h0020);

    // Hits on every channel in every cycle across a word reset, so that the first edge that takes them shows
    $display("bench: hits in every cycle across a word reset from cycle %0d", cycle);
    for (int n = 0; n < 2; n++) begin
      @(negedge clk_word);
      for (int c = 0; c < 64; c++) begin
        every[c] = 0;
        rate[c] = 256;
      end
      tick(20 + n);
      word_reset_pulse();
      tick(30);
      traffic_off();
      after_word_reset();
      tick(400);
    end

    // A request raised during the word reset waits for its end
    $display("bench: request during the word reset at cycle %0d", cycle);
    fork
      begin
        @(posedge clk_word);
        #(word_period_ns * 0.3);
        word_reset_assert();
        #(sc_period_ns * 3.0);
        if (reg_ack) begin
          fail("a request was acknowledged during the word reset");
        end
        word_reset_release();
      end
      begin
        #(sc_period_ns * 0.5);
        reg_write(ADDR_HALF_WAIT, 16'h0033);
      end
    join
    reg_expect(ADDR_HALF_WAIT, 16'h0033, "write requested during the word reset");
    reg_write(ADDR_HALF_WAIT, 16'h0020);
    after_word_reset();

    // Each reset in each cycle of a transfer, in mid-traffic
    random_traffic(4, 24);
    for (int kind = 0; kind < 3; kind++) begin
      $display("bench: reset kind %0d (word, slow control, both) across transfers from cycle %0d", kind, cycle);
      for (int offset = 0; offset < 17; offset++) begin
        for (int write = 0; write < 2; write++) begin
          reset_during_transfer(write[0], kind, offset, real'((offset * 7 + write * 3) % 10) / 10.0,
                                (offset + write) % 2 == 1);
        end
      end
    end

    for (int kind = 0; kind < 3; kind++) begin
      $display("bench: reset kind %0d met %0d idle, %0d requests, %0d acknowledges with the request high, %0d with it low",
               kind, reset_phase_count[kind][0], reset_phase_count[kind][2], reset_phase_count[kind][3],
               reset_phase_count[kind][1]);
    end

    // Resets alone and together from a random state
    for (int n = 0; n < 6; n++) begin
      for (int g = 0; g < 4; g++) begin
        reg_write(8'h11 + 8'(4 * g), 16'($urandom));
        reg_write(8'h12 + 8'(4 * g), 16'($urandom % 16'hF7F7));
      end
      reg_read(8'h12, written_threshold);
      tick(200 + $urandom % 400);
      case (n % 3)
        0: word_reset_pulse();
        1: sc_reset_pulse();
        default: begin
          fork
            word_reset_pulse();
            sc_reset_pulse();
          join
        end
      endcase
      if (n % 3 != 1) begin
        check_register_map("after reset");
        after_word_reset();
      end else begin
        reg_expect(ADDR_ID, ULF_ID, "first access after the slow-control reset");
        reg_expect(8'h12, written_threshold, "configuration across the slow-control reset");
      end
    end
    drain();
  endtask

  int lone_wait_values [$];
  int reset_phase_count [3][4];

  // Channel order, half words and tags
  task automatic test_ordering();
    int channels [$];
    reg_write(ADDR_HALF_WAIT, 16'd100);
    half_wait_now = 7'd100;
    for (int c = 0; c < 64; c++) begin
      no_loss[c] = 1'b1;
    end
    $display("bench: only channel 5 of each group, one hit a cycle, HALF_WAIT 100");
    @(negedge clk_word);
    for (int g = 0; g < 4; g++) begin
      rate[16 * g + 5] = 256;
    end
    traffic_on = 1'b1;
    count_throughput = 1'b1;
    tick(3000);
    count_throughput = 1'b0;
    traffic_off();
    tick(400);
    if (full_slots != 0 || half_slots == 0) begin
      fail($sformatf("one channel alone gave %0d data words and %0d half words", full_slots, half_slots));
    end
    lone_hit_sweep(40);

    // Light traffic with lone records, pairs of different ages and bunch resets
    $display("bench: tags after bunch resets from cycle %0d", cycle);
    reg_write(ADDR_HALF_WAIT, 16'd40);
    half_wait_now = 7'd40;
    for (int n = 0; n < 8; n++) begin
      random_traffic(0, 6);
      tick(400 + $urandom % 300);
      bunch_reset();
    end
    drain();

    // A lone hit near a bunch reset, one offset a frame
    $display("bench: lone hits near a bunch reset from cycle %0d", cycle);
    for (int offset = -3; offset <= 8; offset++) begin
      int channel;
      channel = 16 * ((offset + 4) % 4) + 3;
      tick(300);
      @(negedge clk_word);
      if (offset < 0) begin
        inject[channel] = 1'b1;
        tick(-offset);
        bunch_reset_pulse = 1'b1;
      end else if (offset == 0) begin
        inject[channel] = 1'b1;
        bunch_reset_pulse = 1'b1;
      end else begin
        bunch_reset_pulse = 1'b1;
        tick(offset);
        inject[channel] = 1'b1;
      end
    end
    drain();
    full_fifo_release();
    drain();
    all_channels(channels);
    final_counts(channels);
  endtask

  // A lone hit of every group's channel k, written HALF_WAIT bunches after its arrival
  function automatic int lone_hit_written(int k, longint pin, int half_wait);
    int written;
    written = 0;
    for (int g = 0; g < 4; g++) begin
      int c;
      c = 16 * g + k;
      if (last_pin[c] != pin || last_write[c] < 0) begin
        fail($sformatf("lone hit on channel %0d from cycle %0d was not sent, or its write time is unknown", c, pin));
      end else if (last_write[c] - pin < half_wait || last_write[c] - pin > half_wait + 24) begin
        fail($sformatf("lone hit on channel %0d written %0d cycles after arrival with HALF_WAIT %0d", c,
                       last_write[c] - pin, half_wait));
      end else begin
        written++;
      end
    end
    return written;
  endfunction

  // Lone hits on every channel, one for each FIFO entry, so that every entry's arrival bunch sets a wait
  task automatic lone_hit_sweep(int half_wait);
    longint pin [16];
    int written;
    $display("bench: lone hits on every channel and FIFO entry with HALF_WAIT %0d from cycle %0d", half_wait, cycle);
    reg_write(ADDR_HALF_WAIT, 16'(half_wait));
    half_wait_now = 7'(half_wait);
    tick(8);
    written = 0;
    for (int round = 0; round < FIFO_DEPTH; round++) begin
      for (int k = 0; k < 16; k++) begin
        if (round > 0) begin
          written += lone_hit_written(k, pin[k], half_wait);
        end
        @(negedge clk_word);
        for (int g = 0; g < 4; g++) begin
          inject[16 * g + k] = 1'b1;
        end
        pin[k] = cycle + 1;
        tick(half_wait + 30);
      end
    end
    tick(2 * FRAME_ROWS + 40);
    for (int k = 0; k < 16; k++) begin
      written += lone_hit_written(k, pin[k], half_wait);
    end
    $display("bench: %0d lone hits written in time", written);
  endtask

  // Stop the two channels that are served, so that the next two full FIFOs are served while hits go on
  task automatic release_pairs(int first_pair, int last_pair);
    for (int pair = first_pair; pair <= last_pair; pair++) begin
      @(negedge clk_word);
      for (int g = 0; g < 4; g++) begin
        rate[16 * g + 2 * pair] = 0;
        rate[16 * g + 2 * pair + 1] = 0;
      end
      tick(24);
    end
  endtask

  // Full FIFOs that pop while a hit arrives in every cycle, for every channel
  task automatic full_fifo_release();
    $display("bench: full FIFOs served with a hit in every cycle from cycle %0d", cycle);
    for (int c = 0; c < 64; c++) begin
      resolve_pending(c);
      no_loss[c] = 1'b0;
    end

    // Disable and enable every channel, so that the FIFOs fill from the pointers that a disable leaves
    for (int g = 0; g < 4; g++) begin
      set_enable(g, 16'h0000);
      set_enable(g, 16'hFFFF);
    end

    // Channels 0 and 1 are served first, so the others fill
    @(negedge clk_word);
    for (int c = 0; c < 64; c++) begin
      rate[c] = 256;
    end
    tick(40);
    release_pairs(0, 7);

    // Channels 0 and 1 low priority, so they fill behind channels 2 and 3
    tick(20);
    for (int g = 0; g < 4; g++) begin
      reg_write(8'h11 + 8'(4 * g), 16'h0003);
    end
    tick(8);
    @(negedge clk_word);
    for (int g = 0; g < 4; g++) begin
      for (int k = 0; k < 4; k++) begin
        rate[16 * g + k] = 256;
      end
    end
    tick(40);
    release_pairs(1, 1);
    release_pairs(0, 0);
    for (int g = 0; g < 4; g++) begin
      reg_write(8'h11 + 8'(4 * g), 16'h0000);
    end
  endtask

  // Bunch resets at periods drawn from the range in force
  task automatic bunch_reset_driver();
    while (bunch_driver_on) begin
      @(negedge clk_word);
      bunch_reset_pulse = 1'b1;
      tick(bunch_period_shortest - 1 + $urandom % (bunch_period_longest - bunch_period_shortest + 1));
    end
  endtask

  // Stop at the falling edge before the capture edge of the given bunch
  task automatic wait_for_bunch(int bunch);
    @(negedge clk_word);
    while (bunch_of(cycle + 1) != bunch) begin
      @(negedge clk_word);
    end
  endtask

  // A lone hit on channel k of every group at bunch 0, with bunch resets closer together than HALF_WAIT
  task automatic lone_hit_past_bunch_resets(int half_wait, int k);
    longint pin;
    longint bound;
    $display("bench: lone hits at bunch 0, HALF_WAIT %0d, bunch resets %0d cycles apart, from cycle %0d",
             half_wait, bunch_period_shortest, cycle);
    reg_write(ADDR_HALF_WAIT, 16'(half_wait));
    half_wait_now = 7'(half_wait);
    tick(8);
    wait_for_bunch(0);
    for (int g = 0; g < 4; g++) begin
      inject[16 * g + k] = 1'b1;
      last_read[16 * g + k] = -1;
    end
    pin = cycle + 1;
    bound = half_wait + 2 * FRAME_ROWS + 2 + 32;
    tick(int'(bound) + 40);
    for (int g = 0; g < 4; g++) begin
      int c;
      c = 16 * g + k;
      if (last_read[c] < 0 || last_pin[c] != pin || last_read[c] - pin > bound) begin
        fail($sformatf("lone hit on channel %0d from cycle %0d (bunch %0d) was not on the lane within %0d cycles",
                       c, pin, bunch_of(pin), bound));
      end
    end
    $display("bench: %0d of 4 lone hits written in time", lone_hit_written(k, pin, half_wait));
  endtask

  // In each group a lone head, then a partner on another channel after a bunch reset, which must form one data word
  task automatic pair_across_bunch_reset(int half_wait, int arrival_bunch, int lone [4], int partner [4],
                                         int delay [4]);
    longint pin;
    int longest;
    $display("bench: lone heads at bunch %0d and partners after a bunch reset, HALF_WAIT %0d, from cycle %0d",
             arrival_bunch, half_wait, cycle);
    reg_write(ADDR_HALF_WAIT, 16'(half_wait));
    half_wait_now = 7'(half_wait);
    tick(8);
    data_slots = 0;
    full_slots = 0;
    half_slots = 0;
    empty_slots = 0;
    count_throughput = 1'b1;
    wait_for_bunch(arrival_bunch);
    longest = 0;
    for (int g = 0; g < 4; g++) begin
      inject[16 * g + lone[g]] = 1'b1;
      longest = delay[g] > longest ? delay[g] : longest;
    end
    pin = cycle + 1;
    for (int t = 1; t <= longest; t++) begin
      tick(1);
      for (int g = 0; g < 4; g++) begin
        if (delay[g] == t) begin
          inject[16 * g + partner[g]] = 1'b1;
        end
      end
    end
    tick(half_wait + 2 * FRAME_ROWS + 60);
    count_throughput = 1'b0;
    if (full_slots != 4 || half_slots != 0) begin
      fail($sformatf("four pairs from cycle %0d (bunch %0d) across a bunch reset gave %0d data words and %0d half words",
                     pin, bunch_of(pin), full_slots, half_slots));
    end
  endtask

  task automatic test_bunch_wait();
    int channels [$];
    int half_wait;
    for (int c = 0; c < 64; c++) begin
      no_loss[c] = 1'b1;
    end
    traffic_on = 1'b1;
    check_half_wait = 1'b1;
    tick(600);

    // Bunch resets 80 cycles apart, so that the bunch numbers never reach the wait
    bunch_period_shortest = 80;
    bunch_period_longest = 80;
    bunch_driver_on = 1'b1;
    fork
      bunch_reset_driver();
    join_none
    lone_hit_past_bunch_resets(100, 7);
    lone_hit_past_bunch_resets(80, 10);

    // Bunch resets 100 cycles apart between a lone head and its partner
    bunch_period_shortest = 100;
    bunch_period_longest = 100;
    tick(200);
    pair_across_bunch_reset(40, 93, '{12, 3, 15, 6}, '{1, 9, 0, 7}, '{14, 20, 27, 33});
    pair_across_bunch_reset(90, 60, '{2, 14, 8, 0}, '{11, 4, 10, 5}, '{45, 55, 65, 75});

    // Sparse hits on four channels a group, bunch resets 90 to 110 cycles apart
    half_wait = 20 + $urandom % 108;
    $display("bench: sparse hits, HALF_WAIT %0d, bunch resets 90 to 110 cycles apart, from cycle %0d", half_wait,
             cycle);
    reg_write(ADDR_HALF_WAIT, 16'(half_wait));
    half_wait_now = 7'(half_wait);
    bunch_period_shortest = 90;
    bunch_period_longest = 110;
    tick(8);
    @(negedge clk_word);
    for (int g = 0; g < 4; g++) begin
      for (int n = 0; n < 4; n++) begin
        rate[16 * g + (4 * n + g + $urandom % 4) % 16] = 2;
      end
    end
    tick(3000);
    traffic_off();
    tick(half_wait + 2 * FRAME_ROWS + 60);
    bunch_driver_on = 1'b0;
    drain();
    all_channels(channels);
    final_counts(channels);
  endtask

  // Receiver locked on a later marker
  task automatic test_lock();
    int channels [$];
    while (!(receivers[0].locked && receivers[1].locked && receivers[2].locked && receivers[3].locked)) begin
      tick(16);
    end
    $display("bench: receivers locked on marker %0d at cycle %0d", receivers[0].markers_seen, cycle);
    tick(200);
    traffic_on = 1'b1;
    random_traffic(2, 20);
    tick(3000);
    drain();
    all_channels(channels);
    final_counts(channels);
    for (int l = 0; l < 4; l++) begin
      if (frames_seen[l] < 20) begin
        fail($sformatf("lane %0d: only %0d frames decoded after the late lock", l, frames_seen[l]));
      end
    end
  endtask

  // Priorities, flushes, masked trigger bits and loss flags
  task automatic r10_flush(int group);
    int a;
    int b;
    int victim;
    a = 0;
    b = 1;
    victim = 7;
    no_loss[16 * group + victim] = 1'b1;
    @(negedge clk_word);
    rate[16 * group + a] = 256;
    rate[16 * group + b] = 256;
    tick(20);
    // Fill the starved channel's FIFO
    for (int n = 0; n < FIFO_DEPTH; n++) begin
      @(negedge clk_word);
      inject[16 * group + victim] = 1'b1;
    end
    tick(60);
    set_enable(group, 16'hFFFF & ~(16'h1 << victim));
    // Noise on the disabled channel is ignored
    @(negedge clk_word);
    rate[16 * group + victim] = 256;
    tick(400);
    @(negedge clk_word);
    rate[16 * group + victim] = 0;
    tick(4);
    set_enable(group, 16'hFFFF);
    tick(100);
    @(negedge clk_word);
    rate[16 * group + a] = 0;
    rate[16 * group + b] = 0;
    tick(50);
    for (int n = 0; n < 4; n++) begin
      @(negedge clk_word);
      inject[16 * group + victim] = 1'b1;
      tick(3);
    end
  endtask

  task automatic sparse_losses(int group, longint until_cycle);
    while (cycle < until_cycle - 600) begin
      tick(900 + $urandom % 500);
      @(negedge clk_word);
      rate[16 * group + 0] = 256;
      rate[16 * group + 1] = 256;
      tick(4);
      for (int n = 0; n < 5; n++) begin
        @(negedge clk_word);
        inject[16 * group + 2] = 1'b1;
      end
      tick(40);
      @(negedge clk_word);
      rate[16 * group + 0] = 0;
      rate[16 * group + 1] = 0;
      tick(60);
      @(negedge clk_word);
      inject[16 * group + 2] = 1'b1;
    end
  endtask

  task automatic test_priority();
    longint start;
    int channels [$];
    longint length;
    length = 18000;
    void'($value$plusargs("priority_cycles=%d", length));

    // Group 0: two low-priority channels every cycle, channel 15 every tenth cycle
    reg_write(8'h11, 16'h0003);
    reg_write(8'h12, 16'h8080);
    no_loss[15] = 1'b1;

    // Group 2: a disabled noisy channel
    set_enable(2, 16'hFFFF & ~(16'h1 << 9));

    // Group 3: both thresholds written at their maximum
    reg_write(8'h1E, 16'hFFFF);
    reg_expect(8'h1E, 16'hF7F7, "THRESHOLD_3 written at its maximum");
    reg_write(ADDR_HALF_WAIT, 16'd10);
    half_wait_now = 7'd10;
    @(negedge clk_word);
    rate[0] = 256;
    rate[1] = 256;
    every[15] = 10;
    rate[32 + 9] = 256;
    for (int k = 0; k < 16; k++) begin
      if (k != 9) begin
        rate[32 + k] = 6;
      end
    end
    traffic_on = 1'b1;
    measure_stay = 1'b1;
    start = cycle;
    counter_reader_channels = '{0, 1, 15, 32 + 9};
    counter_reader_on = 1'b1;
    fork
      counter_reader();
    join_none
    $display("bench: priorities from cycle %0d for %0d cycles", cycle, length);
    fork
      begin
        tick(500);
        r10_flush(1);
      end
      sparse_losses(3, start + length);
    join
    while (cycle < start + length) begin
      tick(1000);
      $display("bench: cycle %0d, %0d errors", cycle, bench_errors);
    end
    counter_reader_on = 1'b0;
    measure_stay = 1'b0;
    drain();
    all_channels(channels);
    final_counts(channels);
    $display("bench: peak derandomizer stay in group 0: %0d cycles", derandomizer_stay[0]);
    if (derandomizer_stay[0] < 120) begin
      fail($sformatf("group 0 never reached its threshold of 128 words (stay %0d cycles)", derandomizer_stay[0]));
    end
    if (counted[16 + 7] != 0) begin
      fail($sformatf("channel 7 of group 1 counted %0d losses for a flush and hits while disabled",
                     counted[16 + 7]));
    end
    if (counted[32 + 9] != 0) begin
      fail($sformatf("disabled channel 9 of group 2 counted %0d losses", counted[32 + 9]));
    end
    threshold_bits();
    drain();
    final_counts(channels);
  endtask

  // Lone hits on every channel, each finding its derandomizer empty
  task automatic lone_hits(int count);
    for (int n = 0; n < count; n++) begin
      @(negedge clk_word);
      for (int g = 0; g < 4; g++) begin
        inject[16 * g + (5 * n + 3 * g) % 16] = 1'b1;
      end
      tick(23);
    end
  endtask

  // Each threshold bit alone, low and high, with every channel low priority
  task automatic threshold_bits();
    logic [7:0] threshold;
    $display("bench: each threshold bit alone from cycle %0d", cycle);
    for (int c = 0; c < 64; c++) begin
      resolve_pending(c);
      no_loss[c] = 1'b1;
    end
    set_enable(2, 16'hFFFF);
    reg_write(ADDR_HALF_WAIT, 16'd0);
    half_wait_now = 7'd0;
    reg_write(ADDR_TRIGGER_WINDOW, 16'd40);
    for (int g = 0; g < 4; g++) begin
      reg_write(8'h11 + 8'(4 * g), 16'hFFFF);
    end
    for (int b = 0; b < 8; b++) begin
      threshold = 8'h1 << b;
      for (int g = 0; g < 4; g++) begin
        reg_write(8'h12 + 8'(4 * g), {threshold, threshold});
      end
      tick(8);

      // Trigger window closed, so the low threshold is in force
      lone_hits(12);

      // Trigger window held open, so the high threshold is in force
      @(negedge clk_word);
      accept_pulse = 1'b1;
      tick(8);
      fork
        lone_hits(12);
        for (int n = 0; n < 15; n++) begin
          tick(20);
          @(negedge clk_word);
          accept_pulse = 1'b1;
        end
      join
      tick(80);
    end
    for (int g = 0; g < 4; g++) begin
      reg_write(8'h11 + 8'(4 * g), 16'h0000);
      reg_write(8'h12 + 8'(4 * g), 16'hC080);
    end
  endtask

  // Raise mbist_en at a falling edge, so that the next rising edge is the first to sample it high
  task automatic mbist_raise();
    @(negedge clk_word);
    mbist_en = 1'b1;
    if (!mbist_active) begin
      mbist_rise_cycle = cycle;
    end
    mbist_active = 1'b1;
    lanes_idle_expected = 1'b1;
    for (int c = 0; c < 64; c++) begin
      foreach (pending[c][i]) begin
        pending[c][i].uncertain = 1'b1;
      end
    end
  endtask

  // Memory test entered in mid-traffic, with the faults set up beforehand
  task automatic memory_test(logic [15:0] expected_map, bit abort);
    logic [15:0] value;
    longint start;
    longint sample_edge;
    bit with_fault;
    with_fault = expected_map != 16'h0000;
    $display("bench: memory test with %0d injected faults at cycle %0d", sram_fault_count, cycle);
    mbist_raise();
    sample_edge = cycle + 1;
    start = cycle;
    if (abort) begin
      tick(1000 + $urandom % 1000);
      @(negedge clk_word);
      mbist_en = 1'b0;
      $display("bench: memory test stopped after %0d cycles", cycle - start);
      for (int n = 0; n < 6000; n += 100) begin
        tick(100);
        if (mbist_done) begin
          fail("mbist_done rose after the memory test was stopped");
          break;
        end
      end
      clear_faults();
      return;
    end

    // Turn the faults on once functional reads have stopped and before the first test read
    tick(8);
    sram_fault_enable = sram_fault_count > 0;

    // Watch mbist_done in every cycle for the edge that raises it
    while (!mbist_done && cycle < start + 12000) begin
      tick(1);
    end
    if (!mbist_done) begin
      fail("mbist_done did not rise");
    end else if (cycle - sample_edge != MBIST_DONE_CYCLES) begin
      fail($sformatf("mbist_done rose %0d cycles after the edge that took mbist_en, expected %0d",
                     cycle - sample_edge, MBIST_DONE_CYCLES));
    end
    $display("bench: memory test done %0d cycles after the edge that took mbist_en, fail %0d", cycle - sample_edge,
             mbist_fail);
    if (mbist_fail != with_fault) begin
      fail($sformatf("mbist_fail is %0d, expected %0d", mbist_fail, with_fault));
    end
    for (int f = 0; f < int'(sram_fault_count); f++) begin
      if (sram_fault_hits[f] == 0) begin
        fail($sformatf("the fault injected in %s was never read", sram_fault_scope[f]));
      end
    end
    reg_expect(ADDR_MBIST_STATUS, {14'd0, with_fault, 1'b1}, "MBIST_STATUS after the test");
    reg_expect(ADDR_MBIST_FAIL_MAP, expected_map, "MBIST_FAIL_MAP after the test");
    clear_faults();
    @(negedge clk_word);
    mbist_en = 1'b0;
    tick(8);
    if (mbist_done) begin
      fail("mbist_done stays high after mbist_en fell");
    end
    tick(300);
  endtask

  task automatic restore_after_memory_test();
    tick(300);
    word_reset_pulse();
    after_word_reset();
    check_register_map("after the memory test and a word reset");
    random_traffic(8, 40);
    tick(1500);
  endtask

  // One stuck bit in one SRAM of each partition and in some interleaver SRAMs, as a map the test must name.
  // Some faults show on the reads of one port only, so that each port's test reads must find them.
  task automatic memory_test_fault_map(int round);
    logic [15:0] expected_map;
    clear_faults();
    expected_map = '0;
    for (int g = 0; g < 4; g++) begin
      int combination;
      combination = (g + round) % 4;
      add_fault($sformatf("u_group%0d.u_derandomizer.g_sram[%0d].", g, combination % 2), $urandom % 256,
                $urandom % 32, combination / 2, (g + 2 * round) % 3);
      expected_map[7 + g] = 1'b1;
    end
    for (int k = round; k < 7; k += 4) begin
      add_fault($sformatf("u_interleaver.g_sram[%0d].", k), $urandom % 256, $urandom % 32, (k + round) % 2,
                (k + round) % 3);
      expected_map[k] = 1'b1;
    end
    memory_test(expected_map, 1'b0);
  endtask

  // A channel with a full FIFO hits in every cycle of a memory test, which takes, drops and counts nothing
  task automatic memory_test_full_fifo();
    logic [15:0] value;
    int victim;
    victim = 7;
    $display("bench: memory test with a full FIFO on channel %0d of each group from cycle %0d", victim, cycle);
    traffic_off();
    tick(300);

    // Clear the counters, then fill the FIFOs behind two channels served in every cycle
    for (int g = 0; g < 4; g++) begin
      reg_read(8'h80 + 8'(16 * g + victim), value);
    end
    @(negedge clk_word);
    for (int g = 0; g < 4; g++) begin
      rate[16 * g] = 256;
      rate[16 * g + 1] = 256;
    end
    tick(20);
    for (int n = 0; n < FIFO_DEPTH; n++) begin
      @(negedge clk_word);
      for (int g = 0; g < 4; g++) begin
        inject[16 * g + victim] = 1'b1;
      end
    end
    tick(20);

    // Hit the full channels from the fourth cycle of the test until it is done
    fork
      memory_test(16'h0000, 1'b0);
      begin
        wait (mbist_active);
        tick(4);
        @(negedge clk_word);
        for (int g = 0; g < 4; g++) begin
          rate[16 * g + victim] = 256;
        end
        wait (mbist_done);
        traffic_off();
      end
    join
    for (int g = 0; g < 4; g++) begin
      reg_read(8'h80 + 8'(16 * g + victim), value);
      if (value != 16'h0000) begin
        fail($sformatf("channel %0d of group %0d counted %0d losses during the memory test", victim, g, value));
      end
    end
  endtask

  task automatic test_mbist();
    int channels [$];
    traffic_on = 1'b1;
    random_traffic(8, 40);
    tick(1200);

    // A faulty test, then a clean one, whose start clears the fail map
    clear_faults();
    add_fault("u_group2.", 8'h35, 7, 1'b1);
    memory_test(16'h1 << 9, 1'b0);
    memory_test(16'h0000, 1'b0);
    restore_after_memory_test();

    // A clean test in mid-traffic, then one stopped before it ends
    memory_test(16'h0000, 1'b0);
    memory_test(16'h0000, 1'b1);

    // Each partition SRAM stuck at 0 and at 1 in turn, beside interleaver faults of both values
    for (int round = 0; round < 4; round++) begin
      memory_test_fault_map(round);
    end
    restore_after_memory_test();

    // A full FIFO whose channel hits in every cycle of the test
    memory_test_full_fifo();
    restore_after_memory_test();
    drain();
    all_channels(channels);
    final_counts(channels);
  endtask

  // Memory test stopped after its last high sample, the given number of cycles after the first
  task automatic memory_test_stop(int last_high);
    int rise;
    int fall;
    logic [15:0] status;
    rise = -1;
    fall = -1;
    $display("bench: memory test stopped %0d cycles after the edge that took mbist_en, from cycle %0d", last_high,
             cycle);
    mbist_raise();

    // Watch mbist_done at every edge until well past the edge at which a full test raises it
    for (int offset = 0; offset <= MBIST_DONE_CYCLES + STOP_WATCH_CYCLES; offset++) begin
      tick(1);
      if (offset == last_high) begin
        mbist_en = 1'b0;
      end
      if (mbist_done && rise < 0) begin
        rise = offset;
      end
      if (!mbist_done && rise >= 0 && fall < 0) begin
        fall = offset;
      end
    end
    if (rise >= 0) begin
      fail($sformatf("mbist_done rose %0d cycles and fell %0d cycles after the edge that took mbist_en, though mbist_en was last seen high %0d cycles after it",
                     rise, fall, last_high));
    end
    reg_read(ADDR_MBIST_STATUS, status);
    if (status[0]) begin
      fail($sformatf("MBIST_STATUS reads %04h after a stopped memory test", status));
    end

    // Functional use again after a word reset
    word_reset_pulse();
    after_word_reset();
    tick(600);
  endtask

  task automatic test_mbist_stop();
    int channels [$];
    int stops [$];
    traffic_on = 1'b1;
    random_traffic(2, 12);
    tick(600);

    // Stops around the end of the March, in the quiet cycles and through the wait for the fail flags
    stops = '{MBIST_DONE_CYCLES - 48, MBIST_DONE_CYCLES - 23, MBIST_DONE_CYCLES - 22, MBIST_DONE_CYCLES - 8,
              MBIST_DONE_CYCLES - 2, MBIST_DONE_CYCLES - 1};
    foreach (stops[i]) begin
      memory_test_stop(stops[i]);
    end

    // A full test still ends at its own edge
    memory_test(16'h0000, 1'b0);
    restore_after_memory_test();
    drain();
    all_channels(channels);
    final_counts(channels);
  endtask

  // mbist_en high for a number of edges, then low
  task automatic mbist_pulse(int length);
    mbist_raise();
    tick(length);
    mbist_en = 1'b0;
  endtask

  // One pulse, or two with the given number of low edges between them, then a word reset and traffic
  task automatic mbist_pulse_round(int length, int low, int second_length);
    if (second_length > 0) begin
      $display("bench: mbist_en high for %0d edges, low for %0d and high for %0d at cycle %0d", length, low,
               second_length, cycle);
    end else begin
      $display("bench: mbist_en high for %0d edges at cycle %0d", length, cycle);
    end
    mbist_pulse(length);
    if (second_length > 0) begin
      tick(low - 1);
      mbist_pulse(second_length);
    end
    tick(40);
    word_reset_pulse();
    after_word_reset();
    tick(300);
  endtask

  task automatic test_mbist_pulse();
    int channels [$];
    int lengths [$];

    // About 0.3 hits a channel a cycle, so that every derandomizer is written and read in every cycle
    traffic_on = 1'b1;
    @(negedge clk_word);
    for (int c = 0; c < 64; c++) begin
      every[c] = 0;
      rate[c] = 77;
    end
    tick(600);

    // Single pulses
    lengths = '{1, 2, 3, 4, 5, 6, 8};
    foreach (lengths[i]) begin
      mbist_pulse_round(lengths[i], 0, 0);
    end

    // A short pulse while the stopped test before it is still leaving
    for (int low = 1; low <= 6; low++) begin
      mbist_pulse_round(1 + $urandom % 8, low, 1 + $urandom % 4);
    end

    // Random lengths and gaps
    for (int n = 0; n < 4; n++) begin
      mbist_pulse_round(1 + $urandom % 12, 1 + $urandom % 24, 1 + $urandom % 12);
    end

    // A full test and traffic afterwards
    memory_test(16'h0000, 1'b0);
    restore_after_memory_test();
    drain();
    all_channels(channels);
    final_counts(channels);
  endtask

  // Bench functions against the reference model's vectors
  logic [63:0]  scrambler_vectors [0:127];
  logic [7:0]   permutation_vectors [0:128];
  logic [127:0] slot_vectors [0:80];
  logic [127:0] control_vectors [0:40];
  logic [39:0]  trigger_vectors [0:80];
  logic [65:0]  lane_block_vectors [0:2047];
  logic [27:0]  lane_record_vectors [0:2047];
  logic [7:0]   lane_trigger_vectors [0:80];
  logic [55:0]  lane_header_vectors [0:40];

  function automatic bit vector_count_ok(string name, longint count, longint limit);
    if (count == 0 || count > limit) begin
      fail($sformatf("vector file %s is missing or has %0d entries", name, count));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic check_vectors();
    logic [63:0] previous;
    int errors_before;
    int records;
    int headers;
    lane_receiver rx;
    push_result_t result;
    errors_before = bench_errors;
    $readmemh("tests/cases/scrambler.hex", scrambler_vectors);
    $readmemh("tests/cases/permutation.hex", permutation_vectors);
    $readmemh("tests/cases/slots.hex", slot_vectors);
    $readmemh("tests/cases/control.hex", control_vectors);
    $readmemh("tests/cases/trigger.hex", trigger_vectors);
    $readmemh("tests/cases/lane_blocks.hex", lane_block_vectors);
    $readmemh("tests/cases/lane_records.hex", lane_record_vectors);
    $readmemh("tests/cases/lane_triggers.hex", lane_trigger_vectors);
    $readmemh("tests/cases/lane_headers.hex", lane_header_vectors);

    // Scrambler
    previous = '0;
    if (vector_count_ok("scrambler.hex", longint'(scrambler_vectors[0]), 126)) begin
      for (int i = 1; i + 1 <= int'(scrambler_vectors[0]); i += 2) begin
        if (scramble(previous, scrambler_vectors[i]) != scrambler_vectors[i + 1]
            || descramble(previous, scrambler_vectors[i + 1]) != scrambler_vectors[i]) begin
          fail($sformatf("scrambler vector %0d differs from the model", i / 2));
        end
        previous = scrambler_vectors[i + 1];
      end
    end

    // Interleaving order
    if (vector_count_ok("permutation.hex", longint'(permutation_vectors[0]), 128)) begin
      for (int j = 0; j < 128; j++) begin
        if (row_of_position(j) != int'(permutation_vectors[j + 1])) begin
          fail($sformatf("frame position %0d reads row %0d, the model says %0d", j, row_of_position(j),
                         permutation_vectors[j + 1]));
        end
      end
    end

    // Slots
    if (vector_count_ok("slots.hex", longint'(slot_vectors[0]), 80)) begin
      for (int i = 1; i <= int'(slot_vectors[0]); i++) begin
        logic [127:0] v;
        slot_kind_t kind;
        v = slot_vectors[i];
        kind = slot_kind(v[55:0]);
        if (int'(kind) != int'(v[127:124]) || (kind != SLOT_KIND_EMPTY && (slot_channel_a(v[55:0]) != v[123:120]
            || slot_hit_a(v[55:0]) != v[119:96])) || (kind == SLOT_KIND_DATA && (slot_channel_b(v[55:0]) != v[95:92]
            || slot_hit_b(v[55:0]) != v[91:68])) || (kind == SLOT_KIND_EMPTY && v[55:0] != SLOT_EMPTY)) begin
          fail($sformatf("slot vector %0d (%014h) decodes differently from the model", i, v[55:0]));
        end
      end
    end

    // Control blocks
    if (vector_count_ok("control.hex", longint'(control_vectors[0]), 40)) begin
      for (int i = 1; i <= int'(control_vectors[0]); i++) begin
        logic [127:0] v;
        v = control_vectors[i];
        case (v[127:124])
          4'd1: begin
            if (v[7:0] != TYPE_HEADER || header_frame_count(v[55:0]) != v[123:108]
                || header_first_tag(v[55:0]) != v[107:100] || header_first_valid(v[55:0]) != v[99]
                || header_loss_flags(v[55:0]) != v[98:95] || header_lane(v[55:0]) != v[94:93]
                || header_closing_bunch(v[55:0]) != v[92:85]) begin
              fail($sformatf("header vector %0d differs from the model", i));
            end
          end
          4'd2: begin
            if (v[7:0] != TYPE_MARKER || marker_lane(v[55:0]) != v[94:93] || marker_position(v[55:0]) != v[84:78]) begin
              fail($sformatf("marker vector %0d differs from the model", i));
            end
          end
          default: begin
            if (v[55:0] != {48'd0, TYPE_IDLE}) begin
              fail($sformatf("idle vector %0d differs from the model", i));
            end
          end
        endcase
      end
    end

    // Trigger field
    if (vector_count_ok("trigger.hex", longint'(trigger_vectors[0]), 80)) begin
      for (int i = 1; i <= int'(trigger_vectors[0]); i++) begin
        if (trigger_field(trigger_vectors[i][23:8], trigger_vectors[i][39:24]) != trigger_vectors[i][7:0]) begin
          fail($sformatf("trigger vector %0d differs from the model", i));
        end
      end
    end

    // A lane stream from the model through the bench's receiver
    records = 0;
    headers = 0;
    rx = new(1, "vector receiver", 0);
    if (vector_count_ok("lane_blocks.hex", longint'(lane_block_vectors[0]), 2047)
        && vector_count_ok("lane_records.hex", longint'(lane_record_vectors[0]), 2047)) begin
      for (int i = 1; i <= int'(lane_block_vectors[0]); i++) begin
        result = rx.push(longint'(i), lane_block_vectors[i], 1'b0);
        if (rx.trigger != lane_trigger_vectors[1 + (i - 1) % 64]) begin
          fail($sformatf("lane stream block %0d trigger field %02h, the model sent %02h", i, rx.trigger,
                         lane_trigger_vectors[1 + (i - 1) % 64]));
        end
        if (result == PUSH_PERIOD) begin
          if (rx.period_sync[0] == SYNC_CONTROL && rx.period_slot[0][7:0] == TYPE_HEADER) begin
            headers++;
            if (rx.period_slot[0] != lane_header_vectors[headers]) begin
              fail($sformatf("lane stream header %0d differs from the model", headers));
            end
            for (int row = 1; row < 128; row++) begin
              logic [55:0] slot;
              int position;
              position = 0;
              for (int j = 0; j < 128; j++) begin
                if (row_of_position(j) == row) begin
                  position = j;
                end
              end
              slot = rx.period_slot[position];
              if (slot_kind(slot) != SLOT_KIND_EMPTY) begin
                records++;
                if ({slot_channel_a(slot), slot_hit_a(slot)} != lane_record_vectors[records]) begin
                  fail($sformatf("lane stream record %0d differs from the model", records));
                end
              end
              if (slot_kind(slot) == SLOT_KIND_DATA) begin
                records++;
                if ({slot_channel_b(slot), slot_hit_b(slot)} != lane_record_vectors[records]) begin
                  fail($sformatf("lane stream record %0d differs from the model", records));
                end
              end
            end
          end
          rx.next_period();
        end
      end
      if (records != int'(lane_record_vectors[0]) || headers != int'(lane_header_vectors[0])) begin
        fail($sformatf("lane stream gave %0d records and %0d headers, the model %0d and %0d", records, headers,
                       lane_record_vectors[0], lane_header_vectors[0]));
      end
    end
    $display("bench: model vectors checked, %0d lane records, %0d errors", records,
             bench_errors - errors_before);
  endtask

  // Run
  initial begin
    longint budget;
    int best_lag;
    int zero_lags;
    rst_word_n = 1'b1;
    rst_sc_n = 1'b1;
    ch_valid = '0;
    ch_data = '0;
    trg_accept = 1'b0;
    trg_bunch_reset = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_en = 1'b0;
    cycle = 0;
    release_cycle = 0;
    release_on_edge = 1'b0;
    releases_exact = 0;
    releases_on_edge = 0;
    last_edge_time = 0.0;
    epoch = 0;
    in_word_reset = 1'b1;
    in_sc_reset = 1'b1;
    mbist_active = 1'b0;
    lanes_idle_expected = 1'b0;
    mbist_rise_cycle = 0;
    accept_pulse = 1'b0;
    bunch_reset_pulse = 1'b0;
    count_throughput = 1'b0;
    data_slots = 0;
    full_slots = 0;
    half_slots = 0;
    empty_slots = 0;
    reg_busy = 1'b0;
    counter_reader_on = 1'b0;
    register_transfers = 0;
    ack_before = 1'b0;
    rdata_before = '0;
    req_before = 1'b0;
    for (int l = 0; l < 4; l++) begin
      for (int row = 0; row < 128; row++) begin
        dry_row[l][row] = 1'b0;
        resume_row[l][row] = 1'b0;
      end
      enable_now[l] = 16'hFFFF;
    end
    for (int kind = 0; kind < 3; kind++) begin
      for (int phase_index = 0; phase_index < 4; phase_index++) begin
        reset_phase_count[kind][phase_index] = 0;
      end
    end
    half_wait_now = 7'h20;
    bunch_driver_on = 1'b0;
    bunch_period_shortest = 1;
    bunch_period_longest = 1;
    check_half_wait = 1'b0;
    traffic_on = 1'b0;
    measure_stay = 1'b0;
    accept_rate = 0;
    write_offset_known = 1'b0;
    write_offset = 0;
    latency_checked = 0;
    for (int lag = 5; lag <= 10; lag++) begin
      latency_mismatch[lag] = 0;
    end
    for (int c = 0; c < 64; c++) begin
      rate[c] = 0;
      every[c] = 0;
      phase[c] = 0;
      hold[c] = 1'b0;
      inject[c] = 1'b0;
      next_sequence[c] = 0;
      no_loss[c] = 1'b0;
      saturating[c] = 1'b0;

      last_read[c] = -1;
      last_pin[c] = -1;
    end
    for (int i = 0; i < HISTORY; i++) begin
      driven_valid[i] = '0;
      field_known[i] = 1'b0;
      driven_mbist[i] = 1'b0;
      for (int g = 0; g < 4; g++) begin
        driven_enable[i][g] = 16'hFFFF;
      end
    end
    receiver_skip_markers = test_name == "lock" ? 2 : 0;

    // Only the ordering and bunch_wait runs hold the tags to their absolute bunch numbers, the others to one
    // constant offset
    tags_absolute = test_name == "ordering" || test_name == "bunch_wait";
    tag_offset_known = 1'b0;
    first_tag_offset = 0;
    for (int l = 0; l < 4; l++) begin
      receivers[l] = new(l, "receiver", receiver_skip_markers);
      frames_seen[l] = 0;
      derandomizer_stay[l] = 0;
    end
    void'($urandom(seed));
    lone_wait_values = '{0, 1, 50, 127};

    // Watchdog
    budget = 60000;
    case (test_name)
      "workload": budget = 150 * MARKER_PERIOD;
      "priority": budget = 60000;
      "mbist": budget = 70000;
      "mbist_stop": budget = 70000;
      "mbist_pulse": budget = 40000;
      "bunch_wait": budget = 30000;
      "resets": budget = 60000;
      default: budget = 40000;
    endcase
    fork
      begin
        #(word_period_ns * real'(budget));
        fail($sformatf("watchdog: the run passed %0d cycles", budget));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    $display("bench: test %s, clk_word %0.3f ns, clk_sc %0.3f ns, seed %0d", test_name, word_period_ns,
             sc_period_ns, seed);
    check_vectors();
    power_up();
    if ($test$plusargs("inject_sram_fault")) begin
      add_fault("u_group1.", 8'h11, 3, 1'b1);
      sram_fault_enable = 1'b1;
    end
    case (test_name)
      "workload": test_workload();
      "credits": test_credits();
      "registers": test_registers();
      "resets": test_resets();
      "ordering": test_ordering();
      "lock": test_lock();
      "priority": test_priority();
      "mbist": test_mbist();
      "mbist_stop": test_mbist_stop();
      "mbist_pulse": test_mbist_pulse();
      "bunch_wait": test_bunch_wait();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Trigger latency
    best_lag = -1;
    zero_lags = 0;
    for (int lag = 5; lag <= 10; lag++) begin
      if (latency_mismatch[lag] == 0) begin
        best_lag = lag;
        zero_lags++;
      end
    end
    if (latency_checked < 1000) begin
      fail("the trigger field was checked in too few blocks");
    end else if (zero_lags != 1) begin
      fail($sformatf("the trigger field matches no single latency (%0d candidates)", zero_lags));
    end else if (test_name == "workload") begin
      $display("FIGURE trigger_latency_cycles %0d", best_lag);
    end
    check_loss_flags();
    $display("bench: %0d word reset releases checked to the edge, %0d met a clock edge", releases_exact,
             releases_on_edge);
    $display("bench: %0d cycles, %0d register transfers, trigger field checked in %0d blocks", cycle,
             register_transfers, latency_checked);
    if (lane_dump) begin
      for (int g = 0; g < 4; g++) begin
        $display("bench: lane %0d records by channel%s", g, channel_totals(g));
      end
    end
    if (bench_errors != 0) begin
      $display("BENCH FAIL (%0d errors)", bench_errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
