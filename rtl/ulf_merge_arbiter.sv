// Merge arbiter

module ulf_merge_arbiter (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         lead_write,
  input  logic         lead_header,
  input  logic         halt,

  input  logic [255:0] head,
  input  logic [3:0]   not_empty,
  input  logic [3:0]   loss_flag,
  output logic [3:0]   pop,

  output logic [223:0] row
);

  // Empty slot code, channel A 1 and channel B 0
  localparam logic [55:0] EMPTY_SLOT = 56'h00_0000_0100_0000;

  logic       take_data;
  logic       take_header;
  logic [3:0] loss;
  logic [3:0] loss_seen;
  logic [3:0] loss_frame;
  logic [3:0] first_valid;
  logic [3:0][7:0] first_tag;

  // Take the FIFO heads in data rows, none in the header row
  assign take_data = lead_write & ~lead_header & ~halt;
  assign take_header = lead_write & lead_header & ~halt;
  assign pop = {4{take_data}} & not_empty;

  // Collect the loss flags of every cycle up to the frame's close
  assign loss_frame = loss_seen | loss;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loss <= '0;
      loss_seen <= '0;
    end else begin
      loss <= loss_flag;
      loss_seen <= take_header ? 4'd0 : loss_frame;
    end
  end

  // Record the tag of each partition's first word in the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= '0;
      first_tag <= '0;
    end else if (take_header) begin
      first_valid <= '0;
      first_tag <= '0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        if (pop[g] && !first_valid[g]) begin
          first_valid[g] <= 1'b1;
          first_tag[g] <= head[64*g+56 +: 8];
        end
      end
    end
  end

  // Fill each slot from its FIFO head, the empty code or the header fields gathered here
  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      if (lead_header) begin
        row[56*g +: 56] <= {19'd0, loss_frame, first_valid[g], first_tag[g], 24'd0};
      end else if (not_empty[g]) begin
        row[56*g +: 56] <= head[64*g +: 56];
      end else begin
        row[56*g +: 56] <= EMPTY_SLOT;
      end
    end
  end

endmodule
