// Frame builder

module ulf_frame_builder (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write_enable,
  input  logic         write_header,
  input  logic [7:0]   bunch_next,

  input  logic [223:0] row,
  output logic [223:0] row_filled
);

  logic [15:0] frame_count;

  // Complete the header with its type, frame count, lane number and closing bunch
  // The closing bunch is that of the next cycle, in which the SRAM stores row 0.
  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [55:0] header;

    assign header = {9'd0, bunch_next, 2'(l), 4'd0, 1'b0, 8'd0, frame_count, 8'h2D};
    assign row_filled[56*l +: 56] = row[56*l +: 56] | (write_header ? header : 56'd0);
  end

  // Count the frames as they close
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (write_enable && write_header) begin
      frame_count <= frame_count + 16'd1;
    end
  end

endmodule
