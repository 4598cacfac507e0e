// Ingest of sixteen channels

module ulf_ingest #(
  parameter int FIFO_DEPTH = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [383:0]      ch_data,
  input  logic [15:0]       ch_valid,
  input  logic [15:0]       enable,
  input  logic              hold,
  input  logic [7:0]        bunch,
  input  logic [7:0]        cycle_count,
  input  logic [15:0]       pop,

  output logic [15:0]       hit_valid,
  output logic [15:0]       not_empty,
  output logic [15:0]       has_second,
  output logic [15:0]       drop,
  output logic [15:0][7:0]  last_cycle,
  output logic [15:0][23:0] popped_hit,
  output logic [15:0][7:0]  popped_arrival
);

  logic [15:0]       input_clk;
  logic [15:0][23:0] hit_data;

  // Register the valids without enable, as the trigger field needs them every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= '0;
    end else begin
      hit_valid <= ch_valid;
    end
  end

  for (genvar c = 0; c < 16; c++) begin : g_channel
    logic [23:0] held;

    // Register a hit only in the cycle that it is valid
    ulf_clock_gate u_input_gate (
      .clk       (clk),
      .enable    (ch_valid[c]),
      .scan_en   (scan_en),
      .gated_clk (input_clk[c])
    );

    always_ff @(posedge input_clk[c]) begin
      held <= ch_data[24*c +: 24];
    end

    assign hit_data[c] = held;

    ulf_channel_fifo #(
      .DEPTH (FIFO_DEPTH)
    ) u_fifo (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .enable         (enable[c]),
      .hold           (hold),
      .hit_valid      (hit_valid[c]),
      .hit_data       (hit_data[c]),
      .bunch          (bunch),
      .cycle_count    (cycle_count),
      .pop            (pop[c]),
      .not_empty      (not_empty[c]),
      .has_second     (has_second[c]),
      .drop           (drop[c]),
      .last_cycle     (last_cycle[c]),
      .popped_hit     (popped_hit[c]),
      .popped_arrival (popped_arrival[c])
    );

  end

endmodule
