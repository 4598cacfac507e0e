// Trigger field stage 5

module ulf_trigger_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] trig_prim,
  output logic [31:0] trigger
);

  // Pass the four fields on every cycle, without enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger <= '0;
    end else begin
      trigger <= trig_prim;
    end
  end

endmodule
