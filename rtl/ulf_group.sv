// Channel group partition

module ulf_group #(
  parameter int FIFO_DEPTH = 4
) (
  input  logic         clk_word,
  input  logic         rst_word_n,

  input  logic [383:0] ch_data,
  input  logic [15:0]  ch_valid,

  output logic [55:0]  rd_data,
  output logic [7:0]   rd_tag,
  output logic         rd_valid,
  input  logic         rd_credit,

  output logic [7:0]   trig_prim,
  output logic         loss_flag,

  input  logic [7:0]   bunch_count,
  input  logic         thr_select,
  input  logic [15:0]  cfg_enable,
  input  logic [15:0]  cfg_low_priority,
  input  logic [7:0]   cfg_thr_low,
  input  logic [7:0]   cfg_thr_high,
  input  logic [6:0]   cfg_half_wait,

  input  logic [3:0]   cnt_sel,
  input  logic         cnt_read,
  output logic [15:0]  cnt_value,

  input  logic         mbist_sram_en,
  input  logic         mbist_port_b,
  input  logic         mbist_write,
  input  logic         mbist_read,
  input  logic [7:0]   mbist_addr,
  input  logic         mbist_data,
  input  logic         mbist_clear,
  output logic         mbist_fail,

  input  logic         mbist_en,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic              rst_n;
  logic [7:0]        bunch;
  logic [7:0]        cycle_count;
  logic              threshold_select;
  logic [15:0]       enable;
  logic [15:0]       low_priority;
  logic [7:0]        thr_low;
  logic [7:0]        thr_high;
  logic [6:0]        half_wait;
  logic [15:0]       hit_valid;
  logic [15:0]       not_empty;
  logic [15:0]       has_second;
  logic [15:0]       drop;
  logic [15:0]       discard;
  logic [15:0]       pop;
  logic [15:0][7:0]  last_cycle;
  logic [15:0][23:0] popped_hit;
  logic [15:0][7:0]  popped_arrival;
  logic              record_valid;
  logic              record_pair;
  logic [3:0]        a_channel;
  logic [23:0]       a_hit;
  logic [7:0]        a_arrival;
  logic [3:0]        b_channel;
  logic [23:0]       b_hit;
  logic [55:0]       slot;
  logic [7:0]        tag;
  logic [8:0]        level;
  logic [7:0]        trigger_stage3;
  logic              functional_enable;
  logic [1:0]        bist_en;
  logic [1:0]        bist_a_men;
  logic [1:0]        bist_a_wen;
  logic [1:0]        bist_a_ren;
  logic [1:0]        bist_b_men;
  logic [1:0]        bist_b_wen;
  logic [1:0]        bist_b_ren;
  logic [1:0][7:0]   bist_addr;
  logic [1:0]        bist_data;
  logic [1:0]        bist_b_capture;
  logic [1:0][31:0]  a_rdata;
  logic [1:0][31:0]  b_captured;

  // Release the reset through the synchronizer, bypassed in test mode
  ulf_reset_sync u_reset_sync (
    .clk       (clk_word),
    .rst_in_n  (rst_word_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // Tie the chain outputs low until the flow stitches the chains
  assign scan_out = '0;

  // Register the configuration and bunch ports, with the register file's reset values
  always_ff @(posedge clk_word or negedge rst_n) begin
    if (!rst_n) begin
      bunch <= '0;
      threshold_select <= 1'b0;
      enable <= 16'hFFFF;
      low_priority <= '0;
      thr_low <= 8'h80;
      thr_high <= 8'hC0;
      half_wait <= 7'h20;
    end else begin
      bunch <= bunch_count;
      threshold_select <= thr_select;
      enable <= cfg_enable;
      low_priority <= cfg_low_priority;
      thr_low <= cfg_thr_low;
      thr_high <= cfg_thr_high;
      half_wait <= cfg_half_wait;
    end
  end

  // Count cycles for the heads' wait, apart from the bunch numbers that a bunch reset restarts
  always_ff @(posedge clk_word or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 8'd1;
    end
  end

  // Ingest
  ulf_ingest #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_ingest (
    .clk            (clk_word),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ch_data        (ch_data),
    .ch_valid       (ch_valid),
    .enable         (enable),
    .hold           (mbist_en),
    .bunch          (bunch),
    .cycle_count    (cycle_count),
    .pop            (pop),
    .hit_valid      (hit_valid),
    .not_empty      (not_empty),
    .has_second     (has_second),
    .drop           (drop),
    .last_cycle     (last_cycle),
    .popped_hit     (popped_hit),
    .popped_arrival (popped_arrival)
  );

  // Readout arbiter
  ulf_readout_arbiter u_arbiter (
    .clk            (clk_word),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .enable         (enable),
    .low_priority   (low_priority),
    .thr_low        (thr_low),
    .thr_high       (thr_high),
    .thr_select     (threshold_select),
    .half_wait      (half_wait),
    .cycle_count    (cycle_count),
    .hold           (~functional_enable),
    .level          (level),
    .not_empty      (not_empty),
    .has_second     (has_second),
    .last_cycle     (last_cycle),
    .pop            (pop),
    .discard        (discard),
    .popped_hit     (popped_hit),
    .popped_arrival (popped_arrival),
    .record_valid   (record_valid),
    .record_pair    (record_pair),
    .a_channel      (a_channel),
    .a_hit          (a_hit),
    .a_arrival      (a_arrival),
    .b_channel      (b_channel),
    .b_hit          (b_hit)
  );

  // Packer
  ulf_packer u_packer (
    .clk          (clk_word),
    .scan_en      (scan_en),
    .record_valid (record_valid),
    .record_pair  (record_pair),
    .a_channel    (a_channel),
    .a_hit        (a_hit),
    .a_arrival    (a_arrival),
    .b_channel    (b_channel),
    .b_hit        (b_hit),
    .slot         (slot),
    .tag          (tag)
  );

  // Derandomizer
  ulf_derandomizer u_derandomizer (
    .clk               (clk_word),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .hold              (mbist_en),
    .functional_enable (functional_enable),
    .word_valid        (record_valid),
    .slot              (slot),
    .tag               (tag),
    .level             (level),
    .rd_credit         (rd_credit),
    .rd_data           (rd_data),
    .rd_tag            (rd_tag),
    .rd_valid          (rd_valid),
    .bist_en           (bist_en),
    .bist_a_men        (bist_a_men),
    .bist_a_wen        (bist_a_wen),
    .bist_a_ren        (bist_a_ren),
    .bist_b_men        (bist_b_men),
    .bist_b_wen        (bist_b_wen),
    .bist_b_ren        (bist_b_ren),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_b_capture    (bist_b_capture),
    .a_rdata           (a_rdata),
    .b_captured        (b_captured)
  );

  // Trigger primitive
  ulf_trigger_primitive u_trigger (
    .clk       (clk_word),
    .rst_n     (rst_n),
    .hit_valid (hit_valid),
    .enable    (enable),
    .field     (trigger_stage3)
  );

  always_ff @(posedge clk_word or negedge rst_n) begin
    if (!rst_n) begin
      trig_prim <= '0;
    end else begin
      trig_prim <= trigger_stage3;
    end
  end

  // Loss counters
  ulf_loss_counters u_loss_counters (
    .clk       (clk_word),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .drop      (drop),
    .discard   (discard),
    .cnt_sel   (cnt_sel),
    .cnt_read  (cnt_read),
    .cnt_value (cnt_value),
    .loss_flag (loss_flag)
  );

  // Memory test collar
  ulf_bist_collar u_bist_collar (
    .clk               (clk_word),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .mbist_en          (mbist_en),
    .mbist_sram_en     (mbist_sram_en),
    .mbist_port_b      (mbist_port_b),
    .mbist_write       (mbist_write),
    .mbist_read        (mbist_read),
    .mbist_addr        (mbist_addr),
    .mbist_data        (mbist_data),
    .mbist_clear       (mbist_clear),
    .mbist_fail        (mbist_fail),
    .functional_enable (functional_enable),
    .bist_en           (bist_en),
    .bist_a_men        (bist_a_men),
    .bist_a_wen        (bist_a_wen),
    .bist_a_ren        (bist_a_ren),
    .bist_b_men        (bist_b_men),
    .bist_b_wen        (bist_b_wen),
    .bist_b_ren        (bist_b_ren),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_b_capture    (bist_b_capture),
    .a_rdata           (a_rdata),
    .b_captured        (b_captured)
  );

endmodule
