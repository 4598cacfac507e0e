// Trigger primitive, stages 2 and 3

module ulf_trigger_primitive (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] hit_valid,
  input  logic [15:0] enable,
  output logic [7:0]  field
);

  logic [7:0] pair_hit;
  logic [7:0] stage2;

  // Combine each pair of neighbouring channels
  for (genvar k = 0; k < 8; k++) begin : g_pair
    assign pair_hit[k] = (hit_valid[2*k] & enable[2*k]) | (hit_valid[2*k+1] & enable[2*k+1]);
  end

  // Pipeline without enable, so that the latency never varies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2 <= '0;
      field <= '0;
    end else begin
      stage2 <= pair_hit;
      field <= stage2;
    end
  end

endmodule
