// Readout arbiter

module ulf_readout_arbiter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [15:0]       enable,
  input  logic [15:0]       low_priority,
  input  logic [7:0]        thr_low,
  input  logic [7:0]        thr_high,
  input  logic              thr_select,
  input  logic [6:0]        half_wait,
  input  logic [7:0]        cycle_count,
  input  logic              hold,
  input  logic [8:0]        level,

  input  logic [15:0]       not_empty,
  input  logic [15:0]       has_second,
  input  logic [15:0][7:0]  last_cycle,
  output logic [15:0]       pop,
  output logic [15:0]       discard,

  input  logic [15:0][23:0] popped_hit,
  input  logic [15:0][7:0]  popped_arrival,
  output logic              record_valid,
  output logic              record_pair,
  output logic [3:0]        a_channel,
  output logic [23:0]       a_hit,
  output logic [7:0]        a_arrival,
  output logic [3:0]        b_channel,
  output logic [23:0]       b_hit
);

  localparam logic [8:0] STOP_LEVEL = 9'd248;
  localparam logic [8:0] THRESHOLD_LIMIT = 9'd247;

  logic        above_low;
  logic        above_high;
  logic        discarding;
  logic [15:0] discard_mask;
  logic [15:0] blocked;
  logic [15:0] candidate;
  logic [15:0] high;
  logic [15:0] low;
  logic [15:0] high_ahead_one;
  logic [15:0] high_ahead_two;
  logic [15:0] low_ahead_one;
  logic [15:0] low_ahead_two;
  logic        high_total_one;
  logic        high_total_two;
  logic        low_total_one;
  logic        low_total_two;
  logic [15:0] aged;
  logic        two_found;
  logic [15:0] first_two;
  logic [15:0] pick;
  logic [15:0] pick_mask;
  logic        pick_valid;
  logic        pick_pair;
  logic [15:0] lower_picked;
  logic [15:0] upper_picked;
  logic [15:0] lowest;
  logic [15:0] highest;
  logic [3:0]  lowest_channel;
  logic [3:0]  highest_channel;
  logic [23:0] lowest_hit;
  logic [7:0]  lowest_arrival;
  logic [23:0] highest_hit;
  logic        record_clk;

  // Compare the derandomizer level, clamping both thresholds below the stop level
  assign above_low = (level >= {1'b0, thr_low}) || (level >= THRESHOLD_LIMIT);
  assign above_high = (level >= {1'b0, thr_high}) || (level >= THRESHOLD_LIMIT);
  assign discarding = thr_select ? above_high : above_low;

  // Register the comparisons as channel masks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_mask <= '0;
      blocked <= '0;
    end else begin
      discard_mask <= low_priority & {16{discarding}};
      blocked <= (low_priority & {16{discarding}}) | {16{level >= STOP_LEVEL}};
    end
  end

  // Discard every low-priority head while the threshold in force is passed
  assign discard = not_empty & enable & discard_mask & {16{~hold}};

  // Find the heads that may be picked
  assign candidate = not_empty & enable & ~blocked & {16{~hold}};
  assign high = candidate & ~low_priority;
  assign low = candidate & low_priority;

  // Count the candidates ahead of each channel, saturating at two
  always_comb begin
    high_ahead_one = high << 1;
    high_ahead_two = '0;
    low_ahead_one = low << 1;
    low_ahead_two = '0;
    for (int span = 0; span < 4; span++) begin
      high_ahead_two = high_ahead_two | (high_ahead_two << (1 << span)) | (high_ahead_one & (high_ahead_one << (1 << span)));
      high_ahead_one = high_ahead_one | (high_ahead_one << (1 << span));
      low_ahead_two = low_ahead_two | (low_ahead_two << (1 << span)) | (low_ahead_one & (low_ahead_one << (1 << span)));
      low_ahead_one = low_ahead_one | (low_ahead_one << (1 << span));
    end
  end

  assign high_total_one = high_ahead_one[15] | high[15];
  assign high_total_two = high_ahead_two[15] | (high_ahead_one[15] & high[15]);
  assign low_total_one = low_ahead_one[15] | low[15];
  assign low_total_two = low_ahead_two[15] | (low_ahead_one[15] & low[15]);

  // Take the first two in order, high-priority channels before low-priority ones
  assign first_two = (high & ~high_ahead_two)
                   | (low & ~low_ahead_two & ~{16{high_total_two}} & ~({16{high_total_one}} & low_ahead_one));
  assign two_found = high_total_two | low_total_two | (high_total_one & low_total_one);

  // Age each head in cycles since its FIFO's last push, modulo 256, which is the head's own arrival when it is alone
  for (genvar c = 0; c < 16; c++) begin : g_age
    logic [7:0] age;

    assign age = cycle_count - last_cycle[c];
    assign aged[c] = age >= {1'b0, half_wait};
  end

  // Send a lone head only behind another hit of its channel or after its wait
  assign pick = first_two & ({16{two_found}} | has_second | aged);
  assign pop = pick | discard;

  // Register the pick
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_mask <= '0;
      pick_valid <= 1'b0;
      pick_pair <= 1'b0;
    end else begin
      pick_mask <= pick;
      pick_valid <= |pick;
      pick_pair <= two_found;
    end
  end

  // Sort the picked channels so that record A is the lower one
  for (genvar c = 0; c < 16; c++) begin : g_order
    if (c == 0) begin : g_bottom
      assign lower_picked[c] = 1'b0;
    end else begin : g_lower
      assign lower_picked[c] = |pick_mask[c-1:0];
    end
    if (c == 15) begin : g_top
      assign upper_picked[c] = 1'b0;
    end else begin : g_upper
      assign upper_picked[c] = |pick_mask[15:c+1];
    end
  end

  assign lowest = pick_mask & ~lower_picked;
  assign highest = pick_mask & ~upper_picked;

  // Read the picked entries
  always_comb begin
    lowest_channel = '0;
    highest_channel = '0;
    lowest_hit = '0;
    lowest_arrival = '0;
    highest_hit = '0;
    for (int c = 0; c < 16; c++) begin
      lowest_channel = lowest_channel | (4'(c) & {4{lowest[c]}});
      highest_channel = highest_channel | (4'(c) & {4{highest[c]}});
      lowest_hit = lowest_hit | (popped_hit[c] & {24{lowest[c]}});
      lowest_arrival = lowest_arrival | (popped_arrival[c] & {8{lowest[c]}});
      highest_hit = highest_hit | (popped_hit[c] & {24{highest[c]}});
    end
  end

  // Register the records
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= pick_valid;
    end
  end

  ulf_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (pick_valid),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_pair <= pick_pair;
    a_channel <= lowest_channel;
    a_hit <= lowest_hit;
    a_arrival <= lowest_arrival;
    b_channel <= highest_channel;
    b_hit <= highest_hit;
  end

endmodule
