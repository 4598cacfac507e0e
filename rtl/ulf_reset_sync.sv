// Reset synchronizer with test bypass

module ulf_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;

  ulf_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk      (clk),
    .rst_n    (rst_in_n),
    .data_in  (1'b1),
    .data_out (released)
  );

  // Pass the primary reset in test mode so that shifting never resets the level
  assign rst_out_n = test_mode ? rst_in_n : released;

endmodule
