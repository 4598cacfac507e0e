// Lane transmitter

module ulf_lane_tx #(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        block_valid,
  input  logic        block_control,
  input  logic        block_marker,
  input  logic        block_idle,
  input  logic [6:0]  block_position,
  input  logic [55:0] slot,
  input  logic [7:0]  trigger,

  output logic [65:0] lane
);

  localparam logic [7:0] TYPE_MARKER = 8'h4B;
  localparam logic [7:0] TYPE_IDLE = 8'h1E;

  logic [55:0] slot_next;
  logic [1:0]  sync_next;
  logic [63:0] payload;
  logic [1:0]  sync;
  logic [63:0] previous;
  logic [38:0] scrambled_low;
  logic [63:39] scrambled_high;

  // Select the slot of this block
  always_comb begin
    if (!block_valid) begin
      slot_next = '0;
    end else if (block_marker) begin
      slot_next = {39'd0, block_position, LANE, TYPE_MARKER};
    end else if (block_idle) begin
      slot_next = {48'd0, TYPE_IDLE};
    end else begin
      slot_next = slot;
    end
  end

  // Mark data blocks 2'b10 and control blocks 2'b01, and send zero before the first block
  assign sync_next = block_valid ? (block_control ? 2'b01 : 2'b10) : 2'b00;

  // Register the payload, with the trigger field on top
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload <= '0;
      sync <= '0;
    end else begin
      payload <= {trigger, slot_next};
      sync <= sync_next;
    end
  end

  // Scramble 64 bits a cycle with x^58 + x^39 + 1, the last block sent being the state
  assign previous = lane[65:2];

  always_comb begin
    for (int i = 0; i < 39; i++) begin
      scrambled_low[i] = payload[i] ^ previous[i + 25] ^ previous[i + 6];
    end
    for (int i = 39; i < 58; i++) begin
      scrambled_high[i] = payload[i] ^ scrambled_low[i - 39] ^ previous[i + 6];
    end
    for (int i = 58; i < 64; i++) begin
      scrambled_high[i] = payload[i] ^ scrambled_low[i - 39] ^ scrambled_low[i - 58];
    end
  end

  // Register the block on the lane pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane <= '0;
    end else begin
      lane <= {scrambled_high, scrambled_low, sync};
    end
  end

endmodule
