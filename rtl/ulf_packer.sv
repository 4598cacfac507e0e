// Packer of readout slots

module ulf_packer (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        record_valid,
  input  logic        record_pair,
  input  logic [3:0]  a_channel,
  input  logic [23:0] a_hit,
  input  logic [7:0]  a_arrival,
  input  logic [3:0]  b_channel,
  input  logic [23:0] b_hit,

  output logic [55:0] slot,
  output logic [7:0]  tag
);

  logic        word_clk;
  logic [55:0] packed_slot;

  // Repeat channel A in place of record B to mark a half word
  always_comb begin
    if (record_pair) begin
      packed_slot = {b_channel, b_hit, a_channel, a_hit};
    end else begin
      packed_slot = {a_channel, 24'd0, a_channel, a_hit};
    end
  end

  // Register the word for the derandomizer write port
  ulf_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (record_valid),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    slot <= packed_slot;
    tag <= a_arrival;
  end

endmodule
