// Testbench package

package ulf_tb_pkg;

  // SRAM fault hook, read by the SRAM model
  localparam int FAULT_SLOTS = 16;
  bit          sram_fault_enable = 1'b0;
  int unsigned sram_fault_generation = 0;
  int unsigned sram_fault_count = 0;
  string       sram_fault_scope [FAULT_SLOTS];
  int unsigned sram_fault_address [FAULT_SLOTS];
  int unsigned sram_fault_bit [FAULT_SLOTS];
  bit          sram_fault_value [FAULT_SLOTS];
  int unsigned sram_fault_port [FAULT_SLOTS];
  int unsigned sram_fault_hits [FAULT_SLOTS];

  // SRAMs whose path holds this text are rings, not two blocks
  string       sram_block_check_skip = "u_group";

  // Judge SRAM accesses and reset outputs only once the power-up resets have acted, since a netlist starts from
  // random state and a reset that is low from time zero acts only at the first clock edge
  bit          sram_checks_armed = 1'b0;

  // Failure count
  int unsigned bench_errors = 0;
  int unsigned bench_error_print_limit = 40;

  localparam int FRAME_ROWS = 128;
  localparam int MARKER_PERIOD = 1024;
  localparam logic [1:0] SYNC_DATA = 2'b10;
  localparam logic [1:0] SYNC_CONTROL = 2'b01;
  localparam logic [7:0] TYPE_HEADER = 8'h2D;
  localparam logic [7:0] TYPE_MARKER = 8'h4B;
  localparam logic [7:0] TYPE_IDLE = 8'h1E;
  localparam logic [55:0] SLOT_EMPTY = 56'h1 << 24;

  localparam logic [23:0] HIT_STEP = 24'h9E3779;
  localparam logic [23:0] HIT_STEP_INVERSE = 24'hB382C9;
  localparam logic [23:0] HIT_CHANNEL_STEP = 24'h3C6EF3;

  function automatic void fail(string message);
    bench_errors++;
    if (bench_errors <= bench_error_print_limit) begin
      $display("BENCH FAIL: %s", message);
    end
  endfunction

  // Ports whose reads see a fault
  localparam int unsigned FAULT_PORT_BOTH = 0;
  localparam int unsigned FAULT_PORT_A = 1;
  localparam int unsigned FAULT_PORT_B = 2;

  // Stuck bits read from the SRAMs whose instance path holds the scope text, on both ports or on one
  function automatic void clear_faults();
    sram_fault_enable = 1'b0;
    sram_fault_count = 0;
    sram_fault_generation++;
  endfunction

  function automatic void add_fault(string scope, int unsigned address, int unsigned bit_index, bit value,
                                    int unsigned port = FAULT_PORT_BOTH);
    if (sram_fault_count >= FAULT_SLOTS) begin
      fail($sformatf("more than %0d SRAM faults", FAULT_SLOTS));
      return;
    end
    sram_fault_scope[sram_fault_count] = scope;
    sram_fault_address[sram_fault_count] = address;
    sram_fault_bit[sram_fault_count] = bit_index;
    sram_fault_value[sram_fault_count] = value;
    sram_fault_port[sram_fault_count] = port;
    sram_fault_hits[sram_fault_count] = 0;
    sram_fault_count++;
    sram_fault_generation++;
  endfunction

  // Hit word of a channel's n-th hit, unique per channel
  function automatic logic [23:0] hit_value(int channel, int unsigned hit_number);
    logic [23:0] seq24;
    logic [23:0] ch24;
    seq24 = hit_number[23:0];
    ch24 = channel[23:0];
    return seq24 * HIT_STEP + ch24 * HIT_CHANNEL_STEP;
  endfunction

  function automatic int unsigned hit_sequence(int channel, logic [23:0] hit);
    logic [23:0] ch24;
    logic [23:0] seq24;
    ch24 = channel[23:0];
    seq24 = (hit - ch24 * HIT_CHANNEL_STEP) * HIT_STEP_INVERSE;
    return {8'd0, seq24};
  endfunction

  // Descramble x^58 + x^39 + 1, previous block's scrambled bits as history
  function automatic logic [63:0] descramble(logic [63:0] previous, logic [63:0] current);
    logic [127:0] stream;
    stream = {current, previous};
    return current ^ stream[88:25] ^ stream[69:6];
  endfunction

  function automatic logic [63:0] scramble(logic [63:0] previous, logic [63:0] payload);
    logic [127:0] stream;
    stream = {64'd0, previous};
    for (int i = 0; i < 64; i++) begin
      stream[64 + i] = payload[i] ^ stream[25 + i] ^ stream[6 + i];
    end
    return stream[127:64];
  endfunction

  function automatic logic [7:0] trigger_field(logic [15:0] valid, logic [15:0] enable);
    logic [15:0] active;
    logic [7:0] field;
    active = valid & enable;
    for (int k = 0; k < 8; k++) begin
      field[k] = active[2 * k] | active[2 * k + 1];
    end
    return field;
  endfunction

  function automatic int row_of_position(int position);
    return (29 * position) % FRAME_ROWS;
  endfunction


  // Slot fields
  typedef enum int {
    SLOT_KIND_EMPTY = 0,
    SLOT_KIND_HALF = 1,
    SLOT_KIND_DATA = 2
  } slot_kind_t;

  function automatic slot_kind_t slot_kind(logic [55:0] slot);
    if (slot[27:24] < slot[55:52]) begin
      return SLOT_KIND_DATA;
    end
    if (slot[27:24] == slot[55:52]) begin
      return SLOT_KIND_HALF;
    end
    return SLOT_KIND_EMPTY;
  endfunction

  function automatic logic [3:0] slot_channel_a(logic [55:0] slot);
    return slot[27:24];
  endfunction

  function automatic logic [23:0] slot_hit_a(logic [55:0] slot);
    return slot[23:0];
  endfunction

  function automatic logic [3:0] slot_channel_b(logic [55:0] slot);
    return slot[55:52];
  endfunction

  function automatic logic [23:0] slot_hit_b(logic [55:0] slot);
    return slot[51:28];
  endfunction

  // Header and marker fields
  function automatic logic [15:0] header_frame_count(logic [55:0] slot);
    return slot[23:8];
  endfunction

  function automatic logic [7:0] header_first_tag(logic [55:0] slot);
    return slot[31:24];
  endfunction

  function automatic logic header_first_valid(logic [55:0] slot);
    return slot[32];
  endfunction

  function automatic logic [3:0] header_loss_flags(logic [55:0] slot);
    return slot[36:33];
  endfunction

  function automatic logic [1:0] header_lane(logic [55:0] slot);
    return slot[38:37];
  endfunction

  function automatic logic [7:0] header_closing_bunch(logic [55:0] slot);
    return slot[46:39];
  endfunction

  function automatic logic [1:0] marker_lane(logic [55:0] slot);
    return slot[9:8];
  endfunction

  function automatic logic [6:0] marker_position(logic [55:0] slot);
    return slot[16:10];
  endfunction

  // Lane receiver
  typedef enum int {
    PUSH_NONE,
    PUSH_ZERO,
    PUSH_MARKER,
    PUSH_BLOCK,
    PUSH_PERIOD
  } push_result_t;

  class lane_receiver;
    int lane;
    string name;
    int skip_markers;
    bit locked;
    bit started;
    int position;
    int blocks_since_marker;
    int markers_seen;
    logic [63:0] previous;

    logic [1:0]  sync;
    logic [55:0] slot;
    logic [7:0]  trigger;

    logic [1:0]  period_sync [FRAME_ROWS];
    logic [55:0] period_slot [FRAME_ROWS];
    longint      period_cycle [FRAME_ROWS];
    bit          period_seen [FRAME_ROWS];
    longint      previous_cycle [FRAME_ROWS];
    bit          previous_valid;
    bit          period_whole;
    bit          current_whole;
    int          periods;

    function new(int lane_number, string receiver_name, int skip);
      lane = lane_number;
      name = receiver_name;
      skip_markers = skip;
      restart();
    endfunction

    function void restart();
      locked = 1'b0;
      started = 1'b0;
      position = 0;
      blocks_since_marker = -1;
      markers_seen = 0;
      previous = '0;
      previous_valid = 1'b0;
      current_whole = 1'b0;
      periods = 0;
      for (int j = 0; j < FRAME_ROWS; j++) begin
        period_seen[j] = 1'b0;
      end
    endfunction

    function void report(string message);
      fail($sformatf("%s lane %0d: %s", name, lane, message));
    endfunction

    // Take one 66-bit word seen on the lane in a cycle
    function push_result_t push(longint cycle, logic [65:0] word, bit zero_allowed);
      logic [63:0] scrambled;
      logic [63:0] payload;
      scrambled = word[65:2];
      sync = word[1:0];

      // Lanes at zero in and just after reset
      if (word == '0 && !started) begin
        if (!zero_allowed) begin
          report("lane shows 0 outside reset");
        end
        previous = '0;
        return PUSH_ZERO;
      end

      payload = descramble(previous, scrambled);
      previous = scrambled;
      slot = payload[55:0];
      trigger = payload[63:56];
      if (!started) begin
        started = 1'b1;
        if (skip_markers == 0 && !(sync == SYNC_CONTROL && slot[7:0] == TYPE_MARKER)) begin
          report($sformatf("first block after reset is not a marker (sync %b, type %02h)", sync, slot[7:0]));
        end
      end
      if (sync != SYNC_DATA && sync != SYNC_CONTROL) begin
        report($sformatf("bad sync header %b at cycle %0d", sync, cycle));
        return PUSH_NONE;
      end
      if (blocks_since_marker >= 0) begin
        blocks_since_marker++;
      end

      // Alignment marker
      if (sync == SYNC_CONTROL && slot[7:0] == TYPE_MARKER) begin
        if (slot[55:17] != '0) begin
          report($sformatf("marker bits 55:17 not zero: %014h", slot));
        end
        if (marker_lane(slot) != lane[1:0]) begin
          report($sformatf("marker lane %0d", marker_lane(slot)));
        end
        if (blocks_since_marker >= 0 && blocks_since_marker != MARKER_PERIOD) begin
          report($sformatf("markers %0d blocks apart at cycle %0d", blocks_since_marker, cycle));
        end
        blocks_since_marker = 0;
        markers_seen++;
        if (locked) begin
          if (int'(marker_position(slot)) != position) begin
            report($sformatf("marker announces position %0d, receiver counts %0d", marker_position(slot), position));
          end
        end else if (skip_markers > 0) begin
          skip_markers--;
        end else begin
          locked = 1'b1;
          position = int'(marker_position(slot));
          current_whole = (position == 0);
          for (int j = 0; j < FRAME_ROWS; j++) begin
            period_seen[j] = 1'b0;
          end
        end
        return PUSH_MARKER;
      end
      if (!locked) begin
        return PUSH_NONE;
      end

      // Frame position
      period_sync[position] = sync;
      period_slot[position] = slot;
      period_cycle[position] = cycle;
      period_seen[position] = 1'b1;
      if (position == FRAME_ROWS - 1) begin
        position = 0;
        return PUSH_PERIOD;
      end
      position++;
      return PUSH_BLOCK;
    endfunction

    // Keep the finished period's cycles for the next frame's write times
    function void next_period();
      for (int j = 0; j < FRAME_ROWS; j++) begin
        previous_cycle[j] = period_cycle[j];
        period_seen[j] = 1'b0;
      end
      previous_valid = current_whole;
      period_whole = current_whole;
      current_whole = 1'b1;
      periods++;
    endfunction
  endclass

endpackage
